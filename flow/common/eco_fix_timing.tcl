# Timing of the routed top on its own extraction, for the hold ECO on the routed database (flow/common/eco_fix.tcl,
# make eco-fix-top). The ECO before it (flow/common/eco.tcl) times with global-route parasitics, and in run
# signoff-04 sign-off's extraction read the hold of scan_in[29] into its chain 13.3 ps below the ECO's last
# estimate (-0.3 ps against +13.0). This script times the way sign-off does: one corner a session, the routed
# database extracted by OpenRCX with the kit's rules, and one mode's constraints.
#
# Run as: openroad -no_init -no_splash -threads 1 -exit flow/common/eco_fix_timing.tcl, with
#   FIX_DB       the routed database
#   FIX_SPEF     the extraction: written when FIX_STEP = extract, read otherwise
#   FIX_STEP     extract | hold | setup | slacks
#   FIX_MODE     func, shift, capture or mbist (hold, setup and slacks)
#   FIX_OUT      the result file (hold, setup and slacks)
#   FIX_TARGET   hold and slacks: endpoints with less slack than this (ps) are listed
#   FIX_PINS     setup: a file of endpoint pins, one a line, whose setup slack at SS is listed
#   FIX_CORNER   slacks: slow or fast
# Output lines (tab-separated):
#   worst  MODE CORNER SETUP_PS HOLD_PS           the worst slacks of the session
#   hold   PIN SLACK_PS STARTPOINT                hold: each listed endpoint
#   setup  PIN SLACK_PS                           setup: each pin of FIX_PINS ("none" where no path ends)
#   min    PIN SLACK_PS, max PIN SLACK_PS         slacks: each endpoint under FIX_TARGET, hold and setup
# Slacks of paths are read in the library's time unit (ps), the worst slacks in seconds.
# A session that ends without "done" in FIX_OUT has failed.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "eco_fix_timing: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

set step [setting FIX_STEP]
set database [setting FIX_DB]
set spef [setting FIX_SPEF]

if {$step eq "extract"} {
    read_db $database
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    puts "eco_fix_timing: extracted $database into $spef"
    exit 0
}

set mode [setting FIX_MODE]
set out [setting FIX_OUT]
if {$step eq "slacks"} {
    set corner [setting FIX_CORNER]
} else {
    set corner [dict get {hold fast setup slow} $step]
}
set process [dict get {slow SS fast FF} $corner]
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                      OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                      SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
        read_liberty $library/asap7sc7p5t_$file
    }
}
read_liberty $library/fakeram_256x64.lib
read_liberty $library/fakeram_256x128.lib
read_liberty [setting FIX_VIEWS]/wfc_lane_${corner}.lib
read_db $database
read_spef $spef
# In the test modes every clock gate is open, which OpenSTA times only through a generated clock on each gate
# (scripts/open_gates.tcl), as flat timing does. Without them the registers behind the gates that test_mode holds
# open went untimed here, and flat timing of run signoff-09 read hold -1.0 ps at u_merge/record_word_q[55] in
# shift and capture at FF, from the index's gated registers, after this plan had passed.
source [file join [file dirname [file normalize [info script]]] .. .. scripts open_gates.tcl]
set gates [open_gates_measure $mode clk]
set ::clock_tree_built 1
read_sdc constraints/wfc_top/$mode.sdc
set_propagated_clock [all_clocks]
open_gates_create $gates
set_propagated_clock [all_clocks]

set channel [open $out w]
set setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]]
set hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $channel [join [list worst $mode $process $setup $hold] \t]
puts "eco_fix_timing: $mode $process worst setup $setup ps, worst hold $hold ps"

if {$step eq "hold"} {
    set target [setting FIX_TARGET]
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
        set pin [get_property $path endpoint]
        puts $channel [join [list hold [get_full_name $pin] [format %.2f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]]] \t]
        incr count
    }
    puts "eco_fix_timing: $count endpoints below [setting FIX_TARGET] ps of hold in $mode at $process"
} elseif {$step eq "slacks"} {
    set target [setting FIX_TARGET]
    foreach delay {min max} {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
            puts $channel [join [list $delay [get_full_name [get_property $path endpoint]] \
                [format %.2f [get_property $path slack]]] \t]
        }
    }
} else {
    set pins [open [setting FIX_PINS]]
    foreach name [split [string trim [read $pins]] \n] {
        if {$name eq ""} {
            continue
        }
        set paths [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1]
        if {[llength $paths]} {
            set slack [format %.2f [get_property [lindex $paths 0] slack]]
        } else {
            set slack none
        }
        puts $channel [join [list setup $name $slack] \t]
    }
    close $pins
}
puts $channel done
close $channel
