# The tree builder gives macros a tree of their own, which clocks the SRAMs far apart from the registers that
# write and read them. Their clock pins leave the clock net here and join the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm clk]
        lappend ::sram_clock_pins [$inst getName] [[$pin getNet] getName]
        $pin disconnect
    }
}
puts "clock: [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins held off the tree"
