# reads the hand-off netlist, SPEF and SDC of a level back for one mode at one corner, run as:
#   sta -no_init -exit scripts/handoff_check_timing.tcl
# inputs by environment: HANDOFF_LEVEL, HANDOFF_MODE, HANDOFF_CORNER (SS or FF), HANDOFF_DIR, and for the top
# FLAT_DIR, the folder of the flat timing of both levels (scripts/flat_timing.tcl), which is only read, and
# HANDOFF_STITCHED (1 to time the top with the partition's views for stitched timing and the top's SPEF with the
# partition's port wires stitched in, scripts/stitch_spef.py)
#
# The top is timed with the partition's hand-off Liberty in place of its netlist, and in the modes that the
# partition's view covers (func, mbist) its figures across the partition boundary and at its own endpoints are
# held to those of the flat timing, at most 2 ps better.

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_DIR)
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
set tolerance 2.0
set failures {}
set stitched [expr {[info exists ::env(HANDOFF_STITCHED)] && $::env(HANDOFF_STITCHED) eq "1"}]
set kind [expr {$stitched ? "_stitched" : ""}]

proc quietly {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    if {$status} {
        error $result
    }
    return $text
}

set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
quietly {
    foreach vt {LVT RVT SLVT} {
        foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                          OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                          SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            read_liberty $library/asap7sc7p5t_$file
        }
    }
}
read_liberty $library/fakeram_256x64.lib
read_liberty $library/fakeram_256x128.lib
if {$level eq "wfc_top"} {
    read_liberty $folder/lib/wfc_lane_$corner$kind.lib
}

read_verilog $folder/verilog/$level.v
link_design $level

# every driven net of the netlist is in the SPEF; drivers without loads (unread ports, the clock tree's
# dummy loads) have no net to annotate
read_spef $folder/spef/${level}_$corner$kind.spef
set annotation [quietly {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    lappend failures "no parasitic annotation report"
}
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        lappend missing $name
        continue
    }
    if {![llength $net] || $net eq "NULL"} {
        continue
    }
    if {[llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    lappend failures "[llength $missing] driven nets without parasitics, as [lindex $missing 0]"
}
puts "parasitics: $unannotated drivers without parasitics, [llength $missing] of them with loads"

# Every clock gate is open in the test modes: the gates' registers are timed through a generated clock on each
# gate, with the clock's arrival at the gate and the gate's delay as its source latency, and with the SDC's bound
# on the crossings into tck and reg_clk, as the flat timing does (scripts/open_gates.tcl). The delays are
# measured before the mode's constraints are read.
source [file join [file dirname [info script]] open_gates.tcl]
set gates [open_gates_measure $mode clk]

# the mode's SDC matches every object it names
set ::clock_tree_built 1
set log $folder/reports/$level.$mode.$corner$kind.sdc.log
log_begin $log
read_sdc $folder/sdc/$level/$mode.sdc
log_end
set channel [open $log]
set messages [read $channel]
close $channel
set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
if {[llength $unmatched]} {
    lappend failures "[llength $unmatched] objects of $mode.sdc not found: [lindex $unmatched 0]"
}

set_propagated_clock [all_clocks]
open_gates_create $gates
set_propagated_clock [all_clocks]

set setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
set hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay max -group_path_count 3 -format end > $folder/reports/$level.$mode.$corner$kind.setup.rpt
report_checks -path_delay min -group_path_count 3 -format end > $folder/reports/$level.$mode.$corner$kind.hold.rpt

if {$level ne "wfc_top"} {
    puts "HANDOFF $level $mode $corner setup $setup hold $hold"
    if {[llength $failures]} {
        puts "handoff_check_timing: FAIL $level $mode $corner: [join $failures {; }]"
        exit 1
    }
    puts "handoff_check_timing: PASS $level $mode $corner"
    exit 0
}

# Setup and hold across every partition pin and over the top's own endpoints, read as the flat timing reads
# them (scripts/boundary_slack.tcl), so that the partitions' own paths, which only the flat timing sees, stay
# out of the comparison
source [file join [file dirname [info script]] boundary_slack.tcl]
set boundary [boundary_slacks $lane_instances]
set top [top_slacks $lane_instances]
set top_kinds [top_slacks_by_kind $lane_instances]
set worst_boundary {none none}
dict for {pin figures} $boundary {
    foreach index {0 1} {
        set value [lindex $figures $index]
        set known [lindex $worst_boundary $index]
        if {$value ne "none" && ($known eq "none" || $value < $known)} {
            lset worst_boundary $index $value
        }
    }
}
puts "HANDOFF $level $mode $corner[expr {$stitched ? " stitched" : ""}] setup $setup hold $hold top [join $top /] boundary [join $worst_boundary /]"

# Each figure with the views may be at most tolerance above the flat one. The flat figures are those that the
# flat timing last wrote; their date is shown and not judged, since the flow dates its kept databases anew
# before each stage.
if {$mode ni {func mbist}} {
    puts "$mode: not held to the flat timing, since the partition's view is of the functional mode"
} else {
    set flat_file $::env(FLAT_DIR)/$mode.[dict get {SS slow FF fast} $corner].slacks.txt
    set flat_boundary {}
    set flat_top {}
    set flat_references {}
    if {![file isfile $flat_file]} {
        lappend failures "no flat timing $flat_file"
    } else {
        puts "flat figures of [clock format [file mtime $flat_file] -format {%Y-%m-%d %H:%M}] in $flat_file"
        set channel [open $flat_file]
        foreach line [split [read $channel] \n] {
            if {[regexp {^PIN (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> pin flat_setup flat_hold setup_kind hold_kind]} {
                dict set flat_boundary $pin [list $flat_setup $flat_hold $setup_kind $hold_kind]
            } elseif {[regexp {^REF (\S+) (\S+) (\S+) (\S+)$} $line -> clock reference early late]} {
                dict set flat_references $clock [list $reference $early $late]
            } elseif {[regexp {^TOP (\S+) (\S+) (\S+) (\S+)$} $line -> flat_setup flat_hold setup_kind hold_kind]} {
                set flat_top [list $flat_setup $flat_hold $setup_kind $hold_kind]
            } elseif {$line ne ""} {
                lappend failures "unread line in $flat_file: $line"
            }
        }
        close $channel
        if {![llength $flat_top] || ![dict size $flat_boundary]} {
            lappend failures "$flat_file holds no figures"
        }
    }

    # The port budgets count from the register nearest the clock's mean arrival, which with the views is one of
    # the top's registers and in flat timing one of the partitions' (boundary_slack.tcl, port_references). A path
    # from an input port starts later by the difference of the two pins' arrivals, and one to an output port is
    # captured later by it, so the views' slack of such a path is taken at the flat timing's reference pin.
    set references [port_references]
    set shifts {}
    dict for {clock reference} $references {
        if {![dict exists $flat_references $clock]} {
            lappend failures "no reference pin of $clock in $flat_file"
            continue
        }
        lassign $reference view_pin view_early view_late
        lassign [dict get $flat_references $clock] flat_pin flat_early flat_late
        set early [expr {$flat_early - $view_early}]
        set late [expr {$flat_late - $view_late}]
        # setup and hold slack added to a path of each kind
        dict set shifts in:$clock [list [expr {-$late}] $early]
        dict set shifts out:$clock [list $early [expr {-$late}]]
        puts [format "port budgets of %s: from %s (%.1f/%.1f ps) with the views, %s (%.1f/%.1f ps) flat" \
            $clock $view_pin $view_early $view_late $flat_pin $flat_early $flat_late]
    }
    set shifted 0
    set kinds_differ 0

    set compared [dict create setup {} hold {}]
    set report [open $folder/reports/$level.$mode.$corner$kind.boundary.txt w]
    puts $report [format "%-30s %10s %10s %-8s %10s %10s %-8s   (views at the flat reference pin)" pin "setup" "flat" kind "hold" "flat" kind]
    dict for {pin figures} $boundary {
        if {![dict exists $flat_boundary $pin]} {
            lappend failures "$pin missing from the flat figures"
            continue
        }
        set flat_figures [dict get $flat_boundary $pin]
        set line [list $pin]
        foreach check {setup hold} view [lrange $figures 0 1] flat [lrange $flat_figures 0 1] \
                kind [lrange $figures 2 3] flat_kind [lrange $flat_figures 2 3] index {0 1} {
            if {$view eq "none" && $flat eq "none"} {
                lappend line none none none
                continue
            }
            if {$view ne "none" && $kind ni {reg unclocked}} {
                if {![dict exists $shifts $kind]} {
                    lappend failures "$check at $pin: no reference pin for a path of kind $kind"
                    lappend line $view $flat $kind
                    continue
                }
                set view [format %.1f [expr {$view + [lindex [dict get $shifts $kind] $index]}]]
                incr shifted
            }
            if {$kind ne $flat_kind} {
                incr kinds_differ
            }
            lappend line $view $flat $kind
            if {$view eq "none" || $flat eq "none"} {
                lappend failures "$check at $pin: $view with the views, $flat flat"
                continue
            }
            dict lappend compared $check [list [expr {$view - $flat}] $pin $view $flat]
        }
        puts $report [format "%-30s %10s %10s %-8s %10s %10s %-8s" {*}$line]
    }
    close $report
    foreach pin [dict keys $flat_boundary] {
        if {![dict exists $boundary $pin]} {
            lappend failures "$pin missing with the views"
        }
    }

    puts "$shifted figures of paths from or to ports taken at the flat timing's reference pin; $kinds_differ figures whose worst path is of another kind with the views than flat"
    puts [format "%-8s %-5s %6s %10s %10s %10s  %s" $mode $corner pins views flat difference pin]
    foreach check {setup hold} {
        set sorted [lsort -real -index 0 [dict get $compared $check]]
        if {![llength $sorted]} {
            lappend failures "no boundary $check figure compared"
            continue
        }
        lassign [lindex $sorted end] difference pin view flat
        puts [format "%-14s %6d %10.1f %10.1f %10.1f  %s (most optimistic)" "boundary $check" [llength $sorted] \
            $view $flat $difference $pin]
        lassign [lindex $sorted 0] low_difference low_pin low_view low_flat
        puts [format "%-14s %6s %10.1f %10.1f %10.1f  %s (most pessimistic)" "" "" $low_view $low_flat \
            $low_difference $low_pin]
        if {$difference > $tolerance} {
            lappend failures "boundary $check at $pin [format %.1f $view] ps with the views, [format %.1f $flat] ps flat"
        }
    }
    # The top's own endpoints: the worst setup and hold over them, each kind of path from or to a port taken
    # at the flat timing's reference pin as above before the worst is chosen. Taken without that, the paths from
    # m_axis_tready read setup 11.6 ps better with the views than flat at SS on the first top with port buffers
    # (run top-13), whose flat reference pin lay 14.5 ps later; and with the shift applied only to the worst
    # path before it (to 1.2), a register path of 24.9 ps was compared with those paths' 9.2 ps flat (run
    # signoff-13).
    foreach check {setup hold} flat [lrange $flat_top 0 1] flat_kind [lrange $flat_top 2 3] index {0 1} {
        set view none
        set kind none
        dict for {path_kind figures} $top_kinds {
            set value [lindex $figures $index]
            if {$value eq "none"} {
                continue
            }
            if {$path_kind ni {reg unclocked}} {
                if {![dict exists $shifts $path_kind]} {
                    lappend failures "top $check: no reference pin for a path of kind $path_kind"
                    continue
                }
                set value [expr {$value + [lindex [dict get $shifts $path_kind] $index]}]
            }
            if {$view eq "none" || $value < $view} {
                set view [format %.1f $value]
                set kind $path_kind
            }
        }
        # the worst path over all kinds must be found again as its kind's worst, else the search above missed it
        set overall [lindex $top $index]
        set overall_kind [lindex $top [expr {$index + 2}]]
        if {$overall ne "none" && (![dict exists $top_kinds $overall_kind] ||
                [lindex [dict get $top_kinds $overall_kind] $index] ne $overall)} {
            lappend failures "top $check: the worst path ($overall ps, $overall_kind) not found as its kind's worst"
        }
        if {$view eq "none" || $flat eq "none" || $flat eq ""} {
            lappend failures "top $check $view with the views, $flat flat"
            continue
        }
        puts [format "%-14s %6s %10.1f %10.1f %10.1f  %s (views), %s (flat)" "top $check" "" $view $flat \
            [expr {$view - $flat}] $kind $flat_kind]
        if {$view - $flat > $tolerance} {
            lappend failures "top $check $view ps with the views, $flat ps flat"
        }
    }
}

if {[llength $failures]} {
    puts "handoff_check_timing: FAIL $level $mode $corner[expr {$stitched ? " stitched" : ""}]: [join [lrange $failures 0 5] {; }]"
    exit 1
}
puts "handoff_check_timing: PASS $level $mode $corner[expr {$stitched ? " stitched" : ""}]"
