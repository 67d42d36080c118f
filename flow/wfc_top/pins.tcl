# Lanes, clock and reset sit on the notch's two inner edges, inside the rectangular die, so they are placed
# by location. Lanes 0 and 1 use the vertical edge (M4) and lanes 2 and 3 the horizontal one (M5), each
# next to the pin corner of its partition. The other interfaces are left to the pin placer, by side.
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set inner_x [expr {([$die xMin] + [$die xMax]) / 2 / $microns}]
set inner_y [expr {([$die yMin] + [$die yMax]) / 2 / $microns}]
set lane_height [expr {[[[$block findInst u_lane0] getMaster] getHeight] / $microns}]
set gap 4.32
set channel 10.8

proc lane_ports {lane} {
    return [lmap port [get_ports [list s_axis${lane}_tvalid s_axis${lane}_tdata* s_axis${lane}_tid*]] {get_full_name $port}]
}

# The nearest track of a layer to a coordinate (um): y for a horizontal layer, x for a vertical one. A pin whose
# centre misses the track is off the detailed router's grid (DRT-0421): in run signoff-03 the ports clk, rst_n
# and lanes 0 and 3 were, and lane 1's centres lay 8 nm off their tracks, which the router reached by M5 jogs;
# the ECO's routing then left clk open and ran net3902 over s_axis1_tdata[12]'s jog (runs/signoff-03.rst).
proc track_nearest {layer_name coordinate} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set target [expr {round($coordinate * $microns)}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set count [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
    set best {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [expr {$horizontal ? [$grid getGridPatternY $i] : [$grid getGridPatternX $i]}] origin lines step
        set index [expr {max(0, min($lines - 1, round(double($target - $origin) / $step)))}]
        set track [expr {$origin + $index * $step}]
        if {$best eq {} || abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    if {$best eq {}} {
        error "pins: no $layer_name tracks"
    }
    return [expr {$best / $microns}]
}

# The supply straps of a layer within a box (um): {xmin ymin xmax ymax} of each, in um. The grid is built before
# the pins are placed.
proc supply_straps {layer_name box} {
    set block [ord::get_db_block]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    lassign $box bx0 by0 bx1 by1
    set straps {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
                    continue
                }
                set x0 [expr {[$wire xMin] / $microns}]
                set y0 [expr {[$wire yMin] / $microns}]
                set x1 [expr {[$wire xMax] / $microns}]
                set y1 [expr {[$wire yMax] / $microns}]
                if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
                    lappend straps [list $x0 $y0 $x1 $y1]
                }
            }
        }
    }
    return $straps
}

# A row of pins from (x, y) on, each centre on a track of the layer; the step is a whole number of tracks. A pin
# that would come within KEEP um (0.1) of a supply strap of its own layer, beside it or over its end, moves on by
# whole steps until it is clear. Returns the coordinate along the row after the last pin. The M5 straps end 66 nm short of the notch's horizontal edge: in run top-14 the
# pin of s_axis3_tdata[10] stood over a VDD strap's end there, and the detailed router left six markers between
# them (M4 and M5 spacing, end-of-line and V4 cut spacing) that no ECO routing mended. Release 1.1 routed the
# same pin clean only because its input buffer stood right under it.
proc place_row {names layer x y step_x step_y size {keep 0.1}} {
    if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
        set y [track_nearest $layer $y]
    } else {
        set x [track_nearest $layer $x]
    }
    lassign $size size_x size_y
    set reach [expr {[llength $names] * 3.0 + 10.0}]
    set straps [supply_straps $layer [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]]
    set moved 0
    foreach name $names {
        for {set tries 0} {$tries < 200} {incr tries} {
            set clear 1
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$x + $size_x / 2 + $keep > $x0 && $x - $size_x / 2 - $keep < $x1 &&
                    $y + $size_y / 2 + $keep > $y0 && $y - $size_y / 2 - $keep < $y1} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                break
            }
            set x [expr {$x + $step_x}]
            set y [expr {$y + $step_y}]
            incr moved
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
        set x [expr {$x + $step_x}]
        set y [expr {$y + $step_y}]
    }
    if {$moved} {
        puts "pins: a row on $layer from [lindex $names 0] moved on $moved steps past [llength $straps] supply straps"
    }
    return [expr {$step_x != 0 ? $x : $y}]
}

# pin centres 0.096 um inside the notch edge, so that the 0.192 um shapes end on it
set vertical_x [expr {$inner_x - 0.096}]
set horizontal_y [expr {$inner_y - 0.096}]
set along {0.192 0.024}
set across {0.024 0.192}

place_row clk M4 $vertical_x [expr {$inner_y + 1.0}] 0 0.192 $along
place_row rst_n M5 [expr {$inner_x + 1.0}] $horizontal_y 0.192 0 $across
place_row [lane_ports 1] M4 $vertical_x [expr {$inner_y + $gap + 0.5}] 0 0.192 $along
place_row [lane_ports 0] M4 $vertical_x [expr {$inner_y + $gap + $lane_height + $channel + 0.5}] 0 0.192 $along
set lane2_end [place_row [lane_ports 2] M5 [expr {$inner_x + $gap + 0.5}] $horizontal_y 0.192 0 $across]
if {$lane2_end > $inner_x + $gap + 6.0 - 0.192} {
    error "pins: lane 2's row ends at $lane2_end um, into lane 3's"
}
place_row [lane_ports 3] M5 [expr {$inner_x + $gap + 6.0}] $horizontal_y 0.192 0 $across

# output stream below the buffer banks, register port, TAP and scan on the left edge

set stream [lmap port [get_ports m_axis_*] {get_full_name $port}]
set register_port [lmap port [get_ports reg_*] {get_full_name $port}]
set test [lmap port [get_ports {tck tms tdi tdo trst_n scan_*}] {get_full_name $port}]

set stream_middle [expr {0.6 * $inner_x}]
set_io_pin_constraint -pin_names $stream -region bottom:[expr {$stream_middle - 24}]-[expr {$stream_middle + 24}]
set_io_pin_constraint -pin_names $register_port -region left:10-60
set_io_pin_constraint -pin_names $test -region left:70-[expr {$inner_y - 10}]

# every pin placed here has its centre on a track of its layer (flow/wfc_top/pin_tracks.tcl)
source [file join [file dirname [file normalize [info script]]] pin_tracks.tcl]
set placed_pins [concat clk rst_n [lane_ports 0] [lane_ports 1] [lane_ports 2] [lane_ports 3]]
set off_track [pin_tracks_check [ord::get_db_block] $placed_pins]
if {[llength $off_track]} {
    error "pins: [llength $off_track] pins off their layer's tracks: [join [lrange $off_track 0 9] {, }]"
}
puts "pins: [llength $placed_pins] pins on the notch edges, each centred on a track of its layer"
