# the test command of the repository: make ci

CI_OUT := $(BUILD)/ci

# The parts run side by side, each with its own cores, 15 in all at any time: the unit benches 1, each level's
# function checks 4, and the flow 6. The flow gives the partition's placement 6, then the top's synthesis 4 beside
# the partition's early check 2, and last the top's early check 2 and the floorplan check 2. The flow parts run
# their targets in a make of their own with -j1, because ORFS and the stage digests of a level must never run
# twice at once in the same folder.
CI_PARTS := units function-lane function-top place synth-top early-lane early-top floorplan
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_FUNCTION_JOBS := 4
CI_PLACE_THREADS := 6
CI_SYNTH_THREADS := 4
CI_CHECK_JOBS := 2

ci_make = $(MAKE) --no-print-directory --no-keep-going --output-sync=none -j1

# each part writes its own log, which is printed whole when the part fails
ci_part = @mkdir -p $(CI_OUT); \
	start=$$(date +%s); \
	if ( $(2) ) > $(CI_OUT)/$(1).log 2>&1; then \
		echo "$(1) PASS $$(( $$(date +%s) - start ))" >> $(CI_OUT)/parts.txt; \
		echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s"; \
	else \
		echo "$(1) FAIL $$(( $$(date +%s) - start ))" >> $(CI_OUT)/parts.txt; \
		echo "ci: $(1) failed in $$(( $$(date +%s) - start )) s, log $(CI_OUT)/$(1).log:"; \
		cat $(CI_OUT)/$(1).log; \
		echo "ci: $(1) FAILED"; \
		exit 1; \
	fi

.PHONY: ci ci-parts ci-units ci-function ci-function-lane ci-function-top ci-flow-place ci-flow-synth-top
.PHONY: ci-early ci-early-lane ci-early-top ci-floorplan

# Every part runs to its end (-k), and a part that fails stops only the parts that need its results. The list
# that closes the run counts a part that could not start as failed.
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/*.log $(CI_OUT)/parts.txt
	@echo "ci: $(words $(CI_PARTS)) parts, logs in $(CI_OUT)"
	@status=0; \
	$(MAKE) --no-print-directory -k -j8 --output-sync=target ci-parts || status=1; \
	passed=0; failed=0; \
	for part in $(CI_PARTS); do \
		line=$$(grep "^$$part " $(CI_OUT)/parts.txt 2>/dev/null || echo "$$part NOT-RUN"); \
		set -- $$line; \
		printf '%-14s %-8s %s\n' "$$1" "$$2" "$${3:+$$3 s}"; \
		if [ "$$2" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); status=1; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	exit $$status

ci-parts: ci-units ci-function ci-early ci-floorplan

ci-units:
	$(call ci_part,units,python3 model/test_model.py && bash tests/lane/run.sh && bash tests/stream/run.sh \
		&& bash tests/ctrl/run.sh && bash tests/chains/run.sh && bash scripts/xcheck.sh)

ci-function: ci-function-lane ci-function-top

ci-function-lane:
	$(call ci_part,function-lane,signoff run signoff/wfc_lane.toml --only $(CI_FUNCTION_CHECKS) \
		-j $(CI_FUNCTION_JOBS) --out $(CI_OUT)/lane)

ci-function-top:
	$(call ci_part,function-top,signoff run signoff/wfc_top.toml --only $(CI_FUNCTION_CHECKS) \
		-j $(CI_FUNCTION_JOBS) --out $(CI_OUT)/top)

# the partition to global placement with its constraint checks, then its placement, views and the top's synthesis
ci-flow-place:
	$(call ci_part,place,$(ci_make) ci-place THREADS=$(CI_PLACE_THREADS))

ci-flow-synth-top: ci-flow-place
	$(call ci_part,synth-top,$(ci_make) synth-top THREADS=$(CI_SYNTH_THREADS))

# the partition on its globally placed database, the top on its synthesised netlist
ci-early: ci-early-lane ci-early-top

ci-early-lane: ci-flow-place
	$(call ci_part,early-lane,signoff run signoff/wfc_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb \
		-j $(CI_CHECK_JOBS) --out $(CI_OUT)/lane-early)

ci-early-top: ci-flow-synth-top
	$(call ci_part,early-top,signoff run signoff/wfc_top.toml --early $(TOP)/synth.v \
		-j $(CI_CHECK_JOBS) --out $(CI_OUT)/top-early)

# after the top's synthesis, whose make of place-lane must not run beside this one
ci-floorplan: ci-flow-synth-top
	$(call ci_part,floorplan,$(ci_make) check-floorplan-lane THREADS=$(CI_CHECK_JOBS))

# layout pictures of the final levels (else the placed ones), committed under doc/images
.PHONY: images images-placed
images:
	IMAGE_DB=$(or $(wildcard $(TOP)/final.odb),$(TOP)/placed.odb) IMAGE_FILE=doc/images/wfc_top_final.png IMAGE_RESOLUTION=0.4 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash scripts/layout_image.tcl
	IMAGE_DB=$(or $(wildcard $(LANE)/final.odb),$(LANE)/placed.odb) IMAGE_FILE=doc/images/wfc_lane_final.png IMAGE_RESOLUTION=0.2 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash scripts/layout_image.tcl

images-placed:
	IMAGE_DB=$(TOP)/placed.odb IMAGE_FILE=doc/images/wfc_top_placed.png IMAGE_RESOLUTION=0.4 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash scripts/layout_image.tcl
	IMAGE_DB=$(LANE)/placed.odb IMAGE_FILE=doc/images/wfc_lane_placed.png IMAGE_RESOLUTION=0.2 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash scripts/layout_image.tcl
