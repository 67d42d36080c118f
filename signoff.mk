# the sign-off run: make signoff

SIGNOFF_RUN := $(BUILD)/signoff-run
SIGNOFF_SUMMARY := $(BUILD)/signoff-summary.txt
SIGNOFF_LANE_STAGES := final-lane eco-lane
SIGNOFF_TOP_STAGES := final-top eco-top eco-fix-top eco-clock-top
SIGNOFF_JOBS := 8
SIGNOFF_FLAGS :=

SIGNOFF_STEPS := $(SIGNOFF_LANE_STAGES) $(SIGNOFF_TOP_STAGES) wfc_top_sources wfc_lane wfc_top own-checks

# a row of the summary: step, verdict and note; the own scripts' rows follow the steps
signoff_row = printf '%s\t%s\t%s\n' "$(1)" "$(2)" "$(3)" >> $(SIGNOFF_RUN)/$(or $(4),rows).txt

.PHONY: signoff signoff-lane-build signoff-top-build signoff-level signoff-sources signoff-own-dft signoff-own-rest

# The partition is built first. Its sign-off then runs beside the top's build, and the top's sign-off, which
# starts once the partition's has ended (its levels check reads the partition's run), beside the gate-level test
# (own-dft, which reads only the final netlists). Flat timing, the targets and the SRAM-pin DRC
# follow the top's sign-off, since they read its extracted parasitics and its report. A failed stage stops the
# build, and the steps after it are listed as not run. Only SIGNOFF PASS counts as a pass, so a level that is
# OPEN fails the run too.
signoff:
	rm -rf $(SIGNOFF_RUN) $(SIGNOFF_SUMMARY)
	mkdir -p $(SIGNOFF_RUN)
	-if $(MAKE) --no-print-directory signoff-lane-build; then \
		$(MAKE) --no-print-directory signoff-level LEVEL=wfc_lane & lane=$$!; \
		if $(MAKE) --no-print-directory signoff-top-build; then \
			$(MAKE) --no-print-directory signoff-sources; \
			wait $$lane; \
			$(MAKE) --no-print-directory signoff-own-dft & dft=$$!; \
			$(MAKE) --no-print-directory signoff-level LEVEL=wfc_top; \
			$(MAKE) --no-print-directory signoff-own-rest; \
			wait $$dft; \
			if [ "$$(cat $(SIGNOFF_RUN)/own-dft.status)" = 0 ] && [ "$$(cat $(SIGNOFF_RUN)/own-rest.status)" = 0 ]; then \
				$(call signoff_row,own-checks,PASS,); \
			else $(call signoff_row,own-checks,FAIL,own-dft.log and own-checks.log); fi; \
		fi; \
		wait $$lane; \
	fi
	@for step in $(SIGNOFF_STEPS); do \
		awk -F '\t' -v step=$$step '$$1 == step {found = 1} END {exit !found}' $(SIGNOFF_RUN)/rows.txt 2>/dev/null \
			|| $(call signoff_row,$$step,NOT-RUN,); \
	done
	@{ \
		printf '%-16s %-8s %s\n' step verdict note; \
		cat $(SIGNOFF_RUN)/rows.txt $(SIGNOFF_RUN)/own-rows.txt 2>/dev/null \
			| awk -F '\t' '{printf "%-16s %-8s %s\n", $$1, $$2, $$3; if ($$2 == "PASS") passed++; else failed++} \
				END {printf "signoff: %d passed, %d failed\n", passed, failed}'; \
	} > $(SIGNOFF_SUMMARY)
	@cat $(SIGNOFF_SUMMARY)
	@grep -q '^signoff: [0-9]* passed, 0 failed$$' $(SIGNOFF_SUMMARY)

# the digests of each stage's inputs decide where each level starts again
signoff_stages = for stage in $(1); do \
		echo "signoff: make $$stage, log $(SIGNOFF_RUN)/$$stage.log"; \
		if $(MAKE) --no-print-directory $$stage > $(SIGNOFF_RUN)/$$stage.log 2>&1; then \
			$(call signoff_row,$$stage,PASS,); \
		else \
			$(call signoff_row,$$stage,FAIL,$$stage.log); \
			tail -n 40 $(SIGNOFF_RUN)/$$stage.log; \
			exit 1; \
		fi; \
	done

signoff-lane-build:
	@$(call signoff_stages,$(SIGNOFF_LANE_STAGES))

signoff-top-build:
	@$(call signoff_stages,$(SIGNOFF_TOP_STAGES))
	touch $(SIGNOFF_RUN)/built

# The bump sources are written as make bump-sources writes them, but into the run's folder, and compared with
# the committed file that the top's configuration includes. A run never rewrites the committed file, so a
# signed-off result always rests on the checkout.
signoff-sources:
	@if ! BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_OUT=$(SIGNOFF_RUN)/wfc_top_sources.toml \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/bump_sources.tcl > $(SIGNOFF_RUN)/bump-sources.log 2>&1; then \
		$(call signoff_row,wfc_top_sources,FAIL,scripts/bump_sources.tcl failed (bump-sources.log)); \
	elif diff -u signoff/wfc_top_sources.toml $(SIGNOFF_RUN)/wfc_top_sources.toml >> $(SIGNOFF_RUN)/bump-sources.log; then \
		$(call signoff_row,wfc_top_sources,PASS,equal to the top's floorplan); \
	else \
		$(call signoff_row,wfc_top_sources,FAIL,differs from the top's floorplan (bump-sources.log)); \
	fi

# one level's full signoff run, into build/signoff/LEVEL
signoff-level:
	@echo "signoff: signoff run signoff/$(LEVEL).toml, log $(SIGNOFF_RUN)/$(LEVEL).log"
	@signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_RUN)/$(LEVEL).log 2>&1; \
	status=$$?; \
	verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_RUN)/$(LEVEL).log | tail -n 1); \
	if [ $$status -eq 0 ] && echo "$$verdict" | grep -q '^SIGNOFF PASS'; then \
		$(call signoff_row,$(LEVEL),PASS,$$verdict); \
	else \
		$(call signoff_row,$(LEVEL),FAIL,$${verdict:-no verdict} (exit $$status)); \
	fi

# The own checks (own-checks in own.mk) in two parts: the gate-level test on the final netlists, then flat timing,
# the targets and the SRAM-pin DRC. Make is started again for each, so that it finds the final netlists. Each
# script prints a line "NAME: PASS ..." or "NAME: FAIL ...", and the row own-checks covers a script that printed
# none; it is written when both parts have ended.
# a verdict may be printed with a comma after it ("chain_description: PASS, descriptions in ...")
comma := ,
own_rows = grep -E '^[A-Za-z_]+: (PASS|FAIL)' $(1) | while read -r name verdict note; do \
		$(call signoff_row,$${name%:},$${verdict%$(comma)},$$note,own-rows); \
	done

signoff-own-dft:
	@test -f $(SIGNOFF_RUN)/built
	@echo "signoff: make own-dft, log $(SIGNOFF_RUN)/own-dft.log"
	@$(MAKE) --no-print-directory own-dft > $(SIGNOFF_RUN)/own-dft.log 2>&1; \
	echo $$? > $(SIGNOFF_RUN)/own-dft.status; \
	$(call own_rows,$(SIGNOFF_RUN)/own-dft.log)

signoff-own-rest:
	@test -f $(SIGNOFF_RUN)/built
	@echo "signoff: flat timing, targets and SRAM-pin DRC, log $(SIGNOFF_RUN)/own-checks.log"
	@$(MAKE) --no-print-directory -k own-flat-timing own-targets own-drc-sram-pins > $(SIGNOFF_RUN)/own-checks.log 2>&1; \
	echo $$? > $(SIGNOFF_RUN)/own-rest.status; \
	$(call own_rows,$(SIGNOFF_RUN)/own-checks.log)
