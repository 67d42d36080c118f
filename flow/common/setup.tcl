source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
read_sdc $::env(MODE_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
estimate_parasitics -placement

