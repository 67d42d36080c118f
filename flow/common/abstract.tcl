source flow/common/setup.tcl

# A view of the placed partition has ideal clocks, one of the routed partition its tree's insertion delay.
set view wfc_lane_$::env(WFC_VIEW)
write_timing_model -library_name $view $::env(VIEWS_DIR)/$view.lib

if {$::env(WFC_VIEW) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/wfc_lane.lef
}
