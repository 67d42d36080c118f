# Sourced by abstract.tcl once write_timing_model has written the model: writes view_file, the same model with
# each boundary arc measured again with the SDC's derates.
#
# The model writer sets the derates aside, counts the inputs' driving cells into the setup and hold arcs, and
# gives each output only its late arrival. The top derates the clock to output arcs of the view as it derates
# every cell, and no setup or hold arc. So every setup and hold arc takes the partition's margin with the
# derates, counted from the port's first load, and every output gets a late and an early clock to output arc,
# divided by the top's late and early derate and shifted along the writer's table.
# OpenSTA keeps only one of two timing groups that differ in nothing else, so the early arc carries an
# sdf_cond of its own. Each arc is measured once more without derates and held to the writer's figure, which
# checks that the measurement follows the writer's paths.

set top_early_derate 0.95
set top_late_derate 1.05

source [file join [file dirname [info script]] view_measure.tcl]

proc measure_arcs {} {
    set arcs {}
    foreach port [all_inputs -no_clocks] {
        dict set arcs [get_full_name $port] [input_margins $port]
    }
    foreach port [all_outputs] {
        dict set arcs [get_full_name $port] [output_arrivals $port]
    }
    return $arcs
}

# the model's output pins, with their own load and the load axis of their clock to output tables
set channel [open $model]
set lines [split [read $channel] \n]
close $channel
set outputs {}
set pin ""
set group ""
set direction ""
foreach line $lines {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group pin]} {
        set direction ""
    }
    regexp {^\s*direction : (\S+);} $line -> direction
    if {$group eq "bus"} {
        continue
    }
    if {$direction eq "output" && [regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> capacitance]} {
        dict set outputs $pin capacitance $capacitance
    }
    if {$direction eq "output" && [regexp {^\s*index_1\("([^"]*)"\);} $line -> axis]} {
        set axis [lmap value [split $axis ,] {string trim $value}]
        if {[dict exists $outputs $pin axis] && [dict get $outputs $pin axis] ne $axis} {
            error "view_arcs: the tables of $pin have different load axes"
        }
        dict set outputs $pin axis $axis
    }
}

# The inputs' delays refer to a register's clock pin, whose common path with each endpoint's clock would rank
# the paths by more than their margin.
set sta_crpr_enabled 0
set derated [measure_arcs]

unset_timing_derate
set plain [measure_arcs]
set sta_crpr_enabled 1

proc arc_figure {arcs pin key} {
    if {![dict exists $arcs $pin $key]} {
        error "view_arcs: no path for $key at $pin, where the model writer wrote an arc"
    }
    return [dict get $arcs $pin $key]
}

# the lines of one timing group, each table of the pattern given the values that the command returns for its
# old ones
proc change_tables {lines pattern command} {
    set changed {}
    set table ""
    foreach line $lines {
        if {[regexp $pattern $line -> table]} {
        } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
            set values [lmap value [split $values ,] {string trim $value}]
            set line $head[join [lmap value [{*}$command $table $values] {format %.5f $value}] ,]$tail
            set table ""
        }
        lappend changed $line
    }
    return $changed
}

proc bounded_margin {pin kind clock_edge table values} {
    set value [lindex $values 0]
    set writer [dict get [arc_figure $::plain $pin $kind,$table,$clock_edge] writer]
    if {abs($writer - $value) > 0.05} {
        error "view_arcs: $kind $table at $pin reads [format %.2f $writer] ps without derates, the model writer's $value"
    }
    set bound [dict get [arc_figure $::derated $pin $kind,$table,$clock_edge] port]
    lappend ::changes $kind [expr {$bound - $value}] "$pin $table"
    return [list $bound]
}

# A clock to output table: the measured arrivals (or slews) at each load from the output's own on, and below it
# the writer's shape from the arrival without added load.
proc bounded_delays {pin side derate clock_edge table values} {
    if {![regexp {^cell_(rise|fall)$} $table -> edge]} {
        regexp {^(rise|fall)_transition$} $table -> edge
    }
    set kind [lindex [split $table _] 0]
    set own [dict get $::outputs $pin capacitance]
    if {$kind eq "cell"} {
        set writer [arc_figure $::plain $pin late,$edge,$clock_edge]
        if {[dict exists $::outputs $pin axis]} {
            set table_writer [table_value [dict get $::outputs $pin axis] $values $own]
        } else {
            set table_writer [lindex $values 0]
        }
        if {abs($table_writer - $writer) > 0.05} {
            error "view_arcs: late $edge at $pin reads [format %.2f $writer] ps without derates, the model writer's [format %.2f $table_writer] ps at its own load"
        }
        set key $side,$edge,$clock_edge
        set base [expr {[arc_figure $::derated $pin $key] / $derate - $writer}]
        lappend ::changes $side $base "$pin $edge"
    } else {
        set key slew,$side,$edge
        set base 0.0
    }
    return [lmap value $values {expr {$value + $base}}]
}

proc bounded_group {pin group} {
    if {![regexp {timing_type : (\S+);} [join $group \n] -> type]} {
        error "view_arcs: a timing group of $pin has no timing_type"
    }
    switch -regexp -matchvar match -- $type {
        {^(setup|hold)_(rising|falling)$} {
            set clock_edge [expr {[lindex $match 2] eq "rising" ? "^" : "v"}]
            return [change_tables $group {^\s*(rise|fall)_constraint\(} \
                [list bounded_margin $pin [lindex $match 1] $clock_edge]]
        }
        {^(rising|falling)_edge$} {
            set clock_edge [expr {[lindex $match 1] eq "rising" ? "^" : "v"}]
            set bounded {}
            foreach side {late early} derate [list $::top_late_derate $::top_early_derate] {
                set lines [change_tables $group {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} \
                    [list bounded_delays $pin $side $derate $clock_edge]]
                if {$side eq "early"} {
                    set lines [linsert $lines 1 {        sdf_cond : "early";}]
                }
                lappend bounded {*}$lines
            }
            return $bounded
        }
        {^(min|max)_clock_tree_path$} {
            return $group
        }
    }
    error "view_arcs: timing group of type $type at $pin is not handled"
}

set changes {}
set written {}
set pin ""
set group {}
foreach line $lines {
    if {[llength $group]} {
        lappend group $line
        if {$line eq "      \}"} {
            lappend written {*}[bounded_group $pin $group]
            set group {}
        }
        continue
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {$line eq "      timing() \{"} {
        set group [list $line]
        continue
    }
    lappend written $line
}
set channel [open $view_file w]
puts -nonewline $channel [join $written \n]
close $channel

foreach kind {setup hold late early} {
    set figures {}
    foreach {change_kind change where} $changes {
        if {$change_kind eq $kind} {
            lappend figures [list $change $where]
        }
    }
    if {![llength $figures]} {
        error "view_arcs: no $kind arc in $model"
    }
    set figures [lsort -real -index 0 $figures]
    puts [format "view_arcs: %-5s %4d arcs changed by %6.1f (%s) to %6.1f ps (%s)%s" $kind [llength $figures] \
        {*}[lindex $figures 0] {*}[lindex $figures end] [expr {$kind in {late early} ? " at the pin's own load" : ""}]]
}
