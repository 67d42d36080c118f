# reads a level's hand-off LEF back beside its final database and compares outline, pins, supply pins and
# obstructions, run as: openroad -no_init -exit scripts/handoff_check_lef.tcl
# inputs by environment: HANDOFF_LEVEL, HANDOFF_ODB, HANDOFF_LEF

set level $::env(HANDOFF_LEVEL)
read_db $::env(HANDOFF_ODB)
read_lef -library $::env(HANDOFF_LEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures {}

proc boxes {shapes} {
    set found {}
    foreach box $shapes {
        lappend found "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    return [lsort -unique $found]
}

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    puts "handoff_check_lef: FAIL $::env(HANDOFF_LEF) holds no macro $level"
    exit 1
}

# outline
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend failures "size [$master getWidth] by [$master getHeight], die [$die dx] by [$die dy]"
}

# signal pins, each with the layer and shapes of the database's pin
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend failures "no pin $name"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        lappend failures "$name is [$mterm getIoType], the port [$bterm getIoType]"
    }
    set expected {}
    foreach pin [$bterm getBPins] {
        lappend expected {*}[boxes [$pin getBoxes]]
    }
    set found {}
    foreach pin [$mterm getMPins] {
        lappend found {*}[boxes [$pin getGeometry]]
    }
    if {[lsort $expected] ne [lsort $found]} {
        lappend failures "$name has shapes {$found}, the port {$expected}"
    }
}
set pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        incr pins
    }
}
if {$pins != $signals} {
    lappend failures "$pins signal pins, the database $signals ports"
}

# supply pins: the partition's supply ports, the top's M9 straps
foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
        lappend failures "no $type pin $name"
        continue
    }
    set found {}
    foreach pin [$mterm getMPins] {
        lappend found {*}[boxes [$pin getGeometry]]
    }
    set expected {}
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            lappend expected {*}[boxes [$pin getBoxes]]
        }
    } else {
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                    lappend expected "M9 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
                }
            }
        }
    }
    if {![llength $found] || [lsort -unique $expected] ne [lsort -unique $found]} {
        lappend failures "$name has [llength $found] shapes, the database [llength [lsort -unique $expected]] others"
    }
    puts "$name: [llength $found] shapes on [lsort -unique [lmap shape $found {lindex $shape 0}]]"
}

# Obstructions. The partition's cover its routing layers up to M6 and nothing above, where the top
# routes. The top's cover the L on every layer up to M9 and leave the notch free.
set obstructed {}
foreach box [$master getObstructions] {
    dict lappend obstructed [[$box getTechLayer] getName] $box
}
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}
if {$level eq "wfc_lane"} {
    foreach layer $routing {
        set wanted [expr {[[$tech findLayer $layer] getRoutingLevel] <= 6}]
        if {$wanted != [dict exists $obstructed $layer]} {
            lappend failures "obstruction on $layer: [dict exists $obstructed $layer], wanted $wanted"
        }
    }
} else {
    # the notch is the obstruction that reaches the die's top-right corner, the same on every layer; the
    # keep-out strips along its edges (make eco-fix-top) lie inside the L
    set notch {}
    set corners {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            set notch $box
            lappend corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $corners] || [llength [lsort -unique $corners]] != 1} {
        puts "handoff_check_lef: FAIL $level: no single notch in the database: [lsort -unique $corners]"
        exit 1
    }
    set notch_area [expr {double([$notch getDX]) * [$notch getDY]}]
    set outline_area [expr {double([$die dx]) * [$die dy] - $notch_area}]
    foreach layer $routing {
        if {[[$tech findLayer $layer] getRoutingLevel] > 9} {
            continue
        }
        set area 0.0
        foreach box [expr {[dict exists $obstructed $layer] ? [dict get $obstructed $layer] : {}}] {
            set area [expr {$area + double([$box getDX]) * [$box getDY]}]
            if {[$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} {
                lappend failures "obstruction on $layer over the notch"
            }
        }
        if {$area != $outline_area} {
            lappend failures "obstructions on $layer cover [expr {$area / 1e6}] um2, the L [expr {$outline_area / 1e6}] um2"
        }
    }
}
puts "$level: [$master getWidth] by [$master getHeight] nm, $pins signal pins, obstructions on [lsort -dictionary [dict keys $obstructed]]"

if {[llength $failures]} {
    puts "handoff_check_lef: FAIL $level: [join [lrange $failures 0 9] {; }]"
    exit 1
}
puts "handoff_check_lef: PASS $level"
