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

# ORFS tracks the dates of files and not settings, so a level starts again from synthesis, the floorplan or the
# clock tree when the content of that stage's settings, scripts or constraints differs from what its result
# was built from. Each stage keeps a digest of its inputs beside its first result (RESULT.inputs); dates are
# not used, since a new checkout gives every file a new one. Names are taken relative to the checkout, so that a
# checkout at another path that holds the same build keeps its stages (before, the partition's clock-tree digest,
# which names its placed database by full path, sent a second checkout back to the clock tree).
inputs_digest = find $(1) -type f -print0 | sort -z | xargs -0 sha1sum | sed 's| $(CURDIR)/| |' | sha1sum | cut -c1-40
stale = [ "$$($(call inputs_digest,$(2)))" != "$$(cat $(1).inputs 2>/dev/null)" ]
stamp = $(call inputs_digest,$(2)) > $(1).inputs
# the partition's synthesis reads only the RTL files named in its config, so a change to the top's RTL keeps it
SYNTH_RTL_wfc_lane := $(addprefix rtl/,$(shell grep -o '[a-z0-9_]*\.v\b' flow/wfc_lane/config.mk))
SYNTH_RTL_wfc_top := rtl
SYNTH_INPUTS = flow/common/config.mk flow/$(1)/config.mk $(SYNTH_RTL_$(1))
# ORFS itself compares dates: where a level's inputs are unchanged in content, its kept results are dated now
# before each stage, so that a new checkout, or an edit made while a long stage runs, does not start the flow
# again from synthesis (an edited constraint file did that once in run top-08)
refresh = now="$$(date -R)"; find $(1) -type f -exec touch -d "$$now" {} +
PLACE_INPUTS = flow/common/config.mk flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/common/supplies.tcl flow/common/repair.tcl \
	flow/$(1) constraints/$(1)
CTS_INPUTS = flow/common/parasitics.tcl flow/common/clock_prepare.tcl flow/common/clock_repair.tcl
# A stage that starts again takes every later stage with it, since the kept results are re-dated and ORFS would
# otherwise take them as newer than the new result (run top-09 kept a clock tree of an older placement once).
# The clock tree's digest holds the placed database too.
LATER_STAGES = clean_floorplan clean_place clean_cts clean_route clean_finish

.PHONY: synth-lane floorplan-lane place-lane abstract-lane timing-lane check-floorplan-lane
.PHONY: cts-lane route-lane final-lane chains-lane eco-lane views-lane
.PHONY: synth-top floorplan-top place-top timing-top check-floorplan-top cts-top route-top final-top eco-top eco-fix-top
.PHONY: eco-clock-top bump-sources
.PHONY: eco-correlation
.PHONY: ci-place clean-lane clean-top

# partition

synth-lane:
	if $(call stale,$(LANE_RESULTS)/1_2_yosys.v,$(call SYNTH_INPUTS,wfc_lane)); then $(call orfs,wfc_lane) clean_synth $(LATER_STAGES); \
	else $(call refresh,$(LANE)); fi
	$(call orfs,wfc_lane) synth
	$(call stamp,$(LANE_RESULTS)/1_2_yosys.v,$(call SYNTH_INPUTS,wfc_lane))
	cp -p $(LANE_RESULTS)/1_2_yosys.v $(LANE)/synth.v

floorplan-lane: synth-lane
	if $(call stale,$(LANE_RESULTS)/2_1_floorplan.odb,$(call PLACE_INPUTS,wfc_lane)); then $(call orfs,wfc_lane) $(LATER_STAGES); fi
	$(call orfs,wfc_lane) floorplan
	$(call stamp,$(LANE_RESULTS)/2_1_floorplan.odb,$(call PLACE_INPUTS,wfc_lane))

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

# The slew at the partition's clock pin behind the top's ICGx4 lane clock gate, at SS, TT and FF in ps: 46 to 48,
# 31 to 33 and 24 to 25 at the four pins after the top's clock stage (placement parasitics, clock stage of run
# top-10 on the placement of top-09).
VIEW_CLOCK_SLEWS := 47 32 24
# The top's lane clock gate, which drives each partition's clock pin, and the slew at its clock input (ps) at SS,
# TT and FF: 13.8 ps (u_lane1, u_lane2) to 114 ps (u_lane0) at SS and 7.2 to 98 ps at FF in the top of release
# 1.1 (run signoff-07); TT lies between.
VIEW_CLOCK_DRIVER := ICGx4_ASAP7_75t_L
VIEW_GATE_SLEWS := 14 10 7

# One corner per session, since a session with several corners gives every view the slow clock-to-output (the
# six table sessions run side by side, one thread each). Each
# session rewrites the model writer's arcs with the derates and adds an early clock-to-output arc
# (flow/common/view_arcs.tcl), and keeps the writer's own model as wfc_lane_CORNER_model.lib. The routed
# partition's views then get tables over the load at each output and the slew at each input, measured on its
# netlist (flow/common/view_tables.tcl), and a second view of each corner, wfc_lane_CORNER_stitched.lib, counts its
# data arcs from the first cell inside each port, for timing with the port wires stitched into the top's nets.
$(VIEWS)/wfc_lane.lef: $(if $(wildcard $(LANE)/final.odb),$(LANE)/final.odb,$(LANE_RESULTS)/3_place.odb) constraints/wfc_lane/func.sdc \
		flow/common/abstract.tcl flow/common/view_arcs.tcl flow/common/view_measure.tcl flow/common/view_tables.tcl \
		flow/common/lane_wrapper.tcl flow/common/spef_ground.tcl
	mkdir -p $(VIEWS)
	$(ABSTRACT_RUN) RUN_LOG_NAME_STEM=abstract_slow CORNER=WC WFC_VIEW=slow VIEW_CLOCK_SLEW=$(word 1,$(VIEW_CLOCK_SLEWS))
	$(ABSTRACT_RUN) RUN_LOG_NAME_STEM=abstract_typical CORNER=TC WFC_VIEW=typical VIEW_CLOCK_SLEW=$(word 2,$(VIEW_CLOCK_SLEWS))
	$(ABSTRACT_RUN) RUN_LOG_NAME_STEM=abstract_fast CORNER=BC WFC_VIEW=fast VIEW_CLOCK_SLEW=$(word 3,$(VIEW_CLOCK_SLEWS))
	$(if $(wildcard $(LANE)/final.odb),pids=; for view in slow:SS:1 typical:TT:2 fast:FF:3; do \
		set -- $$(echo $$view | tr : ' '); \
		cp $(VIEWS)/wfc_lane_$$1.lib $(VIEWS)/wfc_lane_$$1_stitched.lib; \
		for kind in lumped stitch; do \
			file=$(VIEWS)/wfc_lane_$$1$$(test $$kind = stitch && echo _stitched).lib; \
			VIEW_FILE=$$file VIEW_PORT_WIRES=$$kind VIEW_CORNER=$$2 VIEW_CLOCK_SLEW=$$(echo $(VIEW_CLOCK_SLEWS) | cut -d' ' -f$$3) \
				VIEW_CLOCK_DRIVER=$(VIEW_CLOCK_DRIVER) VIEW_GATE_SLEW=$$(echo $(VIEW_GATE_SLEWS) | cut -d' ' -f$$3) \
				VIEW_NETLIST=$(LANE_RESULTS)/6_final.v VIEW_SPEF=$(LANE_RESULTS)/6_final.spef \
				sta -no_init -no_splash -threads 1 -exit flow/common/view_tables.tcl > $${file%.lib}_tables.log 2>&1 & \
			pids="$$pids $$!"; \
		done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for file in $(foreach view,slow typical fast,$(VIEWS)/wfc_lane_$(view) $(VIEWS)/wfc_lane_$(view)_stitched); do \
		grep '^view_tables:' $${file}_tables.log; \
		grep -q '^view_tables: with\|^view_tables: not compared' $${file}_tables.log || { tail -3 $${file}_tables.log; status=1; }; \
	done; \
	exit $$status)

# The views follow the dates of their inputs, which the refresh of the partition's stages sets anew, so that a
# changed view script once left the views of an older script in place (a copy of run signoff-07's build). Where
# the digest of their inputs differs from the one kept beside the LEF, the views are removed and made again.
VIEW_INPUTS = $(LANE)/final.odb constraints/wfc_lane/func.sdc flow/common/abstract.tcl flow/common/view_arcs.tcl \
	flow/common/view_measure.tcl flow/common/view_tables.tcl flow/common/lane_wrapper.tcl flow/common/spef_ground.tcl \
	flow/common/block_clock.tcl flow/common/block_gate_clock.tcl flow/common/setup.tcl Makefile
views-lane:
	if [ -f $(LANE)/final.odb ] && $(call stale,$(VIEWS)/wfc_lane.lef,$(VIEW_INPUTS)); then \
		rm -f $(VIEWS)/wfc_lane.lef $(VIEWS)/wfc_lane_clock.txt $(VIEWS)/wfc_lane_gate_clock.txt; fi
	$(MAKE) --no-print-directory $(VIEWS)/wfc_lane.lef
	if [ -f $(LANE)/final.odb ]; then $(call stamp,$(VIEWS)/wfc_lane.lef,$(VIEW_INPUTS)); fi

# the routed partition's mean clock insertion delay, which the top's clock stage adds at each partition's clock pin
$(VIEWS)/wfc_lane_clock.txt: $(LANE)/final.odb constraints/wfc_lane/func.sdc flow/common/block_clock.tcl flow/common/setup.tcl
	mkdir -p $(VIEWS)
	$(call orfs,wfc_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/block_clock.tcl CORNERS= VIEWS_DIR=$(VIEWS) \
		STAGE_DB=6_final.odb MODE_SDC=$(CURDIR)/constraints/wfc_lane/func.sdc RUN_LOG_NAME_STEM=block_clock CORNER=WC WFC_VIEW=slow
	test -s $@

# the same behind the top's lane clock gate, from the gate's clock input (flow/common/block_gate_clock.tcl)
$(VIEWS)/wfc_lane_gate_clock.txt: $(LANE)/final.odb flow/common/block_gate_clock.tcl flow/common/lane_wrapper.tcl \
		flow/common/spef_ground.tcl
	mkdir -p $(VIEWS)
	VIEW_NETLIST=$(LANE_RESULTS)/6_final.v VIEW_SPEF=$(LANE_RESULTS)/6_final.spef VIEW_CLOCK_DRIVER=$(VIEW_CLOCK_DRIVER) OUT=$@ \
		sta -no_init -no_splash -threads 1 -exit flow/common/block_gate_clock.tcl > $(VIEWS)/wfc_lane_gate_clock.log 2>&1 \
		|| { tail -5 $(VIEWS)/wfc_lane_gate_clock.log; rm -f $@; exit 1; }
	grep '^block_gate_clock:' $(VIEWS)/wfc_lane_gate_clock.log
	test -s $@

check-floorplan-lane: place-lane
	CHECK_LEVEL=wfc_lane CHECK_ODB=$(LANE)/placed.odb openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl
	CHAIN_ODB=$(LANE)/placed.odb CHAIN_COUNT=6 openroad -no_init -no_splash -threads $(THREADS) -exit scripts/scan_chains.tcl

# clock tree, routing and the final database; each stage starts again when its own scripts change

cts-lane: place-lane
	if $(call stale,$(LANE_RESULTS)/4_1_cts.odb,$(CTS_INPUTS) $(LANE_RESULTS)/3_place.odb); then $(call orfs,wfc_lane) clean_cts clean_route clean_finish; \
	else $(call refresh,$(LANE)); fi
	$(call orfs,wfc_lane) cts
	$(call stamp,$(LANE_RESULTS)/4_1_cts.odb,$(CTS_INPUTS) $(LANE_RESULTS)/3_place.odb)

route-lane: cts-lane
	$(call refresh,$(LANE))
	$(call orfs,wfc_lane) route

final-lane: route-lane
	$(call refresh,$(LANE))
	$(call orfs,wfc_lane) finish
	cp -p $(LANE_RESULTS)/6_final.odb $(LANE)/final.odb
	cp -p $(LANE_RESULTS)/6_final.gds $(LANE)/final.gds
	$(MAKE) --no-print-directory chains-lane views-lane

# ECO on the routed partition (flow/common/eco.tcl), then the flow's fill, report and GDS again; the do- steps
# of the flow run without looking at the dates of the earlier stages. A routed database that is the ECO's own
# result (its digest in 5_eco.done) is not changed again.
eco-lane:
	if [ "$$(sha1sum < $(LANE_RESULTS)/5_2_route.odb)" != "$$(cat $(LANE_RESULTS)/5_eco.done 2>/dev/null)" ]; then \
		$(call orfs,wfc_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_eco \
			MODE_SDC=$(CURDIR)/constraints/wfc_lane/func.sdc ECO_SLEW_MARGIN=20 && \
		$(call orfs,wfc_lane) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds && \
		sha1sum < $(LANE_RESULTS)/5_2_route.odb > $(LANE_RESULTS)/5_eco.done; \
	else echo "eco-lane: the routed database is the ECO's already"; fi
	cp -p $(LANE_RESULTS)/6_final.odb $(LANE)/final.odb
	cp -p $(LANE_RESULTS)/6_final.gds $(LANE)/final.gds
	$(MAKE) --no-print-directory chains-lane views-lane

# The same ECO on the routed top: design, setup and hold repair in the functional mode (the flow's constraints,
# flow/wfc_top/flow.sdc), timed on the routed database's own extraction (ECO_SPEF, OpenRCX with the kit's rules),
# and its detailed routing in sessions of its own (flow/common/eco_route.tcl). The scan modes' hold is left to
# eco-fix-top, which times every mode on the extraction of the ECO's result. Each start of the detailed routing
# begins again from the placed ECO (5_eco_placed.odb):
# - where the router stops on a pin without an access point (DRT-1231), the nets of that pin's cell are routed
#   again too, and when the same cell stops it twice, every signal net is routed again along its guides;
# - where a port touches no wire of its net after the routing (flow/common/port_contact.tcl), or two nets' shapes
#   overlap (flow/common/wire_shorts.py, which also reads the routed database before the ECO), those nets lose
#   their wires too (ECO_REROUTE_NETS): the router reported neither in run signoff-03.
# Five starts at most.
ECO_REROUTE = $(TOP_RESULTS)/5_eco_reroute.txt
ECO_REROUTE_NETS = $(TOP_RESULTS)/5_eco_reroute_nets.txt
WIRE_SHORTS = openroad -python -no_splash -exit $(CURDIR)/flow/common/wire_shorts.py
# The own extraction equals sign-off's net for net (make eco-correlation on the routed top of run top-12), so
# the margins cover the nets that the repair changes, which it times on their global routes. In run top-12 a
# margin of 5 ps left u_merge/slot[0].block_time[30] at -2.1 ps on the new extraction, where the repair had
# read at least +7.1 ps after upsizing one AND4 on its path. Hold needs only the partition views' 2 ps against
# flat timing, since eco-fix-top repairs hold again on the new extraction.
ECO_SETUP_MARGIN := 15
ECO_HOLD_MARGIN := 2
ECO_SPEF = $(TOP)/eco/top.spef
# The detailed routing of an ECO (flow/common/eco_route.tcl), started again as described above: $(1) the placed
# database, $(2) the name of its logs (eco or fix), $(3) and $(4) the files of cells and nets to route again,
# $(5) the stage's name in its messages.
eco_route_loop = \
	attempt=1; all=0; \
		while :; do \
			log=$(TOP)/$(2)_route_$$attempt.log; \
			rm -f $(TOP)/$(2)_open_$$attempt.txt; \
			if $(call orfs,wfc_top) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=5_$(2)_route_$$attempt ECO_PLACED_DB=$(1) \
				ECO_REROUTE_FILE=$(3) ECO_REROUTE_NETS=$(4) ECO_REROUTE_ALL=$$all \
				ECO_OPEN_NETS=$(TOP)/$(2)_open_$$attempt.txt > $$log 2>&1; then \
				$(WIRE_SHORTS) $(TOP_RESULTS)/5_2_route.odb $(TOP)/$(2)_shorts_$$attempt.txt > $(TOP)/$(2)_shorts_$$attempt.log 2>&1; \
				status=$$?; tail -1 $(TOP)/$(2)_shorts_$$attempt.log; \
				if [ $$status = 0 ]; then break; fi; \
				if [ $$status != 1 ] || [ $$attempt -ge 5 ]; then exit 1; fi; \
				cat $(TOP)/$(2)_shorts_$$attempt.txt >> $(4); \
				echo "$(5): shorts after the detailed routing (start $$attempt), their nets routed again"; \
			elif [ -s $(TOP)/$(2)_open_$$attempt.txt ]; then \
				if [ $$attempt -ge 5 ]; then tail -20 $$log; exit 1; fi; \
				cat $(TOP)/$(2)_open_$$attempt.txt >> $(4); \
				echo "$(5): open ports after the detailed routing (start $$attempt), their nets routed again"; \
			else \
				pin=$$(grep -o 'DRT-1231\] Pin [^ ]*' $$log | head -1 | sed 's/.*Pin //'); \
				if [ -z "$$pin" ] || [ $$attempt -ge 5 ]; then tail -20 $$log; exit 1; fi; \
				cell=$${pin%/*}; \
				if grep -qxF "$$cell" $(3) 2>/dev/null; then \
					if [ $$all = 1 ]; then tail -20 $$log; exit 1; fi; all=1; \
				else echo "$$cell" >> $(3); fi; \
				echo "$(5): detailed routing stopped on $$pin (start $$attempt), starting again"; \
			fi; \
			attempt=$$((attempt + 1)); \
		done

eco-top:
	if [ "$$(sha1sum < $(TOP_RESULTS)/5_2_route.odb)" != "$$(cat $(TOP_RESULTS)/5_eco.done 2>/dev/null)" ]; then \
		rm -f $(ECO_REROUTE) $(ECO_REROUTE_NETS) $(TOP_RESULTS)/5_2_route_before_eco.odb && \
		$(WIRE_SHORTS) $(TOP_RESULTS)/5_2_route.odb $(TOP)/route_shorts.txt > $(TOP)/route_shorts.log 2>&1; \
		status=$$?; tail -1 $(TOP)/route_shorts.log; \
		if [ $$status = 1 ]; then cp $(TOP)/route_shorts.txt $(ECO_REROUTE_NETS); elif [ $$status != 0 ]; then exit 1; fi; \
		rm -rf $(TOP)/eco && mkdir -p $(TOP)/eco && \
		FIX_STEP=extract FIX_DB=$(TOP_RESULTS)/5_2_route.odb FIX_SPEF=$(ECO_SPEF) \
			openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/eco_fix_timing.tcl > $(TOP)/eco/extract.log 2>&1 \
			|| { tail -5 $(TOP)/eco/extract.log; exit 1; }; \
		$(call orfs,wfc_top) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_eco \
			MODE_SDC=$(CURDIR)/flow/wfc_top/flow.sdc ECO_SLEW_MARGIN=20 ECO_SPEF=$(ECO_SPEF) ECO_SLACKS=$(TOP)/eco/slacks.txt \
			ECO_REPAIR_TIMING=1 ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE=0 \
			ECO_DRC_REPORT=$(TOP)/orfs/reports/asap7/wfc_top/base/5_route_drc.rpt || exit 1; \
		$(call eco_route_loop,5_eco_placed.odb,eco,$(ECO_REROUTE),$(ECO_REROUTE_NETS),eco-top) && \
		$(call orfs,wfc_top) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds && \
		sha1sum < $(TOP_RESULTS)/5_2_route.odb > $(TOP_RESULTS)/5_eco.done; \
	else echo "eco-top: the routed database is the ECO's already"; fi
	cp -p $(TOP_RESULTS)/6_final.odb $(TOP)/final.odb
	cp -p $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds

# The hold and notch ECO on the ECO's routed top (flow/common/eco_fix.tcl), planned and checked on the top's own
# extraction, which equals sign-off's (flow/common/eco_fix_plan.py): delay buffers before each endpoint whose hold
# slack at FF lies under FIX_PORT_TARGET (paths from an input port, which flat timing reads 5.4 ps worse than the
# top alone) or FIX_TARGET (the rest) in any mode, and keep-out strips on the last track along the notch's inner
# edges (flow/common/notch_strips.py), whose nets are routed again with the markers' nets of the ECO's routing.
# Its detailed routing starts again as the ECO's does; where it fails, the ECO's routed database is put back. The
# new extraction is timed in every mode at SS and FF (a negative slack is reported, for sign-off to judge), and its
# result's digest (5_fix.done, also written to 5_eco.done) keeps eco-top and
# this stage from running again on it.
FIX := $(TOP)/fix
FIX_REROUTE = $(TOP_RESULTS)/5_fix_reroute.txt
FIX_REROUTE_NETS = $(TOP_RESULTS)/5_fix_reroute_nets.txt
FIX_BUFFER := BUFx2_ASAP7_75t_R
eco-fix-top:
	if [ "$$(sha1sum < $(TOP_RESULTS)/5_2_route.odb)" = "$$(cat $(TOP_RESULTS)/5_fix.done 2>/dev/null)" ]; then \
		echo "eco-fix-top: the routed database is this stage's already"; \
	elif [ "$$(sha1sum < $(TOP_RESULTS)/5_2_route.odb)" != "$$(cat $(TOP_RESULTS)/5_eco.done 2>/dev/null)" ]; then \
		echo "eco-fix-top: the routed database is not the ECO's result (make eco-top first)"; exit 1; \
	else \
		rm -rf $(FIX) $(FIX_REROUTE) $(FIX_REROUTE_NETS) && mkdir -p $(FIX) && \
		cp -p $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_before_fix.odb && \
		THREADS=$(THREADS) python3 flow/common/eco_fix_plan.py plan $(TOP_RESULTS)/5_2_route.odb $(FIX)/plan $(VIEWS) \
			$(FIX)/delays.txt || exit 1; \
		openroad -python -no_splash -exit flow/common/notch_strips.py $(TOP_RESULTS)/5_2_route.odb $(FIX)/strips.txt || exit 1; \
		$(call orfs,wfc_top) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_fix.tcl RUN_LOG_NAME_STEM=5_fix \
			FIX_LIST=$(FIX)/delays.txt FIX_STRIPS=$(FIX)/strips.txt FIX_BUFFER=$(FIX_BUFFER) \
			ECO_DRC_REPORT=$(TOP)/orfs/reports/asap7/wfc_top/base/5_eco_drc.rpt || exit 1; \
		if ! ( $(call eco_route_loop,5_fix_placed.odb,fix,$(FIX_REROUTE),$(FIX_REROUTE_NETS),eco-fix-top) ); then \
			cp -p $(TOP_RESULTS)/5_2_route_before_fix.odb $(TOP_RESULTS)/5_2_route.odb; \
			echo "eco-fix-top: the detailed routing failed; the ECO's routed database is restored"; exit 1; \
		fi; \
		THREADS=$(THREADS) python3 flow/common/eco_fix_plan.py verify $(TOP_RESULTS)/5_2_route.odb $(FIX)/verify $(VIEWS) \
			> $(FIX)/verify.log 2>&1; \
		status=$$?; cat $(FIX)/verify.log; \
		if [ $$status = 1 ]; then echo "eco-fix-top: negative slack remains on the top's own extraction, for sign-off to judge"; \
		elif [ $$status != 0 ]; then cp -p $(TOP_RESULTS)/5_2_route_before_fix.odb $(TOP_RESULTS)/5_2_route.odb; exit 1; fi; \
		$(call orfs,wfc_top) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds && \
		sha1sum < $(TOP_RESULTS)/5_2_route.odb > $(TOP_RESULTS)/5_fix.done && \
		cp $(TOP_RESULTS)/5_fix.done $(TOP_RESULTS)/5_eco.done; \
	fi
	cp -p $(TOP_RESULTS)/6_final.odb $(TOP)/final.odb
	cp -p $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds

# The threshold ECO on the lane clock feeds (flow/common/eco_clock_vt.tcl), on eco-fix-top's result: each lane
# clock gate and the buffers that feed it alone take their SLVT twins, which pulls the partitions' clocks in
# towards the top's registers without a new wire (run signoff-13: skew across the hierarchy 102.7 ps at SS before,
# 85.3 ps with the swaps). The new extraction is timed in every mode at SS and FF as in eco-fix-top; its result's
# digest (5_clock.done, also written to 5_fix.done and 5_eco.done) keeps this stage and the two before it from
# running again on it.
CLOCK_VT := $(TOP)/clock_vt
eco-clock-top:
	if [ "$$(sha1sum < $(TOP_RESULTS)/5_2_route.odb)" = "$$(cat $(TOP_RESULTS)/5_clock.done 2>/dev/null)" ]; then \
		echo "eco-clock-top: the routed database is this stage's already"; \
	elif [ "$$(sha1sum < $(TOP_RESULTS)/5_2_route.odb)" != "$$(cat $(TOP_RESULTS)/5_fix.done 2>/dev/null)" ]; then \
		echo "eco-clock-top: the routed database is not eco-fix-top's result (make eco-fix-top first)"; exit 1; \
	else \
		rm -rf $(CLOCK_VT) && mkdir -p $(CLOCK_VT) && \
		cp -p $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_before_clock.odb && \
		if ! CLOCK_VT_DB=$(TOP_RESULTS)/5_2_route.odb CLOCK_VT_LIST=$(CLOCK_VT)/swaps.txt \
			openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/eco_clock_vt.tcl > $(CLOCK_VT)/swap.log 2>&1; then \
			tail -5 $(CLOCK_VT)/swap.log; \
			cp -p $(TOP_RESULTS)/5_2_route_before_clock.odb $(TOP_RESULTS)/5_2_route.odb; exit 1; \
		fi; \
		tail -1 $(CLOCK_VT)/swap.log; \
		THREADS=$(THREADS) python3 flow/common/eco_fix_plan.py verify $(TOP_RESULTS)/5_2_route.odb $(CLOCK_VT)/verify $(VIEWS) \
			> $(CLOCK_VT)/verify.log 2>&1; \
		status=$$?; cat $(CLOCK_VT)/verify.log; \
		if [ $$status = 1 ]; then echo "eco-clock-top: negative slack on the top's own extraction, for sign-off to judge"; \
		elif [ $$status != 0 ]; then cp -p $(TOP_RESULTS)/5_2_route_before_clock.odb $(TOP_RESULTS)/5_2_route.odb; exit 1; fi; \
		$(call orfs,wfc_top) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds && \
		sha1sum < $(TOP_RESULTS)/5_2_route.odb > $(TOP_RESULTS)/5_clock.done && \
		cp $(TOP_RESULTS)/5_clock.done $(TOP_RESULTS)/5_fix.done && \
		cp $(TOP_RESULTS)/5_clock.done $(TOP_RESULTS)/5_eco.done; \
	fi
	cp -p $(TOP_RESULTS)/6_final.odb $(TOP)/final.odb
	cp -p $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds

# The top's own extraction against sign-off's on one database, endpoint by endpoint (doc/physical.rst): run after
# signoff run --only parasitics --out DIR on the same database, with CORRELATION_SIGNOFF=DIR/parasitics, and
# CORRELATION_ECO the ECO session's slacks before its repair where they belong to that database.
CORRELATION_DB ?= $(TOP)/final.odb
CORRELATION_OUT ?= $(TOP)/correlation
CORRELATION_ECO ?=
eco-correlation:
	test -n "$(CORRELATION_SIGNOFF)"
	THREADS=$(THREADS) python3 flow/common/eco_fix_plan.py compare $(CORRELATION_DB) $(CORRELATION_OUT) $(VIEWS) \
		$(CORRELATION_SIGNOFF) $(CORRELATION_ECO) | tee $(CORRELATION_OUT).txt

# hand-off description of the chains, traced in the final database
chains-lane:
	CHAIN_ODB=$(LANE)/final.odb CHAIN_COUNT=6 CHAIN_FILE=$(VIEWS)/wfc_lane_chains.txt \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/scan_chains.tcl

# top, placed with the partition's abstract

# the top needs the partition's views: those of the final partition where it exists, else of the placed one
$(LANE_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory place-lane

synth-top: $(VIEWS)/wfc_lane.lef
	if $(call stale,$(TOP_RESULTS)/1_2_yosys.v,$(call SYNTH_INPUTS,wfc_top)); then $(call orfs,wfc_top) clean_synth $(LATER_STAGES); \
	else $(call refresh,$(TOP)); fi
	if $(call stale,$(TOP_RESULTS)/1_synth.odb,$(VIEWS)/wfc_lane.lef); then rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc; fi
	$(call orfs,wfc_top) synth
	$(call stamp,$(TOP_RESULTS)/1_2_yosys.v,$(call SYNTH_INPUTS,wfc_top))
	$(call stamp,$(TOP_RESULTS)/1_synth.odb,$(VIEWS)/wfc_lane.lef)
	cp -p $(TOP_RESULTS)/1_2_yosys.v $(TOP)/synth.v

# The partition's abstract counts among the top's floorplan inputs, since its pins and supply pins join the top,
# and the database that synthesis leaves (1_synth.odb) holds the abstract that was read with it. So do the
# partition's slow and fast views, which time the top's placement and repairs.
TOP_PLACE_INPUTS = $(call PLACE_INPUTS,wfc_top) $(VIEWS)/wfc_lane.lef $(VIEWS)/wfc_lane_slow.lib $(VIEWS)/wfc_lane_fast.lib

floorplan-top: synth-top
	if $(call stale,$(TOP_RESULTS)/2_1_floorplan.odb,$(TOP_PLACE_INPUTS)); then $(call orfs,wfc_top) $(LATER_STAGES); fi
	$(call orfs,wfc_top) floorplan
	$(call stamp,$(TOP_RESULTS)/2_1_floorplan.odb,$(TOP_PLACE_INPUTS))

place-top: floorplan-top
	$(call orfs,wfc_top) place
	cp -p $(TOP_RESULTS)/3_place.odb $(TOP)/placed.odb

timing-top: place-top
	$(call orfs,wfc_top) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl \
		RUN_LOG_NAME_STEM=placed_timing STAGE_DB=3_place.odb MODE_SDC=$(CURDIR)/constraints/wfc_top/func.sdc

# the top's own nine chains, balanced against the partitions' 24 (each partition's six, as traced in its
# database, four times)
LANE_CHAIN_LENGTHS = $$(awk '$$1 == "chain" {print $$6}' $(VIEWS)/wfc_lane_chains.txt) \
	$$(awk '$$1 == "chain" {print $$6}' $(VIEWS)/wfc_lane_chains.txt) \
	$$(awk '$$1 == "chain" {print $$6}' $(VIEWS)/wfc_lane_chains.txt) \
	$$(awk '$$1 == "chain" {print $$6}' $(VIEWS)/wfc_lane_chains.txt)

# The top's clock stage counts each partition's insertion delay from the routed partition
# ($(VIEWS)/wfc_lane_clock.txt, and behind its lane clock gate $(VIEWS)/wfc_lane_gate_clock.txt), and is followed by a hold repair in each scan mode, one session a mode
# (flow/common/hold_mode.tcl), whose result the routing stage takes (4_cts.odb).
TOP_HOLD_MODES := shift capture
TOP_CTS_INPUTS = $(CTS_INPUTS) flow/common/hold_mode.tcl $(VIEWS)/wfc_lane_clock.txt $(VIEWS)/wfc_lane_gate_clock.txt \
	$(TOP_RESULTS)/3_place.odb
hold_session = $(call orfs,wfc_top) run RUN_SCRIPT=$(CURDIR)/flow/common/hold_mode.tcl RUN_LOG_NAME_STEM=4_2_hold_$(1) \
	HOLD_DB=4_1_cts.odb MODE_SDC=$(CURDIR)/constraints/wfc_top/$(1).sdc

cts-top: place-top $(VIEWS)/wfc_lane_clock.txt $(VIEWS)/wfc_lane_gate_clock.txt
	if $(call stale,$(TOP_RESULTS)/4_1_cts.odb,$(TOP_CTS_INPUTS)); then \
		$(call orfs,wfc_top) clean_cts clean_route clean_finish && \
		$(call orfs,wfc_top) cts && \
		$(foreach mode,$(TOP_HOLD_MODES),$(call hold_session,$(mode)) && ) \
		cp $(TOP_RESULTS)/4_1_cts.odb $(TOP_RESULTS)/4_cts.odb && \
		$(call stamp,$(TOP_RESULTS)/4_1_cts.odb,$(TOP_CTS_INPUTS)); \
	else $(call refresh,$(TOP)); $(call orfs,wfc_top) cts; fi

route-top: cts-top
	$(call refresh,$(TOP))
	$(call orfs,wfc_top) route

# the top's final database and GDS (with the partitions' GDS), and the supply feed points that signoff reads
final-top: route-top
	$(call refresh,$(TOP))
	$(call orfs,wfc_top) finish
	cp -p $(TOP_RESULTS)/6_final.odb $(TOP)/final.odb
	cp -p $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds

bump-sources:
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_OUT=signoff/wfc_top_sources.toml \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/bump_sources.tcl

check-floorplan-top: place-top
	CHECK_LEVEL=wfc_top CHECK_ODB=$(TOP)/placed.odb openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl
	test -s $(VIEWS)/wfc_lane_chains.txt
	CHAIN_ODB=$(TOP)/placed.odb CHAIN_COUNT=9 CHAIN_OFFSET=24 CHAIN_OTHER="$(LANE_CHAIN_LENGTHS)" \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/scan_chains.tcl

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
include signoff.mk
include dft.mk
include handoff.mk
