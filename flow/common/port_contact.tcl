# Every signal port of the block touches the wire of its net: a wire shape, or a via's cut layer below or
# above, overlaps one of the port's pin shapes on the same layer. The detailed router does not count a port
# whose pins are off its grid (DRT-0421) among the terminals that it must join, so a net that it rips up and
# routes again can lose its stub to the port without a marker, an error or an unrouted net; the ECO of the
# clean-checkout sign-off run of d27d90c left the top's clk port open that way (runs/signoff-03.rst).
#
# port_contact_check returns the list of the ports that no wire shape touches. As a script on its own:
#   PORT_CONTACT_ODB=FILE openroad -no_init -exit flow/common/port_contact.tcl
# which prints "port_contact: PASS ..." or "port_contact: FAIL ..." and exits 1 on a failure.

proc port_contact_box_overlaps {a b} {
    expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}

# the shapes of a net's wire as a list of {layer rect}; a via gives its bottom and top layer shapes
proc port_contact_wire_shapes {wire} {
    set shapes {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                        continue
                    }
                    # the via's boxes are relative to its origin, the path's point
                    set rect $box
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    set cx [$point getX]
                    set cy [$point getY]
                    set placed [odb::Rect]
                    $placed init [expr {$cx + [$rect xMin]}] [expr {$cy + [$rect yMin]}] \
                        [expr {$cx + [$rect xMax]}] [expr {$cy + [$rect yMax]}]
                    lappend shapes [list [$layer getName] $placed]
                }
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape getBox]]
            }
        }
    }
    return $shapes
}

proc port_contact_check {block} {
    set open {}
    set checked 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        # a port whose net has no other terminal needs no wire
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] < 2} {
            continue
        }
        incr checked
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend open [$bterm getName]
            continue
        }
        set shapes [port_contact_wire_shapes $wire]
        set touched 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set rect $box
                foreach item $shapes {
                    if {[lindex $item 0] eq $layer && [port_contact_box_overlaps [lindex $item 1] $rect]} {
                        set touched 1
                        break
                    }
                }
                if {$touched} break
            }
            if {$touched} break
        }
        if {!$touched} {
            lappend open [$bterm getName]
        }
    }
    set ::port_contact_checked $checked
    return $open
}

if {[info exists ::env(PORT_CONTACT_ODB)]} {
    read_db $::env(PORT_CONTACT_ODB)
    set open [port_contact_check [ord::get_db_block]]
    if {[llength $open] == 0} {
        puts "port_contact: PASS $::port_contact_checked ports touch their nets' wires ($::env(PORT_CONTACT_ODB))"
    } else {
        puts "port_contact: FAIL [llength $open] of $::port_contact_checked ports touch no wire of their net: [join [lrange $open 0 19] {, }]"
        exit 1
    }
}
