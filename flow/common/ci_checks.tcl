source flow/common/setup.tcl

set block [ord::get_db_block]
set failures {}

# constraints

set report $::env(REPORTS_DIR)/ci_check_setup_[file rootname [file tail $::env(MODE_SDC)]].txt
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set text [read $channel]
close $channel
puts $text
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
    lappend failures "$count unconstrained endpoints"
}

# macros

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend failures "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach {other other_box} $macros {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend macros $name $box
}

# supplies

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "CI FAIL: $failure"
    }
    puts "CI FAIL: [llength $failures] problems"
    exit 1
}
puts "CI PASS: [file tail $::env(MODE_SDC)] on $::env(STAGE_DB)"
