# times wfc_lane twice in the same wrapper, from its netlist and SPEF and from its Liberty view, and compares the
# slack at every port, run as: sta -no_init -exit scripts/lane_view_timing.tcl
# inputs by environment: VIEW_LIB, VIEW_NETLIST, VIEW_SPEF, VIEW_CORNER (SS, FF or TT), VIEW_CLOCK_DRIVER and
# VIEW_GATE_SLEW (the top's lane clock gate, which drives the clock pin in the wrapper, and the slew in ps at its
# clock input, with which the view was written), VIEW_REPORT (the table of every port), and VIEW_LOAD (fF on
# the wrapper's net at each port but the clock, 2 unless given, which also slows the edge of the BUFx4 at each
# input), and VIEW_PORT_WIRES (stitch for a view that counts from the first cell inside each port, whose wires
# the wrapper's nets then take from VIEW_SPEF)

set corner $::env(VIEW_CORNER)
set netlist $::env(VIEW_NETLIST)
set report_file $::env(VIEW_REPORT)
set folder [file rootname $report_file]
set load [expr {[info exists ::env(VIEW_LOAD)] ? $::env(VIEW_LOAD) : 2}]
set tolerance 2.0
source [file join [file dirname [info script]] .. flow common lane_wrapper.tcl]

if {![info exists ::env(VIEW_SIDE)]} {
    foreach file [list $::env(VIEW_LIB) $netlist $::env(VIEW_SPEF)] {
        if {![file isfile $file]} {
            puts "lane_view_timing: FAIL no file $file"
            exit 1
        }
    }
    file mkdir $folder
    set ports [lane_ports $netlist]
    write_lane_wrapper $folder/wrapper.v $ports $::env(VIEW_CLOCK_DRIVER)
    set bits [lane_bits $ports]
    set loads [dict create]
    foreach {direction bit} $bits {
        if {$bit ne "clk"} {
            dict set loads $bit $load
        }
    }
    write_lane_wrapper_spef $folder/wrapper.spef $bits $loads $::env(VIEW_CLOCK_DRIVER)
    # a view for stitched timing (VIEW_PORT_WIRES=stitch) gets the partition's port wires in the wrapper's nets
    if {[info exists ::env(VIEW_PORT_WIRES)] && $::env(VIEW_PORT_WIRES) eq "stitch"} {
        if {[catch {exec python3 [file join [file dirname [info script]] stitch_spef.py] $folder/wrapper.spef \
                        $::env(VIEW_SPEF) $folder/wrapper_stitched.spef --skip none} result]} {
            puts "lane_view_timing: FAIL stitching the port wires: $result"
            exit 1
        }
        puts $result
    } else {
        file delete -force $folder/wrapper_stitched.spef
    }
    source [file join [file dirname [info script]] .. flow common spef_ground.tcl]
    ground_coupling $::env(VIEW_SPEF) $folder/lane.spef

    set slacks {}
    foreach side {netlist view} {
        set ::env(VIEW_SIDE) $side
        set log $folder/$side.log
        if {[catch {exec timeout 1800 sta -no_init -no_splash -threads 1 -exit [info script] >& $log}]} {
            puts "lane_view_timing: FAIL the $side session stopped, see $log"
            exit 1
        }
        set channel [open $folder/$side.slacks]
        foreach line [split [read $channel] \n] {
            if {[llength $line] == 5} {
                lassign $line port direction side_name edge slack
                dict set slacks $port,$side_name,$edge direction $direction
                dict set slacks $port,$side_name,$edge $side $slack
            }
        }
        close $channel
    }
    file delete $folder/lane.spef
    if {![dict size $slacks]} {
        puts "lane_view_timing: FAIL no slack read from $folder"
        exit 1
    }

    # Slack of each port and edge, the view's less the netlist's: above 0 the view is optimistic. An input's
    # slack is that of its setup (max) or hold (min) check, an output's that of its clock to output path
    # against an output delay of 0.
    set failures {}
    set differences {}
    set report [open $report_file w]
    puts $report [format "%-22s %-4s %-4s %10s %10s %10s" port side edge netlist view difference]
    dict for {key figures} $slacks {
        lassign [split $key ,] port side edge
        set flat [expr {[dict exists $figures netlist] ? [dict get $figures netlist] : "none"}]
        set model [expr {[dict exists $figures view] ? [dict get $figures view] : "none"}]
        if {$flat eq "none" || $model eq "none"} {
            puts $report [format "%-22s %-4s %-4s %10s %10s %10s" $port $side $edge $flat $model "one side"]
            lappend failures "$port $side $edge timed on one side only (netlist $flat, view $model)"
            continue
        }
        set difference [expr {$model - $flat}]
        puts $report [format "%-22s %-4s %-4s %10.1f %10.1f %10.1f" $port $side $edge $flat $model $difference]
        dict lappend differences [dict get $figures direction],$side [list $difference $port $edge $flat $model]
    }
    close $report

    foreach {kind group} {"input setup" input,max "input hold" input,min "output late" output,max "output early" output,min} {
        if {![dict exists $differences $group]} {
            puts [format "%-13s none" $kind]
            lappend failures "no $kind arc compared"
            continue
        }
        set sorted [lsort -real -index 0 [dict get $differences $group]]
        lassign [lindex $sorted end] high high_port high_edge high_flat high_model
        lassign [lindex $sorted 0] low low_port low_edge
        puts [format "%-13s %4d arcs, view less netlist from %6.1f (%s %s) to %6.1f ps (%s %s: netlist %.1f, view %.1f)" \
            $kind [llength $sorted] $low $low_port $low_edge $high $high_port $high_edge $high_flat $high_model]
        if {$high > $tolerance} {
            lappend failures "$kind optimistic by [format %.1f $high] ps at $high_port $high_edge"
        }
    }
    if {[llength $failures]} {
        puts "lane_view_timing: FAIL $corner at $load fF, report $report_file: [join [lrange $failures 0 4] {; }]"
        exit 1
    }
    puts "lane_view_timing: PASS $corner at $load fF, no arc more than $tolerance ps optimistic, report $report_file"
    exit 0
}

# one side, in a session of its own

set side $::env(VIEW_SIDE)
read_lane_libraries $corner
if {$side eq "netlist"} {
    read_verilog $netlist
} else {
    read_liberty $::env(VIEW_LIB)
}
read_verilog $folder/wrapper.v
link_design lane_wrapper
if {$side eq "view" && [file exists $folder/wrapper_stitched.spef]} {
    read_spef $folder/wrapper_stitched.spef
} else {
    read_spef $folder/wrapper.spef
}
if {$side eq "netlist"} {
    read_spef -path u_lane $folder/lane.spef
}
constrain_lane_wrapper $::env(VIEW_GATE_SLEW)
report_parasitic_annotation

# ports held by case analysis, and inputs that reach no cell (s_axis_tdata[15:14] of the 14-bit samples), are
# left out, since OpenSTA gives them a slack of 0
set channel [open $folder/$side.slacks w]
foreach port [concat [lane_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {test_mode scan_en}
        || ($side eq "netlist" && ![llength [get_pins -quiet -of_objects [get_nets -quiet u_lane/$name]]])} {
        continue
    }
    foreach min_max {max min} {
        foreach edge {rise fall} {
            set slack [get_property $port slack_${min_max}_$edge]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                puts $channel [list $name [get_property $port direction] $min_max $edge $slack]
            }
        }
    }
}
close $channel
