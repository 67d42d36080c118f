source flow/common/setup.tcl

# clocks are ideal until the partition has a tree, so the view carries no insertion delay yet
set view wfc_lane_$::env(WFC_VIEW)
write_timing_model -library_name $view $::env(VIEWS_DIR)/$view.lib

if {$::env(WFC_VIEW) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/wfc_lane.lef
}
