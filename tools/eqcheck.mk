# Equivalence of each level's last netlist with its RTL

EQCHECK        := eqcheck
EQCHECK_JOB     = tools/eqcheck_job.yaml
EQCHECK_BUDGET ?= 1800
EQCHECK_STAGE  ?= latest

eqcheck_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs in in/. Scan outputs leave both sides and scan_en is held at 0,
# because the chains are stitched in layout and have no counterpart in the RTL.
# $(1) level, $(2) black-box modules, $(3) clocks, $(4) control rule
define eqcheck_level
	@set -o pipefail; \
	work=$$(readlink -f $(BUILD))/$(1)/eqcheck; \
	stage_dir=$$(readlink -f $(BUILD))/$(1); \
	\
	echo "$(1): choosing the netlist ($(EQCHECK_STAGE))"; \
	if [ "$(EQCHECK_STAGE)" = latest ]; then \
	  netlist=$$stage_dir/route/$(1).v; \
	  if [ -f $$stage_dir/final/$(1).v ] && [ ! $$stage_dir/final/$(1).v -ot $$netlist ]; then netlist=$$stage_dir/final/$(1).v; fi; \
	else \
	  netlist=$$stage_dir/$(EQCHECK_STAGE)/$(1).v; \
	fi; \
	[ -f $$netlist ] || { echo "$(1): no netlist $$netlist"; exit 1; }; \
	echo "$(1): netlist $$netlist"; \
	rm -rf $$work; mkdir -p $$work/in; \
	\
	echo "$(1): writing the reference from designs/$(1).json"; \
	$(SYNTH) ref --top $(1) $(foreach lib,$(LIBS_SLOW) $(SRAM_LIBS),--lib $(lib)) \
	  $(foreach box,$(2),--blackbox $(box)) --remove-port scan_out --threads $(THREADS) \
	  --findings $$work/in/findings.txt -o $$work/in/ref.v $(call eqcheck_rtl,$(1)) > $$work/ref.log 2>&1 || \
	  { tail -20 $$work/ref.log; echo "$(1): the reference could not be written"; exit 1; }; \
	if grep -q '^stop' $$work/in/findings.txt; then grep '^stop' $$work/in/findings.txt; exit 1; fi; \
	grep -vE '^(wire|memory|module|file|box) ' $$work/in/findings.txt | sed 's/^/$(1): finding: /'; \
	\
	echo "$(1): taking scan_out off the netlist"; \
	perl -0pe 's{(module\s+$(1)\s*\()(.*?)(\);)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); $$h . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$p)) . $$t}se; \
	  s{^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;}{$$1wire$$2 scan_out;}m' $$netlist > $$work/in/netlist.v || exit 1; \
	grep -qE '^\s*wire(\s+\[[^]]*\])?\s+scan_out\s*;' $$work/in/netlist.v || { echo "$(1): scan_out not found in the netlist"; exit 1; }; \
	\
	echo "$(1): writing the job"; \
	liberty=$$(printf "'%s', " $(LIBS_SLOW) $(SRAM_LIBS) | sed 's/, $$//'); \
	clocks=$$(printf "'%s', " $(3) | sed 's/, $$//'); \
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$$liberty|" -e "s|@CLOCKS@|$$clocks|" -e "s|@CONTROL_RULE@|$(4)|" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQCHECK_BUDGET)|" $(EQCHECK_JOB) > $$work/job.yaml; \
	\
	echo "$(1): proving, at most $(EQCHECK_BUDGET) s"; \
	start=$$(date +%s); \
	( cd $$work && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$netlist exit $$status in $$seconds s" > $$work/result.txt; \
	grep -E 'Verdict|Found difference|diagnosis' $$work/eqcheck.out | sed 's/^.*\] //' | head -12; \
	echo "$(1): exit $$status in $$seconds s"; \
	[ $$status -eq 0 ] || { echo "$(1): not proved equal (0 is the only pass); see $$work"; exit 1; }
endef

.PHONY: eqcheck eqcheck-slice eqcheck-top

eqcheck: eqcheck-slice eqcheck-top

# The slice has one clock; the SRAMs, which have no function in their Liberty, are compared at their pins
eqcheck-slice:
	$(call eqcheck_level,$(SLICE),,clk,on)

# The top has two clocks and keeps the slice as a hardened block. With two clocks the checker
# must run without its control rule, so glitches and crossings are left to the crossing check.
eqcheck-top:
	$(call eqcheck_level,$(TOP),$(SLICE),clk reg_clk,off)
