# Flat timing and clock-tree slew across the hierarchy

SLICE_INSTANCES = $(foreach index,0 1 2 3 4 5,u_slice$(index))

FLAT_INPUTS = TOP=$(TOP) SLICE=$(SLICE) SLICE_INSTANCES="$(SLICE_INSTANCES)" MACRO_LIBS="$(SRAM_LIBS)" \
  TOP_NETLIST=$(BUILD)/$(TOP)/final/$(TOP).v TOP_SPEF=$(BUILD)/$(TOP)/final/$(TOP).spef \
  SLICE_NETLIST=$(BUILD)/$(SLICE)/final/$(SLICE).v SLICE_SPEF=$(BUILD)/$(SLICE)/final/$(SLICE).spef \
  SLICE_SDC=$(call sdc_of,$(SLICE)) SLICE_VIEWS=$(SLICE_VIEWS) \
  TIMER="$(PNR_RUN)" CORNERS="slow fast"

.PHONY: flat-checks flat-timing flat-timing-bad clock-slew clock-slew-bad

flat-checks: flat-timing clock-slew

flat-timing:
	$(call own_check,flat-timing,$(FLAT_INPUTS) MODES="func shift" SDC_FILE=$(call sdc_of,$(TOP)) \
	  SLICE_REPORTS=$(BUILD)/$(SLICE)/final TOP_REPORTS=$(BUILD)/$(TOP)/final \
	  WORK=$(CHECK_WORK)/flat_timing OUT=$(CHECKS)/flat-timing.txt tclsh scripts/flat_timing.tcl)

clock-slew:
	$(call own_check,clock-slew,$(FLAT_INPUTS) MODES="func shift" LEVELS="top slice" \
	  TOP_SDC=$(call sdc_of,$(TOP)) \
	  WORK=$(CHECK_WORK)/clock_slew OUT=$(CHECKS)/clock-slew.txt tclsh scripts/clock_slew.tcl)

# Bad inputs: a hold uncertainty that no path meets, and a clock slew limit under the slow corner's worst pins.
# Each must be reported as a miss. The hold miss must be named too, because flat setup can miss on the real layout.
flat-timing-bad:
	$(call bad_check,flat-timing,$(FLAT_INPUTS) MODES=func SDC_FILE=tests/cases/flat_timing_bad.sdc \
	  SLICE_REPORTS=$(BUILD)/$(SLICE)/final TOP_REPORTS=$(BUILD)/$(TOP)/final \
	  WORK=$(CHECK_WORK)/bad/flat_timing OUT=$(CHECKS)/bad/flat-timing.txt tclsh scripts/flat_timing.tcl)
	@grep -q '^MISS func .* hold ' $(CHECKS)/bad/flat-timing.txt || \
	  { echo "flat-timing: no hold miss on its bad input"; exit 1; }

clock-slew-bad:
	$(call bad_check,clock-slew,$(FLAT_INPUTS) MODES=func LEVELS=top TOP_SDC=tests/cases/clock_slew_bad.sdc \
	  WORK=$(CHECK_WORK)/bad/clock_slew OUT=$(CHECKS)/bad/clock-slew.txt tclsh scripts/clock_slew.tcl)
