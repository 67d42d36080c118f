# hand-off netlists of a level with and without physical cells, its macro placement for the GDS read-back,
# and for the top its block LEF and pin table, run as: openroad -no_init -exit scripts/handoff_layout.tcl
# inputs by environment: HANDOFF_LEVEL (wfc_lane or wfc_top), HANDOFF_ODB, HANDOFF_DIR

set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set microns [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
    return [format %.3f [expr {$value / $::microns}]]
}

proc rect {box} {
    return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Netlists without and with the fill, tap and decap cells, which have no signal pin; the second also has the
# supply connections. The first is the one that the flow writes as 6_final.v.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
file mkdir $folder/verilog
write_verilog -remove_cells $physical $folder/verilog/$level.v
write_verilog -include_pwr_gnd $folder/verilog/${level}_physical.v
puts "handoff: wrote $folder/verilog/$level.v and ${level}_physical.v"

# macros as placed, the lower-left corner of each in nm
file mkdir $folder/reports
set channel [open $folder/reports/${level}_macros.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $channel "[$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]"
    }
}
close $channel

if {$level ne "wfc_top"} {
    exit 0
}

# The die is a rectangle whose top-right quarter (the notch) is obstructed on every routing and cut layer.
# The LEF describes the L: its obstructions cover the die less the notch, so the notch stays free for the
# chip. The kit's technology LEF has no OVERLAP layer to carry the L itself.
# The top's other routing obstructions, the keep-out strips along the notch's edges (make eco-fix-top,
# flow/common/notch_strips.py), lie inside the L, which the LEF obstructs whole, so only the obstructions that
# reach the die's top-right corner make the notch.
set die [$block getDieArea]
set notch {}
set others 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        continue
    }
    if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} {
        incr others
        continue
    }
    dict set notch [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "handoff: notch obstructions on [dict size $notch] layers, $others other obstructions inside the L"
set notch_boxes [lsort -unique [dict values $notch]]
if {[llength $notch_boxes] != 1} {
    error "handoff: the notch obstructions differ between layers: $notch_boxes"
}
lassign [lindex $notch_boxes 0] notch_x0 notch_y0 notch_x1 notch_y1
if {$notch_x1 != [$die xMax] || $notch_y1 != [$die yMax]} {
    error "handoff: the notch does not take the top-right corner of the die"
}
set outline [list \
    [list [$die xMin] [$die yMin] [$die xMax] $notch_y0] \
    [list [$die xMin] $notch_y0 $notch_x0 [$die yMax]]]

# the block's own layers, up to M9; V9 and the pad layer above it belong to the bumps
set top_level [[$tech findLayer M9] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
        lappend layers [$layer getName]
    } elseif {[$layer getType] eq "CUT" && [[$layer getUpperLayer] getRoutingLevel] <= $top_level} {
        lappend layers [$layer getName]
    }
}

set lines {}
lappend lines "VERSION 5.8 ;" {BUSBITCHARS "[]" ;} {DIVIDERCHAR "/" ;}
lappend lines "UNITS" "    DATABASE MICRONS [$block getDbUnitsPerMicron] ;" "END UNITS" ""
lappend lines "MACRO wfc_top" "  CLASS BLOCK ;" "  FOREIGN wfc_top 0 0 ;" "  ORIGIN 0 0 ;"
lappend lines "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

# signal pins, and a pin table by edge for the integration notes
set table {}
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set use [dict get {SIGNAL SIGNAL CLOCK CLOCK RESET SIGNAL SCAN SIGNAL ANALOG ANALOG} [$bterm getSigType]]
    lappend lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;"
    foreach pin [$bterm getBPins] {
        lappend lines "    PORT"
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            lappend lines "      LAYER $layer ;" "        RECT  [rect $box] ;"
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] == [$die xMin]} {
                lassign [list left $y] edge place
            } elseif {[$box yMin] == [$die yMin]} {
                lassign [list bottom $x] edge place
            } elseif {[$box xMax] == [$die xMax]} {
                lassign [list right $y] edge place
            } elseif {[$box yMax] == [$die yMax]} {
                lassign [list top $x] edge place
            } elseif {[$box xMax] == $notch_x0 && $y >= $notch_y0} {
                lassign [list "notch, vertical" $y] edge place
            } elseif {[$box yMax] == $notch_y0 && $x >= $notch_x0} {
                lassign [list "notch, horizontal" $x] edge place
            } else {
                error "handoff: pin $name lies on no edge of the L"
            }
            regsub {\[\d+\]$} $name {} group
            dict lappend table [list $group $edge $layer] $place
        }
        lappend lines "    END"
    }
    lappend lines "  END $name"
}

# supply pins: the M9 straps, where the bumps land
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "handoff: no net $net_name"
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps "        RECT  [rect $wire] ;"
            }
        }
    }
    if {![llength $straps]} {
        error "handoff: $net_name has no M9 strap"
    }
    set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    lappend lines "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER M9 ;"
    lappend lines {*}$straps "    END" "  END $net_name"
}

lappend lines "  OBS"
foreach layer $layers {
    lappend lines "    LAYER $layer ;"
    foreach box $outline {
        lappend lines "      RECT  [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;"
    }
}
lappend lines "  END" "END wfc_top" "" "END LIBRARY"

file mkdir $folder/lef
set channel [open $folder/lef/wfc_top.lef w]
puts $channel [join $lines \n]
close $channel
puts "handoff: wrote $folder/lef/wfc_top.lef, notch from [um $notch_x0] [um $notch_y0]"

# pin table, one row for each port group on each edge and layer
set rows {}
dict for {key places} $table {
    lassign $key group edge layer
    set places [lsort -real $places]
    lappend rows [list $edge [um [lindex $places 0]] $group $layer [llength $places] [um [lindex $places end]]]
}
set rows [lsort -index 0 [lsort -real -index 1 $rows]]
set format "%-24s  %-18s  %-6s  %5s  %9s  %9s"
set rule [format $format [string repeat = 24] [string repeat = 18] ====== ===== ========= =========]
set text [list $rule [format $format Ports Edge Layer Pins "From (um)" "To (um)"] $rule]
foreach row $rows {
    lassign $row edge from group layer count to
    lappend text [format $format "``$group``" $edge $layer $count $from $to]
}
lappend text $rule
set channel [open $folder/wfc_top_pins.rst w]
puts $channel "Pins of $::env(HANDOFF_ODB), written by scripts/handoff_layout.tcl. Positions are pin"
puts $channel "centres along the edge: y on the left edge and the notch's vertical edge, x on the bottom and the notch's"
puts $channel "horizontal edge, from the lower-left corner of the die."
puts $channel ""
puts $channel [join $text \n]
close $channel
puts "handoff: wrote $folder/wfc_top_pins.rst"
