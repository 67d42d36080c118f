# The pin corner is the upper left. Clock, reset and lane sit on the left edge and the block bus and start
# pulse on the top edge, both next to the corner. The register file, BIST and scan pins follow on the left
# edge, down to the SRAMs.
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / $microns}]

set sram_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_top [expr {max($sram_top, [[$inst getBBox] yMax] / $microns)}]
    }
}

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}

set corner_left [port_names {clk rst_n s_axis_*}]
set corner_top [port_names blk_*]
set control [port_names {cfg_* stat_* bist_* scan_* test_mode}]

set_io_pin_constraint -pin_names $corner_left -region left:[expr {$die_top - 8}]-$die_top
set_io_pin_constraint -pin_names $corner_top -region top:0-24
set_io_pin_constraint -pin_names $control -region left:[expr {$sram_top + 1}]-[expr {$die_top - 8.5}]
