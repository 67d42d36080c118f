# Tables of a routed partition's timing view over the load at each output and the slew at each input, measured
# on its netlist and SPEF, run as: sta -no_init -exit flow/common/view_tables.tcl
# inputs by environment: VIEW_FILE (the view that view_arcs.tcl wrote, changed in place), VIEW_CORNER (SS, TT
# or FF), VIEW_CLOCK_SLEW, VIEW_NETLIST, VIEW_SPEF, and for the clock pin VIEW_CLOCK_DRIVER (the cell of the top's
# lane clock gate) and VIEW_GATE_SLEW (ps at the gate's clock input)
#
# The writer's clock to output table adds the driver's own delay for the load, as if the partition's wire to
# the port were lumped at the driver, and its setup and hold arcs are single values for the slew that the SDC's
# driver gives the port. At SS with 10 fF, bist_done (1.37 kohm to its port) read its late arrival 5.2 ps
# early, and at the top, whose long net gives cfg_umax[5] of every partition a slow edge, the partition's
# first buffer there takes about 110 ps more than the view allowed for. Each output's tables therefore take
# the arrivals and slews measured with each load of the table beyond the pin's own, and each input's setup and
# hold arcs become tables over the slew at the pin, all in a wrapper of the netlist (lane_wrapper.tcl).

source [file join [file dirname [info script]] lane_wrapper.tcl]
source [file join [file dirname [info script]] spef_ground.tcl]
source [file join [file dirname [info script]] view_measure.tcl]

set view_file $::env(VIEW_FILE)
set top_derates {late 1.05 early 0.95}
# the slews at an input: the top's long nets give cfg_umax and rst_n edges of 250 to 430 ps at SS, and a hold arc
# taken linearly between 160 and 320 ps read rst_n 5.6 ps optimistic there
set slews {5 10 20 40 80 120 160 240 320 480 640}
set folder [file rootname $view_file]_tables
file mkdir $folder

ground_coupling $::env(VIEW_SPEF) $folder/lane.spef
# The view for stitched timing (VIEW_PORT_WIRES=stitch) counts every data arc from the first cell inside the
# port: the wrapper times the partition with each port's wire taken out, the pins carry only their cells'
# capacitance, and the level above stitches the wires from the partition's SPEF into its own nets
# (scripts/stitch_spef.py). The clock pin keeps its wire and its model below.
set stitch [expr {[info exists ::env(VIEW_PORT_WIRES)] && $::env(VIEW_PORT_WIRES) eq "stitch"}]
# The clock pin's wire is taken out too, and its arcs count from the root buffer's input: the wired gate below
# then keeps the wire, and the arcs move from the ideal edge to the gate's edge at that input.
set wired_spef $folder/lane.spef
# Its arcs are tables over the slew at the root buffer's input too, which the level above computes through the
# stitched wires (from 51 to 68 ps at SS in the top of release 1.1, with the top's wire and gate).
set nominal_clock_slew $::env(VIEW_CLOCK_SLEW)
set clock_slews [list $nominal_clock_slew]
if {$stitch} {
    set clock_slews {20 30 40 50 60 70 80 100 130}
    set wired_spef $folder/lane_wired.spef
    file copy -force $folder/lane.spef $wired_spef
    set stubbed [stub_port_nets $wired_spef $folder/lane.spef {}]
    puts "view_tables: for stitched timing, the wires of [llength $stubbed] ports taken out"
}
read_lane_libraries $::env(VIEW_CORNER)
read_verilog $::env(VIEW_NETLIST)
set ports [lane_ports $::env(VIEW_NETLIST)]
set bits [lane_bits $ports]
write_lane_wrapper $folder/wrapper.v $ports
read_verilog $folder/wrapper.v
link_design lane_wrapper
constrain_lane_wrapper $::env(VIEW_CLOCK_SLEW) 0

# the view's outputs with their own capacitance and load axis
set channel [open $view_file]
set lines [split [read $channel] \n]
close $channel
set outputs {}
set pin ""
set group ""
set direction ""
foreach line $lines {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group pin]} {
        set direction ""
    }
    regexp {^\s*direction : (\S+);} $line -> direction
    if {$group ne "pin" || $direction ne "output"} {
        continue
    }
    if {[regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> capacitance]} {
        dict set outputs $pin capacitance $capacitance
    }
    if {[regexp {^\s*index_1\("([^"]*)"\);} $line -> axis]} {
        dict set outputs $pin axis [lmap value [split $axis ,] {string trim $value}]
    }
}
dict for {pin figures} $outputs {
    if {![dict exists $figures axis]} {
        error "view_tables: $pin has no table over its load"
    }
}
# for stitched timing an output's own capacitance, its port wire, comes with the stitched net
if {$stitch} {
    dict for {pin figures} $outputs {
        dict set outputs $pin capacitance 0.0
    }
}

# Outputs: load point "own" is the pin's own capacitance (no load at the port), the others the table's loads
# beyond it.
set sta_crpr_enabled 0
set measured {}
set points [list own]
set longest [tcl::mathfunc::max {*}[lmap {pin figures} $outputs {llength [dict get $figures axis]}]]
for {set index 0} {$index < $longest} {incr index} {
    lappend points $index
}
foreach point $points {
    set loads {}
    dict for {pin figures} $outputs {
        if {$point eq "own"} {
            dict set loads $pin 0.0
        } else {
            set load [lindex [dict get $figures axis] $point]
            if {$load ne "" && $load > [dict get $figures capacitance]} {
                dict set loads $pin [expr {$load - [dict get $figures capacitance]}]
            }
        }
    }
    write_lane_wrapper_spef $folder/wrapper.spef $bits $loads
    read_spef $folder/wrapper.spef
    read_spef -path u_lane $folder/lane.spef
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew [get_ports clk]
        sta::worst_slack_cmd max
        foreach pin [dict keys $loads] {
            dict set measured $pin $point $clock_slew [output_arrivals [get_ports $pin]]
        }
    }
}

# Inputs: the margins from the port, driven by an ideal edge of each slew, and last with the driver of the
# flow's session (BUFx4), from the port's first load, which view_arcs.tcl measured too.
set inputs [all_inputs -no_clocks]
set margins {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    foreach slew $slews {
        set_input_transition $slew $inputs
        foreach port $inputs {
            dict set margins [get_full_name $port] $slew $clock_slew [input_margins $port]
        }
    }
}
set_input_transition $nominal_clock_slew [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
foreach port $inputs {
    dict set margins [get_full_name $port] own [input_margins $port]
}


# The clock pin as the top drives it. The arcs above count from an ideal edge at the clock pin, and the top
# would present the pin's whole capacitance to its lane clock gate, lumped. The partition's clock port net runs
# far to its root buffer (14.7 ps and a slew from 51 to 66 ps at SS), so the gate sees less than the whole
# capacitance behind the wire's resistance, and the root buffer a slower edge than the ideal one: the top's gate
# read 3.9 to 5.6 ps slower with the views than in flat timing. The gate (VIEW_CLOCK_DRIVER, with an edge of
# VIEW_GATE_SLEW ps at its clock input) is therefore timed three ways:
#   lumped  driving only a capacitance, for each capacitance of a table;
#   wired   driving the partition's clock pin, the partition's netlist and SPEF behind it;
# and the pin gets, for each edge, the capacitance at which the lumped gate's late delay equals the wired one's
# (the effective capacitance), and every arc the difference, at the output of the root buffer, between the
# wired gate and the lumped gate followed by the ideal edge of the arcs above.
set driver $::env(VIEW_CLOCK_DRIVER)
set gate_slew $::env(VIEW_GATE_SLEW)
set sides {min max}

# arrivals of each edge at a pin after the clock's edge, with the derates, in ps
proc edge_arrivals {pin} {
    set arrivals {}
    foreach edge {rise fall} {
        set edge_time [expr {[[sta::find_clock clk] time $edge] * 1e12}]
        foreach side $::sides {
            set arrival [get_property $pin arrival_${side}_$edge]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                error "view_tables: no $side arrival of a $edge at [get_full_name $pin]"
            }
            dict set arrivals $edge,$side [expr {$arrival - $edge_time}]
        }
    }
    return $arrivals
}

set root_loads [get_pins -quiet -of_objects [get_nets u_lane/clk] -filter "direction == input"]
if {[llength $root_loads] != 1} {
    error "view_tables: the partition's clock port drives [llength $root_loads] pins, where one root buffer was expected"
}
set root [get_pins -of_objects [get_cells -of_objects $root_loads] -filter "direction == output"]
if {[llength $root] != 1} {
    error "view_tables: the root buffer [get_full_name [get_cells -of_objects $root_loads]] has [llength $root] outputs"
}
set root_name [get_full_name $root]
set ideal_root_by {}
foreach clock_slew [lsort -unique -real [concat $clock_slews $nominal_clock_slew]] {
    set_input_transition $clock_slew [get_ports clk]
    sta::worst_slack_cmd max
    dict set ideal_root_by $clock_slew [edge_arrivals $root]
}
set_input_transition $nominal_clock_slew [get_ports clk]
set ideal_root [dict get $ideal_root_by $nominal_clock_slew]

# the lumped gate, one for each capacitance
set capacitances {1 2 3 4 5 6 7 8 9 10 11 12 13 14 16 18 20}
set channel [open $folder/clock_loads.v w]
set names [list clk clk_gate_enable]
foreach capacitance $capacitances {
    lappend names load_$capacitance
}
puts $channel "module clock_loads ([join $names {, }]);\n  input clk, clk_gate_enable;"
foreach capacitance $capacitances {
    puts $channel "  output load_$capacitance;"
    puts $channel "  $driver u_load_$capacitance (.CLK(clk), .ENA(clk_gate_enable), .SE(1'b0), .GCLK(load_$capacitance));"
}
puts $channel "endmodule"
close $channel
read_verilog $folder/clock_loads.v
link_design clock_loads
constrain_clock $gate_slew
foreach capacitance $capacitances {
    set_load $capacitance [get_ports load_$capacitance]
}
sta::worst_slack_cmd max
set lumped {}
foreach capacitance $capacitances {
    dict set lumped $capacitance [edge_arrivals [get_pins u_load_$capacitance/GCLK]]
}

# the wired gate
write_lane_wrapper $folder/clock_wrapper.v $ports $driver
write_lane_wrapper_spef $folder/clock_wrapper.spef $bits {} $driver
read_verilog $::env(VIEW_NETLIST)
read_verilog $folder/clock_wrapper.v
link_design lane_wrapper
read_spef $folder/clock_wrapper.spef
read_spef -path u_lane $wired_spef
constrain_lane_wrapper $gate_slew
sta::worst_slack_cmd max
set wired_gate [edge_arrivals [get_pins u_clock_gate/GCLK]]
set wired_root [edge_arrivals [get_pins $root_name]]
set root_input [get_pins -of_objects [get_nets u_lane/clk] -filter "direction == input"]
set wired_root_input [edge_arrivals $root_input]
set wired_input_slew {}
foreach edge {rise fall} {
    foreach side $sides {
        dict set wired_input_slew $edge,$side [get_property $root_input slew_${side}_$edge]
    }
}
if {$wired_spef ne "$folder/lane.spef"} {
    file delete $wired_spef
}

# Input pins. The kit gives each cell's input a capacitance for each edge and a range for each, whose lower end
# the early paths use, where the writer gives the view's pin one value, the upper end, with the port's wire.
# rst_n, whose one net from an INVx3 reaches all four partitions, then read its hold 5.6 ps optimistic at SS,
# since each pin's fall capacitance spans 0.81 to 1.12 fF. Each input pin gets the port wire's capacitance
# (the partition's SPEF) plus its loads' capacitance for each edge, with their ranges.
set wire_capacitance {}
set channel [open $folder/lane.spef]
set scale ""
set net_total ""
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> amount unit]} {
        set scale [expr {$amount * [dict get {PF 1000.0 FF 1.0} [string toupper $unit]]}]
    } elseif {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> net_total]} {
        set section ""
    } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
    } elseif {$section eq "CONN" && [regexp {^\*P\s+(\S+)} $line -> port_name]} {
        if {$scale eq ""} {
            error "view_tables: no C_UNIT ahead of the nets in the partition's SPEF"
        }
        dict set wire_capacitance $port_name [expr {$net_total * $scale}]
    }
}
close $channel
file delete $folder/lane.spef
set input_loads {}
set load_cells {}
foreach port [concat [lane_inputs] [expr {$stitch ? [get_ports clk] : {}}]] {
    set name [get_full_name $port]
    set loads [get_pins -quiet -of_objects [get_nets -quiet u_lane/$name] -filter "direction == input"]
    if {![llength $loads] || ![dict exists $wire_capacitance $name]} {
        continue
    }
    foreach load $loads {
        set cell [get_property [get_cells -of_objects $load] ref_name]
        dict lappend input_loads $name [list $cell [get_property $load lib_pin_name]]
        dict set load_cells $cell 1
    }
}
set cell_capacitances [liberty_input_capacitances $::lane_library_files [dict keys $load_cells]]
set pin_capacitances {}
dict for {name loads} $input_loads {
    set wire [dict get $wire_capacitance $name]
    set sums [list $wire $wire $wire $wire]
    foreach load $loads {
        lassign $load cell pin
        if {![dict exists $cell_capacitances $cell,$pin]} {
            error "view_tables: no capacitance of $cell/$pin in the kit's Liberty"
        }
        set sums [lmap sum $sums value [dict get $cell_capacitances $cell,$pin] {expr {$sum + $value}}]
    }
    dict set pin_capacitances $name $sums
}
if {![dict size $pin_capacitances]} {
    error "view_tables: no input pin's capacitance measured"
}

# the lumped gate's delay at a capacitance, by linear interpolation in the table
proc lumped_delay {key capacitance} {
    set axis $::capacitances
    set values [lmap load $axis {dict get $::lumped $load $key}]
    return [table_value $axis $values $capacitance]
}

# the effective capacitance of each edge: the lumped late delay equals the wired one
set pin_capacitance {}
set clock_shift {}
foreach edge {rise fall} mark {^ v} {
    set target [dict get $wired_gate $edge,max]
    set found ""
    for {set index 0} {$index < [llength $capacitances] - 1} {incr index} {
        set low [lindex $capacitances $index]
        set high [lindex $capacitances [expr {$index + 1}]]
        set low_delay [dict get $lumped $low $edge,max]
        set high_delay [dict get $lumped $high $edge,max]
        if {$target >= $low_delay && $target <= $high_delay} {
            set found [expr {$low + ($target - $low_delay) * ($high - $low) / ($high_delay - $low_delay)}]
            break
        }
    }
    if {$found eq ""} {
        error "view_tables: the wired gate's $edge delay of [format %.1f $target] ps lies outside the lumped table"
    }
    dict set pin_capacitance $edge $found
    foreach side $sides {
        if {$stitch} {
            # Stitched, the top times the gate and both wires itself, and the arcs count from the root's input
            # over its slew: they move by the difference between the wired gate's edge and an ideal edge of
            # the same slew there, taken along the root's delay.
            set slew [dict get $wired_input_slew $edge,$side]
            set ideal_slews [dict keys $ideal_root_by]
            set ideal [table_value $ideal_slews [lmap clock_slew $ideal_slews {dict get $ideal_root_by $clock_slew $edge,$side}] $slew]
            set wired [expr {[dict get $wired_root $edge,$side] - [dict get $wired_root_input $edge,$side]}]
            set shift [expr {$wired - $ideal}]
            dict set clock_shift $mark,$side $shift
            puts [format "view_tables: clock %s %s, stitched: root %.1f ps after its input with the wired gate (slew %.1f ps there), %.1f after an ideal edge of that slew; arcs shifted by %+.1f ps" \
                $edge $side $wired $slew $ideal $shift]
            continue
        }
        set lumped_gate [lumped_delay $edge,$side $found]
        set shift [expr {[dict get $wired_root $edge,$side] - $lumped_gate - [dict get $ideal_root $edge,$side]}]
        dict set clock_shift $mark,$side $shift
        puts [format "view_tables: clock %s %s: gate %.1f ps wired, %.1f lumped at %.2f fF; root %.1f ps wired, %.1f after the lumped gate and the ideal edge; arcs shifted by %+.1f ps" \
            $edge $side [dict get $wired_gate $edge,$side] $lumped_gate $found [dict get $wired_root $edge,$side] \
            [expr {$lumped_gate + [dict get $ideal_root $edge,$side]}] $shift]
    }
}

set sta_crpr_enabled 1

proc measured_figure {figures key} {
    if {![dict exists $figures {*}$key]} {
        error "view_tables: no figure for $key in the wrapper"
    }
    return [dict get $figures {*}$key]
}

# An output's table at each load beyond the pin's own from the wrapper, and below it shifted to the wrapper's
# figure at the pin's own load.
proc loaded_values {pin side clock_edge table values} {
    if {[regexp {^cell_(rise|fall)$} $table -> edge]} {
        set key $side,$edge,$clock_edge
        set scale [expr {1.0 / [dict get $::top_derates $side]}]
    } else {
        regexp {^(rise|fall)_transition$} $table -> edge
        set key slew,$side,$edge
        set scale 1.0
    }
    set axis [dict get $::outputs $pin axis]
    set own [dict get $::outputs $pin capacitance]
    set rows {}
    foreach clock_slew $::clock_slews {
        set own_value [expr {[measured_figure [dict get $::measured $pin] [list own $clock_slew $key]] * $scale}]
        set view_value [table_value $axis $values $own]
        if {[string match cell_* $table] && $clock_slew == $::nominal_clock_slew} {
            lappend ::agreement [list [expr {$own_value - $view_value}] "$side $table at $pin"]
        }
        set loaded {}
        set index 0
        foreach load $axis value $values {
            if {$load > $own} {
                set bound [expr {[measured_figure [dict get $::measured $pin] [list $index $clock_slew $key]] * $scale}]
            } else {
                set bound [expr {$value - $view_value + $own_value}]
            }
            if {[string match cell_* $table]} {
                set bound [expr {$bound + [dict get $::clock_shift $clock_edge,[expr {$side eq "late" ? "max" : "min"}]] * $scale}]
            }
            lappend loaded $bound
            lappend ::changes output [expr {$bound - $value}] "$pin $side $table $load fF, clock $clock_slew ps"
            incr index
        }
        lappend rows $loaded
    }
    return $rows
}

# an input's setup or hold table over the slew at the pin: a row for each slew, a column for each clock slew
proc slew_values {pin kind clock_edge edge value} {
    set own [measured_figure [dict get $::margins $pin] [list own $kind,$edge,$clock_edge port]]
    lappend ::agreement [list [expr {$own - $value}] "$kind $edge at $pin"]
    set rows {}
    foreach slew $::slews {
        set row {}
        foreach clock_slew $::clock_slews {
            set bound [measured_figure [dict get $::margins $pin] [list $slew $clock_slew $kind,$edge,$clock_edge writer]]
            if {$kind eq "setup"} {
                set bound [expr {$bound - [dict get $::clock_shift $clock_edge,min]}]
            } else {
                set bound [expr {$bound + [dict get $::clock_shift $clock_edge,max]}]
            }
            lappend row $bound
            lappend ::changes input [expr {$bound - $value}] "$pin $kind $edge $slew ps, clock $clock_slew ps"
        }
        lappend rows $row
    }
    return $rows
}

# a table's values: one row, or one row for each index_1
proc table_rows {indent rows} {
    return "${indent}values([join [lmap row $rows {string cat \" [join [lmap value $row {format %.5f $value}] ,] \"}] {, }]);"
}

set changes {}
set agreement {}
set written {}
set pin ""
set group {}
set two_d [expr {[llength $clock_slews] > 1}]
set slew_axis [join [lmap slew $slews {format %.5f $slew}] {, }]
set clock_axis [join [lmap slew $clock_slews {format %.5f $slew}] {, }]
set template "lu_table_template(view_check_slew) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"$slew_axis\");\n  \}"
if {$two_d} {
    append template "\n  lu_table_template(view_check_slew_clock) \{\n    variable_1 : constrained_pin_transition;\n    variable_2 : related_pin_transition;\n    index_1(\"$slew_axis\");\n    index_2(\"$clock_axis\");\n  \}"
    append template "\n  lu_table_template(view_clock_load) \{\n    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n    index_1(\"$clock_axis\");\n    index_2(\"1.00000, 10.00000\");\n  \}"
}
set templated 0
foreach line $lines {
    if {[llength $group]} {
        lappend group $line
        if {$line ne "      \}"} {
            continue
        }
        set text [join $group \n]
        if {[regexp {timing_type : (rising|falling)_edge;} $text -> clock_edge]} {
            set side [expr {[string match {*sdf_cond : "early";*} $text] ? "early" : "late"}]
            set clock_edge [expr {$clock_edge eq "rising" ? "^" : "v"}]
            set table ""
            foreach line $group {
                if {[regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(\S+\) \{$} $line -> indent table]} {
                    if {$two_d} {
                        set line "$indent$table\(view_clock_load\) \{"
                    }
                } elseif {$table ne "" && $two_d && [regexp {^(\s*)index_1\("([^"]*)"\);$} $line -> indent axis_text]} {
                    lappend written "${indent}index_1(\"$clock_axis\");"
                    set line "${indent}index_2(\"$axis_text\");"
                } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent values]} {
                    set values [lmap value [split $values ,] {string trim $value}]
                    set line [table_rows $indent [loaded_values $pin $side $clock_edge $table $values]]
                    set table ""
                }
                lappend written $line
            }
        } elseif {[regexp {timing_type : (setup|hold)_(rising|falling);} $text -> kind clock_edge]} {
            set clock_edge [expr {$clock_edge eq "rising" ? "^" : "v"}]
            set edge ""
            foreach line $group {
                if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
                    set line "$indent${edge}_constraint([expr {$two_d ? "view_check_slew_clock" : "view_check_slew"}]) \{"
                } elseif {$edge ne "" && [regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent value]} {
                    lappend written "${indent}index_1(\"$slew_axis\");"
                    if {$two_d} {
                        lappend written "${indent}index_2(\"$clock_axis\");"
                    }
                    set rows [slew_values $pin $kind $clock_edge $edge [string trim $value]]
                    if {!$two_d} {
                        set rows [list [lmap row $rows {lindex $row 0}]]
                    }
                    set line [table_rows $indent $rows]
                    set edge ""
                }
                lappend written $line
            }
        } else {
            lappend written {*}$group
        }
        set group {}
        continue
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    # a library name of its own, so that a session can read both views of a corner
    if {$stitch && [regexp {^library \((\S+)\) \{$} $line -> library_name]} {
        set line "library (${library_name}_stitched) \{"
    }
    if {[regexp {^\s*bus\("} $line]} {
        set pin ""
    }
    if {$stitch && [dict exists $outputs $pin] && [regexp {^(\s*)capacitance : ([0-9.eE+-]+);$} $line -> indent]} {
        set line "${indent}capacitance : 0.0000;"
    }
    if {[dict exists $pin_capacitances $pin] && [regexp {^(\s*)capacitance : ([0-9.eE+-]+);$} $line -> indent lumped_capacitance]} {
        lassign [dict get $pin_capacitances $pin] rise_low rise_high fall_low fall_high
        lappend written [format "%scapacitance : %.4f;" $indent [expr {max($rise_high, $fall_high)}]]
        lappend written [format "%srise_capacitance : %.4f;" $indent $rise_high]
        lappend written [format "%sfall_capacitance : %.4f;" $indent $fall_high]
        lappend written [format "%srise_capacitance_range (%.4f, %.4f);" $indent $rise_low $rise_high]
        set line [format "%sfall_capacitance_range (%.4f, %.4f);" $indent $fall_low $fall_high]
        lappend input_written [list [expr {$lumped_capacitance - max($rise_high, $fall_high)}] $pin $lumped_capacitance $fall_low]
    }
    if {$pin eq "clk" && $stitch && [dict exists $pin_capacitances clk]} {
        set clock_written 1
    }
    if {$pin eq "clk" && !$stitch && [regexp {^(\s*)capacitance : ([0-9.eE+-]+);$} $line -> indent lumped_capacitance]} {
        set rise [dict get $pin_capacitance rise]
        set fall [dict get $pin_capacitance fall]
        lappend written [format "%scapacitance : %.4f;" $indent [expr {max($rise, $fall)}]]
        lappend written [format "%srise_capacitance : %.4f;" $indent $rise]
        set line [format "%sfall_capacitance : %.4f;" $indent $fall]
        puts [format "view_tables: clock pin capacitance %.2f fF lumped, written as %.2f fF (rise) and %.2f fF (fall)" \
            $lumped_capacitance $rise $fall]
        set clock_written 1
    }
    if {$line eq "      timing() \{"} {
        set group [list $line]
        continue
    }
    if {!$templated && [regexp {^\s*(type|cell)\s*\(} $line]} {
        lappend written "  $template"
        set templated 1
    }
    lappend written $line
}
if {!$templated} {
    error "view_tables: no place for the slew template in $view_file"
}
if {![info exists clock_written]} {
    error "view_tables: no capacitance of the clock pin in $view_file"
}
if {![info exists input_written] || [llength $input_written] != [dict size $pin_capacitances]} {
    error "view_tables: [expr {[info exists input_written] ? [llength $input_written] : 0}] of [dict size $pin_capacitances] input pins' capacitances written in $view_file"
}
set input_written [lsort -real -index 0 $input_written]
puts [format "view_tables: %d input pins' capacitance written for each edge with its range; the lumped value less the upper end from %.3f (%s) to %.3f fF (%s)" \
    [llength $input_written] [lindex $input_written 0 0] [lindex $input_written 0 1] [lindex $input_written end 0] [lindex $input_written end 1]]

set by_kind {}
foreach {kind change where} $changes {
    dict lappend by_kind $kind [list $change $where]
}
foreach kind {output input} {
    if {![dict exists $by_kind $kind]} {
        error "view_tables: no $kind table changed in $view_file"
    }
    set sorted [lsort -real -index 0 [dict get $by_kind $kind]]
    puts [format "view_tables: %-6s %5d values changed by %7.1f (%s) to %7.1f ps (%s)" $kind [llength $sorted] \
        {*}[lindex $sorted 0] {*}[lindex $sorted end]]
}

# The wrapper's figures at the pin's own load and with the flow's input driver are held to the view's, which
# view_arcs.tcl measured in the flow's own session.
set agreement [lsort -real -index 0 $agreement]
if {$stitch} {
    puts "view_tables: not compared with the writer's view, which counts from the ports (the view's own run compares the wrapper with it)"
} else {
    puts [format "view_tables: with the flow's own load and driver the wrapper reads %.2f (%s) to %.2f ps (%s) against the view" \
        {*}[lindex $agreement 0] {*}[lindex $agreement end]]
    if {abs([lindex $agreement 0 0]) > 1.0 || abs([lindex $agreement end 0]) > 1.0} {
        error "view_tables: the wrapper and the view differ by more than 1 ps"
    }
}

set channel [open $view_file w]
puts -nonewline $channel [join $written \n]
close $channel
