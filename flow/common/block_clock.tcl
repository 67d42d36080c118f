# The partition's own clock insertion delay as the top's clock stage counts it: the mean late arrival of the
# rising edge at every register and SRAM clock pin of the routed partition, from its clock pin, at the slow
# corner with its extracted parasitics and its functional constraints (read without a driver on clk, as its
# timing views are), for several slews at the clock pin, since the top's gate sets that slew. Written to
# VIEWS_DIR/wfc_lane_clock.txt, one line "slew_ps S mean_late_ps M COUNT" for each slew.
#
# The timing view's clock tree paths give only the earliest and the latest register (145.2 and 180.5 ps at SS
# for run lane-13), and the top's clock stage once took their middle, 163 ps, for the partition's registers;
# flat timing of run top-09 then put the partitions' registers 49 ps after the top's, behind gates that gave
# their clock pins a slew of 200 ps.
source flow/common/setup.tcl

if {![string match 6_* $::env(STAGE_DB)]} {
    error "block_clock: $::env(STAGE_DB) has no built clock tree; the figure needs the routed partition"
}
set pins [all_registers -clock_pins]
foreach pin [get_pins -hierarchical */clk] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend pins $pin
    }
}
if {[llength $pins] < 100} {
    error "block_clock: only [llength $pins] clock pins found"
}
set lines {}
foreach slew {0 50 100 150 200 300} {
    set_input_transition $slew [get_ports clk]
    set total 0.0
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "block_clock: no arrival at [get_full_name $pin]"
        }
        set total [expr {$total + $value}]
    }
    set mean [expr {$total / [llength $pins]}]
    lappend lines [format "slew_ps %d mean_late_ps %.1f %d" $slew $mean [llength $pins]]
    puts "block_clock: [lindex $lines end]"
}
set out $::env(VIEWS_DIR)/wfc_lane_clock.txt
set channel [open $out w]
puts $channel [join $lines \n]
close $channel
puts "block_clock: written to $out"
