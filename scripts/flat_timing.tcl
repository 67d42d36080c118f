# flat timing of wfc_top with the partition's netlist in its four places, run as: sta -no_init -exit scripts/flat_timing.tcl
# inputs by environment: FLAT_TOP_NETLIST, FLAT_LANE_NETLIST, and FLAT_TOP_PARASITICS and FLAT_LANE_PARASITICS, each a folder of SS.spef and FF.spef
# (signoff's parasitics folder of a level's run), and FLAT_JOBS, the sessions run at a time (4 unless given)

set out build/scripts/flat_timing
set modes {func shift capture mbist}
set corners {slow fast}
set ::spef_names {slow SS fast FF}
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top_netlist [setting FLAT_TOP_NETLIST build/wfc_top/synth.v]
set lane_netlist [setting FLAT_LANE_NETLIST build/wfc_lane/synth.v]
set top_parasitics [setting FLAT_TOP_PARASITICS ""]
set lane_parasitics [setting FLAT_LANE_PARASITICS ""]

if {![info exists ::env(FLAT_SESSION)]} {

    file mkdir $out
    set problems {}
    foreach file [list $top_netlist $lane_netlist] {
        if {![file isfile $file]} {
            lappend problems "no netlist $file"
        }
    }
    foreach folder [list $top_parasitics $lane_parasitics] {
        foreach corner $corners {
            if {$folder ne "" && ![file isfile $folder/[dict get $::spef_names $corner].spef]} {
                lappend problems "no $folder/[dict get $::spef_names $corner].spef"
            }
        }
    }
    if {[llength $problems]} {
        puts "flat_timing: FAIL [join $problems {, }]"
        exit 1
    }

    # A module that both synthesised levels keep (an SRAM wrapper) is renamed in the partition's copy,
    # since the linker would otherwise give both levels one of the two.
    set channel [open $top_netlist]
    set top_modules [regexp -all -inline -line {^module\s+[^\s(]+} [read $channel]]
    close $channel
    set channel [open $lane_netlist]
    set text [read $channel]
    close $channel
    set lane_modules [regexp -all -inline -line {^module\s+[^\s(]+} $text]
    foreach declaration $top_modules {
        regexp {^module\s+(\S+)} $declaration -> name
        if {$name ne "wfc_lane" && $declaration in $lane_modules} {
            set quoted [regsub -all {\W} $name {\\&}]
            regsub -all -line "^(module\\s+|\\s+)${quoted}(?=\[\\s(\])" $text "\\1lane_$name" text
        }
    }
    set channel [open $out/lane.v w]
    puts -nonewline $channel $text
    close $channel

    # the partition's SPEF with its coupling capacitances grounded, since a SPEF read with -path loses those
    # at the nodes of its ports (flow/common/spef_ground.tcl)
    if {$lane_parasitics ne ""} {
        source [file join [file dirname [info script]] .. flow common spef_ground.tcl]
        foreach corner $corners {
            set name [dict get $::spef_names $corner]
            ground_coupling $lane_parasitics/$name.spef $out/lane_$name.spef
        }
    }

    # one session for each mode and corner, four at a time unless FLAT_JOBS says otherwise
    set jobs [setting FLAT_JOBS 4]
    set sessions {}
    foreach corner $corners {
        foreach mode $modes {
            lappend sessions $mode $corner
        }
    }
    set results {}
    while {[llength $sessions]} {
        set running {}
        foreach {mode corner} [lrange $sessions 0 [expr {2 * $jobs - 1}]] {
            set ::env(FLAT_SESSION) 1
            set ::env(FLAT_MODE) $mode
            set ::env(FLAT_CORNER) $corner
            set ::env(FLAT_LANE_COPY) $out/lane.v
            set log $out/$mode.$corner.log
            lappend running $mode $corner $log [open "|timeout 1800 sta -no_init -no_splash -threads 1 -exit [info script] >& $log" w]
        }
        set sessions [lrange $sessions [expr {2 * $jobs}] end]
        foreach {mode corner log channel} $running {
            catch {close $channel}
            set channel [open $log]
            set found [regexp -line -inline {^FLAT .*$} [read $channel]]
            close $channel
            if {[llength $found] != 1} {
                dict set results $mode,$corner {}
            } else {
                dict set results $mode,$corner [lrange [lindex $found 0] 3 end]
            }
        }
    }

    # figures and verdict
    set tree 1
    set wires "not known"
    set unmeasured 0
    set failures {}
    set notes {}
    puts [format "%-8s %-5s %10s %10s %10s %12s" mode corner setup_ps hold_ps skew_ps boundary_hold]
    foreach corner $corners {
        foreach mode $modes {
            set figures [dict get $results $mode,$corner]
            if {![llength $figures]} {
                puts [format "%-8s %-5s did not finish, see %s" $mode $corner $out/$mode.$corner.log]
                lappend failures "$mode $corner did not finish"
                continue
            }
            lassign $figures setup hold skew boundary tree sinks nets wires
            puts [format "%-8s %-5s %10s %10s %10s %12s" $mode $corner $setup $hold $skew $boundary]
            if {$setup < 0} {
                lappend failures "setup $mode $corner $setup ps"
            }
            if {$hold < 0} {
                lappend failures "hold $mode $corner $hold ps"
            }
            if {$skew eq "none"} {
                set unmeasured 1
            } elseif {$skew > 100.0} {
                lappend failures "skew $mode $corner $skew ps over 100"
            }
            if {$mode in {shift capture} && $corner eq "fast"} {
                if {$boundary eq "none"} {
                    lappend failures "boundary hold $mode fast: no path found"
                } elseif {$boundary < 0} {
                    lappend failures "boundary hold $mode fast $boundary ps"
                }
            }
        }
    }
    if {$unmeasured} {
        lappend failures "skew not measured"
    }
    if {!$tree} {
        lappend notes "no clock tree ($sinks register clock pins on $nets clock nets), so clocks are ideal and skew is not measured"
    }
    lappend notes "wires: $wires"
    foreach note $notes {
        puts "note: $note"
    }
    if {[llength $failures]} {
        puts "flat_timing: FAIL [join $failures {, }]"
        exit 1
    }
    puts "flat_timing: PASS on $top_netlist with $lane_netlist"
    exit 0
}

# one mode at one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                      OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                      SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
        read_liberty $library/asap7sc7p5t_$file
    }
}

# the kit has only a typical view of the SRAMs, which the SDC derates twice as much
read_liberty $library/fakeram_256x64.lib
read_liberty $library/fakeram_256x128.lib

read_verilog $top_netlist
read_verilog $::env(FLAT_LANE_COPY)
link_design wfc_top

if {$top_parasitics ne ""} {
    read_spef $top_parasitics/[dict get $::spef_names $corner].spef
}
if {$lane_parasitics ne ""} {
    foreach instance $lane_instances {
        read_spef -path $instance $out/lane_[dict get $::spef_names $corner].spef
    }
}
if {$top_parasitics ne "" && $lane_parasitics ne ""} {
    set wires "extracted parasitics of both levels"
} elseif {$top_parasitics ne "" || $lane_parasitics ne ""} {
    set wires "parasitics of one level only, the other with ideal wires"
} else {
    set wires "ideal wires, no parasitics read"
}

# A built tree drives its registers through many small leaf nets, while an unbuilt one gives each
# clock gate's registers a single net.
set clock_pins [all_registers -clock_pins]
set clock_nets [dict create]
foreach pin $clock_pins {
    dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
}
set sinks [llength $clock_pins]
set nets [dict size $clock_nets]
set tree [expr {$nets > 0 && $sinks <= 64 * $nets}]

# Every clock gate is open in the test modes: a generated clock on each gate's output, with the clock's
# arrival at the gate and the gate's delay as its source latency (scripts/open_gates.tcl).
source [file join [file dirname [info script]] open_gates.tcl]
set gates [open_gates_measure $mode clk $tree]

set ::clock_tree_built $tree
read_sdc constraints/wfc_top/$mode.sdc

if {$tree} {
    set_propagated_clock [all_clocks]
}
open_gates_create $gates
if {$tree} {
    set_propagated_clock [all_clocks]
}

set setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
set hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay max -group_path_count 3 -format end > $out/$mode.$corner.setup.rpt
report_checks -path_delay min -group_path_count 3 -format end > $out/$mode.$corner.hold.rpt

# Skew over every register that the core clock reaches, partitions included: the earliest and the latest
# arrival of the rising edge at their clock pins, with the derates. A register that another clock reaches in
# this mode (the register port's flops outside the scan modes) is left out. report_clock_latency counts a generated
# clock's source latency twice (run top-08: 411 ps for a register clocked at 303 ps).
set skew none
if {$tree} {
    set core_clocks [get_clocks -quiet {clk open_gate_*}]
    set earliest {}
    set latest {}
    set channel [open $out/$mode.$corner.latency.rpt w]
    foreach pin [all_registers -clock $core_clocks -clock_pins] {
        set names [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {![llength $names] || [llength [lsearch -all -inline -not -regexp $names {^(clk|open_gate_[0-9]+)$}]]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            continue
        }
        lappend earliest [list $early [get_full_name $pin]]
        lappend latest [list $late [get_full_name $pin]]
        puts $channel [format "%9.1f %9.1f %s" $early $late [get_full_name $pin]]
    }
    close $channel
    if {[llength $earliest]} {
        set first [lindex [lsort -real -index 0 $earliest] 0]
        set last [lindex [lsort -real -index 0 $latest] end]
        set skew [format %.1f [expr {[lindex $last 0] - [lindex $first 0]}]]
        puts "skew: earliest [format %.1f [lindex $first 0]] ps at [lindex $first 1], latest [format %.1f [lindex $last 0]] ps at [lindex $last 1], over [llength $earliest] register clock pins"
    }
}

# hold of the paths that cross a partition pin
set boundary none
set crossing [find_timing_paths -path_delay min -through [get_pins -quiet [lmap instance $lane_instances {string cat $instance/*}]] -group_path_count 1]
if {[llength $crossing]} {
    set path [lindex $crossing 0]
    set boundary [format %.1f [get_property $path slack]]
    puts "worst boundary hold: [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    report_checks -path_delay min -through [get_pins [lmap instance $lane_instances {string cat $instance/*}]] \
        -group_path_count 5 -format end > $out/$mode.$corner.boundary.rpt
}

# The paths nearest their limit, with the clock paths that launch and capture them written out, for reading
# which branches of the tree they run between (scripts/near_paths.py sums them up): setup under 15 ps at SS and
# hold under 5 ps at FF, at most 40 endpoints each, one path an endpoint.
if {$corner eq "slow"} {
    report_checks -path_delay max -slack_max 15 -group_path_count 40 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {input_pin} -digits 1 > $out/$mode.$corner.near.rpt
} else {
    report_checks -path_delay min -slack_max 5 -group_path_count 40 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {input_pin} -digits 1 > $out/$mode.$corner.near.rpt
}

# Setup and hold across each partition pin and over the top's own endpoints in the modes that the partition's
# views cover, which the hand-off check holds the views to (scripts/boundary_slack.tcl)
if {$mode in {func mbist}} {
    source [file join [file dirname [info script]] boundary_slack.tcl]
    set channel [open $out/$mode.$corner.slacks.txt w]
    dict for {pin figures} [boundary_slacks $lane_instances] {
        puts $channel "PIN $pin $figures"
    }
    puts $channel "TOP [top_slacks $lane_instances]"
    dict for {clock reference} [port_references] {
        puts $channel "REF $clock [join $reference]"
    }
    close $channel
}

puts "FLAT $mode $corner $setup $hold $skew $boundary $tree $sinks $nets [list $wires]"
