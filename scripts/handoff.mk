# Hand-off views, committed slice abstract and power figures

HANDOFF_OUT ?= $(BUILD)
HANDOFF     = $(HANDOFF_OUT)/handoff
TOP_VIEWS   = $(HANDOFF_OUT)/$(TOP)/views
POWER       = $(HANDOFF_OUT)/power
MODES       = func shift

.PHONY: handoff views-top views-commit power

# Top views
# Written as the slice's are: one session for each corner, from an SDC without the drivers
views-top: S = $(TOP_VIEWS)
views-top: final-top views-slice
	$(call stage,$(S)/.sha,$(BUILD)/$(TOP)/final/$(TOP).odb $(BUILD)/$(TOP)/final/$(TOP).spef $(SLICE_LEF) $(SLICE_LIBS) $(call sdc_of,$(TOP)) $(FLOW_COMMON) flow/$(TOP).tcl scripts/handoff_views.tcl,$(TOP) $(VIEW_CORNERS),\
	  for corner in $(VIEW_CORNERS); do \
	    echo "$(S): $$corner views"; \
	    $(TOP_ENV) STAGE_DIR=$(S) IN_DB=$(BUILD)/$(TOP)/final/$(TOP).odb SPEF=$(BUILD)/$(TOP)/final/$(TOP).spef \
	      SIGNOFF_MODE=func SDC_SKIP_DRIVERS=1 CORNER=$$corner VIEWS=abstract \
	      $(PNR_RUN) scripts/handoff_views.tcl > $(S)/views_$$corner.log 2>&1 || exit 1; \
	  done)

# Constraints of each mode, as read on the final layout of each level
handoff_sdc = for mode in $(MODES); do \
	  echo "$(HANDOFF)/$(1): $$mode constraints"; \
	  $(2) STAGE_DIR=$(HANDOFF)/$(1) IN_DB=$(BUILD)/$(1)/final/$(1).odb SPEF=$(BUILD)/$(1)/final/$(1).spef \
	    SIGNOFF_MODE=$$mode CORNER=slow VIEWS=sdc \
	    $(PNR_RUN) scripts/handoff_views.tcl > $(HANDOFF)/$(1)/sdc_$$mode.log 2>&1 || exit 1; \
	done

# Timing and clock reports of the final layout at every corner, for the latency and skew that the
# integration notes give
handoff_reports = mkdir -p $(HANDOFF)/$(1)/reports && \
	for corner in $(VIEW_CORNERS); do \
	  echo "$(HANDOFF)/$(1): func reports at $$corner"; \
	  $(2) IN_DB=$(BUILD)/$(1)/final/$(1).odb STAGE_DIR=$(HANDOFF)/$(1)/reports SIGNOFF_MODE=func CORNER=$$corner \
	    PARASITICS=$(BUILD)/$(1)/final/$(1).spef CLOCK_TREE_BUILT=1 \
	    $(PNR_RUN) flow/report.tcl > $(HANDOFF)/$(1)/reports/report_func_$$corner.log 2>&1 || exit 1; \
	done

# Hand-off folder of each level, with a manifest
handoff: gds-slice gds-top views-slice views-top
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/$(SLICE) $(HANDOFF)/$(TOP)
	@start=$$(date +%s); \
	$(call handoff_sdc,$(SLICE),$(SLICE_ENV)) && \
	$(call handoff_sdc,$(TOP),$(TOP_ENV)) && \
	$(call handoff_reports,$(SLICE),$(SLICE_ENV)) && \
	$(call handoff_reports,$(TOP),$(TOP_ENV)) && \
	python3 scripts/handoff.py --out $(HANDOFF) \
	  --level $(SLICE) --gds $(SLICE_GDS) --lef $(SLICE_LEF) \
	    --lib slow=$(SLICE_VIEWS)/$(SLICE)_slow.lib --lib typical=$(SLICE_VIEWS)/$(SLICE)_typical.lib \
	    --lib fast=$(SLICE_VIEWS)/$(SLICE)_fast.lib \
	    --netlist $(BUILD)/$(SLICE)/final/$(SLICE).v --spef $(BUILD)/$(SLICE)/final/$(SLICE).spef \
	    --def $(BUILD)/$(SLICE)/final/$(SLICE).def --macros "$(SRAMS)" \
	  --level $(TOP) --gds $(BUILD)/$(TOP)/final/$(TOP).gds --lef $(TOP_VIEWS)/$(TOP).lef \
	    --lib slow=$(TOP_VIEWS)/$(TOP)_slow.lib --lib typical=$(TOP_VIEWS)/$(TOP)_typical.lib \
	    --lib fast=$(TOP_VIEWS)/$(TOP)_fast.lib \
	    --netlist $(BUILD)/$(TOP)/final/$(TOP).v --spef $(BUILD)/$(TOP)/final/$(TOP).spef \
	    --def $(BUILD)/$(TOP)/final/$(TOP).def --macros "$(SRAMS) $(SLICE)" \
	  --modes "$(MODES)" --platform $(PLATFORM_DIR) && \
	echo "handoff: $$(( $$(date +%s) - start )) s, manifest $(HANDOFF)/MANIFEST.txt"

# Committed slice abstract
# The copies under views/ must equal the built ones, which sign-off holds them to; run this after each
# slice run that changes the views, and commit the result
COMMITTED_VIEWS = views/$(SLICE)
views-commit: views-slice
	python3 scripts/handoff.py --commit $(COMMITTED_VIEWS) --lef $(SLICE_LEF) \
	  --lib slow=$(SLICE_VIEWS)/$(SLICE)_slow.lib --lib typical=$(SLICE_VIEWS)/$(SLICE)_typical.lib \
	  --lib fast=$(SLICE_VIEWS)/$(SLICE)_fast.lib

# Power of both levels on the final netlists, with the own gating and SRAM-enable checks beside it.
# A ratio over its limit fails the target, but only after every figure has been written.
power:
	@mkdir -p $(POWER)
	@date +%s > $(POWER)/start
	@status=0; \
	python3 scripts/power --build $(BUILD) --sim "$(SIM_RUN)" --work $(POWER)/work --threads $(THREADS) \
	  --out $(POWER)/power.txt || status=$$?; \
	echo $$status > $(POWER)/status; \
	[ $$status -le 1 ]
	@$(MAKE) --no-print-directory CHECKS=$(POWER)/checks CHECK_WORK=$(POWER)/checks/work check-gating check-sram-idle
	@cat $(POWER)/power.txt
	@grep -h '^FIGURE ' $(POWER)/checks/check-gating.txt $(POWER)/checks/check-sram-idle.txt
	@echo "power: $$(( $$(date +%s) - $$(cat $(POWER)/start) )) s, report $(POWER)/power.txt"
	@if [ "$$(cat $(POWER)/status)" = 1 ]; then echo "power: a ratio is over its limit"; exit 1; fi
