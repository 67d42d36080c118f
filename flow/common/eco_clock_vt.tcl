# Threshold ECO on the lane clock feeds of the routed top (make eco-clock-top), after make eco-fix-top and on its
# result: every cell that clocks one partition alone, its lane clock gate and the buffers ahead of that gate up
# to the first net that also feeds something else (the shared early branch), takes the SLVT twin of its cell.
#
# Why: the clock stage balances the partitions against the top's registers on placement parasitics and the
# partition views' insertion delay. On the routed top of run signoff-13 the partitions' registers were clocked
# 18 to 27 ps (late means at SS) after the top's own, and flat timing read 102.7 ps of skew across the hierarchy
# at SS, over the 100 ps target, from u_merge (280.4 ps early) to u_lane0's page SRAM (383.1 ps late). The same
# swaps made in a copy of that netlist gave 85.3 ps at SS and 74.2 ps at FF, with setup and hold positive in
# every mode (flat timing on the same extraction).
#
# A twin has the same outline and pins, so no wire changes and the routed database stays routed; the flow's
# fill, reports and GDS run again from it. Inputs: CLOCK_VT_DB (read and written) and CLOCK_VT_LIST (the swaps,
# written, one a line: partition, cell, old and new master).
read_db $::env(CLOCK_VT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

proc twin {master} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin_name]} {
        return ""
    }
    set twin [$::db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "eco_clock_vt: no cell $twin_name for [$master getName]"
    }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        error "eco_clock_vt: $twin_name differs in size from $name"
    }
    return $twin
}

# signal sinks of a net
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set swaps {}
set partitions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wfc_lane"} {
        continue
    }
    incr partitions
    set clock [$inst findITerm clk]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        error "eco_clock_vt: partition [$inst getName] has no clock net"
    }
    # the lane gate that drives the partition's clock pin, alone
    set net [$clock getNet]
    set gate [driver $net]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]] || [sink_count $net] != 1} {
        error "eco_clock_vt: the clock of [$inst getName] is not driven by a clock gate of its own"
    }
    set chain [list $gate]
    set cell $gate
    while {1} {
        set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
        if {[sink_count $net] != 1} {
            break
        }
        set cell [driver $net]
        if {$cell eq "NULL" || ![regexp {^BUF} [[$cell getMaster] getName]]} {
            break
        }
        lappend chain $cell
    }
    foreach cell $chain {
        set master [$cell getMaster]
        set new [twin $master]
        if {$new eq ""} {
            continue
        }
        lappend swaps [list [$inst getName] [$cell getName] [$master getName] [$new getName]]
        if {![$cell swapMaster $new]} {
            error "eco_clock_vt: swapMaster refused [$cell getName]"
        }
    }
}
if {$partitions != 4} {
    error "eco_clock_vt: $partitions partitions found, 4 expected"
}
if {![llength $swaps]} {
    error "eco_clock_vt: no cell on the lane clock feeds to swap"
}
set channel [open $::env(CLOCK_VT_LIST) w]
foreach swap $swaps {
    puts $channel [join $swap " "]
    puts "eco_clock_vt: [join $swap { }]"
}
close $channel
puts "eco_clock_vt: [llength $swaps] cells on the clock feeds of $partitions partitions take their SLVT twin"
write_db $::env(CLOCK_VT_DB)
