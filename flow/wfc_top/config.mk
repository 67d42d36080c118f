include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

export DESIGN_NAME = wfc_top
export DESIGN_NICKNAME = wfc_top

# the partition enters as its placed abstract, so its RTL stays out of this synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
	wfc_sync.v \
	wfc_reset_sync.v \
	wfc_clock_gate.v \
	wfc_clock_mux.v \
	wfc_sram_256x64.v \
	wfc_sram_256x128.v \
	wfc_timebase.v \
	wfc_merge.v \
	wfc_out_buffer.v \
	wfc_index.v \
	wfc_regs.v \
	wfc_tap.v \
	wfc_bist_ctrl.v \
	wfc_top.v)

# placement is timed in the functional mode with scan_en held low, because at 941 ps the shift paths would size
# the scan enable tree for a shift that runs at 10 ns
export FLOW_SDC = $(PROJECT_DIR)/constraints/wfc_top/func.sdc
export SDC_FILE = $(FLOW_SDC)
export TEST_CONTROLS = scan_en u_tap/test_mode*/QN

VIEWS = $(PROJECT_DIR)/build/wfc_lane/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(VIEWS)/wfc_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(VIEWS)/wfc_lane_slow.lib

# the TAP registers stay off the chains
export SCAN_EXCLUDE = u_tap/*

# floorplan: outline, quarters and notch are derived in doc/physical.rst
export DIE_AREA = 0 0 290.088 315.36
export CORE_AREA = 2.16 2.16 287.928 313.2
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/wfc_top/floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/wfc_top/pdn.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/wfc_top/setup.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/wfc_top/pins.tcl
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
export PLACE_DENSITY = 0.55
