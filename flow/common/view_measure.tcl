# Arc measurements shared by flow/common/view_arcs.tcl, in the flow's session of the partition, and
# flow/common/view_tables.tcl, in a wrapper of its netlist.

# Worst margin of each check from an input, by check, data edge and clock edge, in ps. OpenSTA puts the delay
# of the SDC's driving cell on the port's wire, and the writer counts it into every margin (3.2 ps of hold at
# rst_n at SS), where the top adds its own driver again; the data path therefore counts from the port's first
# load. The writer's figure is kept beside it.
proc input_margins {port} {
    set margins {}
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 100 \
                              -endpoint_path_count 1] {
            if {![$path_end is_check] && ![$path_end is_latch_check]} {
                continue
            }
            set points [get_property $path_end points]
            set launch [get_property [lindex $points 0] arrival]
            set start $launch
            foreach point $points {
                if {[get_full_name [get_property $point pin]] ne [get_full_name $port]} {
                    set start [get_property $point arrival]
                    break
                }
            }
            set clock [expr {[$path_end target_clk_delay] * 1e12}]
            set check [expr {[$path_end margin] * 1e12}]
            set key [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}],$edge,[[$path_end target_clk_edge] transition]
            foreach name {port writer} from [list $start $launch] {
                set data [expr {[$path_end data_arrival_time] * 1e12 - $from}]
                if {[$path_end min_max] eq "max"} {
                    set margin [expr {$data - $clock + $check}]
                } else {
                    set margin [expr {$clock - $data + $check}]
                }
                if {![dict exists $margins $key $name] || $margin > [dict get $margins $key $name]} {
                    dict set margins $key $name $margin
                }
            }
        }
    }
    return $margins
}

# earliest and latest arrival of each edge at an output after a clock edge, from registers only, and the
# output's slews, in ps
proc output_arrivals {port} {
    set arrivals {}
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
        foreach side {min max} name {early late} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {[string match "* input *" $tag] || ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } $tag -> clock clock_edge]} {
                    continue
                }
                set clock_time [[sta::find_clock $clock] time [expr {$clock_edge eq "^" ? "rise" : "fall"}]]
                set time [expr {([$path arrival] - $clock_time) * 1e12}]
                if {[dict exists $arrivals $name,$edge,$clock_edge]} {
                    set time [tcl::mathfunc::$side $time [dict get $arrivals $name,$edge,$clock_edge]]
                }
                dict set arrivals $name,$edge,$clock_edge $time
            }
            $paths finish
            dict set arrivals slew,$name,$edge [expr {[$vertex slew $edge $side] * 1e12}]
        }
    }
    return $arrivals
}

# the value of a table at an index, by linear interpolation as the timer reads it
proc table_value {axis values load} {
    set last [expr {[llength $axis] - 2}]
    for {set index 0} {$index < $last && $load > [lindex $axis [expr {$index + 1}]]} {incr index} {}
    lassign [lrange $axis $index [expr {$index + 1}]] low high
    lassign [lrange $values $index [expr {$index + 1}]] low_value high_value
    return [expr {$low_value + ($load - $low) * ($high_value - $low_value) / ($high - $low)}]
}

