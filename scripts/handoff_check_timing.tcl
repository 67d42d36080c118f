# reads the hand-off netlist, SPEF and SDC of a level back for one mode at one corner, run as:
#   sta -no_init -exit scripts/handoff_check_timing.tcl
# inputs by environment: HANDOFF_LEVEL, HANDOFF_MODE, HANDOFF_CORNER (SS or FF), HANDOFF_DIR, and for the top
# FLAT_DIR, the folder of the flat timing of both levels (scripts/flat_timing.tcl), which is only read
#
# The top is timed with the partition's hand-off Liberty in place of its netlist, and in the modes that the
# partition's view covers (func, mbist) its figures are held to those of the flat timing.

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_DIR)
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
set tolerance 20.0
set failures {}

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
    read_liberty $folder/lib/wfc_lane_$corner.lib
}

read_verilog $folder/verilog/$level.v
link_design $level

# every driven net of the netlist is in the SPEF; drivers without loads (unread ports, the clock tree's
# dummy loads) have no net to annotate
read_spef $folder/spef/${level}_$corner.spef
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
set log $folder/reports/$level.$mode.$corner.sdc.log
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
report_checks -path_delay max -group_path_count 3 -format end > $folder/reports/$level.$mode.$corner.setup.rpt
report_checks -path_delay min -group_path_count 3 -format end > $folder/reports/$level.$mode.$corner.hold.rpt

if {$level ne "wfc_top"} {
    puts "HANDOFF $level $mode $corner setup $setup hold $hold"
    if {[llength $failures]} {
        puts "handoff_check_timing: FAIL $level $mode $corner: [join $failures {; }]"
        exit 1
    }
    puts "handoff_check_timing: PASS $level $mode $corner"
    exit 0
}

# Hold of the paths into and out of the partitions, which end or start at the partition's model. Each
# search is read before the next one, which frees the paths of the one before.
set boundary none
foreach {option pins} [list \
    -through [get_pins [lmap instance $lane_instances {string cat $instance/*}]] \
    -to [get_pins -filter "direction == input" [lmap instance $lane_instances {string cat $instance/*}]]] {
    set path [lindex [find_timing_paths -path_delay min $option $pins -group_path_count 1] 0]
    if {$path eq ""} {
        continue
    }
    set slack [format %.1f [get_property $path slack]]
    if {$boundary eq "none" || $slack < $boundary} {
        set boundary $slack
        set worst "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
}
if {$boundary ne "none"} {
    puts "worst boundary hold: $worst"
}
puts "HANDOFF $level $mode $corner setup $setup hold $hold boundary $boundary"

# The flat figures of the same mode and corner, as the flat timing last wrote them. Their date is shown
# and not judged, since the flow dates its kept databases anew before each stage.
if {$mode in {func mbist}} {
    set flat $::env(FLAT_DIR)/$mode.[dict get {SS slow FF fast} $corner].log
    if {![file isfile $flat]} {
        lappend failures "no flat timing $flat"
    } else {
        puts "flat figures of [clock format [file mtime $flat] -format {%Y-%m-%d %H:%M}] in $flat"
        set channel [open $flat]
        set found [regexp -line -inline {^FLAT .*$} [read $channel]]
        close $channel
        if {[llength $found] != 1} {
            lappend failures "$flat has no figures"
        } else {
            lassign [lrange [lindex $found 0] 3 end] flat_setup flat_hold skew flat_boundary
            puts [format "%-8s %-3s %10s %10s %10s" $mode $corner setup hold boundary]
            puts [format "%-12s %10s %10s %10s" "flat" $flat_setup $flat_hold $flat_boundary]
            puts [format "%-12s %10s %10s %10s" "abstract" $setup $hold $boundary]
            # the flat timing sees the partitions' own paths too, so its worst slack may be lower
            if {$setup < $flat_setup - $tolerance} {
                lappend failures "setup $setup ps with the partition's view, $flat_setup ps flat"
            }
            if {$hold < $flat_hold - $tolerance} {
                lappend failures "hold $hold ps with the partition's view, $flat_hold ps flat"
            }
            if {$boundary eq "none" || $flat_boundary eq "none"} {
                lappend failures "boundary hold $boundary with the partition's view, $flat_boundary flat"
            } elseif {abs($boundary - $flat_boundary) > $tolerance} {
                lappend failures "boundary hold $boundary ps with the partition's view, $flat_boundary ps flat"
            }
        }
    }
} else {
    puts "$mode: not held to the flat timing, since the partition's view is of the functional mode"
}

if {[llength $failures]} {
    puts "handoff_check_timing: FAIL $level $mode $corner: [join $failures {; }]"
    exit 1
}
puts "handoff_check_timing: PASS $level $mode $corner"
