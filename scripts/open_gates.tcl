# Open clock gates in the test modes, for sta sessions that time a level with its built clock tree
# (scripts/flat_timing.tcl, scripts/handoff_check_timing.tcl).
#
# Every clock gate is open in the test modes (by test_mode in shift and capture, by the BIST request in mbist),
# but OpenSTA passes no edge through an ICG whose ENA or SE is held at 1 by case analysis, which would leave the
# registers behind it untimed. A generated clock on each gate's output times them. Its source latency is the
# clock's arrival at the gate's input plus the gate's own delay, measured before the mode's constraints are read,
# since behind a gate that case analysis holds the generated clock starts at 0 (run top-08: the index registers
# were clocked at 117 ps in shift and at 303 ps in the other modes; the hand-off check's mbist session read hold
# -155.6 ps at SS on top-10 without the latency).
#
#   set gates [open_gates_measure $mode $port]   before read_sdc: the gates and their delays, none in func
#   open_gates_create $gates                       after read_sdc and set_propagated_clock; then the caller
#                                                  propagates the new clocks (set_propagated_clock [all_clocks])
# With probe 0 (a netlist without a built tree, timed with ideal clocks) the gates get no source latency.

proc open_gates_measure {mode port {probe 1}} {
    set gates [dict create]
    if {$mode eq "func"} {
        return $gates
    }
    set names {}
    foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
        lappend names [get_full_name $gate]
    }
    if {![llength $names]} {
        return $gates
    }
    if {!$probe} {
        foreach name $names {
            dict set gates $name {}
        }
        return $gates
    }
    create_clock -name gate_probe -period 1000 [get_ports $port]
    set_propagated_clock [get_clocks gate_probe]
    # arrivals are asked of the timing graph, which an OpenROAD session (flow/common/eco_fix_timing.tcl) has not
    # built yet: a timing update builds it (without it the property crashed OpenROAD)
    sta::worst_slack_cmd max
    foreach name $names {
        set input [get_pins $name/CLK]
        set output [get_pins $name/GCLK]
        set delays [list \
            [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}] \
            [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]]
        foreach delay $delays {
            if {![string is double -strict $delay]} {
                error "open_gates: no arrival through $name in the probe clock"
            }
        }
        dict set gates $name $delays
        puts "gate $name: [join $delays { to }] ps from clock input to output before derates"
    }
    delete_clock [get_clocks gate_probe]
    return $gates
}

# the generated clocks, with the SDC's bound of one core period on the crossings into tck and reg_clk
proc open_gates_create {gates} {
    set index 0
    dict for {name delays} $gates {
        set input [get_pins $name/CLK]
        set early [get_property $input arrival_min_rise]
        set late [get_property $input arrival_max_rise]
        create_generated_clock -name open_gate_$index -source $input -master_clock clk -add -divide_by 1 \
            [get_pins $name/GCLK]
        if {[llength $delays]} {
            lassign $delays early_delay late_delay
            set_clock_latency -source -early [expr {$early + 0.95 * $early_delay}] [get_clocks open_gate_$index]
            set_clock_latency -source -late [expr {$late + 1.05 * $late_delay}] [get_clocks open_gate_$index]
        }
        incr index
    }
    puts "generated clocks on $index open clock gates"
    if {$index} {
        set open_gates [get_clocks open_gate_*]
        set asynchronous [get_clocks -quiet {reg_clk tck}]
        set_max_delay 941 -ignore_clock_latency -from $open_gates -to $asynchronous
        set_false_path -hold -from $open_gates -to $asynchronous
        set_max_delay 941 -ignore_clock_latency -from $asynchronous -to $open_gates
        set_false_path -hold -from $asynchronous -to $open_gates
    }
    return $index
}
