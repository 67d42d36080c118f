# ECO on the routed database: design repair with a slew margin at both corners, then incremental global and
# detailed routing of the nets that changed. The result replaces 5_2_route.odb (the routed database before
# fill), so the flow's fill, report and GDS stages run again from it.
#
# The flow repairs slew at the slow corner, where the limits are looser than the fast corner's 0.32 ns. A net
# that a large buffer drives to many loads far apart can then pass at the slow corner and miss at the fast one.
#
# The database is read with one mode's constraints alone (MODE_SDC), so that a session of a test mode sees no
# functional constraint: OpenSTA cannot take a second mode's SDC on top of the first. ECO_INPUT_DB (default
# 5_2_route.odb) lets a later session, such as a hold repair in a scan mode, continue from an earlier one's
# 5_eco_placed.odb.
source $::env(SCRIPTS_DIR)/load.tcl
set input [expr {[info exists ::env(ECO_INPUT_DB)] ? $::env(ECO_INPUT_DB) : "5_2_route.odb"}]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$input
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
puts "eco: $input with [file tail $::env(MODE_SDC)]"

set block [ord::get_db_block]

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
# a cell's place, orientation and master: a resized cell counts as changed, since its pins move. In run top-10 the
# first round resized u_merge/bus_data_q[250] (SDFHx1 to SDFHx2) and kept the global routes of its nets, and a
# second round stopped on one of them (RSZ-0074 on u_merge/_01616_: found route to 1 pins, expected 2).
proc locations {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}

set pins_before [net_pins $block]
set places_before [locations $block]

global_route -start_incremental
estimate_parasitics -global_routing

# The top times its repair on the routed database's own extraction (ECO_SPEF), which reads hold within a few
# ps of sign-off's, where the global-route estimate read it up to 13 ps better (doc/physical.rst). Nets that the
# repair changes are estimated from their global routes again.
if {[info exists ::env(ECO_SPEF)]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
    puts "eco: parasitics of [file tail $::env(ECO_SPEF)] at the corners $::env(CORNERS)"
}
puts "eco: before the repair"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# endpoint slacks before the repair, for the comparison with sign-off's extraction
if {[info exists ::env(ECO_SLACKS)]} {
    set channel [open $::env(ECO_SLACKS) w]
    foreach {delay kind} {min hold max setup} {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 60] {
            puts $channel [join [list $kind [get_full_name [get_property $path endpoint]] \
                [format %.2f [get_property $path slack]]] \t]
        }
    }
    close $channel
    if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)} {
        exit
    }
}
# design repair unless ECO_REPAIR_DESIGN = 0 (a scan mode's hold session)
if {![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN)} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
}

# optional timing repair, for a mode's setup and hold misses that the flow's last repair left
if {[info exists ::env(ECO_REPAIR_TIMING)] && $::env(ECO_REPAIR_TIMING)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
} elseif {[info exists ::env(ECO_REPAIR_HOLD)] && $::env(ECO_REPAIR_HOLD)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
# Only new and resized cells move: the others are locked while the new ones are legalised. A pin next to a
# moved cell can lose its access in the detailed router (DRT-1231 on the top in run top-09, whose ECO moved 52
# cells that it had not changed). A resized cell stays free, since a larger master can overlap its neighbour: the
# partition's ECO in the clean-checkout sign-off run of commit 9696a4d locked its two resized cells with the rest,
# and the placement check failed (DPL-0033, u_predictor/_14384_ grown to AND2x2 under a flop).
set places_resized [locations $block]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq [dict get $places_resized $name]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed, are new, or belong to a cell that moved, lose their wires and are routed again
set places_after [locations $block]
set touched {}
dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
# A pin next to a new or moved cell can lose its access (DRT-1231 on the top, on a net that was not touched),
# so the nets of the cells within ECO_NEIGHBOUR_UM of each such cell are routed again too.
#
# A cell that only changed to another threshold voltage of the same footprint (the same size and the same pin
# shapes, such as OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_SL) keeps its place and the wires of its nets, which
# still meet its pins. Routing those nets again only disturbed their neighbourhood: in runs signoff-08 and
# signoff-09 and in the first build of the port buffers, the router's first pass then stopped on DRT-1231 at a
# pin of an untouched start-time register 2.7 to 3.8 um from such swaps (doc/physical.rst, ECO routing).
proc eco_footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [$mterm getName] [lsort $boxes]
    }
    return $shapes
}
set changed {}
set swapped 0
dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        set inst [$block findInst $name]
        if {[dict exists $places_before $name] && [lrange [dict get $places_before $name] 0 2] eq [lrange $place 0 2]} {
            set before [[ord::get_db] findMaster [lindex [dict get $places_before $name] 3]]
            if {$before ne "NULL" && [eco_footprint $before] eq [eco_footprint [$inst getMaster]]} {
                incr swapped
                continue
            }
        }
        lappend changed $inst
    }
}
puts "eco: $swapped cells changed only their threshold voltage (same footprint) and keep their nets' wires"
set moved [llength $changed]
set reach [expr {[info exists ::env(ECO_NEIGHBOUR_UM)] ? int($::env(ECO_NEIGHBOUR_UM) * [$block getDbUnitsPerMicron]) : 0}]
set neighbours {}
if {$reach > 0} {
    set boxes {}
    foreach inst $changed {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend neighbours $inst
                break
            }
        }
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach inst $neighbours {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            dict set touched [$net getName] 1
        }
    }
}
# Nets with a marker in the router's last report (ECO_DRC_REPORT, the flow's 5_route_drc.rpt) are routed again too:
# run top-10's routing ended with one M2 spacing marker between blk_data[49] and a partition's obstruction.
if {[info exists ::env(ECO_DRC_REPORT)] && [file exists $::env(ECO_DRC_REPORT)]} {
    set channel [open $::env(ECO_DRC_REPORT)]
    set marked 0
    foreach line [split [read $channel] \n] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            if {[$block findNet $name] eq "NULL"} {
                error "eco: no net $name (from $::env(ECO_DRC_REPORT))"
            }
            if {![dict exists $touched $name]} {
                dict set touched $name 1
                incr marked
            }
        }
    }
    close $channel
    puts "eco: $marked nets with a marker in [file tail $::env(ECO_DRC_REPORT)] routed again"
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again, $moved cells new, moved or resized, [llength $neighbours] cells beside them"
global_connect
# A session that starts from the first session's placed ECO (ECO_INPUT_DB) routes its few nets beside the ones that
# the first session routed globally and that have no wires yet. In run top-11 the incremental router stopped there
# with GRT-0116 (congestion) after the shift session's 5 hold buffers, although the first session had routed its
# 3,577 nets without it and no layer was used above 20% at global routing. Such a session lets the detailed router,
# whose markers the ECO's routing and sign-off read, settle the congestion.
if {$input ne "5_2_route.odb"} {
    global_route -end_incremental -allow_congestion
} else {
    global_route -end_incremental
}

# With ECO_ROUTE = 0 the placed and globally routed ECO is written for flow/common/eco_route.tcl, which runs
# the detailed routing in a session of its own and can be started again with more nets to route.
if {[info exists ::env(ECO_ROUTE)] && !$::env(ECO_ROUTE)} {
    orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb
    puts "eco: written 5_eco_placed.odb for the detailed routing"
    exit
}

set arguments {-verbose 1}
if {[info exists ::env(OR_SEED)]} {
    lappend arguments -or_seed $::env(OR_SEED)
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt {*}$arguments
estimate_parasitics -global_routing
puts "eco: after the repair"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

file rename -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_before_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
