source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire (51 ohm/um) is a thin layer's, but the tree routes on M4 to M6, so M5 stands for it.
set_wire_rc -clock -layer M5
