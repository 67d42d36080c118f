source flow/common/setup.tcl

# A view of the placed partition has ideal clocks, one of the routed partition its tree's insertion delay.
# The clock pin takes the slew that the top's lane clock gate gives it (VIEW_CLOCK_SLEW, in ps, measured at the
# top's clock stage), since the partition's tree is slower behind a slower edge: 175 ps on average from a sharp
# edge and 206 ps at 200 ps (flow/common/block_clock.tcl). Views written from a sharp edge read hold across the
# boundary up to 31 ps better than flat timing behind the ICGx1 of run top-09.
if {[info exists ::env(VIEW_CLOCK_SLEW)]} {
    set_input_transition $::env(VIEW_CLOCK_SLEW) [get_ports clk]
}
set view wfc_lane_$::env(WFC_VIEW)
write_timing_model -library_name $view $::env(VIEWS_DIR)/$view.lib

if {$::env(WFC_VIEW) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/wfc_lane.lef
}
