# hand-off views of both levels for chip integration, from the final databases, each read back once

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS FF TT
HANDOFF_SPEF_CORNERS := SS FF
HANDOFF_FLAT := $(BUILD)/scripts/flat_timing
LANE_PARASITICS := $(BUILD)/signoff/wfc_lane/parasitics
TOP_PARASITICS := $(BUILD)/signoff/wfc_top/parasitics

handoff_openroad = openroad -no_init -no_splash -threads $(THREADS) -exit
handoff_sta = sta -no_init -no_splash -threads $(THREADS) -exit

HANDOFF_VIEWS := \
	$(HANDOFF)/gds/wfc_lane.gds $(HANDOFF)/gds/wfc_top.gds \
	$(HANDOFF)/lef/wfc_lane.lef $(HANDOFF)/lef/wfc_top.lef $(HANDOFF)/wfc_top_pins.rst \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/wfc_lane_$(corner).lib $(HANDOFF)/lib/wfc_lane_$(corner)_stitched.lib) \
	$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/wfc_top_$(mode)_$(corner).lib)) \
	$(foreach level,wfc_lane wfc_top,$(HANDOFF)/verilog/$(level).v $(HANDOFF)/verilog/$(level)_physical.v) \
	$(foreach level,wfc_lane wfc_top,$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF)/spef/$(level)_$(corner).spef)) \
	$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF)/spef/wfc_top_$(corner)_stitched.spef) \
	$(foreach level,wfc_lane wfc_top,$(foreach mode,$(MODES),$(HANDOFF)/sdc/$(level)/$(mode).sdc))

.PHONY: handoff handoff-views handoff-check

handoff: handoff-check

handoff-views: $(HANDOFF_VIEWS)
	cd $(HANDOFF) && find . -type f -not -path './reports/*' -not -name manifest.txt | sort | xargs sha1sum > manifest.txt
	ls -l --time-style=+%F.%T $(LANE)/final.odb $(TOP)/final.odb | awk '{print "source", $$7, $$6}' >> $(HANDOFF)/manifest.txt

# GDS: the top's, which the flow streams with the partition's GDS merged, and the partition's

$(HANDOFF)/gds/wfc_top.gds $(HANDOFF)/gds/wfc_lane.gds &: $(LANE)/final.gds $(TOP)/final.gds scripts/handoff_gds.py
	mkdir -p $(HANDOFF)/gds
	$(PYTHON_EXE) scripts/handoff_gds.py build $(LANE)/final.gds $(TOP)/final.gds $(HANDOFF)/gds

# partition: the abstract and timing views that the flow writes for the top (flow/common/abstract.tcl)

$(HANDOFF)/lef/wfc_lane.lef: $(VIEWS)/wfc_lane.lef
	mkdir -p $(@D)
	cp -p $< $@

define lane_liberty
$(HANDOFF)/lib/wfc_lane_$(1).lib: $(VIEWS)/wfc_lane.lef
	mkdir -p $$(@D)
	cp -p $(VIEWS)/wfc_lane_$(2).lib $$@
endef
$(eval $(call lane_liberty,SS,slow))
$(eval $(call lane_liberty,FF,fast))
$(eval $(call lane_liberty,TT,typical))
# the partition's views for stitched timing, which count each data arc from the first cell inside its port
$(eval $(call lane_liberty,SS_stitched,slow_stitched))
$(eval $(call lane_liberty,FF_stitched,fast_stitched))
$(eval $(call lane_liberty,TT_stitched,typical_stitched))

# the top's SPEF with the partition's port wires stitched into its nets, for timing with the stitched views
$(HANDOFF)/spef/wfc_top_%_stitched.spef: $(HANDOFF)/spef/wfc_top_%.spef $(HANDOFF)/spef/wfc_lane_%.spef scripts/stitch_spef.py
	mkdir -p $(HANDOFF)/reports
	python3 scripts/stitch_spef.py $(word 1,$^) $(word 2,$^) $@ --skip none > $(HANDOFF)/reports/stitch_$*.log 2>&1 \
		|| { cat $(HANDOFF)/reports/stitch_$*.log; rm -f $@; exit 1; }
	cat $(HANDOFF)/reports/stitch_$*.log

# netlists with and without physical cells, and the top's block LEF with the L outline and its pin table;
# the netlist without physical cells is written as the flow writes 6_final.v, from the same database

$(HANDOFF)/verilog/wfc_top.v $(HANDOFF)/verilog/wfc_top_physical.v $(HANDOFF)/reports/wfc_top_macros.txt \
		$(HANDOFF)/lef/wfc_top.lef $(HANDOFF)/wfc_top_pins.rst &: $(TOP)/final.odb scripts/handoff_layout.tcl
	mkdir -p $(HANDOFF)/reports
	HANDOFF_LEVEL=wfc_top HANDOFF_ODB=$(TOP)/final.odb HANDOFF_DIR=$(HANDOFF) \
		$(handoff_openroad) scripts/handoff_layout.tcl > $(HANDOFF)/reports/layout_wfc_top.log 2>&1 \
		|| { tail -5 $(HANDOFF)/reports/layout_wfc_top.log; exit 1; }

$(HANDOFF)/verilog/wfc_lane.v $(HANDOFF)/verilog/wfc_lane_physical.v $(HANDOFF)/reports/wfc_lane_macros.txt &: \
		$(LANE)/final.odb scripts/handoff_layout.tcl
	mkdir -p $(HANDOFF)/reports
	HANDOFF_LEVEL=wfc_lane HANDOFF_ODB=$(LANE)/final.odb HANDOFF_DIR=$(HANDOFF) \
		$(handoff_openroad) scripts/handoff_layout.tcl > $(HANDOFF)/reports/layout_wfc_lane.log 2>&1 \
		|| { tail -5 $(HANDOFF)/reports/layout_wfc_lane.log; exit 1; }

# top timing views, one session for each mode and corner, since a session with several corners gives the
# fast view the slow delays

define top_liberty
$(HANDOFF)/lib/wfc_top_$(1)_$(2).lib: $(TOP)/final.odb $(TOP_PARASITICS)/$(2).spef $(HANDOFF)/lib/wfc_lane_$(2).lib \
		constraints/wfc_top/$(1).sdc scripts/handoff_liberty.tcl
	mkdir -p $(HANDOFF)/reports
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LANE_LIB=$(HANDOFF)/lib/wfc_lane_$(2).lib \
		HANDOFF_SPEF=$(TOP_PARASITICS)/$(2).spef HANDOFF_OUT=$$@ \
		$(handoff_openroad) scripts/handoff_liberty.tcl > $(HANDOFF)/reports/liberty_$(1)_$(2).log 2>&1 \
		|| { tail -5 $(HANDOFF)/reports/liberty_$(1)_$(2).log; exit 1; }
	mv $(HANDOFF)/lib/wfc_top_$(1)_$(2).sdc $(HANDOFF)/reports/
endef
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_liberty,$(mode),$(corner)))))

# Parasitics and constraints as sign-off read them. The flow dates its kept databases anew before each
# stage, so whether signoff's parasitics belong to the final database is judged by the read-back, which
# finds every loaded net of the netlist in them.

$(HANDOFF)/spef/wfc_lane_%.spef: $(LANE_PARASITICS)/%.spef
	mkdir -p $(@D)
	cp -p $< $@

$(HANDOFF)/spef/wfc_top_%.spef: $(TOP_PARASITICS)/%.spef
	mkdir -p $(@D)
	cp -p $< $@

$(HANDOFF)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp -p $< $@

# read-backs: every one runs, and the target fails if any failed or could not run

HANDOFF_TOP_TIMING := func:SS func:FF mbist:SS mbist:FF shift:SS capture:FF \
	func:SS:stitched func:FF:stitched mbist:SS:stitched mbist:FF:stitched
HANDOFF_LANE_TIMING := func:SS shift:FF capture:SS mbist:FF
# the partition's views against its netlist, each corner with the clock gate and the gate's input slew that the
# view was written with
HANDOFF_LANE_VIEWS := SS:$(word 1,$(VIEW_GATE_SLEWS)) FF:$(word 3,$(VIEW_GATE_SLEWS)) \
	SS_stitched:$(word 1,$(VIEW_GATE_SLEWS)) FF_stitched:$(word 3,$(VIEW_GATE_SLEWS))
handoff_lane_view = VIEW_CORNER=$(subst _stitched,,$(word 1,$(subst :, ,$(1)))) VIEW_GATE_SLEW=$(word 2,$(subst :, ,$(1))) \
	VIEW_LOAD=10 VIEW_CLOCK_DRIVER=$(VIEW_CLOCK_DRIVER) \
	VIEW_PORT_WIRES=$(if $(findstring _stitched,$(1)),stitch,lumped) \
	VIEW_LIB=$(HANDOFF)/lib/wfc_lane_$(word 1,$(subst :, ,$(1))).lib VIEW_NETLIST=$(HANDOFF)/verilog/wfc_lane.v \
	VIEW_SPEF=$(HANDOFF)/spef/wfc_lane_$(subst _stitched,,$(word 1,$(subst :, ,$(1)))).spef \
	VIEW_REPORT=$(HANDOFF)/reports/lane_view_$(word 1,$(subst :, ,$(1))).txt \
	$(handoff_sta) scripts/lane_view_timing.tcl > $(HANDOFF)/reports/lane_view_$(word 1,$(subst :, ,$(1))).log 2>&1
handoff_timing = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(word 1,$(subst :, ,$(2))) HANDOFF_CORNER=$(word 2,$(subst :, ,$(2))) \
	HANDOFF_DIR=$(HANDOFF) FLAT_DIR=$(HANDOFF_FLAT) HANDOFF_STITCHED=$(if $(word 3,$(subst :, ,$(2))),1,0) \
	$(handoff_sta) scripts/handoff_check_timing.tcl > $(HANDOFF)/reports/timing_$(1)_$(subst :,_,$(2)).log 2>&1
handoff_result = tail -n $(2) $(HANDOFF)/reports/$(1).log | grep -v '^Warning'

handoff-check: handoff-views
	mkdir -p $(HANDOFF)/reports
	status=0; \
	$(PYTHON_EXE) scripts/handoff_gds.py check $(HANDOFF) > $(HANDOFF)/reports/gds.log 2>&1 || status=1; \
	$(call handoff_result,gds,6); \
	for level in wfc_lane wfc_top; do \
		HANDOFF_LEVEL=$$level HANDOFF_ODB=$(BUILD)/$$level/final.odb HANDOFF_LEF=$(HANDOFF)/lef/$$level.lef \
			$(handoff_openroad) scripts/handoff_check_lef.tcl > $(HANDOFF)/reports/lef_$$level.log 2>&1 || status=1; \
		$(call handoff_result,lef_$$level,2); \
		HANDOFF_LEVEL=$$level HANDOFF_DIR=$(HANDOFF) \
			$(handoff_openroad) scripts/handoff_check_netlist.tcl > $(HANDOFF)/reports/netlist_$$level.log 2>&1 || status=1; \
		$(call handoff_result,netlist_$$level,2); \
	done; \
	CHECK_ODB=$(TOP)/final.odb CLOCK_BLOCKS=wfc_lane PORT_BUFFER_SKIP=test_mode \
		$(handoff_openroad) scripts/check_port_buffers.tcl > $(HANDOFF)/reports/port_buffers.log 2>&1 || status=1; \
	$(call handoff_result,port_buffers,2); \
	HANDOFF_DIR=$(HANDOFF) HANDOFF_LIBS="$(filter %.lib,$(HANDOFF_VIEWS))" \
		$(handoff_sta) scripts/handoff_check_liberty.tcl > $(HANDOFF)/reports/liberty.log 2>&1 || status=1; \
	$(call handoff_result,liberty,1); \
	$(foreach run,$(HANDOFF_LANE_VIEWS),{ $(call handoff_lane_view,$(run)) || status=1; }; \
		$(call handoff_result,lane_view_$(word 1,$(subst :, ,$(run))),1);) \
	$(foreach run,$(HANDOFF_LANE_TIMING),{ $(call handoff_timing,wfc_lane,$(run)) || status=1; }; \
		$(call handoff_result,timing_wfc_lane_$(subst :,_,$(run)),2);) \
	$(foreach run,$(HANDOFF_TOP_TIMING),{ $(call handoff_timing,wfc_top,$(run)) || status=1; }; \
		$(call handoff_result,timing_wfc_top_$(subst :,_,$(run)),10);) \
	if [ $$status -ne 0 ]; then echo "handoff: FAIL, see $(HANDOFF)/reports"; fi; \
	exit $$status
