# Chitral-PTW implementation flow

include tools/flow.mk
include tools/eqcheck.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/results.mk
include scripts/handoff.mk
include scripts/drc.mk

SHELL := /bin/bash
.DEFAULT_GOAL := all

SLICE := ptw_slice
TOP   := chitral_ptw
BUILD := build
MODE  ?= func

# Stage that routes each level last
ROUTED = route

# Platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
VTS           = LVT RVT SLVT
corner_libs   = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SRAMS         = fakeram_256x128 fakeram7_128x64
CELL_GDS      = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH  = $(PLATFORM_DIR)/KLayout/asap7.lyt

# The kit's SRAMs have no layout
GDS_ALLOW_EMPTY = fakeram.*

# GDS merge and pictures
KLAYOUT     ?= klayout
IMAGE_WIDTH ?= 1200

export PLATFORM_DIR
export TECH_LEF   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export LIBS_SLOW  = $(call corner_libs,SS)
export LIBS_SS    = $(LIBS_SLOW)
export LIBS_TT    = $(call corner_libs,TT)
export LIBS_FF    = $(call corner_libs,FF)
export DONT_USE_CELLS CLOCK_GATE_CELL SYNTH_EFFORT THREADS SDC_HELPER_DIR
export SIGNOFF_MODE = $(MODE)
export FLOW_DIR   = $(CURDIR)/flow

# Constraints of each level; SIGNOFF_MODE picks the mode in them
sdc_of = constraints/$(1).sdc

# RTL, as the design descriptions list it; units that neither lists yet are added
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
LISTED_RTL   = $(call design_files,$(TOP))
UNLISTED_RTL = $(filter-out $(LISTED_RTL),$(wildcard rtl/*.sv))
SLICE_RTL   ?= $(call design_files,$(SLICE)) $(UNLISTED_RTL)
TOP_RTL     ?= $(LISTED_RTL) $(UNLISTED_RTL)

# Macros of each level: the SRAMs in the slice, the slice's views at the top
SRAM_LEFS  = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
SRAM_LIBS  = $(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib)
SLICE_VIEWS = $(BUILD)/$(SLICE)/views
SLICE_LEF  = $(SLICE_VIEWS)/$(SLICE).lef
SLICE_LIB  = $(SLICE_VIEWS)/$(SLICE)_slow.lib
SLICE_LIBS = $(foreach corner,slow typical fast,$(SLICE_VIEWS)/$(SLICE)_$(corner).lib)
SLICE_GDS  = $(BUILD)/$(SLICE)/final/$(SLICE).gds
TOP_MACRO_LEFS = $(SRAM_LEFS) $(SLICE_LEF)
TOP_MACRO_LIBS = $(SRAM_LIBS) $(SLICE_LIB)

SLICE_ENV = DESIGN=$(SLICE) SDC_FILE=$(call sdc_of,$(SLICE)) MACRO_LEFS="$(SRAM_LEFS)" MACRO_LIBS_SLOW="$(SRAM_LIBS)"
TOP_ENV   = DESIGN=$(TOP) SDC_FILE=$(call sdc_of,$(TOP)) MACRO_LEFS="$(TOP_MACRO_LEFS)" \
            MACRO_LIBS_SLOW="$(SRAM_LIBS) $(SLICE_VIEWS)/$(SLICE)_slow.lib" \
            MACRO_LIBS_TYPICAL="$(SRAM_LIBS) $(SLICE_VIEWS)/$(SLICE)_typical.lib" \
            MACRO_LIBS_FAST="$(SRAM_LIBS) $(SLICE_VIEWS)/$(SLICE)_fast.lib"

# Corners that the repairs see, and those of the reports
REPAIR_CORNERS = slow fast
REPORT_CORNERS = slow fast

# Run a stage when the digest of its inputs and settings differs from its stamp
# $(1) stamp, $(2) input files, $(3) settings, $(4) command
define stage
	@mkdir -p $(dir $(1))
	@digest=$$( set -o pipefail; { sha256sum $(2) | cut -c1-64 && printf '%s\n' '$(3)'; } | sha256sum | cut -c1-64 ) || \
	  { echo "$(1): an input is missing"; exit 1; }; \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$digest" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(1); \
	  echo "$(1): running"; \
	  start=$$(date +%s); \
	  ( $(4) ) || exit 1; \
	  echo "$$(( $$(date +%s) - start )) s" > $(dir $(1))runtime$(subst .sha,,$(notdir $(1))).txt; \
	  echo $$digest > $(1); \
	fi
endef

# Report both modes of a saved stage, one session for each corner
# $(1) level environment, $(2) database, $(3) stage folder, $(4) wires, $(5) 1 behind the tree, $(6) corners
define reports
for mode in func shift; do \
	  for corner in $(6); do \
	    echo "$(3): reporting $$mode at $$corner"; \
	    $(1) IN_DB=$(2) STAGE_DIR=$(3) SIGNOFF_MODE=$$mode CORNER=$$corner PARASITICS=$(4) CLOCK_TREE_BUILT=$(5) \
	      $(PNR_RUN) flow/report.tcl > $(3)/report_$${mode}_$${corner}.log 2>&1 || exit 1; \
	  done; \
	done
endef

# Take out the routed repair's hold buffers that each corner alone does not need: list them at the slow
# corner, remove them at the fast one. $(1) level environment, $(2) stage folder, $(3) design
define hold_trim
$(1) STAGE_DIR=$(2) IN_DB=$(2)/$(3).odb PARASITICS=$(2)/$(3).spef CORNER=slow TRIM_STEP=list \
	    $(PNR_RUN) flow/hold_trim.tcl > $(2)/hold_trim_list.log 2>&1 && \
	  $(1) STAGE_DIR=$(2) IN_DB=$(2)/$(3).odb PARASITICS=$(2)/$(3).spef CORNER=fast TRIM_STEP=remove \
	    $(PNR_RUN) flow/hold_trim.tcl > $(2)/hold_trim.log 2>&1
endef

FLOW_COMMON  = tools/flow.mk tools/hooks.tcl flow/read.tcl
REPORT_FILES = flow/report.tcl flow/clock_report.tcl

.PHONY: all ci signoff bumps-top clean model slice top
.PHONY: synth-slice floorplan-slice place-slice cts-slice groute-slice route-slice final-slice views-slice gds-slice picture-slice
.PHONY: synth-top floorplan-top place-top cts-top groute-top route-top final-top gds-top picture-top
.PHONY: check-floorplan-slice check-floorplan-top check-floorplan-bad early-slice early-top

all: slice top
slice: gds-slice views-slice picture-slice check-floorplan-slice
top: gds-top picture-top bumps-top check-floorplan-top

# Slice
# The spine's read-request ready reaches the slice late, so the channel registers that it loads keep their multiplexers
SLICE_UNGATED = u_walkers.u_first_channel.out_* u_walkers.u_cont_channel.out_*

synth-slice: S = $(BUILD)/$(SLICE)/synth
synth-slice:
	$(call stage,$(S)/.sha,$(SLICE_RTL) $(call sdc_of,$(SLICE)) tools/synth.tcl tools/flow.mk,$(SLICE) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(LIBS_SLOW) $(SLICE_UNGATED),\
	  DESIGN=$(SLICE) SYNTH_DIR=$(S) BLACKBOXES= SIGNOFF_MODE=func SDC_FILE=$(call sdc_of,$(SLICE)) UNGATED_REGISTERS="$(SLICE_UNGATED)" \
	  RTL_FILES="$(SLICE_RTL)" MACRO_LIBS_SLOW="$(SRAM_LIBS)" \
	  $(SYNTH_RUN) > $(S)/synth.log 2>&1 && \
	  NETLIST=$(S)/$(SLICE).v DESIGN=$(SLICE) OUT=$(S)/counts.rpt MACRO_LEFS="$(SRAM_LEFS)" \
	    $(PNR_RUN) flow/counts.tcl > $(S)/counts.log 2>&1)

floorplan-slice: S = $(BUILD)/$(SLICE)/floorplan
floorplan-slice: synth-slice
	$(call stage,$(S)/.sha,$(BUILD)/$(SLICE)/synth/$(SLICE).v $(call sdc_of,$(SLICE)) $(FLOW_COMMON) flow/$(SLICE).tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl,$(SLICE),\
	  $(SLICE_ENV) STAGE_DIR=$(S) NETLIST=$(BUILD)/$(SLICE)/synth/$(SLICE).v \
	  $(PNR_RUN) flow/floorplan.tcl > $(S)/floorplan.log 2>&1)

place-slice: S = $(BUILD)/$(SLICE)/place
place-slice: floorplan-slice
	$(call stage,$(S)/.sha,$(BUILD)/$(SLICE)/floorplan/$(SLICE).def $(call sdc_of,$(SLICE)) $(FLOW_COMMON) flow/$(SLICE).tcl flow/place.tcl flow/scan_stitch.tcl $(REPORT_FILES),$(SLICE),\
	  $(SLICE_ENV) STAGE_DIR=$(S) IN_DB=$(BUILD)/$(SLICE)/floorplan/$(SLICE).odb \
	  $(PNR_RUN) flow/place.tcl > $(S)/place.log 2>&1 && \
	  $(call reports,$(SLICE_ENV),$(S)/$(SLICE).odb,$(S),placement,0,slow))

cts-slice: S = $(BUILD)/$(SLICE)/cts
cts-slice: place-slice
	$(call stage,$(S)/.sha,$(BUILD)/$(SLICE)/place/$(SLICE).def $(call sdc_of,$(SLICE)) $(FLOW_COMMON) flow/$(SLICE).tcl flow/cts.tcl $(REPORT_FILES),$(SLICE) $(REPAIR_CORNERS),\
	  $(SLICE_ENV) STAGE_DIR=$(S) IN_DB=$(BUILD)/$(SLICE)/place/$(SLICE).odb TIMING_CORNERS="$(REPAIR_CORNERS)" \
	  $(PNR_RUN) flow/cts.tcl > $(S)/cts.log 2>&1 && \
	  $(call reports,$(SLICE_ENV),$(S)/$(SLICE).odb,$(S),placement,1,$(REPORT_CORNERS)))

groute-slice: S = $(BUILD)/$(SLICE)/groute
groute-slice: cts-slice
	$(call stage,$(S)/.sha,$(BUILD)/$(SLICE)/cts/$(SLICE).def $(call sdc_of,$(SLICE)) $(FLOW_COMMON) flow/$(SLICE).tcl flow/global_route.tcl $(REPORT_FILES),$(SLICE) $(REPAIR_CORNERS),\
	  $(SLICE_ENV) STAGE_DIR=$(S) IN_DB=$(BUILD)/$(SLICE)/cts/$(SLICE).odb TIMING_CORNERS="$(REPAIR_CORNERS)" \
	  $(PNR_RUN) flow/global_route.tcl > $(S)/groute.log 2>&1 && \
	  $(call reports,$(SLICE_ENV),$(S)/$(SLICE).odb,$(S),global_routing,1,$(REPORT_CORNERS)))

route-slice: S = $(BUILD)/$(SLICE)/route
route-slice: groute-slice
	$(call stage,$(S)/.sha,$(BUILD)/$(SLICE)/groute/$(SLICE).def $(call sdc_of,$(SLICE)) $(FLOW_COMMON) flow/$(SLICE).tcl flow/detail_route.tcl flow/hold_trim.tcl $(REPORT_FILES),$(SLICE) $(REPORT_CORNERS),\
	  $(SLICE_ENV) STAGE_DIR=$(S) IN_DB=$(BUILD)/$(SLICE)/groute/$(SLICE).odb TIMING_CORNERS="$(REPAIR_CORNERS)" \
	  $(PNR_RUN) flow/detail_route.tcl > $(S)/route.log 2>&1 && \
	  $(call hold_trim,$(SLICE_ENV),$(S),$(SLICE)) && \
	  $(call reports,$(SLICE_ENV),$(S)/$(SLICE).odb,$(S),$(S)/$(SLICE).spef,1,$(REPORT_CORNERS)))

final-slice: S = $(BUILD)/$(SLICE)/final
final-slice: $(ROUTED)-slice
	$(call stage,$(S)/.sha,$(BUILD)/$(SLICE)/$(ROUTED)/$(SLICE).def $(call sdc_of,$(SLICE)) $(FLOW_COMMON) flow/$(SLICE).tcl flow/final.tcl $(REPORT_FILES),$(SLICE) $(REPORT_CORNERS),\
	  $(SLICE_ENV) STAGE_DIR=$(S) IN_DB=$(BUILD)/$(SLICE)/$(ROUTED)/$(SLICE).odb \
	  $(PNR_RUN) flow/final.tcl > $(S)/final.log 2>&1 && \
	  $(call reports,$(SLICE_ENV),$(S)/$(SLICE).odb,$(S),$(S)/$(SLICE).spef,1,$(REPORT_CORNERS)))

# One session for each corner, so no view takes another corner's delays. The abstract's obstructions
# then cover each layer whole, outside the pin band (pin depth and the band kept free of M4 and M6)
# and the M6 supply pins, since a million detailed shapes a slice stalled the top's routing checks.
# The shapes that the GDS draws beyond the outline are added. The GDS's digest changes with its time
# stamp, so the stage hashes the DEF and the merge script that make it.
VIEW_CORNERS = slow typical fast
SLICE_PIN_EDGE = north
SLICE_OBS_BAND = 2.0
views-slice: S = $(SLICE_VIEWS)
views-slice: final-slice gds-slice
	$(call stage,$(S)/.sha,$(BUILD)/$(SLICE)/final/$(SLICE).def flow/gds.py $(BUILD)/$(SLICE)/final/$(SLICE).spef $(call sdc_of,$(SLICE)) $(FLOW_COMMON) flow/$(SLICE).tcl flow/abstract.tcl flow/abstract_obs.py flow/clock_report.tcl,$(SLICE) $(VIEW_CORNERS) $(SLICE_PIN_EDGE) $(SLICE_OBS_BAND),\
	  for corner in $(VIEW_CORNERS); do \
	    $(SLICE_ENV) STAGE_DIR=$(S) IN_DB=$(BUILD)/$(SLICE)/final/$(SLICE).odb SPEF=$(BUILD)/$(SLICE)/final/$(SLICE).spef \
	      SIGNOFF_MODE=func SDC_SKIP_DRIVERS=1 CORNER=$$corner \
	      $(PNR_RUN) flow/abstract.tcl > $(S)/abstract_$$corner.log 2>&1 || exit 1; \
	  done && \
	  python3 flow/abstract_obs.py --lef $(S)/$(SLICE).lef --edge $(SLICE_PIN_EDGE) --band $(SLICE_OBS_BAND) \
	    --supply-layer M6 --gds $(SLICE_GDS) > $(S)/abstract_obs.log 2>&1)

gds-slice: S = $(BUILD)/$(SLICE)/final
gds-slice: final-slice
	$(call stage,$(S)/.gds.sha,$(S)/$(SLICE).def flow/gds.py,$(SLICE) $(CELL_GDS),\
	  $(KLAYOUT) -zz -r flow/gds.py -rd design=$(SLICE) -rd def=$(S)/$(SLICE).def -rd out=$(S)/$(SLICE).gds \
	    -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" -rd gds_files="$(CELL_GDS)" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(S)/gds.log 2>&1)

picture-slice: final-slice
	DEF=$(BUILD)/$(SLICE)/final/$(SLICE).def IMAGE=$(BUILD)/$(SLICE)/final/$(SLICE).png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  MACRO_LEFS="$(SRAM_LEFS)" $(OPENROAD_RUN) flow/picture.tcl > $(BUILD)/$(SLICE)/final/picture.log 2>&1

check-floorplan-slice: $(ROUTED)-slice
	DESIGN=$(SLICE) DEF=$(BUILD)/$(SLICE)/$(ROUTED)/$(SLICE).def CASE= MACRO_LEFS="$(SRAM_LEFS)" MACRO_LIBS_SLOW="$(SRAM_LIBS)" \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$(SLICE)/$(ROUTED)/check_floorplan.log; \
	  exit $${PIPESTATUS[0]}

# The check must fail on a layout that breaks the floorplan, at each fault that the case makes
BAD_CASE_FAILS = tlb_pins_face_channels tlb_channels keep_outs pin_sides pin_order scan_chains
check-floorplan-bad: place-slice
	@DESIGN=$(SLICE) DEF=$(BUILD)/$(SLICE)/place/$(SLICE).def CASE=tests/cases/floorplan_bad_slice.tcl \
	  MACRO_LEFS="$(SRAM_LEFS)" \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(BUILD)/$(SLICE)/place/check_floorplan_bad.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/$(SLICE)/place/check_floorplan_bad.log; \
	if [ $$status -eq 0 ]; then echo "check_floorplan passed a bad layout"; exit 1; fi; \
	for name in $(BAD_CASE_FAILS); do \
	  grep -q "^FAIL $$name " $(BUILD)/$(SLICE)/place/check_floorplan_bad.log || { echo "check_floorplan missed $$name"; exit 1; }; \
	done; \
	if grep -q "could not run" $(BUILD)/$(SLICE)/place/check_floorplan_bad.log; then echo "a check could not run"; exit 1; fi; \
	echo "check_floorplan failed on the bad layout at: $(BAD_CASE_FAILS)"

early-slice: place-slice
	$(SIGNOFF_RUN) signoff/$(SLICE).toml --early $(BUILD)/$(SLICE)/place/$(SLICE).def --out $(BUILD)/signoff/$(SLICE).early

# Top
synth-top: S = $(BUILD)/$(TOP)/synth
synth-top: views-slice
	$(call stage,$(S)/.sha,$(TOP_RTL) $(SLICE_LIB) $(call sdc_of,$(TOP)) tools/synth.tcl tools/flow.mk,$(TOP) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(LIBS_SLOW),\
	  DESIGN=$(TOP) SYNTH_DIR=$(S) BLACKBOXES=$(SLICE) SIGNOFF_MODE=func SDC_FILE=$(call sdc_of,$(TOP)) \
	  RTL_FILES="$(TOP_RTL)" MACRO_LIBS_SLOW="$(TOP_MACRO_LIBS)" \
	  $(SYNTH_RUN) > $(S)/synth.log 2>&1 && \
	  NETLIST=$(S)/$(TOP).v DESIGN=$(TOP) OUT=$(S)/counts.rpt MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	    $(PNR_RUN) flow/counts.tcl > $(S)/counts.log 2>&1)

floorplan-top: S = $(BUILD)/$(TOP)/floorplan
floorplan-top: synth-top views-slice
	$(call stage,$(S)/.sha,$(BUILD)/$(TOP)/synth/$(TOP).v $(SLICE_LEF) $(SLICE_LIBS) $(call sdc_of,$(TOP)) $(FLOW_COMMON) flow/$(TOP).tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl,$(TOP),\
	  $(TOP_ENV) STAGE_DIR=$(S) NETLIST=$(BUILD)/$(TOP)/synth/$(TOP).v \
	  $(PNR_RUN) flow/floorplan.tcl > $(S)/floorplan.log 2>&1)

place-top: S = $(BUILD)/$(TOP)/place
place-top: floorplan-top
	$(call stage,$(S)/.sha,$(BUILD)/$(TOP)/floorplan/$(TOP).def $(call sdc_of,$(TOP)) $(FLOW_COMMON) $(SLICE_LEF) $(SLICE_LIBS) flow/$(TOP).tcl flow/place.tcl flow/scan_stitch.tcl flow/links.tcl $(REPORT_FILES),$(TOP),\
	  $(TOP_ENV) STAGE_DIR=$(S) IN_DB=$(BUILD)/$(TOP)/floorplan/$(TOP).odb \
	  $(PNR_RUN) flow/place.tcl > $(S)/place.log 2>&1 && \
	  $(call reports,$(TOP_ENV),$(S)/$(TOP).odb,$(S),placement,0,slow))

# The slices' clock branches are padded to their mean register arrival, from the clock report of the views
SLICE_CLOCK_REPORT = $(SLICE_VIEWS)/clock_slow.rpt

cts-top: S = $(BUILD)/$(TOP)/cts
cts-top: place-top
	$(call stage,$(S)/.sha,$(BUILD)/$(TOP)/place/$(TOP).def $(call sdc_of,$(TOP)) $(FLOW_COMMON) $(SLICE_LEF) $(SLICE_LIBS) flow/$(TOP).tcl flow/cts.tcl flow/block_clocks.tcl $(SLICE_CLOCK_REPORT) $(REPORT_FILES),$(TOP) $(REPAIR_CORNERS),\
	  $(TOP_ENV) STAGE_DIR=$(S) IN_DB=$(BUILD)/$(TOP)/place/$(TOP).odb TIMING_CORNERS="$(REPAIR_CORNERS)" BLOCK_CLOCK_REPORT=$(SLICE_CLOCK_REPORT) \
	  $(PNR_RUN) flow/cts.tcl > $(S)/cts.log 2>&1 && \
	  $(call reports,$(TOP_ENV),$(S)/$(TOP).odb,$(S),placement,1,$(REPORT_CORNERS)))

groute-top: S = $(BUILD)/$(TOP)/groute
groute-top: cts-top
	$(call stage,$(S)/.sha,$(BUILD)/$(TOP)/cts/$(TOP).def $(call sdc_of,$(TOP)) $(FLOW_COMMON) $(SLICE_LEF) $(SLICE_LIBS) flow/$(TOP).tcl flow/global_route.tcl $(REPORT_FILES),$(TOP) $(REPAIR_CORNERS),\
	  $(TOP_ENV) STAGE_DIR=$(S) IN_DB=$(BUILD)/$(TOP)/cts/$(TOP).odb TIMING_CORNERS="$(REPAIR_CORNERS)" \
	  $(PNR_RUN) flow/global_route.tcl > $(S)/groute.log 2>&1 && \
	  $(call reports,$(TOP_ENV),$(S)/$(TOP).odb,$(S),global_routing,1,$(REPORT_CORNERS)))

route-top: S = $(BUILD)/$(TOP)/route
route-top: groute-top
	$(call stage,$(S)/.sha,$(BUILD)/$(TOP)/groute/$(TOP).def $(call sdc_of,$(TOP)) $(FLOW_COMMON) $(SLICE_LEF) $(SLICE_LIBS) flow/$(TOP).tcl flow/detail_route.tcl flow/block_balance.tcl flow/hold_trim.tcl $(SLICE_CLOCK_REPORT) $(REPORT_FILES),$(TOP) $(REPAIR_CORNERS),\
	  $(TOP_ENV) STAGE_DIR=$(S) IN_DB=$(BUILD)/$(TOP)/groute/$(TOP).odb TIMING_CORNERS="$(REPAIR_CORNERS)" BLOCK_CLOCK_REPORT=$(SLICE_CLOCK_REPORT) \
	  $(PNR_RUN) flow/detail_route.tcl > $(S)/route.log 2>&1 && \
	  $(call hold_trim,$(TOP_ENV),$(S),$(TOP)) && \
	  $(call reports,$(TOP_ENV),$(S)/$(TOP).odb,$(S),$(S)/$(TOP).spef,1,$(REPORT_CORNERS)))

final-top: S = $(BUILD)/$(TOP)/final
final-top: $(ROUTED)-top
	$(call stage,$(S)/.sha,$(BUILD)/$(TOP)/$(ROUTED)/$(TOP).def $(call sdc_of,$(TOP)) $(FLOW_COMMON) $(SLICE_LEF) $(SLICE_LIBS) flow/$(TOP).tcl flow/final.tcl $(REPORT_FILES),$(TOP) $(REPORT_CORNERS),\
	  $(TOP_ENV) STAGE_DIR=$(S) IN_DB=$(BUILD)/$(TOP)/$(ROUTED)/$(TOP).odb \
	  $(PNR_RUN) flow/final.tcl > $(S)/final.log 2>&1 && \
	  $(call reports,$(TOP_ENV),$(S)/$(TOP).odb,$(S),$(S)/$(TOP).spef,1,$(REPORT_CORNERS)))

gds-top: S = $(BUILD)/$(TOP)/final
gds-top: final-top gds-slice
	$(call stage,$(S)/.gds.sha,$(S)/$(TOP).def $(SLICE_GDS) flow/gds.py,$(TOP) $(CELL_GDS),\
	  $(KLAYOUT) -zz -r flow/gds.py -rd design=$(TOP) -rd def=$(S)/$(TOP).def -rd out=$(S)/$(TOP).gds \
	    -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" -rd gds_files="$(CELL_GDS) $(SLICE_GDS)" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(S)/gds.log 2>&1)

picture-top: final-top
	DEF=$(BUILD)/$(TOP)/final/$(TOP).def IMAGE=$(BUILD)/$(TOP)/final/$(TOP).png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  MACRO_LEFS="$(TOP_MACRO_LEFS)" $(OPENROAD_RUN) flow/picture.tcl > $(BUILD)/$(TOP)/final/picture.log 2>&1

check-floorplan-top: $(ROUTED)-top
	DESIGN=$(TOP) DEF=$(BUILD)/$(TOP)/$(ROUTED)/$(TOP).def CASE= MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS_SLOW="$(TOP_MACRO_LIBS)" \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$(TOP)/$(ROUTED)/check_floorplan.log; \
	  exit $${PIPESTATUS[0]}

early-top: place-top
	$(SIGNOFF_RUN) signoff/$(TOP).toml --early $(BUILD)/$(TOP)/place/$(TOP).def --out $(BUILD)/signoff/$(TOP).early

# Continuous integration: sign-off's quick groups of both levels beside the flow of both levels, then the
# checks on the layouts, side by side. Each job keeps THREADS threads, so at most CI_JOBS of them run at once.
CI_JOBS        ?= 4
CI_LAYOUT      = check-floorplan-slice check-floorplan-top check-floorplan-bad early-slice early-top
CI_NETLIST     = check-results check-results-bad equivalence-slice equivalence-top equivalence-bad scan-shift check-gating check-vt \
                 drc-gaps drc-gaps-bad
.PHONY: ci ci-signoff-slice ci-signoff-top ci-flow ci-netlist
ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) -k ci-signoff-slice ci-signoff-top ci-netlist $(CI_LAYOUT); status=$$?; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "ci: failed, see the errors above"; exit 1; fi; \
	echo "ci: every check passed"

ci-signoff-slice:
	$(SIGNOFF_RUN) signoff/$(SLICE).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(SLICE).ci

ci-signoff-top:
	$(SIGNOFF_RUN) signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(TOP).ci

ci-flow: final-slice final-top

# The netlist checks read the final netlists and reports, so they start once the flow has ended
ci-netlist: ci-flow
	$(MAKE) --no-print-directory -j $(CI_JOBS) -k $(CI_NETLIST)

# Feed points of the static drop analysis, from the bumps over the top's final grid; the committed copy
# is compared with this one by sign-off
bumps-top: final-top
	python3 scripts/bumps.py --def $(BUILD)/$(TOP)/final/$(TOP).def --out $(BUILD)/$(TOP)/final/bumps.toml

# Sign-off: both levels to GDS, the sign-off command on each, one after the other, then the own checks.
# Each run writes its figures to runs/signoff.csv; SIGNOFF_RECORD= leaves the record alone.
SIGNOFF_CHECKS = own-checks flat-checks check-results check-floorplan-slice check-floorplan-top drc-gaps
SIGNOFF_RECORD ?= --record
signoff: all bumps-top
	@failed=""; \
	for level in $(SLICE) $(TOP); do \
	  start=$$(date +%s); \
	  $(SIGNOFF_RUN) signoff/$$level.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$$level || failed="$$failed $$level"; \
	  echo "signoff: $$level took $$(( $$(date +%s) - start )) s"; \
	done; \
	for target in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every run and check passed or is pending"

# Release: the sign-off command with the release bars on each level, on the layouts that sign-off judged.
# Nothing may be open, and the runs write no record.
.PHONY: release
release:
	@failed=""; \
	for level in $(SLICE) $(TOP); do \
	  start=$$(date +%s); \
	  $(SIGNOFF_RUN) signoff/$$level.toml --release --out $(BUILD)/signoff/$$level.release || failed="$$failed $$level"; \
	  echo "release: $$level took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "release: failed:$$failed"; exit 1; fi; \
	echo "release: both levels passed the release bars"

# Protocol models
model:
	model/run_models.sh

clean:
	rm -rf $(BUILD)/$(SLICE) $(BUILD)/$(TOP)
