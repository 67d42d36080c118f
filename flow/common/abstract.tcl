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
set model $::env(VIEWS_DIR)/${view}_model.lib
set view_file $::env(VIEWS_DIR)/$view.lib
write_timing_model -library_name $view $model
source flow/common/view_arcs.tcl

if {$::env(WFC_VIEW) eq "slow"} {
    set lef $::env(VIEWS_DIR)/wfc_lane.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # The bloated obstruction stops short of the outline where the partition has no shape (1.08 um at the right
    # edge, 1.06 um at the bottom), and the top's router then ran wires in that strip against the obstruction's
    # edge: M2 spacing markers of blk_data[49] at u_lane1's and u_lane2's right edge in runs top-10 and top-11,
    # and DRT-0206 (checkConnectivity) on s_axis1_tdata[11] there in top-11's ECO. Each routing layer of the
    # partition (M1 to M6) is obstructed over the whole outline instead; the pins lie inside it as before.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set outline [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
        [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
    set channel [open $lef]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set in_obs 0
    set skip 0
    set covered {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set skip 0
        } elseif {$in_obs && [regexp {^(\s*)LAYER\s+(\S+)\s*;} $line -> indent layer]} {
            set skip [regexp {^M[1-6]$} $layer]
            if {$skip} {
                lappend kept $line "$indent RECT  $outline ;"
                lappend covered $layer
                continue
            }
        } elseif {$in_obs && $skip && [regexp {^\s*RECT\s} $line]} {
            continue
        }
        lappend kept $line
    }
    if {[lsort $covered] ne {M1 M2 M3 M4 M5 M6}} {
        error "abstract: the obstruction of $lef holds the layers {$covered}, not M1 to M6"
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "abstract: M1 to M6 obstructed over the outline $outline"
}
