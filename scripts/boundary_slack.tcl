# Slack across the partition boundary and at the top's own endpoints, for sta sessions of the top that hold the
# partitions either as netlists (scripts/flat_timing.tcl) or as their timing views
# (scripts/handoff_check_timing.tcl), so that both read the same paths.
#
#   boundary_slacks INSTANCES   {pin {setup hold setup_kind hold_kind}} for every pin of the partitions that a
#                               constrained path passes, the clock aside
#   port_references             the register clock pins that the SDC's port budgets count from
#   top_slacks INSTANCES        {setup hold setup_kind hold_kind}, the worst over the endpoints outside the
#                               partitions, with the kind of each worst path (see path_kind)
#   top_slacks_by_kind INSTANCES {kind {setup hold}} over the same endpoints, the worst of each kind of path
# A figure is "none" where no constrained path passes.

# The worst setup and hold path through a partition pin: a pin of a view is a leaf pin, whose inputs end
# their paths there, a pin of a netlist is hierarchical and lies on the paths. Vertex slacks are not used,
# since OpenSTA gives a hold slack at a pin that is not a path's own (59.2 ps at u_lane2/bist_done at FF,
# where the worst path through it has 36.0 ps). Each slack comes with the kind of its path: "in:CLOCK" where it
# starts at an input port timed against CLOCK, "out:CLOCK" where it ends at an output port, "unclocked" where such a port path has no clock (a bare max delay), else "reg".
proc pin_slacks {pin} {
    set option -through
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        set option -to
    }
    set figures {}
    set kinds {}
    foreach side {max min} {
        set path_end [lindex [find_timing_paths $option $pin -path_delay $side] 0]
        if {$path_end eq ""} {
            lappend figures none
            lappend kinds none
        } else {
            lappend figures [format %.1f [get_property $path_end slack]]
            lappend kinds [path_kind $path_end]
        }
    }
    return [concat $figures $kinds]
}

# a port path under a bare max delay has no clock at the port, and no port budget to move
proc path_kind {path_end} {
    if {[get_property [get_property $path_end startpoint] is_port]} {
        set clock [get_property $path_end startpoint_clock]
        if {$clock eq "NULL" || $clock eq ""} {
            return unclocked
        }
        return in:[get_name $clock]
    }
    if {[get_property [get_property $path_end endpoint] is_port]} {
        set clock [get_property $path_end endpoint_clock]
        if {$clock eq "NULL" || $clock eq ""} {
            return unclocked
        }
        return out:[get_name $clock]
    }
    return reg
}

# The port budgets of the SDC count from the register clock pin nearest the mean arrival of each clock
# (at_mean_arrival of signoff's sdc.tcl), over the registers that the session holds: flat timing holds the
# partitions' registers, a session with their views does not, so the two choose different pins. {clock {pin
# early late}} of the pins chosen, in ps, for the rising edge.
proc port_references {} {
    set found {}
    foreach key [array names ::clock_arrival::chosen] {
        set clock [lindex [split $key ,] 0]
        set pin $::clock_arrival::chosen($key)
        dict set found $clock [list [get_full_name $pin] [format %.2f [get_property $pin arrival_min_rise]] \
                                   [format %.2f [get_property $pin arrival_max_rise]]]
    }
    return $found
}

proc boundary_slacks {instances} {
    set found {}
    foreach instance $instances {
        foreach pin [get_pins $instance/*] {
            if {[get_property $pin direction] ni {input output} || [get_full_name $pin] eq "$instance/clk"} {
                continue
            }
            set figures [pin_slacks $pin]
            if {[lrange $figures 0 1] ne {none none}} {
                dict set found [get_full_name $pin] $figures
            }
        }
    }
    return $found
}

proc top_slacks {instances} {
    set ends {}
    foreach pin [all_registers -data_pins] {
        if {[lindex [split [get_full_name $pin] /] 0] ni $instances} {
            lappend ends $pin
        }
    }
    foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*"] {
        lappend ends {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
    lappend ends {*}[all_outputs]
    set worst {}
    set kinds {}
    foreach side {max min} {
        set slack none
        set kind none
        foreach path_end [find_timing_paths -to $ends -path_delay $side -group_path_count 1] {
            set value [get_property $path_end slack]
            if {[string is double -strict $value] && ($slack eq "none" || $value < $slack)} {
                set slack [format %.1f $value]
                set kind [path_kind $path_end]
            }
        }
        lappend worst $slack
        lappend kinds $kind
    }
    return [concat $worst $kinds]
}


# The worst setup and hold over the top's own endpoints for each kind of path. A session with the views takes its
# port budgets from another reference pin than flat timing does, so its port paths are shifted before they are
# compared (scripts/handoff_check_timing.tcl), and the worst after that shift can be of another kind than the
# worst before it (run signoff-13: a register path of 24.9 ps was the worst with the views, while the paths from
# m_axis_tready, shifted to the flat reference, read less). Paths from the input ports and to the output ports
# are searched apart, so that a worse path of another kind at the same endpoint hides none of them.
proc top_slacks_by_kind {instances} {
    set ends {}
    foreach pin [all_registers -data_pins] {
        if {[lindex [split [get_full_name $pin] /] 0] ni $instances} {
            lappend ends $pin
        }
    }
    foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*"] {
        lappend ends {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
    set found {}
    # each search frees the path ends of the one before, so every search is read before the next one runs
    # (sta crashed on the ends of the first two searches read after the third)
    foreach side {max min} index {0 1} {
        foreach search [list \
                [list -to $ends -path_delay $side -group_path_count 400 -endpoint_path_count 4] \
                [list -from [all_inputs] -to $ends -path_delay $side -group_path_count 100 -endpoint_path_count 1] \
                [list -to [all_outputs] -path_delay $side -group_path_count 100 -endpoint_path_count 1]] {
            foreach path_end [find_timing_paths {*}$search] {
                if {$path_end eq "NULL"} {
                    continue
                }
                set value [get_property $path_end slack]
                if {![string is double -strict $value]} {
                    continue
                }
                set kind [path_kind $path_end]
                if {![dict exists $found $kind]} {
                    dict set found $kind {none none}
                }
                set known [lindex [dict get $found $kind] $index]
                if {$known eq "none" || $value < $known} {
                    dict set found $kind [lreplace [dict get $found $kind] $index $index [format %.1f $value]]
                }
            }
        }
    }
    return $found
}
