set block [ord::get_db_block]

# a clock buffer NAME on INPUT_NET that drives LOADS on a new net, placed at X Y (legalised later)
proc clock_buffer {name input_net loads x y {master ""}} {
    set block [ord::get_db_block]
    if {$master eq ""} {
        set master $::env(CLOCK_BLOCK_BUFFER)
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $net
}

# SRAM clocks join the nearest leaf of the tree that the tree builder made from the SRAM's own clock net, which
# may be a gated clock (the index SRAM's is): a leaf belongs to that tree when the buffers above it lead back
# to that net. With CLOCK_SRAM_BUFFER, the SRAM gets a buffer of its own beside that leaf's buffer; without it,
# its pin joins the leaf's net. An SRAM whose net got no buffered leaf stays on the net itself.

proc tree_root_net {net} {
    set seen 0
    while {$seen < 64} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
            return $net
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return $net
        }
        set net $input
        incr seen
    }
    return $net
}

set leaves {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
    }
}
foreach {name root} $::sram_clock_pins {
    set pin [[$block findInst $name] findITerm clk]
    set root_net [$block findNet $root]
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach leaf [dict keys $leaves] {
        set leaf_net [$block findNet $leaf]
        set driver [$leaf_net getFirstOutput]
        if {$driver eq "NULL" || $leaf_net eq $root_net || [tree_root_net $leaf_net] ne $root_net} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $leaf $distance]
        }
    }
    if {$best eq ""} {
        $pin connect $root_net
        puts "clock: $name/clk on its own net $root, which has no buffered leaf"
        continue
    }
    set leaf_net [$block findNet [lindex $best 0]]
    set distance [expr {[lindex $best 1] / double([$block getDbUnitsPerMicron])}]
    if {[info exists ::env(CLOCK_SRAM_BUFFER)] && $::env(CLOCK_SRAM_BUFFER) ne ""} {
        # The SRAM's clock pin (25 fF in fakeram's view, some fifty flop clock pins) loads no leaf of the
        # registers: it gets a buffer of its own, driven by the net that drives the nearest leaf's buffer, so
        # that it arrives with that leaf. On the leaf itself, in run top-10, the index SRAM's pin 15.6 um from
        # the leaf's driver came 38 ps after the mean of the index's registers and set the latest arrival of
        # flat timing (360.9 ps at SS), and the 18 registers on its leaf came 13 to 27 ps after the rest.
        set driver [[$leaf_net getFirstOutput] getInst]
        set parent ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set parent [$iterm getNet]
            }
        }
        if {$parent eq ""} {
            error "clock: the leaf buffer [$driver getName] of $name/clk has no input net"
        }
        set buffer_name clock_sram_[regsub -all {\W} $name _]
        clock_buffer $buffer_name $parent [list $pin] $x $y $::env(CLOCK_SRAM_BUFFER)
        puts [format "clock: %s/clk on a %s of its own (%s), driven with leaf %s of %s, %.1f um from that leaf's driver" \
            $name $::env(CLOCK_SRAM_BUFFER) $buffer_name [lindex $best 0] $root $distance]
        continue
    }
    $pin connect $leaf_net
    puts [format "clock: %s/clk on %s of %s, %.1f um from its driver" $name [lindex $best 0] $root $distance]
}

# early branch

# One buffer at the clock port drives the blocks' clock gates and the early pins, ahead of the tree's root.
# Early pins far from the port get a chain of buffers at CLOCK_BUFFER_DISTANCE.

proc find_iterm {name} {
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

if {[llength $::block_gates] || [llength $::block_clock_pins] || [llength $::early_pins]} {
    set microns [$block getDbUnitsPerMicron]
    set port [$block findBTerm $::env(CLOCK_PORT)]
    set port_net [$port getNet]
    set box [$port getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set core [$block getCoreArea]
    set root_x [expr {min(max($port_x, [$core xMin]), [$core xMax])}]
    set root_y [expr {min(max($port_y, [$core yMin]), [$core yMax])}]

    set early_net [clock_buffer clock_early $port_net {} $root_x $root_y]
    # A block's clock pin loads its gate with the block's clock root: an ICGx1 gave it a slew of 200 ps in run
    # top-09 (flat timing), which took about 105 ps in the gate and 27 ps more inside the partition. The gates
    # are sized up to CLOCK_BLOCK_GATE, the same function with a stronger output.
    set gate_master ""
    if {[info exists ::env(CLOCK_BLOCK_GATE)] && $::env(CLOCK_BLOCK_GATE) ne ""} {
        set gate_master [[ord::get_db] findMaster $::env(CLOCK_BLOCK_GATE)]
        if {$gate_master eq "NULL"} {
            error "clock: no cell $::env(CLOCK_BLOCK_GATE) for the block clock gates"
        }
    }
    # Each gate's clock input is fed through a chain of buffers at most CLOCK_BUFFER_DISTANCE apart, the last
    # beside the gate. On one wire from the root buffer, in the top of run signoff-07 (release 1.1), the two
    # gates furthest from the port saw a slew of 114 and 99 ps at SS where the two nearer ones, behind a delay
    # buffer of the balance, saw 14 ps; their gates took 47 and 46 ps against 33, so that in flat timing their
    # partitions came 11 to 15 ps after the other two, while the clock stage, on placement parasitics, had put
    # them earliest. The partition's views take the gate's input slew at 14 ps (SS) too (VIEW_GATE_SLEWS in the
    # Makefile).
    set step [expr {$::env(CLOCK_BUFFER_DISTANCE) * $microns}]
    foreach {gate net} $::block_gates {
        set inst [$block findInst $gate]
        if {$gate_master ne ""} {
            puts "clock: $gate from [[$inst getMaster] getName] to [$gate_master getName]"
            $inst swapMaster $gate_master
        }
        set pin [$inst findITerm CLK]
        lassign [$pin getAvgXY] found x y
        set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
        set count [expr {max(1, int(ceil(double($distance) / $step)))}]
        set net $early_net
        for {set stage 1} {$stage <= $count} {incr stage} {
            set fraction [expr {double($stage) / $count}]
            set net [clock_buffer clock_gate_[regsub -all {\W} $gate _]_$stage $net {} \
                [expr {$root_x + $fraction * ($x - $root_x)}] [expr {$root_y + $fraction * ($y - $root_y)}]]
        }
        $pin connect $net
        puts [format "clock: %s on the early branch through %d buffers over %.1f um, the last beside it" $gate $count \
            [expr {$distance / $microns}]]
    }
    foreach {name net} $::block_clock_pins {
        [[$block findInst $name] findITerm clk] connect $early_net
    }

    set index 0
    foreach name $::early_pins {
        set pin [find_iterm $name]
        lassign [$pin getAvgXY] found x y
        set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
        set count [expr {int(ceil($distance / $step)) - 1}]
        set net $early_net
        for {set stage 1} {$stage <= $count} {incr stage} {
            set fraction [expr {double($stage) / ($count + 1)}]
            set net [clock_buffer clock_early_${index}_$stage $net {} \
                [expr {$root_x + $fraction * ($x - $root_x)}] [expr {$root_y + $fraction * ($y - $root_y)}]]
        }
        $pin connect $net
        puts [format "clock: %s on the early branch through %d buffers over %.1f um" $name $count [expr {$distance / $microns}]]
        incr index
    }
    global_connect
}

# Balance by group: the top's registers, each block behind its gate (pin arrival plus the block's insertion
# delay from its slow view) and the registers behind each early pin, with the test clock selected
# (CLOCK_TEST_CASE). A group that is early by more than 0.6 of CLOCK_BALANCE_STEP gets one more buffer ahead of it;
# the top's registers get theirs at the root.

# A block's insertion delay is the mean late arrival at its clock pins, from its clock pin, in its routed
# database at the slow corner, for the slew that its clock pin sees (flow/common/block_clock.tcl writes a table
# of slews beside the block's slow view; between two slews it is interpolated). The view's own clock tree paths
# give only the earliest and the latest register: their middle, taken until run top-09, read 163 ps where the
# partition's registers average 175 ps from a sharp edge and 206 ps behind the 200 ps slew of an ICGx1.
#
# Behind a clock gate, the figure counts from the gate's clock input instead (flow/common/block_gate_clock.tcl,
# ${master}_gate_clock.txt, over the slew at that input): the gate drives the partition's clock pin through the
# partition's port wire there, as in flat timing. Counted from the pin, with the gate's delay from the top's
# timing against the view's lumped clock pin, the top built with the rewritten views had the partitions'
# registers 13 to 33 ps later than the top's in flat timing at SS, where this stage had balanced them within
# 4 ps; counted from the gate's input, the figure reads flat timing's mean arrival in each partition of that
# top within 4 ps.
proc block_insertion_delay {master slew {kind clock}} {
    foreach file $::env(SLOW_LIB_FILES) {
        # the block's slow view, or the model writer's own slow model that the top's flow reads (config.mk)
        if {[file tail $file] ni [list ${master}_slow.lib ${master}_slow_model.lib]} {
            continue
        }
        set figure [file join [file dirname $file] ${master}_${kind}.txt]
        if {![file exists $figure]} {
            error "clock: no $figure (make it from the block's routed database with flow/common/block_clock.tcl)"
        }
        set channel [open $figure]
        set table {}
        foreach line [split [read $channel] \n] {
            if {[string trim $line] eq ""} {
                continue
            }
            if {![regexp {^slew_ps ([0-9.]+) mean_late_ps ([0-9.]+) [0-9]+$} $line -> at value]} {
                close $channel
                error "clock: $figure: cannot read '$line'"
            }
            lappend table [list $at $value]
        }
        close $channel
        set table [lsort -real -index 0 $table]
        if {[llength $table] < 2 || $slew < [lindex $table 0 0] || $slew > [lindex $table end 0]} {
            error "clock: slew $slew ps at a $master clock pin lies outside the table of $figure"
        }
        foreach low [lrange $table 0 end-1] high [lrange $table 1 end] {
            lassign $low s0 v0
            lassign $high s1 v1
            if {$slew >= $s0 && $slew <= $s1} {
                return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
            }
        }
    }
    error "clock: no slow view of $master in SLOW_LIB_FILES"
}

proc clock_arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
        return ""
    }
    return $value
}

proc mean {values} {
    set total 0.0
    set count 0
    foreach value $values {
        if {$value ne ""} {
            set total [expr {$total + $value}]
            incr count
        }
    }
    if {!$count} {
        error "clock: no arrival to balance"
    }
    return [expr {$total / $count}]
}

# register clock pins downstream of a net, through buffers, inverters and gates
proc downstream_registers {net} {
    set pins {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] || [string match DFF* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pins "[$inst getName]/CLK"
                }
                continue
            }
            if {![regexp {^(BUF|INV|ICG|AND|AO|OR)} $master]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $pins
}

proc insert_ahead {name loads} {
    set block [ord::get_db_block]
    set first [lindex $loads 0]
    set net [$first getNet]
    lassign [$first getAvgXY] found x y
    clock_buffer $name $net $loads $x $y $::env(CLOCK_DELAY_BUFFER)
}

if {[llength $::block_gates] || [llength $::early_pins]} {
    set test_case {}
    if {[info exists ::env(CLOCK_TEST_CASE)]} {
        set test_case $::env(CLOCK_TEST_CASE)
    }
    # A group is early when it lies more than 0.6 of CLOCK_BALANCE_STEP before the latest group, and a top clock
    # gate's group when it lies more than CLOCK_GATE_TOLERANCE (ps, the same unless given) before the top's
    # registers. A tolerance under half the step lets a group that gets a buffer overshoot the others by more than
    # the tolerance: at 10 ps for every group, one trial chased the whole tree 20 ps later.
    set tolerance [expr {$::env(CLOCK_BALANCE_STEP) * 0.6}]
    set gate_tolerance $tolerance
    if {[info exists ::env(CLOCK_GATE_TOLERANCE)] && $::env(CLOCK_GATE_TOLERANCE) ne ""} {
        set gate_tolerance $::env(CLOCK_GATE_TOLERANCE)
    }
    puts "clock: groups more than $tolerance ps before the latest and top gates more than $gate_tolerance ps before\
        the top's registers get a delay buffer"

    # The top's own clock gates (the index's, the configuration registers') hang on the register tree, which
    # the tree builder balances only coarsely: in run top-09 the index registers came 17 ps before the rest of
    # the top on average, and its earliest register set the skew across the hierarchy. Each such gate is a
    # group of its own, balanced against the top's ungated registers with a buffer ahead of its clock input.
    # A buffer at the root delays these groups too, so they follow the top's group and not the latest one
    # (a trial that balanced them against the latest group chased the latency up to 487 ps).
    set top_gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $::block_gates [$inst getName]]} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        set gated_net [[$inst findITerm GCLK] getNet]
        if {$clock_net eq "NULL" || $gated_net eq "NULL" || [$clock_net getSigType] ne "CLOCK"} {
            continue
        }
        lappend top_gates [$inst getName]
    }
    set round 0
    while {1} {
        estimate_parasitics -placement
        set_propagated_clock [all_clocks]

        set top_pins {}
        foreach pin [all_registers -clock $::env(CLOCK_PORT) -edge_triggered -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match SDFH* $master] || [string match DFF* $master]} {
                lappend top_pins [get_full_name $pin]
            }
        }
        set gate_groups {}
        set gated [dict create]
        foreach gate $top_gates {
            set pins [downstream_registers [[[$block findInst $gate] findITerm GCLK] getNet]]
            foreach pin $pins {
                dict set gated [get_full_name [get_pins $pin]] 1
            }
            if {[llength $pins]} {
                lappend gate_groups $gate [mean [lmap pin $pins {clock_arrival $pin}]]
            }
        }
        set ungated {}
        foreach pin $top_pins {
            if {![dict exists $gated $pin]} {
                lappend ungated $pin
            }
        }
        set top_pins $ungated
        set top [mean [lmap pin $top_pins {clock_arrival $pin}]]
        set groups [list top $top]

        foreach {gate net} $::block_gates {
            set gclk [[[$block findInst $gate] findITerm GCLK] getNet]
            # the database's name, as the registers' clock pins are named above
            set gate_clock "$gate/CLK"
            foreach iterm [$gclk getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set inst [$iterm getInst]
                    set arrival [clock_arrival $gate_clock]
                    set slew [get_property [get_pins $gate_clock] slew_max_rise]
                    lappend groups $gate [expr {$arrival + [block_insertion_delay [[$inst getMaster] getName] $slew gate_clock]}]
                }
            }
        }

        if {[llength $::early_pins] && [llength $test_case]} {
            lassign $test_case pattern value
            set_case_analysis $value [get_pins $pattern]
            foreach name $::early_pins {
                set pin [find_iterm $name]
                set inst [$pin getInst]
                set registers {}
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set registers [concat $registers [downstream_registers [$output getNet]]]
                    }
                }
                lappend groups $name [mean [lmap register $registers {clock_arrival $register}]]
            }
            set_case_analysis [expr {1 - $value}] [get_pins $pattern]
        }

        set latest [tcl::mathfunc::max {*}[dict values $groups]]
        puts "clock: balance round $round"
        foreach {group arrival} $groups {
            puts [format "clock:   %-40s %7.1f ps" $group $arrival]
        }
        foreach {group arrival} $gate_groups {
            puts [format "clock:   %-40s %7.1f ps (against top)" $group $arrival]
        }
        set changed 0
        if {$round < $::env(CLOCK_BALANCE_ROUNDS)} {
            foreach {group arrival} $gate_groups {
                if {$top - $arrival <= $gate_tolerance} {
                    continue
                }
                incr changed
                insert_ahead clock_delay_${round}_[regsub -all {\W} $group _] [list [[$block findInst $group] findITerm CLK]]
            }
            foreach {group arrival} $groups {
                if {$latest - $arrival <= $tolerance} {
                    continue
                }
                incr changed
                if {$group eq "top"} {
                    set loads {}
                    foreach iterm [$port_net getITerms] {
                        if {[[$iterm getInst] getName] ne "clock_early"} {
                            lappend loads $iterm
                        }
                    }
                    insert_ahead clock_delay_top_$round $loads
                } elseif {[dict exists $::block_gates $group]} {
                    insert_ahead clock_delay_${round}_[regsub -all {\W} $group _] [list [[$block findInst $group] findITerm CLK]]
                } else {
                    insert_ahead clock_delay_${round}_[regsub -all {\W} $group _] [list [find_iterm $group]]
                }
            }
        }
        if {!$changed} {
            break
        }
        global_connect
        incr round
    }
}

# port budgets count from the mean arrival of the built tree, so the constraints are read again

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup

# Hold is repaired with scan_en and test_mode free, so that the shift stitches and the SRAM bypass of the
# capture mode get their buffers too. Setup stays with them held. While hold is repaired, paths from scan_en get
# ten cycles for setup and keep their hold check on the same edge, because shift runs at 10 ns and setup at
# 941 ps would refuse the hold buffers of the scan enable tree.
set held {}
foreach name $::env(TEST_CONTROLS) {
    foreach pin [concat [get_pins -quiet $name] [lmap port [get_ports -quiet $name] {sta::get_port_pin $port}]] {
        lappend held $pin [sta::pin_case_logic_value $pin]
        unset_case_analysis $pin
    }
}
# At the top, scan_en also reaches flops that are clocked by reg_clk or tck outside scan mode; those paths
# exist only in scan mode, where the flops are on the scan clock, so they are left out here.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
set other_clocks [get_clocks -quiet [lsearch -all -inline -not [lmap clock [all_clocks] {get_name $clock}] $::env(SCAN_CLOCK)]]
if {[llength $other_clocks]} {
    set_false_path -from [get_ports scan_en] -to $other_clocks
}
repair_timing_helper -hold
unset_path_exceptions -setup -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_en]
if {[llength $other_clocks]} {
    unset_path_exceptions -from [get_ports scan_en] -to $other_clocks
}
foreach {pin value} $held {
    set_case_analysis $value $pin
}

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
