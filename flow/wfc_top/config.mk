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
# the scan enable tree for a shift that runs at 10 ns; the flow's copy of those constraints times m_axis_tready
# 20 ps later, since flat timing refers the port budgets to a later clock arrival than the top alone (flow.sdc)
export SIGNOFF_FUNC_SDC = $(PROJECT_DIR)/constraints/wfc_top/func.sdc
export FLOW_SDC = $(PROJECT_DIR)/flow/wfc_top/flow.sdc
export SDC_FILE = $(FLOW_SDC)
export TEST_CONTROLS = scan_en u_tap/test_mode*/QN

VIEWS = $(PROJECT_DIR)/build/wfc_lane/views
# The top's flow, sign-off's reading of the top (signoff/wfc_top.toml) and the hand-off read one model of the
# partition: its views wfc_lane_CORNER.lib, whose arcs are measured on the routed partition's netlist and
# extraction (doc/integration.rst, Partition timing views).
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(VIEWS)/wfc_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(VIEWS)/wfc_lane_slow.lib

# the TAP registers stay off the chains
export SCAN_EXCLUDE = u_tap/*

# Scan: the top's own registers form nine chains on scan_in[32:24] and scan_out[32:24], stitched after global
# placement like the partition's; the partitions' 24 chains are wired to scan_in[23:0] and scan_out[23:0].
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/wfc_top/global_placed.tcl
export SCAN_CHAINS = 9
export SCAN_PORT_OFFSET = 24
export SCAN_CLOCK = clk
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_FIRST_STAGES = *_sync*/stage1*
# The top's flops lie around macros and partitions, so bands of rows jump across them: the order is built by
# nearest neighbours (flow/common/scan_order.py), and the chains are cut at its longest stitches. With 5,567
# top flops and the partitions' 24 chains of 599, the chip's mean chain is 604.3 flops, and every top chain
# stays within 4% of it (580 to 628 flops), inside the 5% limit.
export SCAN_ORDER = nearest
export SCAN_CHAIN_RANGE = 580 628

# A buffer beside each signal pin of the partitions (flow/wfc_top/port_buffers.tcl, after the scan stitching), so
# that the partition's views, which count each arc to a lumped load at the port, see the net they were measured
# with. test_mode is held by case analysis in every mode.
export PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_L
export PORT_BUFFER_SKIP = test_mode

# floorplan: outline, quarters and notch are derived in doc/physical.rst
export DIE_AREA = 0 0 290.088 328.32
export CORE_AREA = 2.16 2.16 287.928 326.16
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/wfc_top/floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/wfc_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/wfc_top/pdn_done.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/wfc_top/setup.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/wfc_top/pins.tcl
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
export PLACE_DENSITY = 0.55

# clock tree and routing are repaired at the slow and the fast corner; the SRAMs have one typical view and
# the partitions one view per corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(VIEWS)/wfc_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(VIEWS)/wfc_lane_fast.lib

# Clock tree: the SRAMs leave the clock net before the tree is built and then join the nearest leaf of the
# register tree. Each partition stays behind its lane clock gate, whose clock input joins an early branch
# from the clock port instead, since the partition's own tree already holds most of the insertion delay that
# the top's registers see. The test clock multiplexer's clock input joins that branch too, so that the
# register port's flops, which it clocks in scan modes, are balanced with the rest (flow/common/clock_repair.tcl).
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/clock_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_BLOCKS = wfc_lane
export CLOCK_PORT = clk
export CLOCK_EARLY_PINS = u_reg_clock_mux/*
export CLOCK_TEST_CASE = u_tap/test_mode*/QN 0
export CLOCK_BLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# the lane gates drive their partition's clock root: an ICGx1 gave it a slew of 200 ps (run top-09)
export CLOCK_BLOCK_GATE = ICGx4_ASAP7_75t_L
export CLOCK_BUFFER_DISTANCE = 60
export CLOCK_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
# each SRAM's clock pin on a buffer of its own beside its nearest leaf (flow/common/clock_repair.tcl), the leaf's own cell
export CLOCK_SRAM_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_BALANCE_STEP = 20
# The index's clock gate came 11.7 ps before the top's registers at the clock stage of run signoff-07, inside the
# 12 ps that 0.6 of the step allowed, and its registers set the earliest arrival of flat timing (251.4 ps at SS,
# 21 ps before the top's mean): a top gate more than 10 ps before the top's registers gets a buffer.
export CLOCK_GATE_TOLERANCE = 10
export CLOCK_BALANCE_ROUNDS = 8
export HOLD_SLACK_MARGIN = 10
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/parasitics.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/wfc_top/final_report.tcl

# the partitions enter the GDS as their own final GDS
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/wfc_lane/final.gds

# Hold repair at global routing re-routes the design after every buffer, which took over ten minutes for one
# endpoint of the top (run top-08). Hold is repaired after the clock tree with placement parasitics, with 10 ps
# of margin, and what sign-off still finds is mended by an ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing stops after 24 passes. The last markers stay for the ECO, which routes again every net that the
# router's report names (ECO_DRC_REPORT in the Makefile): run top-10 ended its 64 passes with one marker, and run
# top-11 had 2 markers from its seventh pass on, at about 1.4 minutes a pass at eight threads.
export DETAILED_ROUTE_END_ITERATION = 24
