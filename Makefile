THREADS ?= 4

BUILD := $(CURDIR)/build
LANE := $(BUILD)/wfc_lane
TOP := $(BUILD)/wfc_top
LANE_RESULTS := $(LANE)/orfs/results/asap7/wfc_lane/base
TOP_RESULTS := $(TOP)/orfs/results/asap7/wfc_top/base
VIEWS := $(LANE)/views

# the platform sets DONT_USE_CELLS itself, so only the command line can add DFFHQx4, which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1)/orfs \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)'

MODES := func shift capture mbist

# ORFS tracks files and not settings, so a level starts again from synthesis or the floorplan when its
# settings, scripts or constraints are newer than the first result of that stage
stale = [ -n "$$(find $(2) -newer $(1) 2>/dev/null)" ]
SYNTH_INPUTS = flow/common/config.mk flow/$(1)/config.mk
PLACE_INPUTS = flow/common/config.mk flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/common/supplies.tcl flow/common/repair.tcl \
	flow/$(1) constraints/$(1)
CTS_INPUTS = flow/common/parasitics.tcl flow/common/clock_prepare.tcl flow/common/clock_repair.tcl

.PHONY: synth-lane floorplan-lane place-lane abstract-lane timing-lane check-floorplan-lane
.PHONY: cts-lane route-lane final-lane chains-lane
.PHONY: synth-top floorplan-top place-top timing-top check-floorplan-top
.PHONY: ci-place clean-lane clean-top

# partition

synth-lane:
	if $(call stale,$(LANE_RESULTS)/1_2_yosys.v,$(call SYNTH_INPUTS,wfc_lane)); then $(call orfs,wfc_lane) clean_synth; fi
	$(call orfs,wfc_lane) synth
	cp -p $(LANE_RESULTS)/1_2_yosys.v $(LANE)/synth.v

floorplan-lane: synth-lane
	if $(call stale,$(LANE_RESULTS)/2_1_floorplan.odb,$(call PLACE_INPUTS,wfc_lane)); then $(call orfs,wfc_lane) clean_floorplan clean_place; fi
	$(call orfs,wfc_lane) floorplan

place-lane: floorplan-lane
	$(call orfs,wfc_lane) place
	cp -p $(LANE_RESULTS)/3_place.odb $(LANE)/placed.odb

timing-lane: place-lane
	$(call orfs,wfc_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl \
		CORNERS= RUN_LOG_NAME_STEM=placed_timing STAGE_DB=3_place.odb MODE_SDC=$(CURDIR)/constraints/wfc_lane/func.sdc

# the placed database until the routed one exists; final.odb has no rule here, so CI never routes
ABSTRACT_DB = $(if $(wildcard $(LANE)/final.odb),6_final.odb,3_place.odb)
ABSTRACT_RUN = $(call orfs,wfc_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl CORNERS= VIEWS_DIR=$(VIEWS) \
	STAGE_DB=$(ABSTRACT_DB) MODE_SDC=$(CURDIR)/constraints/wfc_lane/func.sdc

abstract-lane: place-lane
	$(MAKE) --no-print-directory $(VIEWS)/wfc_lane.lef

# one corner per session, since a session with several corners gives every view the slow clock-to-output
$(VIEWS)/wfc_lane.lef: $(LANE_RESULTS)/3_place.odb $(wildcard $(LANE)/final.odb) constraints/wfc_lane/func.sdc flow/common/abstract.tcl
	mkdir -p $(VIEWS)
	$(ABSTRACT_RUN) RUN_LOG_NAME_STEM=abstract_slow CORNER=WC WFC_VIEW=slow
	$(ABSTRACT_RUN) RUN_LOG_NAME_STEM=abstract_typical CORNER=TC WFC_VIEW=typical
	$(ABSTRACT_RUN) RUN_LOG_NAME_STEM=abstract_fast CORNER=BC WFC_VIEW=fast

check-floorplan-lane: place-lane
	CHECK_LEVEL=wfc_lane CHECK_ODB=$(LANE)/placed.odb openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl
	CHAIN_ODB=$(LANE)/placed.odb CHAIN_COUNT=6 openroad -no_init -no_splash -threads $(THREADS) -exit scripts/scan_chains.tcl

# clock tree, routing and the final database; each stage starts again when its own scripts change

cts-lane: place-lane
	if $(call stale,$(LANE_RESULTS)/4_1_cts.odb,$(CTS_INPUTS)); then $(call orfs,wfc_lane) clean_cts clean_route clean_finish; fi
	$(call orfs,wfc_lane) cts

route-lane: cts-lane
	$(call orfs,wfc_lane) route

final-lane: route-lane
	$(call orfs,wfc_lane) finish
	cp -p $(LANE_RESULTS)/6_final.odb $(LANE)/final.odb
	cp -p $(LANE_RESULTS)/6_final.gds $(LANE)/final.gds
	$(MAKE) --no-print-directory chains-lane abstract-lane

# hand-off description of the chains, traced in the final database
chains-lane:
	CHAIN_ODB=$(LANE)/final.odb CHAIN_COUNT=6 CHAIN_FILE=$(VIEWS)/wfc_lane_chains.txt \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/scan_chains.tcl

# top, placed with the partition's abstract

synth-top: abstract-lane
	if $(call stale,$(TOP_RESULTS)/1_2_yosys.v,$(call SYNTH_INPUTS,wfc_top)); then $(call orfs,wfc_top) clean_synth; fi
	$(call orfs,wfc_top) synth
	cp -p $(TOP_RESULTS)/1_2_yosys.v $(TOP)/synth.v

floorplan-top: synth-top
	if $(call stale,$(TOP_RESULTS)/2_1_floorplan.odb,$(call PLACE_INPUTS,wfc_top)); then $(call orfs,wfc_top) clean_floorplan clean_place; fi
	$(call orfs,wfc_top) floorplan

place-top: floorplan-top
	$(call orfs,wfc_top) place
	cp -p $(TOP_RESULTS)/3_place.odb $(TOP)/placed.odb

timing-top: place-top
	$(call orfs,wfc_top) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl \
		RUN_LOG_NAME_STEM=placed_timing STAGE_DB=3_place.odb MODE_SDC=$(CURDIR)/constraints/wfc_top/func.sdc

check-floorplan-top: place-top
	CHECK_LEVEL=wfc_top CHECK_ODB=$(TOP)/placed.odb openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

# CI: the partition through global placement, then its constraints in every mode on that database. The checks
# load the slow corner alone, because with both corners the arcs that only the fast Liberty has warn "not found".

ci-place: floorplan-lane
	$(call orfs,wfc_lane) 3_3_place_gp
	for mode in $(MODES); do \
		$(call orfs,wfc_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$$mode CORNERS= \
			STAGE_DB=3_3_place_gp.odb MODE_SDC=$(CURDIR)/constraints/wfc_lane/$$mode.sdc || exit 1; \
		if grep -E '^\[WARNING STA-[0-9]+\].*not found' $(LANE)/orfs/logs/asap7/wfc_lane/base/ci_$$mode.log; then \
			echo "ci-place: a constraint of mode $$mode matches nothing"; exit 1; \
		fi; \
	done

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

include ci.mk
include own.mk
