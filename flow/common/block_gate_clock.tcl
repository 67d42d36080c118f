# The partition's clock insertion delay behind the top's lane clock gate, as the top's clock stage counts it: the
# mean late arrival of the rising edge at every register and SRAM clock pin of the routed partition, from the
# clock input of a gate of the top's cell (VIEW_CLOCK_DRIVER) that drives the partition's clock pin through the
# partition's own port wire, at SS with the partition's netlist and extraction and the derates of its functional
# constraints, for several slews at the gate's input. Written to OUT, one line "slew_ps S mean_late_ps M COUNT"
# for each slew.
#
# flow/common/block_clock.tcl gives the same figure from the partition's clock pin, for a slew there; the clock
# stage then had to add the gate's delay to the pin from the top's timing with the partition's view, whose clock
# pin is a lumped capacitance. In the top built with the rewritten views, flat timing put the partitions'
# registers 13 to 33 ps after the top's at SS where the clock stage had balanced them within 4 ps. This figure
# counts from the gate's input, whose arrival and slew the top times on its own wires.
#
# Run as: sta -no_init -no_splash -exit flow/common/block_gate_clock.tcl, with VIEW_NETLIST, VIEW_SPEF (the routed
# partition), VIEW_CLOCK_DRIVER and OUT.

source [file join [file dirname [info script]] lane_wrapper.tcl]
source [file join [file dirname [info script]] spef_ground.tcl]

foreach name {VIEW_NETLIST VIEW_SPEF VIEW_CLOCK_DRIVER OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "block_gate_clock: FAIL $name is not set"
        exit 1
    }
}
set folder [file rootname $::env(OUT)]_work
file mkdir $folder
ground_coupling $::env(VIEW_SPEF) $folder/lane.spef
read_lane_libraries SS
read_verilog $::env(VIEW_NETLIST)
set ports [lane_ports $::env(VIEW_NETLIST)]
set bits [lane_bits $ports]
set driver $::env(VIEW_CLOCK_DRIVER)
write_lane_wrapper $folder/wrapper.v $ports $driver
write_lane_wrapper_spef $folder/wrapper.spef $bits {} $driver
read_verilog $folder/wrapper.v
link_design lane_wrapper
read_spef $folder/wrapper.spef
read_spef -path u_lane $folder/lane.spef
constrain_lane_wrapper 10

set pins {}
foreach pin [all_registers -clock_pins] {
    lappend pins $pin
}
foreach pin [get_pins -hierarchical */clk] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend pins $pin
    }
}
if {[llength $pins] < 100} {
    puts "block_gate_clock: FAIL only [llength $pins] clock pins found"
    exit 1
}
set lines {}
foreach slew {0 5 10 20 40 80 120 160 240} {
    set_input_transition $slew [get_ports clk]
    set total 0.0
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            puts "block_gate_clock: FAIL no arrival at [get_full_name $pin]"
            exit 1
        }
        set total [expr {$total + $value}]
    }
    set mean [expr {$total / [llength $pins]}]
    lappend lines [format "slew_ps %d mean_late_ps %.1f %d" $slew $mean [llength $pins]]
    puts "block_gate_clock: [lindex $lines end]"
}
set channel [open $::env(OUT) w]
puts $channel [join $lines \n]
close $channel
file delete -force $folder
puts "block_gate_clock: written to $::env(OUT)"
