# scan_en and test_mode are constant under the functional case analysis, and port buffering and the design
# repair leave constant nets alone. They are freed for one more design repair, which builds their trees,
# and then held again.
set held {}
foreach name $::env(TEST_CONTROLS) {
    foreach pin [concat [get_pins -quiet $name] [lmap port [get_ports -quiet $name] {sta::get_port_pin $port}]] {
        lappend held $pin [sta::pin_case_logic_value $pin]
        unset_case_analysis $pin
    }
}
log_cmd estimate_parasitics -placement
repair_design_helper
foreach {pin value} $held {
    set_case_analysis $value $pin
}

# setup repair between the design repair and legalisation, so that the placed database is judged after it
# (hold waits for the clock tree)
log_cmd estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
global_connect
