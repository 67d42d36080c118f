source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)

if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
source $::env(FASTROUTE_TCL)

# a routed database is timed with its extracted parasitics and its built tree
set spef $::env(RESULTS_DIR)/[file rootname $::env(STAGE_DB)].spef
if {[file exists $spef] && [string match 6_* $::env(STAGE_DB)]} {
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(MODE_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(MODE_SDC)
    estimate_parasitics -placement
}
