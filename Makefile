# Chitral-PTW implementation flow

include tools/flow.mk

SHELL := /bin/bash

SLICE := ptw_slice
TOP   := chitral_ptw
BUILD := build
MODE  ?= func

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

# Slice views used by the top
SLICE_LEF = $(BUILD)/$(SLICE)/views/$(SLICE).lef
SLICE_LIB = $(BUILD)/$(SLICE)/views/$(SLICE)_slow.lib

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
	  echo "$$(( $$(date +%s) - start )) s" > $(dir $(1))runtime.txt; \
	  echo $$digest > $(1); \
	fi
endef

FLOW_COMMON = tools/flow.mk flow/read.tcl

.PHONY: all ci clean model slice top
.PHONY: synth-slice floorplan-slice place-slice views-slice picture-slice
.PHONY: synth-top floorplan-top place-top picture-top
.PHONY: check-floorplan-slice check-floorplan-top check-floorplan-bad early-slice early-top

all: slice top
slice: place-slice views-slice picture-slice check-floorplan-slice
top: place-top picture-top check-floorplan-top

# Slice
synth-slice: S = $(BUILD)/$(SLICE)/synth
synth-slice:
	$(call stage,$(S)/.sha,$(SLICE_RTL) $(call sdc_of,$(SLICE)) tools/synth.tcl tools/flow.mk,$(SLICE) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(LIBS_SLOW),\
	  DESIGN=$(SLICE) SYNTH_DIR=$(S) BLACKBOXES= SIGNOFF_MODE=func SDC_FILE=$(call sdc_of,$(SLICE)) \
	  RTL_FILES="$(SLICE_RTL)" MACRO_LIBS_SLOW="$(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib)" \
	  $(SYNTH_RUN) > $(S)/synth.log 2>&1 && \
	  NETLIST=$(S)/$(SLICE).v DESIGN=$(SLICE) OUT=$(S)/counts.rpt MACRO_LEFS="$(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)" \
	    $(PNR_RUN) flow/counts.tcl > $(S)/counts.log 2>&1)

floorplan-slice: S = $(BUILD)/$(SLICE)/floorplan
floorplan-slice: synth-slice
	$(call stage,$(S)/.sha,$(BUILD)/$(SLICE)/synth/$(SLICE).v $(call sdc_of,$(SLICE)) $(FLOW_COMMON) flow/$(SLICE).tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl,$(SLICE),\
	  DESIGN=$(SLICE) STAGE_DIR=$(S) NETLIST=$(BUILD)/$(SLICE)/synth/$(SLICE).v SDC_FILE=$(call sdc_of,$(SLICE)) \
	  MACRO_LEFS="$(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)" MACRO_LIBS_SLOW="$(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib)" \
	  $(PNR_RUN) flow/floorplan.tcl > $(S)/floorplan.log 2>&1)

place-slice: S = $(BUILD)/$(SLICE)/place
place-slice: floorplan-slice
	$(call stage,$(S)/.sha,$(BUILD)/$(SLICE)/floorplan/$(SLICE).def $(call sdc_of,$(SLICE)) $(FLOW_COMMON) flow/$(SLICE).tcl flow/place.tcl flow/scan_stitch.tcl flow/report.tcl,$(SLICE),\
	  DESIGN=$(SLICE) STAGE_DIR=$(S) IN_DB=$(BUILD)/$(SLICE)/floorplan/$(SLICE).odb SDC_FILE=$(call sdc_of,$(SLICE)) \
	  MACRO_LEFS="$(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)" MACRO_LIBS_SLOW="$(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib)" \
	  $(PNR_RUN) flow/place.tcl > $(S)/place.log 2>&1 && \
	  for mode in func shift; do \
	    DESIGN=$(SLICE) STAGE_DIR=$(S) IN_DB=$(S)/$(SLICE).odb SDC_FILE=$(call sdc_of,$(SLICE)) SIGNOFF_MODE=$$mode \
	    MACRO_LEFS="$(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)" MACRO_LIBS_SLOW="$(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib)" \
	    $(PNR_RUN) flow/report.tcl > $(S)/report_$$mode.log 2>&1 || exit 1; \
	  done)

# One session for each corner, so no view takes another corner's delays
VIEW_CORNERS = slow:SS typical:TT fast:FF
views-slice: S = $(BUILD)/$(SLICE)/views
views-slice: place-slice
	$(call stage,$(S)/.sha,$(BUILD)/$(SLICE)/place/$(SLICE).def $(call sdc_of,$(SLICE)) $(FLOW_COMMON) flow/$(SLICE).tcl flow/abstract.tcl,$(SLICE) $(VIEW_CORNERS),\
	  for view in $(VIEW_CORNERS); do \
	    corner_libs=LIBS_$${view#*:}; \
	    DESIGN=$(SLICE) STAGE_DIR=$(S) IN_DB=$(BUILD)/$(SLICE)/place/$(SLICE).odb SDC_FILE=$(call sdc_of,$(SLICE)) SIGNOFF_MODE=func SDC_SKIP_DRIVERS=1 \
	    VIEW_CORNER=$${view%%:*} CORNER_LIBS="$${!corner_libs}" \
	    MACRO_LEFS="$(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)" MACRO_LIBS_SLOW="$(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib)" \
	    $(PNR_RUN) flow/abstract.tcl > $(S)/abstract_$${view%%:*}.log 2>&1 || exit 1; \
	  done)

picture-slice: place-slice
	DESIGN=$(SLICE) DEF=$(BUILD)/$(SLICE)/place/$(SLICE).def IMAGE=$(BUILD)/$(SLICE)/place/$(SLICE).png \
	  MACRO_LEFS="$(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)" \
	  $(OPENROAD_RUN) flow/picture.tcl > $(BUILD)/$(SLICE)/place/picture.log 2>&1

check-floorplan-slice: place-slice
	DESIGN=$(SLICE) DEF=$(BUILD)/$(SLICE)/place/$(SLICE).def CASE= \
	  MACRO_LEFS="$(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)" MACRO_LIBS_SLOW="$(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib)" \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$(SLICE)/place/check_floorplan.log; \
	  exit $${PIPESTATUS[0]}

# The check must fail on a layout that breaks the floorplan, at each fault that the case makes
BAD_CASE_FAILS = tlb_pins_face_channels tlb_channels keep_outs pin_sides pin_order scan_chains
check-floorplan-bad: place-slice
	@DESIGN=$(SLICE) DEF=$(BUILD)/$(SLICE)/place/$(SLICE).def CASE=tests/cases/floorplan_bad_slice.tcl \
	  MACRO_LEFS="$(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)" \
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
TOP_MACRO_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef) $(SLICE_LEF)
TOP_MACRO_LIBS = $(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib) $(SLICE_LIB)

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
	$(call stage,$(S)/.sha,$(BUILD)/$(TOP)/synth/$(TOP).v $(SLICE_LEF) $(SLICE_LIB) $(call sdc_of,$(TOP)) $(FLOW_COMMON) flow/$(TOP).tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl,$(TOP),\
	  DESIGN=$(TOP) STAGE_DIR=$(S) NETLIST=$(BUILD)/$(TOP)/synth/$(TOP).v SDC_FILE=$(call sdc_of,$(TOP)) \
	  MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS_SLOW="$(TOP_MACRO_LIBS)" \
	  $(PNR_RUN) flow/floorplan.tcl > $(S)/floorplan.log 2>&1)

place-top: S = $(BUILD)/$(TOP)/place
place-top: floorplan-top
	$(call stage,$(S)/.sha,$(BUILD)/$(TOP)/floorplan/$(TOP).def $(call sdc_of,$(TOP)) $(FLOW_COMMON) flow/$(TOP).tcl flow/place.tcl flow/scan_stitch.tcl flow/report.tcl,$(TOP),\
	  DESIGN=$(TOP) STAGE_DIR=$(S) IN_DB=$(BUILD)/$(TOP)/floorplan/$(TOP).odb SDC_FILE=$(call sdc_of,$(TOP)) \
	  MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS_SLOW="$(TOP_MACRO_LIBS)" \
	  $(PNR_RUN) flow/place.tcl > $(S)/place.log 2>&1 && \
	  for mode in func shift; do \
	    DESIGN=$(TOP) STAGE_DIR=$(S) IN_DB=$(S)/$(TOP).odb SDC_FILE=$(call sdc_of,$(TOP)) SIGNOFF_MODE=$$mode \
	    MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS_SLOW="$(TOP_MACRO_LIBS)" \
	    $(PNR_RUN) flow/report.tcl > $(S)/report_$$mode.log 2>&1 || exit 1; \
	  done)

picture-top: place-top
	DESIGN=$(TOP) DEF=$(BUILD)/$(TOP)/place/$(TOP).def IMAGE=$(BUILD)/$(TOP)/place/$(TOP).png \
	  MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	  $(OPENROAD_RUN) flow/picture.tcl > $(BUILD)/$(TOP)/place/picture.log 2>&1

check-floorplan-top: place-top
	DESIGN=$(TOP) DEF=$(BUILD)/$(TOP)/place/$(TOP).def CASE= \
	  MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS_SLOW="$(TOP_MACRO_LIBS)" \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$(TOP)/place/check_floorplan.log; \
	  exit $${PIPESTATUS[0]}

early-top: place-top
	$(SIGNOFF_RUN) signoff/$(TOP).toml --early $(BUILD)/$(TOP)/place/$(TOP).def --out $(BUILD)/signoff/$(TOP).early

# Continuous integration: sign-off's quick groups, then both levels as far as the flow goes, with their checks
ci:
	$(SIGNOFF_RUN) signoff/$(SLICE).toml --only lock,design,bench --out $(BUILD)/signoff/$(SLICE).ci
	$(SIGNOFF_RUN) signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/signoff/$(TOP).ci
	$(MAKE) all check-floorplan-bad early-slice early-top

# Protocol models
model:
	model/run_models.sh

clean:
	rm -rf $(BUILD)/$(SLICE) $(BUILD)/$(TOP)
