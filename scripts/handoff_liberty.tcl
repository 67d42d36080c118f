# timing model of the top for one mode at one corner, run as: openroad -no_init -exit scripts/handoff_liberty.tcl
# inputs by environment: HANDOFF_MODE, HANDOFF_CORNER (SS, FF or TT), HANDOFF_LANE_LIB, HANDOFF_SPEF, HANDOFF_OUT

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]

# standard cells of the corner, the SRAMs' typical view and the partition's view of the same corner
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty $library/asap7sc7p5t_$file
    }
}
read_liberty $library/fakeram_256x64.lib
read_liberty $library/fakeram_256x128.lib
read_liberty $::env(HANDOFF_LANE_LIB)

read_db build/wfc_top/final.odb
read_spef $::env(HANDOFF_SPEF)

# The mode's constraints without their drivers and loads, because write_timing_model adds the delay of the clock
# port's driving cell to every arc, and the SDC's output load to every output arc's own load (the partition's fast
# view of run lane-13 read 13 ps more at each output with its 10 fF). Port delays and derates are set aside by the
# model writer.
set channel [open constraints/wfc_top/$mode.sdc]
set text [read $channel]
close $channel
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*(set_driving_cell|set_load)\M}]
if {[llength [lsearch -all -regexp $kept {set_driving_cell|set_load}]]} {
    error "handoff: a set_driving_cell or set_load in constraints/wfc_top/$mode.sdc was not removed"
}
set sdc [file rootname $out].sdc
set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel

# In the test modes every clock gate is open: by its test enable (SE) in shift and capture, by its enable (ENA)
# while the BIST request holds in mbist. OpenSTA passes no edge through a gate whose SE or ENA case analysis
# holds at 1 (GCLK has no arrival), and the generated clocks with which the flat timing times such gates
# (scripts/open_gates.tcl) are not ports, so write_timing_model writes no arc against them: the shift and capture
# models of top-10 had no arc from s_axis0_tvalid to clk. For the model the pin that holds each gate open is
# disconnected in this session's netlist, before the constraints are read, so that every gate passes the clock
# with its own delay, as an open gate does; nothing is written back to the database. The session then checks that
# no gate pin is held at 1 and that every gate's output has an arrival, and fails otherwise.
set gate_pin [dict get {func {} shift SE capture SE mbist ENA} $mode]
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {![llength $gates]} {
    error "handoff: no clock gate found in build/wfc_top/final.odb"
}
if {$gate_pin ne ""} {
    foreach gate $gates {
        set pin [get_pins [get_full_name $gate]/$gate_pin]
        disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
    }
    puts "handoff: $gate_pin of [llength $gates] clock gates disconnected for the $mode model"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# get_property reads no arrival before a timing update has built the graph (openroad ends in a segmentation
# fault in Graph::pinVertices), so the timing is updated first
sta::find_timing_cmd 1
set held {}
set dark {}
foreach gate $gates {
    set name [get_full_name $gate]
    foreach pin_name {SE ENA} {
        set pin [get_pins $name/$pin_name]
        if {[llength [get_nets -quiet -of_objects $pin]] && [sta::pin_sim_logic_value $pin] eq "1"} {
            lappend held $name/$pin_name
        }
    }
    set arrival [get_property [get_pins $name/GCLK] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend dark $name
    }
}
if {[llength $held]} {
    error "handoff: clock gate pins held at 1 in $mode: $held"
}
if {[llength $dark]} {
    error "handoff: no clock arrival at the output of [llength $dark] clock gates in $mode, as [lindex $dark 0]"
}

write_timing_model -library_name [file rootname [file tail $out]] $out
puts "handoff: wrote $out"
