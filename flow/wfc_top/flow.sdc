# Constraints of the top's flow in the functional mode: sign-off's (constraints/wfc_top/func.sdc, named by
# SIGNOFF_FUNC_SDC), with the input m_axis_tready timed 20 ps later. Only the flow reads this file, and it only
# tightens a budget; sign-off and flat timing read constraints/wfc_top/func.sdc.
#
# The port budgets refer to the register clock pin nearest the mean arrival of the core clock (at_mean_arrival).
# The top's flow sees only the top's own registers, since the partitions enter as abstracts; flat timing also
# sees the partitions' registers, whose arrivals lie later, behind the lane clock gates and the partitions' own
# trees. In run signoff-03 the reference arrived at 291.6 ps at sign-off of the top and at 305.8 ps in flat timing
# (func, SS), so the 61 paths from m_axis_tready into the output queue read +7.8 ps at sign-off and -6.4 ps flat.
# The 20 ps cover those 14.2 ps. The other inputs had over 160 ps to spare at sign-off in that run (s_axis* at
# least 271 ps, scan_in 160 ps), and outputs gain from a later reference.
if {![info exists ::env(SIGNOFF_FUNC_SDC)]} {
    error "flow.sdc: SIGNOFF_FUNC_SDC names no file"
}
source $::env(SIGNOFF_FUNC_SDC)
set_input_delay {*}$core -max [expr {470 + 20}] [get_ports m_axis_tready]
