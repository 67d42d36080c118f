PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7

# synthesis at the slow corner, where every figure of this flow is taken
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 941

# LVT comes first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT

# the stock adder map (FAx1, HAxp5) and the generic ABC pass inside synth give slow arithmetic at this size
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# modules keep their names, so placed paths can be traced to RTL stages
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/supplies.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/common/repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/supplies.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
