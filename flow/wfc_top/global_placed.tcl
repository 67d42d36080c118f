# after the top's global placement: the top's scan chains (flow/common/scan_stitch.tcl), then a buffer beside each
# signal pin of the partitions (flow/wfc_top/port_buffers.tcl)
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
