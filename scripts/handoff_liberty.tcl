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

# In the test modes every clock gate is open, and OpenSTA passes no edge through a gate held open by case
# analysis: a generated clock on each gate, as in the flat timing (scripts/open_gates.tcl), times the registers
# and partitions behind it.
source [file join [file dirname [info script]] open_gates.tcl]
set gates [open_gates_measure $mode clk]

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
open_gates_create $gates
set_propagated_clock [all_clocks]

write_timing_model -library_name [file rootname [file tail $out]] $out
puts "handoff: wrote $out"
