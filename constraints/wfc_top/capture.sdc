# scan clock from the tester on the core clock port, 100 MHz

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# register port clock, 125 MHz. In scan mode the test clock multiplexer gives its registers clk instead.

create_clock -name reg_clk -period 8000 [get_ports reg_clk]
set_clock_uncertainty -setup 240 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# TAP clock, 50 MHz, asynchronous to clk

create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 600 [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

# SCAN_MODE is the current instruction, so test_mode is high. The register has only QN, which is held
# low.
set_case_analysis 0 [get_pins u_tap/test_mode*/QN]

# the tester holds scan_en low for the capture pulses
set_case_analysis 0 [get_ports scan_en]

# derates

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have only a typical view, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# drivers and loads

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tap [at_mean_arrival tck]

# TAP, 40% of the TCK period
set_input_delay {*}$tap -max 8000 [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$tap -max 8000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# every other port is driven and sampled by the tester, at 40% of the scan clock period
set tester_inputs [get_ports {rst_n s_axis* m_axis_tready reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_en scan_in[*]}]
set tester_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast reg_rdata[*] reg_ack scan_out[*]}]
set_input_delay {*}$core -max 4000 $tester_inputs
set_input_delay {*}$core -min 0 $tester_inputs
set_output_delay {*}$core -max 4000 $tester_outputs
set_output_delay {*}$core -min 0 $tester_outputs

# crossings between the TAP and the core, each bounded to one core clock period and without a hold check

# the TAP's BIST run bit enters the core through a two-flop synchroniser
set_max_delay 941 -ignore_clock_latency -from [get_clocks tck] -to [get_pins u_bist_ctrl/u_run_sync/stage1*/D]
set_false_path -hold -from [get_clocks tck] -to [get_pins u_bist_ctrl/u_run_sync/stage1*/D]

# BIST done returns through a two-flop synchroniser in tck
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_tap/u_done_sync/stage1*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_tap/u_done_sync/stage1*/D]

# BIST results are held in the core once done is set, and the TAP captures them only after the synchronised done
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_tap/dr*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_tap/dr*/D]
