# Each pin shape of the named ports has its centre line on a track of its layer: the y of a horizontal layer's
# track, the x of a vertical one's, and its width across the track is the layer's width. The detailed router
# reaches a pin off its tracks by jogs on the next layer, or not at all (DRT-0421).
#
# pin_tracks_check returns the names of the ports with a shape off the tracks. As a script on its own, over every
# port of a database:
#   PIN_TRACKS_ODB=FILE openroad -no_init -exit flow/wfc_top/pin_tracks.tcl
# which prints "pin_tracks: PASS ..." or "pin_tracks: FAIL ..." and exits 1 on a failure.

proc pin_tracks_on_grid {block layer low high} {
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return 0
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set count [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
    if {($low + $high) % 2} {
        return 0
    }
    set centre [expr {($low + $high) / 2}]
    if {$high - $low != [$layer getWidth]} {
        return 0
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [expr {$horizontal ? [$grid getGridPatternY $i] : [$grid getGridPatternX $i]}] origin lines step
        set offset [expr {$centre - $origin}]
        if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $lines} {
            return 1
        }
    }
    return 0
}

proc pin_tracks_check {block names} {
    set off {}
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin_tracks: no port $name"
        }
        set boxes 0
        set good 1
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr boxes
                set layer [$box getTechLayer]
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set on [pin_tracks_on_grid $block $layer [$box yMin] [$box yMax]]
                } else {
                    set on [pin_tracks_on_grid $block $layer [$box xMin] [$box xMax]]
                }
                if {!$on} {
                    set good 0
                }
            }
        }
        if {!$boxes || !$good} {
            lappend off $name
        }
    }
    return $off
}

if {[info exists ::env(PIN_TRACKS_ODB)]} {
    read_db $::env(PIN_TRACKS_ODB)
    set block [ord::get_db_block]
    set names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    set off [pin_tracks_check $block $names]
    if {[llength $off]} {
        puts "pin_tracks: FAIL [llength $off] of [llength $names] ports have a pin off their layer's tracks: [join [lrange $off 0 19] {, }]"
        exit 1
    }
    puts "pin_tracks: PASS [llength $names] ports, each pin centred on a track of its layer ($::env(PIN_TRACKS_ODB))"
}
