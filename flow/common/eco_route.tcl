# Detailed routing of the ECO (flow/common/eco.tcl with ECO_ROUTE = 0), in a session of its own, on
# 5_eco_placed.odb, whose global routing guides it reads. The result replaces 5_2_route.odb (the routed
# database before fill, kept as 5_2_route_before_eco.odb), so the flow's fill, report and GDS run again from it.
#
# The detailed router can stop on a pin without an access point (DRT-1231) on a net that the ECO did not touch.
# The Makefile then starts this script again with the cells of those pins in ECO_REROUTE_FILE, whose nets lose
# their wires as well, and at last with ECO_REROUTE_ALL = 1, which routes every signal net again along its guides.
# The nets named in ECO_REROUTE_NETS (one a line) lose their wires too: those of ports that a start left open
# (written to ECO_OPEN_NETS before this script fails) and those in shorts (flow/common/wire_shorts.py).
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {[info exists ::env(ECO_PLACED_DB)] ? $::env(ECO_PLACED_DB) : "5_eco_placed.odb"}] 5_1_grt.sdc
set block [ord::get_db_block]

proc destroy_wires {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "eco_route: every signal net routed again along its guides ($count nets)"
} elseif {[info exists ::env(ECO_REROUTE_FILE)] && [file exists $::env(ECO_REROUTE_FILE)]} {
    set channel [open $::env(ECO_REROUTE_FILE)]
    foreach name [split [string trim [read $channel]] \n] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_route: no cell $name (from $::env(ECO_REROUTE_FILE))"
        }
        puts "eco_route: the nets of $name routed again ([destroy_wires $inst] nets)"
    }
    close $channel
}
if {[info exists ::env(ECO_REROUTE_NETS)] && [file exists $::env(ECO_REROUTE_NETS)]} {
    set channel [open $::env(ECO_REROUTE_NETS)]
    set names [lsort -unique [split [string trim [read $channel]] \n]]
    close $channel
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route: no net $name (from $::env(ECO_REROUTE_NETS))"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco_route: net $name routed again"
    }
}

set arguments {-verbose 1}
if {[info exists ::env(OR_SEED)]} {
    lappend arguments -or_seed $::env(OR_SEED)
}
# the flow's own limit on the router's passes (run top-11: the ECO's routing held 2 markers from its sixth pass)
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt {*}$arguments
if {![design_is_routed]} {
    error "eco_route: the design has unrouted nets"
}
# design_is_routed does not see a port that the router left without a stub (flow/common/port_contact.tcl)
source [file join [file dirname [file normalize [info script]]] port_contact.tcl]
set open_ports [port_contact_check $block]
if {[llength $open_ports] > 0} {
    if {[info exists ::env(ECO_OPEN_NETS)]} {
        set channel [open $::env(ECO_OPEN_NETS) w]
        foreach port $open_ports {
            puts $channel [[[$block findBTerm $port] getNet] getName]
        }
        close $channel
    }
    error "eco_route: [llength $open_ports] ports touch no wire of their net after the detailed routing: [join [lrange $open_ports 0 19] {, }]"
}
puts "eco_route: all $::port_contact_checked signal ports touch their nets' wires"
estimate_parasitics -global_routing
puts "eco_route: after the repair"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {![file exists $::env(RESULTS_DIR)/5_2_route_before_eco.odb]} {
    file rename -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_before_eco.odb
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
