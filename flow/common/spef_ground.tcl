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
