# core clock, 1.0625 GHz

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28.2 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# register port clock, 125 MHz, asynchronous to clk

create_clock -name reg_clk -period 8000 [get_ports reg_clk]
set_clock_uncertainty -setup 240 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# TAP clock, 50 MHz, asynchronous to clk

create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 600 [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

# test_mode is the TAP's SCAN_MODE register, low outside SCAN_MODE. The register has only QN, which is
# held high.
set_case_analysis 1 [get_pins u_tap/test_mode*/QN]

# the tester holds scan_en low outside shift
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
set register [at_mean_arrival reg_clk]
set tap [at_mean_arrival tck]

# sample lanes
set_input_delay {*}$core -max 375 [get_ports s_axis*]
set_input_delay {*}$core -min 0 [get_ports s_axis*]

# output stream
set_input_delay {*}$core -max 470 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 470 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]

# register port
set_input_delay {*}$register -max 3600 [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 3600 [get_ports {reg_rdata[*] reg_ack}]
set_output_delay {*}$register -min 0 [get_ports {reg_rdata[*] reg_ack}]

# TAP, 40% of the TCK period
set_input_delay {*}$tap -max 8000 [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$tap -max 8000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# scan, 40% of the clock period
set_input_delay {*}$core -max 376.4 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 376.4 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# Every chain ends in a lockup latch (in the partitions and at the top), which passes the last flop on the
# falling edge, so scan_out moves half a cycle after the other outputs. It is read only while shifting, which
# the shift mode times, so setup is not checked here and hold is.
set_false_path -setup -to [get_ports {scan_out[*]}]

# The top's chains pass between the clk tree and the register port's flops through lockup latches
# (scan_lockup_P_N, clocked by the tree that the chain leaves). Those flops are on clk only in scan mode,
# through the test clock multiplexer, and on reg_clk here, so each latch starts a crossing between clk and
# reg_clk. The latch drives only the scan input of the next flop, which scan_en low leaves unselected, so the
# crossing is bounded to one core period like the others and has no hold check. Before the chains are
# stitched there are none.
set stitch_latches [get_cells -quiet scan_lockup_*_*]
if {[llength $stitch_latches]} {
    set_max_delay 941 -ignore_clock_latency -from $stitch_latches
    set_false_path -hold -from $stitch_latches
}

# crossings, each bounded to one core clock period and without a hold check

# reg_req, once registered in reg_clk, enters the core through a two-flop synchroniser
set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins u_regs/u_req_core_sync/stage1*/D]
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins u_regs/u_req_core_sync/stage1*/D]

# the core's acknowledge returns through a two-flop synchroniser in reg_clk
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_regs/u_ack_sync/stage1*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_regs/u_ack_sync/stage1*/D]

# Direction, address and data are taken from the pins into reg_clk registers when a request starts (timed in
# reg_clk from the port's input delay), and hold until the next start, which waits until this access's
# acknowledge has fallen. The core loads them on the first cycle of its synchronised request, at least two core
# cycles after the start (rtl/wfc_regs.v; the bench's regs and reg_resets runs check the registers' contents).
set request_fields [get_cells {u_regs/request_we* u_regs/request_addr* u_regs/request_low* u_regs/request_high*}]
set_max_delay 941 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
set_false_path -hold -from $request_fields -to [get_clocks clk]

# read data is held in the core until the acknowledge, and reg_clk takes it after the synchronised acknowledge
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_regs/reg_rdata*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_regs/reg_rdata*/D]

# the TAP's BIST run bit enters the core through a two-flop synchroniser
set_max_delay 941 -ignore_clock_latency -from [get_clocks tck] -to [get_pins u_bist_ctrl/u_run_sync/stage1*/D]
set_false_path -hold -from [get_clocks tck] -to [get_pins u_bist_ctrl/u_run_sync/stage1*/D]

# BIST done returns through a two-flop synchroniser in tck
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_tap/u_done_sync/stage1*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_tap/u_done_sync/stage1*/D]

# BIST results are held in the core once done is set, and the TAP captures them only after the synchronised done
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_tap/dr*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_tap/dr*/D]

# rst_n is asserted asynchronously and released through the reset synchronisers of clk and reg_clk
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asserted asynchronously and released through the register port's reset synchroniser, which
# it reaches alone (the reset crossing of signoff/wfc_top.toml): a late release of the first stage is resolved
# by the second, which holds 0 then, so removal is not checked. Its release is bounded to one reg_clk period,
# the 3.6 ns outside included.
set_max_delay 8000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
