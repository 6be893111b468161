# Whole-die DRC of both levels

DRC_DECK    = $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_STOCK   = scripts/drc_full_stock.txt
DRC_WORK    = $(CHECK_WORK)/drc
DRC_REGION  ?= 40
DRC_BORDER  ?= 5
DRC_JOBS    ?= $(THREADS)
DRC_TIMEOUT ?= 7200
DRC_UPPER   ?= m6 v6 m7 v7 m8 v8 m9 v9 pad

# The latch-up rule grows every device region by 30 um and merges the result. Grown at once, the overlaps
# of a whole slice ran for over 12 minutes tiled and 15 deep without an end. Grown by 1 um first, which
# merges neighbouring devices, and then by 29 um, it gives the same region from a few large polygons.
DRC_LEAVE_OUT     ?=
DRC_GROW_IN_STEPS ?= ACTIVE.LUP.1=1

DRC_RUN     = python3 scripts/drc_full --deck $(DRC_DECK) --stock $(DRC_STOCK) --klayout $(KLAYOUT) \
                --threads $(THREADS) --jobs $(DRC_JOBS) --region $(DRC_REGION) --border $(DRC_BORDER) \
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

# The slices' interiors are left to drc-full-slice, apart from the layers that the top draws over them.
# DRC_COVER= checks the whole top in regions instead.
DRC_COVER ?= $(SLICE)=$(SLICE_GDS)
# Band inside each slice's edge that the top checks with every rule: the split's bound, since every rule
# that reaches 10 um or more runs on the whole top and the rest reach 2 um at most
DRC_BAND  ?= 10
drc-full-top:
	$(call own_check,drc-full-top,$(DRC_RUN) --name drc-full-top --level $(TOP)=$(BUILD)/$(TOP)/final/$(TOP).gds \
	  $(if $(DRC_COVER),--cover $(DRC_COVER) --band $(DRC_BAND) $(foreach layer,$(DRC_UPPER),--upper $(layer))) \
	  --work $(DRC_WORK) --out $(CHECKS)/drc-full-top.txt)

# Bad input: two M2 wires closer than the spacing rule and a transistor without a tap, each of which must be
# reported as a marker outside the stock set. Regions of 0.9 um cut the M2 marker, which must still count once.
# Then a top with a wire over a slice interior and a slice cell unlike its own GDS, which the check must refuse.
DRC_BAD_REGION = 0.9
drc-full-bad:
	@mkdir -p $(CHECK_WORK)/bad/drc
	@python3 tests/cases/drc_bad.py --out $(CHECK_WORK)/bad/drc/drc_bad.gds
	$(call bad_check,drc-full,$(DRC_RUN) --name drc-full-bad --level drc_bad=$(CHECK_WORK)/bad/drc/drc_bad.gds \
	  --region $(DRC_BAD_REGION) --check-split --work $(CHECK_WORK)/bad/drc --out $(CHECKS)/bad/drc-full.txt)
	@grep -q '^RULE drc_bad new [0-9]* M2\.S\.1$$' $(CHECKS)/bad/drc-full.txt || \
	  { echo "drc-full: the bad input's M2 spacing was not marked"; exit 1; }
	@grep -q '^RULE drc_bad new [0-9]* ACTIVE\.LUP\.1$$' $(CHECKS)/bad/drc-full.txt || \
	  { echo "drc-full: the bad input's transistor without a tap was not marked"; exit 1; }
	@grep -q '^SPLIT drc_bad same ' $(CHECKS)/bad/drc-full.txt || \
	  { echo "drc-full: the region split did not give the counts of one whole run"; exit 1; }
	@grep -q '^RULE drc_bad new 1 M2\.S\.1$$' $(CHECKS)/bad/drc-full.txt || \
	  { echo "drc-full: the M2 marker that region edges cut did not count exactly once"; exit 1; }
	@grep '^SPLIT ' $(CHECKS)/bad/drc-full.txt
	@python3 tests/cases/drc_cover_bad.py --top $(CHECK_WORK)/bad/drc/cover_top.gds \
	  --slice $(CHECK_WORK)/bad/drc/cover_slice.gds
	@$(DRC_RUN) --name drc-full-bad-cover --level $(TOP)=$(CHECK_WORK)/bad/drc/cover_top.gds \
	  --cover $(SLICE)=$(CHECK_WORK)/bad/drc/cover_slice.gds $(foreach layer,$(DRC_UPPER),--upper $(layer)) \
	  --work $(CHECK_WORK)/bad/drc --out $(CHECKS)/bad/drc-full-cover.txt > $(CHECKS)/bad/drc-full-cover.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 2 ] && grep -q 'lie over the interior' $(CHECKS)/bad/drc-full-cover.txt && \
	   grep -q 'differs from' $(CHECKS)/bad/drc-full-cover.txt; then \
	  echo "drc-full: refuses a top that draws over a slice interior or holds another slice, as it should"; \
	else \
	  echo "drc-full: accepted a top it cannot cover (exit $$status): see $(CHECKS)/bad/drc-full-cover.log"; exit 1; \
	fi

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
	  --stock-note "Deck: platforms/asap7/drc/asap7.lydrc, in parts as drc-full runs it ($(DRC_REGION) um regions)."

# Kit cells on their own: the rules that the deck marks on one placed cell, with no neighbour, wire or tap
# around it. A rule outside the stock set that a cell marks alone is drawn into the kit's cell layout. The run
# fails (exit 2) only when the deck could not finish; markers are its finding.
DRC_CELLS ?= ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL TIELOx1_ASAP7_75t_L TIELOx1_ASAP7_75t_R \
             TIEHIx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_R
.PHONY: drc-cells drc-where
drc-cells:
	@mkdir -p $(CHECKS)/drc-cells $(DRC_WORK)/cells
	@rm -f $(CHECKS)/drc-cells.txt
	@for cell in $(DRC_CELLS); do \
	  python3 scripts/drc_cell_gds.py --kit-gds $(CELL_GDS) --cell $$cell \
	    --out $(DRC_WORK)/cells/$$cell.gds || exit 1; \
	  $(DRC_RUN) --threads 1 --jobs 1 --name $$cell --level $$cell=$(DRC_WORK)/cells/$$cell.gds \
	    --work $(DRC_WORK)/cells --out $(CHECKS)/drc-cells/$$cell.txt > $(CHECKS)/drc-cells/$$cell.log 2>&1; \
	  status=$$?; \
	  if [ $$status -gt 1 ]; then echo "drc-cells: $$cell did not finish, see $(CHECKS)/drc-cells/$$cell.log"; exit 1; fi; \
	  grep '^RULE ' $(CHECKS)/drc-cells/$$cell.txt >> $(CHECKS)/drc-cells.txt || echo "RULE $$cell none" >> $(CHECKS)/drc-cells.txt; \
	done; \
	cat $(CHECKS)/drc-cells.txt

# The kit cells under the markers of each rule outside the stock set, after drc-full. The via rules of the
# top's power grid mark millions of cuts, which are counted but not searched.
DRC_WHERE_SKIP ?= V6.M7.AUX.2 V7.M8.AUX.2
drc-where:
	@for level in $(SLICE) $(TOP); do \
	  python3 scripts/drc_where.py --gds $$(sed -n "s/^LEVEL $$level [A-Z]* .* gds \([^ ]*\) sha256 .*/\1/p" $(CHECKS)/drc-full-$$([ $$level = $(SLICE) ] && echo slice || echo top).txt) \
	    --parts $(DRC_WORK)/$$level/parts --stock $(DRC_STOCK) $(foreach rule,$(DRC_WHERE_SKIP),--skip $(rule)) \
	    --out $(CHECKS)/drc-where-$$level.txt || exit 1; \
	done

# Gaps between metal edges, measured at every edge of the whole GDS. The flow's deck leaves out a gap
# at an edge of 36 nm or less in M1 to M3's smallest spacing, and in the edge-length rules
GAPS_RUN = python3 scripts/metal_gaps --threads $(THREADS)
GAPS_LEVELS = --level $(SLICE)=$(SLICE_GDS) --top-metal $(SLICE)=M6 --level $(TOP)=$(BUILD)/$(TOP)/final/$(TOP).gds
.PHONY: drc-gaps drc-tips drc-gaps-bad drc-tips-bad

# Each metal's smallest spacing, whatever the edges' lengths
drc-gaps: gds-slice gds-top
	$(call own_check,drc-gaps,$(GAPS_RUN) --rules minimum --name drc-gaps $(GAPS_LEVELS) --out $(CHECKS)/drc-gaps.txt)

# M1 to M3 spacing by the lengths of the facing edges (tip to side 25 nm, tip to tip 27 and 31 nm)
drc-tips: gds-slice gds-top
	$(call own_check,drc-tips,$(GAPS_RUN) --rules tips --name drc-tips $(GAPS_LEVELS) --out $(CHECKS)/drc-tips.txt)

# Bad input: an M3 wire end 14 nm from a pad, and a pad end 21 nm beside a wire
drc-gaps-bad drc-tips-bad:
	@mkdir -p $(CHECK_WORK)/bad/gaps
	@python3 tests/cases/gaps_bad.py --out $(CHECK_WORK)/bad/gaps/gaps_bad.gds
	$(call bad_check,$(subst -bad,,$@),$(GAPS_RUN) --rules $(if $(findstring tips,$@),tips,minimum) --name $@ \
	  --level gaps_bad=$(CHECK_WORK)/bad/gaps/gaps_bad.gds --top-metal gaps_bad=M3 --out $(CHECKS)/bad/$(subst -bad,,$@).txt)
