# Whole-die DRC of both levels

DRC_DECK    = $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_STOCK   = scripts/drc_full_stock.txt
DRC_WORK    = $(CHECK_WORK)/drc
DRC_TILE    ?= 60
DRC_BORDER  ?= 5
DRC_TIMEOUT ?= 10800
DRC_MODE    ?= tiled

# The latch-up rule grows every device region by 30 um and merges the result. Grown at once, the overlaps
# of a whole slice ran for over 12 minutes tiled and 15 deep without an end. Grown by 1 um first, which
# merges neighbouring devices, and then by 29 um, it gives the same region from a few large polygons.
DRC_LEAVE_OUT     ?=
DRC_GROW_IN_STEPS ?= ACTIVE.LUP.1=1

DRC_RUN     = python3 scripts/drc_full --deck $(DRC_DECK) --stock $(DRC_STOCK) --klayout $(KLAYOUT) \
                --mode $(DRC_MODE) --threads $(THREADS) --tile $(DRC_TILE) --border $(DRC_BORDER) \
                --timeout $(DRC_TIMEOUT) $(foreach rule,$(DRC_LEAVE_OUT),--leave-out $(rule)) \
                $(foreach rule,$(DRC_GROW_IN_STEPS),--grow-in-steps $(rule))

.PHONY: drc-full drc-full-slice drc-full-top drc-full-bad drc-stock

# One level after the other, so the run keeps THREADS threads, and fail at the end if either missed
drc-full:
	@failed=""; \
	for check in drc-full-slice drc-full-top; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	for check in drc-full-slice drc-full-top; do \
	  grep -h '^FIGURE ' $(CHECKS)/$$check.txt 2>/dev/null || echo "FIGURE $$check none"; \
	done; \
	if [ -n "$$failed" ]; then echo "drc-full failed:$$failed"; exit 1; fi; \
	echo "drc-full passed"

drc-full-slice:
	$(call own_check,drc-full-slice,$(DRC_RUN) --name drc-full-slice --level $(SLICE)=$(SLICE_GDS) \
	  --work $(DRC_WORK) --out $(CHECKS)/drc-full-slice.txt)

drc-full-top:
	$(call own_check,drc-full-top,$(DRC_RUN) --name drc-full-top --level $(TOP)=$(BUILD)/$(TOP)/final/$(TOP).gds \
	  --work $(DRC_WORK) --out $(CHECKS)/drc-full-top.txt)

# Bad input: two M2 wires closer than the spacing rule and a transistor without a tap, each of which must be
# reported as a marker outside the stock set
drc-full-bad:
	@mkdir -p $(CHECK_WORK)/bad/drc
	@python3 tests/cases/drc_bad.py --out $(CHECK_WORK)/bad/drc/drc_bad.gds
	$(call bad_check,drc-full,$(DRC_RUN) --name drc-full-bad --level drc_bad=$(CHECK_WORK)/bad/drc/drc_bad.gds \
	  --work $(CHECK_WORK)/bad/drc --out $(CHECKS)/bad/drc-full.txt)
	@grep -q '^RULE drc_bad new [0-9]* M2\.S\.1$$' $(CHECKS)/bad/drc-full.txt || \
	  { echo "drc-full: the bad input's M2 spacing was not marked"; exit 1; }
	@grep -q '^RULE drc_bad new [0-9]* ACTIVE\.LUP\.1$$' $(CHECKS)/bad/drc-full.txt || \
	  { echo "drc-full: the bad input's transistor without a tap was not marked"; exit 1; }

# Stock set: the flow's own example design for the kit, built to GDS with the flow as installed, then checked.
# The flow runs in a clean environment, because this Makefile exports variables that its settings also read.
DRC_STOCK_WORK   = $(CHECK_WORK)/drc_stock
DRC_STOCK_CONFIG = $(FLOW_HOME)/designs/asap7/gcd/config.mk
DRC_STOCK_GDS    = $(DRC_STOCK_WORK)/results/asap7/gcd/base/6_final.gds
drc-stock:
	@mkdir -p $(DRC_STOCK_WORK)
	@echo "drc-stock: building the flow's gcd example in $(DRC_STOCK_WORK)"
	cd $(DRC_STOCK_WORK) && env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME=$(FLOW_HOME) \
	  $(if $(PYTHON_EXE),PYTHON_EXE=$(PYTHON_EXE)) \
	  make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DRC_STOCK_CONFIG) NUM_CORES=$(THREADS) > flow.log 2>&1
	$(DRC_RUN) --name drc-stock --write-stock --level gcd=$(DRC_STOCK_GDS) --work $(DRC_STOCK_WORK)/drc \
	  --out $(DRC_STOCK_WORK)/drc-stock.txt \
	  --stock-note "Layout: the flow's gcd example for asap7 (designs/asap7/gcd/config.mk), built with the flow's" \
	  --stock-note "own make with NUM_CORES=$(THREADS), GDS results/asap7/gcd/base/6_final.gds." \
	  --stock-note "Deck: platforms/asap7/drc/asap7.lydrc, tiled as drc-full runs it ($(DRC_TILE) um tiles)."
