# SRAMs at the lower-left corner, below the pin corner. Page A is mirrored, so the two pin edges face
# each other across the channel that holds the page buffer and the drain.
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $microns}]
set core_bottom [expr {[$core yMin] / $microns}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
if {[llength $macros] != 2} {
    error "expected two SRAMs in the partition, found [llength $macros]: $macros"
}
lassign [lsort $macros] page_a page_b

set sram_width [expr {[[[$block findInst $page_a] getMaster] getWidth] / $microns}]
set channel 14.04

place_macro -macro_name $page_a -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name $page_b -location [list [expr {$core_left + $sram_width + $channel}] $core_bottom] -orientation R0

foreach name $macros {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    puts "sram [$inst getName]: [$inst getOrient] at [expr {[lindex [$inst getLocation] 0] / $microns}] [expr {[lindex [$inst getLocation] 1] / $microns}]"
}
