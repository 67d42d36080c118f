# Chains are stitched in placement order: the scan flops are read in horizontal bands, left to right and
# right to left in turn, and that order is cut into SCAN_CHAINS chains of equal length. Each chain ends in a
# lockup latch before its scan_out port, because the next segment hangs on another clock tree, and a chain
# that passes from one clock tree to another (at the top, from clk to the scan side of the reg_clk
# multiplexer) passes through a lockup latch there too. Chain N uses scan_in[N + SCAN_PORT_OFFSET] and
# scan_out[N + SCAN_PORT_OFFSET].
global block
set block [ord::get_db_block]
set db [ord::get_db]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set chain_count $::env(SCAN_CHAINS)
set port_offset 0
if {[info exists ::env(SCAN_PORT_OFFSET)]} {
    set port_offset $::env(SCAN_PORT_OFFSET)
}
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set first_stages {}
if {[info exists ::env(SCAN_FIRST_STAGES)]} {
    set first_stages $::env(SCAN_FIRST_STAGES)
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# scan flops and their centres

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $flops] < $chain_count} {
    error "scan stitch: [llength $flops] scan flops for $chain_count chains"
}

# serpentine order over bands of rows

proc serpentine {flops band_height} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int([lindex $flop 2] / $band_height)}] $flop
    }
    set order {}
    set leftwards 0
    foreach band [lsort -integer [dict keys $bands]] {
        set sorted [lsort -integer -index 1 [dict get $bands $band]]
        if {$leftwards} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set leftwards [expr {!$leftwards}]
    }
    return $order
}

proc stitch_lengths {order} {
    set longest 0
    set total 0
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
        set length [expr {abs([lindex $next 1] - [lindex $previous 1]) + abs([lindex $next 2] - [lindex $previous 2])}]
        set longest [expr {max($longest, $length)}]
        incr total $length
    }
    return [list $longest $total]
}

# A stitch longer than the limit is taken out by reversing a stretch of the order next to it (a 2-opt
# move), which keeps every stitch inside the stretch and replaces the two at its ends.
proc shorten {order limit window {passes 4}} {
    set count [llength $order]
    set xs [lmap flop $order {lindex $flop 1}]
    set ys [lmap flop $order {lindex $flop 2}]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set moved 0
        for {set i 0} {$i < $count - 1} {incr i} {
            set x1 [lindex $xs $i]
            set y1 [lindex $ys $i]
            set x2 [lindex $xs [expr {$i + 1}]]
            set y2 [lindex $ys [expr {$i + 1}]]
            set here [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
            if {$here <= $limit} {
                continue
            }
            # reverse i+1..j (j after i), or j+1..i (j before i); -1 and count-1 reverse a whole end
            set best {}
            set first [expr {max(-1, $i - $window)}]
            set last [expr {min($count - 1, $i + 1 + $window)}]
            for {set j $first} {$j <= $last} {incr j} {
                if {$j == $i || $j == $i - 1 || $j == $i + 1} {
                    continue
                }
                if {$j > $i} {
                    set a $i
                    set b $j
                } else {
                    set a $j
                    set b $i
                }
                # edges (a, a+1) and (b, b+1) become (a, b) and (a+1, b+1)
                set old $here
                set new 0
                if {$a >= 0} {
                    set new [expr {abs([lindex $xs $b] - [lindex $xs $a]) + abs([lindex $ys $b] - [lindex $ys $a])}]
                    set old [expr {max($old, abs([lindex $xs [expr {$a + 1}]] - [lindex $xs $a]) + abs([lindex $ys [expr {$a + 1}]] - [lindex $ys $a]))}]
                }
                if {$b < $count - 1} {
                    set new [expr {max($new, abs([lindex $xs [expr {$b + 1}]] - [lindex $xs [expr {$a + 1}]]) + abs([lindex $ys [expr {$b + 1}]] - [lindex $ys [expr {$a + 1}]]))}]
                    set old [expr {max($old, abs([lindex $xs [expr {$b + 1}]] - [lindex $xs $b]) + abs([lindex $ys [expr {$b + 1}]] - [lindex $ys $b]))}]
                }
                if {$new < $old && (![llength $best] || $new < [lindex $best 2])} {
                    set best [list $a $b $new]
                }
            }
            if {[llength $best]} {
                lassign $best a b
                set from [expr {$a + 1}]
                set order [lreplace $order $from $b {*}[lreverse [lrange $order $from $b]]]
                set xs [lreplace $xs $from $b {*}[lreverse [lrange $xs $from $b]]]
                set ys [lreplace $ys $from $b {*}[lreverse [lrange $ys $from $b]]]
                incr moved
            }
        }
        if {!$moved} {
            break
        }
    }
    return $order
}

# SCAN_ORDER = bands (the default): the band height with the shortest longest stitch wins, and the shorter
# total breaks a tie. Stitches are held to 20 um, 5 um inside the limit, because the latches and the later
# repairs still move cells. The order is cut into chains of equal length.
#
# SCAN_ORDER = nearest: where the placer leaves islands of flops between macros, as at the top, bands of rows
# jump across the macros. flow/common/scan_order.py then builds nearest-neighbour orders with 2-opt repair and
# cuts them at their longest stitches into chains of SCAN_CHAIN_RANGE flops (see that file).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set limit [expr {round(20.0 * $microns)}]
set method [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "bands"}]
if {$method ni {bands nearest}} {
    error "scan stitch: SCAN_ORDER is bands or nearest, not $method"
}
set best {}
foreach rows {6 8 10 12 14 16} {
    set order [shorten [serpentine $flops [expr {$rows * $row_height}]] $limit 300]
    lassign [stitch_lengths $order] longest total
    if {![llength $best] || $longest < [lindex $best 1] || ($longest == [lindex $best 1] && $total < [lindex $best 2])} {
        set best [list "bands of $rows rows" $longest $total $order]
    }
}
lassign $best how longest total order
puts [format "scan stitch: %s, longest stitch %.2f um, total %.0f um" $how [expr {$longest / $microns}] [expr {$total / $microns}]]

# equal lengths, and no chain ends on the first stage of a synchroniser
proc equal_cuts {order chain_count first_stages} {
    set count [llength $order]
    set bounds {0}
    for {set chain 1} {$chain < $chain_count} {incr chain} {
        set cut [expr {($count * $chain) / $chain_count}]
        while {[matches_any [[lindex $order [expr {$cut - 1}] 0] getName] $first_stages]} {
            incr cut
        }
        lappend bounds $cut
    }
    lappend bounds $count
    return $bounds
}

proc inner_longest {order bounds} {
    set inner 0
    foreach from [lrange $bounds 0 end-1] to [lrange $bounds 1 end] {
        set inner [expr {max($inner, [lindex [stitch_lengths [lrange $order $from [expr {$to - 1}]]] 0])}]
    }
    return $inner
}

set scripts [file dirname [file normalize [info script]]]
if {$method eq "nearest"} {
    set folder $::env(RESULTS_DIR)
    set flop_file $folder/scan_flops.txt
    set order_file $folder/scan_order.txt
    set channel [open $flop_file w]
    set index 0
    foreach flop $flops {
        puts $channel [format "%d %d %d %d" $index [expr {round([lindex $flop 1] * 1000.0 / $microns)}] \
            [expr {round([lindex $flop 2] * 1000.0 / $microns)}] [matches_any [[lindex $flop 0] getName] $first_stages]]
        incr index
    }
    close $channel
    lassign $::env(SCAN_CHAIN_RANGE) shortest longest
    exec python3 $scripts/scan_order.py $flop_file $order_file $chain_count $shortest $longest
    set channel [open $order_file]
    set indices [gets $channel]
    set bounds [gets $channel]
    set how [gets $channel]
    close $channel
    set order [lmap index $indices {lindex $flops $index}]
    if {[llength $order] != [llength $flops] || [llength $bounds] != $chain_count + 1} {
        error "scan stitch: scan_order.py gave [llength $order] of [llength $flops] flops and [llength $bounds] bounds"
    }
    puts "scan stitch: $how"
} else {
    set bounds [equal_cuts $order $chain_count $first_stages]
}

# the longest stitch inside a chain, once the cuts are made
puts [format "scan stitch: longest stitch inside a chain %.2f um" [expr {[inner_longest $order $bounds] / $microns}]]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# A flop's clock tree is the net at the root of its clock pin: clock gates are passed through to their
# clock input, and a port or any other driver (the clock multiplexer) starts a tree of its own.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
}

set ::lockups 0
proc lockup_latch {name data clock location} {
    set latch [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)] $name]
    [$latch findITerm D] connect $data
    [$latch findITerm CLK] connect $clock
    set output [odb::dbNet_create $::block "${name}_q"]
    [$latch findITerm Q] connect $output
    $latch setLocation {*}$location
    $latch setPlacementStatus PLACED
    incr ::lockups
    return $output
}

# The scan ports take the buffers that port buffering gave the other ports, since scan_in drove nothing and
# scan_out was tied low then.
array set counts {INPUT {} OUTPUT {}}
foreach bterm [$block getBTerms] {
    set direction [$bterm getIoType]
    if {[string match scan_* [$bterm getName]] || [$bterm getNet] eq "NULL" || ![info exists counts($direction)]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master] && [$iterm isInputSignal] == ($direction eq "INPUT")} {
            dict incr counts($direction) $master
        }
    }
}
# the cell that buffers most ports of each direction
foreach direction {INPUT OUTPUT} {
    if {![dict size $counts($direction)]} {
        error "scan stitch: no buffered $direction port to take the buffer cell from"
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts($direction)]
    set buffer_master($direction) [$db findMaster [lindex $ranked 0]]
}
set input_buffer_master $buffer_master(INPUT)
set port_buffer_master $buffer_master(OUTPUT)

set core_left [[$block getCoreArea] xMin]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [expr {$chain + $port_offset}]
    set members [lrange $order [lindex $bounds $chain] [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]]
    set port_in [$block findBTerm "scan_in\[$port\]"]
    if {$port_in eq "NULL"} {
        error "scan stitch: no port scan_in\[$port\] for chain $chain"
    }
    set buffer [odb::dbInst_create $block $input_buffer_master "scan_input_$port"]
    [$buffer findITerm A] connect [$port_in getNet]
    set source [odb::dbNet_create $block "scan_input_${port}_y"]
    [$buffer findITerm Y] connect $source
    $buffer setLocation $core_left [[$port_in getBBox] yMin]
    $buffer setPlacementStatus PLACED

    # A synchroniser's first stage must feed its second stage alone, so it never ends a segment of its clock
    # tree before a lockup latch (run top-09, u_regs/u_ack_sync/stage1). Such a stage moves to just before the
    # nearest flop of the chain on its own tree that is no first stage itself, so that the flop after it shares
    # its clock.
    set moved {}
    for {set index 0} {$index < [llength $members]} {incr index} {
        set inst [lindex $members $index 0]
        if {![matches_any [$inst getName] $first_stages] || [dict exists $moved [$inst getName]]} {
            continue
        }
        if {$index < [llength $members] - 1 && [clock_root [lindex $members [expr {$index + 1}] 0]] eq [clock_root $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        set best -1
        for {set other 0} {$other < [llength $members]} {incr other} {
            set candidate [lindex $members $other 0]
            if {$other == $index || [clock_root $candidate] ne [clock_root $inst] || [matches_any [$candidate getName] $first_stages]} {
                continue
            }
            lassign [$candidate getLocation] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best < 0} {
            error "scan stitch: [$inst getName] ends a segment of its clock tree, and chain $chain has no other flop on that tree"
        }
        set member [lindex $members $index]
        set target [lindex $members $best 0]
        set members [lreplace $members $index $index]
        set at [lsearch -exact -index 0 $members $target]
        set members [linsert $members $at $member]
        dict set moved [$inst getName] 1
        puts [format "scan stitch: %s moves before %s (%.1f um away), so that it ends no segment of its tree" \
            [$inst getName] [$target getName] [expr {$best_distance / double($microns)}]]
        set index -1
    }

    set root ""
    set passes 0
    foreach member $members {
        set inst [lindex $member 0]
        set inst_root [clock_root $inst]
        if {$root ne "" && $inst_root ne $root} {
            set source [lockup_latch "scan_lockup_${port}_[incr passes]" $source $root [$previous getLocation]]
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $source
        set source [output_net $inst QN]
        set root $inst_root
        set previous $inst
    }
    set last [lindex $members end 0]
    if {[matches_any [$last getName] $first_stages]} {
        error "scan stitch: chain $chain ends on the synchroniser stage [$last getName]"
    }

    # the port's net loses its tie cell and takes the lockup latch through a port buffer
    set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    set latched [lockup_latch "scan_lockup_$port" $source $root [$last getLocation]]

    set buffer [odb::dbInst_create $block $port_buffer_master "scan_output_$port"]
    [$buffer findITerm A] connect $latched
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation $core_left [[[$block findBTerm "scan_out\[$port\]"] getBBox] yMin]
    $buffer setPlacementStatus PLACED

    puts "scan stitch: chain $chain (scan_in\[$port\]) has [llength $members] flops, $passes passes between clock trees, from [[lindex $members 0 0] getName] to [$last getName]"
}
puts "scan stitch: $::lockups lockup latches"

# placement buffers and the latches join the supplies, and detailed placement legalises the latches
global_connect
