# A copy of a SPEF with every coupling capacitance grounded at the node of the net whose section lists it, as
# the timer reads it without -keep_capacitive_coupling. A partition's SPEF read with -path into a level above
# loses the coupling capacitances at its ports' nodes otherwise: stat_drop_channel[1] of the partition kept
# 1.22 of its 4.14 fF, and its clock to output arrival came 8.8 ps early at SS.
proc ground_coupling {source target} {
    set input [open $source]
    set output [open $target w]
    set net ""
    set members {}
    set section ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
            set members [dict create]
            set section ""
        } elseif {[regexp {^\*(CONN|CAP|RES|END)\s*$} $line -> section]} {
        } elseif {$section eq "CONN" && [regexp {^\*[PI]\s+(\S+)} $line -> member]} {
            dict set members $member 1
        } elseif {$section eq "CAP" && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> index first second capacitance]} {
            if {[string first $net: $first] == 0 || [dict exists $members $first]} {
                set line "$index $first $capacitance"
            } elseif {[string first $net: $second] == 0 || [dict exists $members $second]} {
                set line "$index $second $capacitance"
            } else {
                error "spef_ground: neither node of '$line' belongs to $net in $source"
            }
        }
        puts $output $line
    }
    close $input
    close $output
}

# A copy of a SPEF in which the net of each port but those in keep runs from the port to its cells through one
# resistor of 1 mohm and without capacitance: the partition's timing view for stitched timing
# (view_tables.tcl with VIEW_PORT_WIRES=stitch) counts its arcs from the first cell inside each port, whose wire
# the level above takes from the partition's SPEF (scripts/stitch_spef.py). Returns the ports so stubbed.
proc stub_port_nets {source target keep} {
    set input [open $source]
    set output [open $target w]
    set stubbed {}
    set held {}
    set net ""
    set total ""
    while {[gets $input line] >= 0} {
        if {$net eq "" && [regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net total]} {
            set held [list $line]
            set section ""
            set port ""
            set pins {}
            continue
        }
        if {$net eq ""} {
            puts $output $line
            continue
        }
        lappend held $line
        if {[regexp {^\*(CONN|CAP|RES)\s*$} $line -> section]} {
        } elseif {$section eq "CONN" && [regexp {^\*P\s+(\S+)} $line -> port]} {
        } elseif {$section eq "CONN" && [regexp {^\*I\s+(\S+)} $line -> pin]} {
            lappend pins $pin
        } elseif {[regexp {^\*END} $line]} {
            if {$port eq "" || $port in $keep || ![llength $pins]} {
                puts $output [join $held \n]
            } else {
                puts $output "*D_NET $net 0\n*CONN"
                foreach held_line $held {
                    if {[regexp {^\*[PI]\s} $held_line]} {
                        puts $output $held_line
                    }
                }
                puts $output "*CAP\n*RES"
                set index 0
                foreach pin $pins {
                    puts $output "[incr index] $port $pin 0.001"
                }
                puts $output "*END"
                lappend stubbed $port
            }
            set net ""
        }
    }
    close $input
    close $output
    if {$net ne ""} {
        error "spef_ground: net $net of $source has no *END"
    }
    return $stubbed
}
