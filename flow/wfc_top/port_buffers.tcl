# Port buffers of the partitions: each signal pin of a hardened block (CLOCK_BLOCKS) gets a buffer of its own
# (PORT_BUFFER_CELL) beside it, outside the block, that alone drives an output's top net or alone loads an
# input's. Run after global placement, before the design repair (POST_GLOBAL_PLACE_TCL).
#
# The partition's timing views count each arc up to its port with a lumped load there (flow/common/view_tables.tcl).
# That holds for a short net into one input pin. At an output whose port wire inside the partition went on into a
# long top net, the top timed with the views read setup up to 3.3 ps (SS) and 11.5 ps (FF) more optimistic than
# flat timing at u_lane3/bist_done (run views-02, on release 1.1's top), which no table of the pin's own can
# hold, since it depends on the top's wire. With a buffer beside every pin, the partition drives and is driven
# through a net of a few microns, and the long top wires are timed in the top on its own cells.
#
# Left out: the clock pin (its gate stands beside it already, flow/common/clock_prepare.tcl), pins in
# PORT_BUFFER_SKIP (test_mode, held by case analysis in every mode), nets that a tie cell or nothing drives, and pins
# on no net.
# The short net between each buffer and its pin is marked don't-touch, so that no later repair buffers it or
# removes the buffer (which would join it to the long net); the buffers themselves may be resized. A don't-touch
# buffer instead stopped the design repair, which could not buffer a long net that loads it (RSZ-3006). The hold
# ECO puts its delay buffers before a partition input's port buffer (flow/common/eco_fix.tcl).

# The hook is sourced inside a procedure of the flow that holds other scripts' variables, so the work runs in a
# procedure of its own.
proc port_buffer_place {inst block_inst x y} {
    set offset $::port_buffer_offset
    set box [$block_inst getBBox]
    set left [expr {$x - [$box xMin]}]
    set right [expr {[$box xMax] - $x}]
    set bottom [expr {$y - [$box yMin]}]
    set top [expr {[$box yMax] - $y}]
    set nearest [tcl::mathfunc::min $left $right $bottom $top]
    if {$nearest == $left} {
        set x [expr {[$box xMin] - $offset - [[$inst getMaster] getWidth]}]
    } elseif {$nearest == $right} {
        set x [expr {[$box xMax] + $offset}]
    } elseif {$nearest == $bottom} {
        set y [expr {[$box yMin] - $offset - [[$inst getMaster] getHeight]}]
    } else {
        set y [expr {[$box yMax] + $offset}]
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc port_buffers_insert {} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
    if {$master eq "NULL"} {
        error "port_buffers: no cell $::env(PORT_BUFFER_CELL)"
    }
    set skip {clk}
    if {[info exists ::env(PORT_BUFFER_SKIP)]} {
        set skip [concat $skip $::env(PORT_BUFFER_SKIP)]
    }
    # the buffer stands this far outside the block's edge before legalisation
    set ::port_buffer_offset [expr {round(1.0 * $units)}]

    set counts [dict create input 0 output 0 skipped 0]
    set buffers {}
    foreach block_inst [$block getInsts] {
        if {[[$block_inst getMaster] getName] ni $::env(CLOCK_BLOCKS)} {
            continue
        }
        foreach iterm [$block_inst getITerms] {
            set net [$iterm getNet]
            set pin_name [[$iterm getMTerm] getName]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm isClocked]} {
                continue
            }
            set base [regsub {\[.*$} $pin_name ""]
            if {$base in $skip || $pin_name in $skip} {
                dict incr counts skipped
                continue
            }
            set driver [$net getFirstOutput]
            # an input on a net from a port of the top (scan_en, which no port buffer takes since case analysis
            # holds it) has no cell driver and gets its buffer too
            if {[$iterm isInputSignal] && (($driver eq "NULL" && ![llength [$net getBTerms]])
                    || ($driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]))} {
                dict incr counts skipped
                continue
            }
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                continue
            }
            set name port_buffer_[regsub -all {\W} "[$block_inst getName]_$pin_name" _]
            set inst [odb::dbInst_create $block $master $name]
            set short [odb::dbNet_create $block ${name}_net]
            $iterm disconnect
            $iterm connect $short
            if {[$iterm isInputSignal]} {
                [$inst findITerm A] connect $net
                [$inst findITerm Y] connect $short
                dict incr counts input
            } else {
                [$inst findITerm A] connect $short
                [$inst findITerm Y] connect $net
                dict incr counts output
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "port_buffers: [$block_inst getName]/$pin_name has no shape"
            }
            port_buffer_place $inst $block_inst $x $y
            $short setDoNotTouch 1
            lappend buffers $inst
        }
    }
    if {[dict get $counts input] + [dict get $counts output] == 0} {
        error "port_buffers: no pin of a block in CLOCK_BLOCKS ($::env(CLOCK_BLOCKS)) got a buffer"
    }
    puts "port_buffers: [dict get $counts output] output and [dict get $counts input] input pins buffered with\
        $::env(PORT_BUFFER_CELL), [dict get $counts skipped] left out"
    global_connect
    foreach inst $buffers {
        foreach supply {VDD VSS} {
            if {[[$inst findITerm $supply] getNet] eq "NULL"} {
                error "port_buffers: [$inst getName]/$supply is on no net"
            }
        }
    }
}

port_buffers_insert
