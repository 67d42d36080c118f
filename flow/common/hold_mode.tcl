# Hold repair in one test mode, on the clock stage's database, in a session of its own (MODE_SDC, HOLD_DB).
#
# The clock stage repairs hold with the functional constraints and the test controls free. In the scan modes
# the register port's flops are on the scan clock, and the tester's inputs (reg_req, reg_addr, rst_n) reach
# them with the scan mode's budgets: run top-09 missed hold by 22.4 ps on reg_req and removal by 70.3 ps on
# rst_n at the core reset synchroniser, which only the shift and capture constraints time. A session reads one
# mode's constraints alone, since OpenSTA cannot take a second mode's SDC on top of the first.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set db $::env(RESULTS_DIR)/$::env(HOLD_DB)
read_db $db
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
estimate_parasitics -placement

# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "hold_mode: [file tail $::env(MODE_SDC)] before the repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -group_path_count 3 -format end

repair_timing_helper -hold

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "hold_mode: [file tail $::env(MODE_SDC)] after the repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -group_path_count 3 -format end

write_db $db
