set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set excluded $::env(SCAN_EXCLUDE)
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        incr kept
        continue
    }

    # SDFH has two pins more than DFFHQN, which swapMaster refuses, so the flop is rebuilt under its name
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable

    # SI takes the flop's own QN until the chains are stitched, so every QN carries one scan input already
    set output [[$scan_flop findITerm QN] getNet]
    if {$output ne "NULL"} {
        [$scan_flop findITerm SI] connect $output
    }
    incr swapped
}

puts "scan swap: $swapped flops now SDFH, $kept kept off the chains"

# Rebuilding a flop deletes its pins, and OpenSTA drops them from every exception that names them. A bound
# that loses its only -to pin then covers the whole clock, so the constraints are read again.
sta::clear_sta
read_sdc $::env(FLOW_SDC)
