# A wrapper around one wfc_lane (instance u_lane) with the partition's ports, for sta sessions that time the
# partition's netlist and its view in the same surroundings (flow/common/view_tables.tcl,
# scripts/lane_view_timing.tcl). The wrapper's nets get a SPEF of their own, read before the partition's
# SPEF, so that the partition's port nets join them as in the flat timing of the top. A SPEF read with -path
# alone leaves the partition's port nets without their wires, and set_load on a port whose net has
# parasitics counts only where it exceeds the net's own capacitance.
#
# With a driver, the wrapper's port clk is the clock input of a clock gate of that cell (u_clock_gate, its
# enable the port clk_gate_enable, its test enable tied low), whose output drives the partition's clock pin as
# the top's lane clock gate does, so that a session times the partition with the gate's waveform.

# {direction range name ...} of the ports of wfc_lane in a netlist
proc lane_ports {netlist} {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set start [string first "module wfc_lane" $text]
    if {$start < 0} {
        error "lane_wrapper: no module wfc_lane in $netlist"
    }
    set header [string range $text $start [string first "endmodule" $text $start]]
    set ports {}
    foreach {line direction range name} [regexp -all -inline -line \
                                              {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $header] {
        lappend ports $direction [string trim $range] $name
    }
    return $ports
}

# {direction bit ...} for every bit of the ports
proc lane_bits {ports} {
    set bits {}
    foreach {direction range name} $ports {
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend bits $direction "$name\[$bit\]"
            }
        } else {
            lappend bits $direction $name
        }
    }
    return $bits
}

proc write_lane_wrapper {file ports {driver ""}} {
    set channel [open $file w]
    set names [lmap {direction range name} $ports {set name}]
    if {$driver ne ""} {
        lappend names clk_gate_enable
    }
    puts $channel "module lane_wrapper ([join $names {, }]);"
    foreach {direction range name} $ports {
        puts $channel "  $direction $range $name;"
    }
    set connections [lmap {direction range name} $ports {string cat .$name ( $name )}]
    if {$driver ne ""} {
        if {"clk" ni $names} {
            error "lane_wrapper: the partition has no port clk"
        }
        puts $channel "  input clk_gate_enable;\n  wire lane_clk;"
        puts $channel "  $driver u_clock_gate (.CLK(clk), .ENA(clk_gate_enable), .SE(1'b0), .GCLK(lane_clk));"
        set connections [lmap connection $connections {expr {$connection eq ".clk(clk)" ? ".clk(lane_clk)" : $connection}}]
    }
    puts $channel "  wfc_lane u_lane ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
}

# each wrapper net a resistor of 1 ohm from the port to the partition's pin, with the load in fF that loads
# gives its bit (0 for the others) at the port; with a driver, the clock's nets run from the port to the gate
# and from the gate to the partition's pin
proc write_lane_wrapper_spef {file bits loads {driver ""}} {
    set channel [open $file w]
    puts $channel "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"lane_wrapper\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
    puts $channel "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
    puts $channel "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
    if {$driver ne ""} {
        puts $channel "*D_NET clk 0\n*CONN\n*P clk I\n*I u_clock_gate:CLK I\n*CAP\n1 clk 0\n*RES\n1 clk u_clock_gate:CLK 0.001\n*END\n"
        puts $channel "*D_NET lane_clk 0\n*CONN\n*I u_clock_gate:GCLK O\n*I u_lane:clk I *D wfc_lane"
        puts $channel "*CAP\n1 u_clock_gate:GCLK 0\n*RES\n1 u_clock_gate:GCLK u_lane:clk 0.001\n*END\n"
    }
    foreach {direction bit} $bits {
        if {$driver ne "" && $bit eq "clk"} {
            continue
        }
        set load [expr {[dict exists $loads $bit] ? [dict get $loads $bit] : 0.0}]
        set code [string toupper [string index $direction 0]]
        puts $channel "*D_NET $bit $load\n*CONN\n*P $bit $code\n*I u_lane:$bit $code *D wfc_lane"
        puts $channel "*CAP\n1 $bit $load\n*RES\n1 $bit u_lane:$bit 0.001\n*END\n"
    }
    close $channel
}

# the kit's libraries of one corner (SS, TT or FF) and the partition's SRAM
proc read_lane_libraries {corner} {
    set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set ::lane_library_files {}
    foreach vt {LVT RVT SLVT} {
        foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                          OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                          SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            read_liberty $library/asap7sc7p5t_$file
            lappend ::lane_library_files $library/asap7sc7p5t_$file
        }
    }
    read_liberty $library/fakeram_256x64.lib
    lappend ::lane_library_files $library/fakeram_256x64.lib
}

# {cell,pin {rise_min rise_max fall_min fall_max}} in fF of the input pins of the named cells, as the Liberty
# files give them (rise_capacitance_range and fall_capacitance_range, else the single values)
proc liberty_input_capacitances {files cells} {
    set wanted [dict create]
    foreach cell $cells {
        dict set wanted $cell 1
    }
    set found {}
    foreach file $files {
        if {[string match *.gz $file]} {
            set text [exec gzip -dc $file]
        } else {
            set channel [open $file]
            set text [read $channel]
            close $channel
        }
        set cell ""
        set pin ""
        foreach line [split $text \n] {
            if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
                set cell [expr {[dict exists $wanted $name] ? $name : ""}]
                set pin ""
            } elseif {$cell eq ""} {
                continue
            } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
                set pin $name
            } elseif {$pin ne "" && [regexp {^\s*(rise|fall)_capacitance_range\s*\(\s*([0-9.eE+-]+)\s*,\s*([0-9.eE+-]+)\s*\)} \
                                         $line -> edge low high]} {
                dict set found $cell,$pin $edge [list $low $high]
            } elseif {$pin ne "" && [regexp {^\s*(rise_|fall_)?capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> edge value]} {
                set edges [expr {$edge eq "" ? {rise fall} : [string trimright $edge _]}]
                foreach edge $edges {
                    if {![dict exists $found $cell,$pin $edge]} {
                        dict set found $cell,$pin $edge [list $value $value]
                    }
                }
            }
        }
    }
    set capacitances {}
    dict for {key edges} $found {
        if {[dict exists $edges rise] && [dict exists $edges fall]} {
            dict set capacitances $key [concat [dict get $edges rise] [dict get $edges fall]]
        }
    }
    return $capacitances
}

# the clock at the port clk and the derates of the partition's functional constraints
proc constrain_clock {clock_slew} {
    create_clock -name clk -period 941 [get_ports clk]
    set_input_transition $clock_slew [get_ports clk]
    set_propagated_clock [all_clocks]
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
}

# the wrapper's data inputs: every input but the clock and the clock gate's enable
proc lane_inputs {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne "clk_gate_enable"} {
            lappend inputs $port
        }
    }
    return $inputs
}

# the clock, case analysis and derates of the partition's functional constraints, every port timed against
# the clock's edge, and with drivers a BUFx4 at each input. With a clock gate in the wrapper, clock_slew is the
# slew at the gate's clock input, and the gate's enable has no constraint, so that the gate passes both edges.
proc constrain_lane_wrapper {clock_slew {drivers 1}} {
    constrain_clock $clock_slew
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
    if {$drivers} {
        set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [lane_inputs]
    }
    set_input_delay 0 -clock clk [lane_inputs]
    set_output_delay 0 -clock clk [all_outputs]
}
