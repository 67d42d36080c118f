source flow/common/setup.tcl

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

puts "== slack"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

puts "== worst path"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1

puts "== worst endpoints"
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1

# worst setup slack and failing endpoints for each pair of units, named by the first level of hierarchy
# (ports and top-level registers by their bus)
puts "== slack by unit"
set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    set from [lindex [split [get_full_name [get_property $path_end startpoint]] /] 0]
    set to [lindex [split [get_full_name [get_property $path_end endpoint]] /] 0]
    regsub {[[$].*$} $from {} from
    regsub {[[$].*$} $to {} to
    set slack [get_property $path_end slack]
    set key "$from -> $to"
    if {![dict exists $units $key]} {
        dict set units $key [list $slack 0]
    }
    lassign [dict get $units $key] worst count
    if {$slack < 0} {
        incr count
    }
    dict set units $key [list [expr {min($worst, $slack)}] $count]
}
set rows {}
dict for {key value} $units {
    lappend rows [list $key {*}$value]
}
foreach row [lsort -real -index 1 $rows] {
    lassign $row key worst count
    puts [format "%-50s worst %8.1f ps  failing %6d" $key $worst $count]
}

# paths into and out of each hardened partition, the lane and bus routes of the top
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} {
        continue
    }
    set name [$inst getName]
    puts "== into $name"
    report_checks -path_delay max -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] -group_path_count 3 -format end -digits 1
    puts "== out of $name"
    report_checks -path_delay max -through [get_pins -of_objects [get_cells $name] -filter "direction == output"] -group_path_count 3 -format end -digits 1
}

# utilisation over the core, counting cells, taps and macros as the floorplan check does
puts "== area"
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $microns / $microns}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $microns / $microns}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "core %.1f um2, cells %.1f um2, macros %.1f um2, utilisation %.2f%%" $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "instances %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
