# Hold and notch ECO on the routed top (make eco-fix-top), after the ECO of flow/common/eco.tcl and on its result:
# - delay buffers in front of the endpoints that flow/common/eco_fix_plan.py lists (FIX_LIST, "PIN COUNT" a
#   line), placed at the endpoint's pin, each a FIX_BUFFER; the plan reads the top's own extraction, which equals
#   sign-off's, where the ECO before it read global-route parasitics;
# - keep-out strips on the last track along the notch's inner edges (FIX_STRIPS, from flow/common/notch_strips.py),
#   whose nets lose their wires: the router left M2 spacing markers against the notch from vias on that track;
# - the nets of the markers in the ECO's last routing report (ECO_DRC_REPORT) lose their wires too.
# Only the new cells move. The result, placed and globally routed, is 5_fix_placed.odb, which
# flow/common/eco_route.tcl routes in detail (ECO_PLACED_DB).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

proc read_lines {name} {
    set channel [open $name]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return [lsearch -all -inline -not -exact $lines ""]
}

set ::touched [dict create]
proc fix_touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] $net
    }
}

# keep-out strips and their nets
set strips 0
# A net's name is taken as written, since names such as cfg_umax\[4\] hold backslashes that a Tcl list drops.
foreach line [read_lines $::env(FIX_STRIPS)] {
    if {![regexp {^(\S+)\s+(.*)$} $line -> kind rest]} {
        error "eco_fix: unread line in $::env(FIX_STRIPS): $line"
    }
    if {$kind eq "strip"} {
        lassign $rest a b c d e
        set layer [$tech findLayer $a]
        if {$layer eq "NULL"} {
            error "eco_fix: no layer $a (from $::env(FIX_STRIPS))"
        }
        # the floorplan makes the same strips on a top built since run top-12
        set present 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer && [$box xMin] == $b && [$box yMin] == $c && [$box xMax] == $d && [$box yMax] == $e} {
                set present 1
            }
        }
        if {!$present} {
            odb::dbObstruction_create $block $layer $b $c $d $e
        }
        puts "eco_fix: keep-out on $a from [expr {$b / double($units)}] [expr {$c / double($units)}] to [expr {$d / double($units)}] [expr {$e / double($units)}] um"
        incr strips
    } elseif {$kind eq "net"} {
        set net [$block findNet $rest]
        if {$net eq "NULL"} {
            error "eco_fix: no net $rest (from $::env(FIX_STRIPS))"
        }
        fix_touch $net
    } else {
        error "eco_fix: unread line in $::env(FIX_STRIPS): $line"
    }
}
if {$strips == 0} {
    error "eco_fix: no keep-out strip in $::env(FIX_STRIPS)"
}
# the global router's incremental mode starts after the strips, so that the routes that it adds see them
global_route -start_incremental

# nets of the last routing report's markers
set marked 0
if {[info exists ::env(ECO_DRC_REPORT)] && [file exists $::env(ECO_DRC_REPORT)]} {
    set channel [open $::env(ECO_DRC_REPORT)]
    foreach line [split [read $channel] \n] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco_fix: no net $name (from $::env(ECO_DRC_REPORT))"
            }
            fix_touch $net
            incr marked
        }
    }
    close $channel
}
puts "eco_fix: [dict size $::touched] nets in the keep-out strips or with a marker ($marked marker sources)"

# delay buffers
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] 1
}
set added 0
foreach line [read_lines $::env(FIX_LIST)] {
    if {![regexp {^(\S+)\s+([0-9]+)$} $line -> name count]} {
        error "eco_fix: unread line in $::env(FIX_LIST): $line"
    }
    # one backslash before each bracket: with two, a partition's bus pin (u_lane0/s_axis_tdata[10], run
    # signoff-08) matched nothing, while the top's own pins matched either way
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
    if {[llength $pin] != 1} {
        error "eco_fix: no single pin $name (from $::env(FIX_LIST))"
    }
    set iterm [sta::sta_to_db_pin $pin]
    # A partition input behind its port buffer (flow/wfc_top/port_buffers.tcl) keeps the short net from that
    # buffer, which is don't-touch: the delay buffers go before the port buffer instead.
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match port_buffer_* [[$driver getInst] getName]]} {
            error "eco_fix: $name is on a don't-touch net that no port buffer drives"
        }
        set pin [get_pins [[$driver getInst] getName]/A]
        set iterm [sta::sta_to_db_pin $pin]
        puts "eco_fix: $name is behind [[$driver getInst] getName], whose input takes its delay buffers"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    fix_touch [$iterm getNet]
    for {set k 0} {$k < $count} {incr k} {
        incr added
        insert_buffer -buffer_cell $::env(FIX_BUFFER) -load_pins $pin \
            -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
            -buffer_name fix_hold_$added -net_name fix_hold_net_$added
    }
    puts "eco_fix: $count delay buffers before $name"
}
set new {}
foreach inst [$block getInsts] {
    if {![dict exists $places_before [$inst getName]]} {
        lappend new $inst
        foreach iterm [$inst getITerms] {
            fix_touch [$iterm getNet]
        }
    }
}
if {[llength $new] != $added} {
    error "eco_fix: [llength $new] new cells for $added delay buffers"
}

# only the new cells are legalised
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $places_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

dict for {name net} $::touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_fix: $added delay buffers, [dict size $::touched] nets routed again"
global_connect
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_fix_placed.odb
puts "eco_fix: written 5_fix_placed.odb for the detailed routing"
