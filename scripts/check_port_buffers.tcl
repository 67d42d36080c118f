# The condition under which the partition's views hold at the top (flow/wfc_top/port_buffers.tcl): every signal
# pin of every partition, but the clock pin and the pins named in PORT_BUFFER_SKIP, is on a net of two pins, the
# other the A (input pin) or Y (output pin) of a port buffer within PORT_BUFFER_DISTANCE um (Manhattan, pin to pin).
#
# Run as: openroad -no_init -no_splash -exit scripts/check_port_buffers.tcl, with CHECK_ODB the top's database,
# CLOCK_BLOCKS (the partitions' master, wfc_lane), PORT_BUFFER_SKIP (test_mode) and PORT_BUFFER_DISTANCE (10 um). Prints one line per
# failing pin (at most 20) and "check_port_buffers: PASS" or "FAIL"; exits 1 on a failure or when no partition is
# found.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set skip [concat clk [setting PORT_BUFFER_SKIP test_mode]]
set limit [setting PORT_BUFFER_DISTANCE 10]
set masters [setting CLOCK_BLOCKS wfc_lane]
if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
    puts "check_port_buffers: FAIL no database (CHECK_ODB)"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set checked 0
set failures {}
set worst 0.0
set worst_pin ""
set blocks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
        continue
    }
    incr blocks
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {$pin_name in $skip || [regsub {\[.*$} $pin_name ""] in $skip} {
            continue
        }
        set full "[$inst getName]/$pin_name"
        set input [$iterm isInputSignal]
        set others [lmap other [$net getITerms] {expr {$other eq $iterm ? [continue] : $other}}]
        if {[llength [$net getBTerms]] || [llength $others] != 1} {
            set driver [$net getFirstOutput]
            if {$input && $driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            lappend failures "$full: net [$net getName] has [llength $others] other cell pins and [llength [$net getBTerms]] ports"
            continue
        }
        set other [lindex $others 0]
        set other_pin [[$other getMTerm] getName]
        set wanted [expr {$input ? "Y" : "A"}]
        if {![string match port_buffer_* [[$other getInst] getName]] || $other_pin ne $wanted} {
            lappend failures "$full: its net's other pin is [[$other getInst] getName]/$other_pin, not a port buffer's $wanted"
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lassign [$other getAvgXY] found2 x2 y2
        if {!$found || !$found2} {
            lappend failures "$full: no pin shape to measure"
            continue
        }
        set distance [expr {(abs($x - $x2) + abs($y - $y2)) / $units}]
        if {$distance > $worst} {
            set worst $distance
            set worst_pin $full
        }
        if {$distance > $limit} {
            lappend failures [format "%s: port buffer %.1f um away, over %s" $full $distance $limit]
            continue
        }
        incr checked
    }
}
if {$blocks == 0} {
    puts "check_port_buffers: FAIL no partition in $::env(CHECK_ODB)"
    exit 1
}
foreach failure [lrange $failures 0 19] {
    puts "check_port_buffers: $failure"
}
puts [format "check_port_buffers: %d pins of %d partitions on their port buffers, farthest %.1f um (%s), %d failing" \
    $checked $blocks $worst $worst_pin [llength $failures]]
if {[llength $failures]} {
    puts "check_port_buffers: FAIL"
    exit 1
}
puts "check_port_buffers: PASS"
