# core clock, 1.0625 GHz

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28.2 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# the top holds test_mode low outside SCAN_MODE, and the tester holds scan_en low outside shift
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# derates

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have only a typical view, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# the top drives every input through a repeater and loads every output with one

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The views for the top are written without a driver on clk and without a load on the outputs, because
# write_timing_model adds both to every arc: with the load, each output arc of the fast view of run lane-13 read
# 13 ps more than the partition's own paths (182.4 ps to 195.4 ps at blk_data[40]), which hid hold misses at the top.
if {![info exists ::env(WFC_VIEW)]} {
    set_load 10 [all_outputs]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# port budgets, from the top's placed paths to and from each pin, with half the skew allowed across the
# hierarchy and 50 ps for the spread between placements (doc/physical.rst)

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sample lane, 375 ps outside the chip and the top's route to the pin corner
set_input_delay {*}$outside -max 600 [get_ports s_axis_*]
set_input_delay {*}$outside -min 0 [get_ports s_axis_*]

# block bus and reset, from and to the registers of the merge and the reset stage
set_input_delay {*}$outside -max 390 [get_ports {blk_ready rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {blk_ready rst_n}]
set_output_delay {*}$outside -max 250 [get_ports {blk_pending blk_valid blk_data[*] blk_last}]
set_output_delay {*}$outside -min 0 [get_ports {blk_pending blk_valid blk_data[*] blk_last}]

# start pulse, to the timebase's start registers
set_output_delay {*}$outside -max 360 [get_ports blk_start_*]
set_output_delay {*}$outside -min 0 [get_ports blk_start_*]

# register file, BIST control and scan, on the far side of the lower-left quarter
set_input_delay {*}$outside -max 550 [get_ports {cfg_* bist_start scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* bist_start scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 420 [get_ports {stat_* bist_done bist_fail* scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {stat_* bist_done bist_fail* scan_out[*]}]

# The lockup latch at each chain's end passes the last flop on the falling edge, so scan_out moves half a
# cycle after the other outputs. It is read only while shifting, which the shift mode times, so setup is not
# checked here and hold is.
set_false_path -setup -to [get_ports {scan_out[*]}]
