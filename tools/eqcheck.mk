# Equivalence of each level's last netlist with its RTL

EQCHECK             := eqcheck
EQCHECK_JOB          = tools/eqcheck_job.yaml
EQCHECK_NETLIST_JOB  = tools/eqcheck_netlist_job.yaml
EQCHECK_BUDGET      ?= 600
EQCHECK_STAGE       ?= latest
EQCHECK_DIR         ?= eqcheck
EQCHECK_FAULT       ?=
EQCHECK_SLICE_FAULT  = tests/cases/slice_fault.pl

eqcheck_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# The checker refuses paths through links and inputs in its own folder, so each proof runs in the
# real build folder with its inputs in in/. Scan outputs leave both sides and scan_en is held at 0,
# because the chains are stitched in layout and have no counterpart in the RTL.
#
# With the layout's scan flops (SDFHx*, QN only) in place of the synthesized DFFHQNx*, the checker
# pairs almost none of the slice's registers with the RTL's and ends without an answer, also with the
# chains and the scan_en buffers taken out. Such a level is proved in two steps instead: the RTL
# against the synthesized netlist, then that netlist against the layout's, where the flops pair by
# name. Both steps use mode replace, so the two proofs chain from the RTL to the layout.
#
# $(1) level, $(2) black-box modules, $(3) clocks, $(4) control rule, $(5) "synth" to go through the
# synthesized netlist
define eqcheck_level
	@set -o pipefail; \
	stage_dir=$$(readlink -f $(BUILD))/$(1); \
	work=$$stage_dir/$(EQCHECK_DIR); \
	synth_netlist=$$stage_dir/synth/$(1).v; \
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
	rm -rf $$work; mkdir -p $$work/rtl/in; \
	\
	if [ -n "$(EQCHECK_FAULT)" ]; then \
	  echo "$(1): planting the fault of $(EQCHECK_FAULT)"; \
	  perl $(EQCHECK_FAULT) $$netlist > $$work/faulty.v || { echo "$(1): the fault could not be planted"; exit 1; }; \
	  netlist=$$work/faulty.v; \
	fi; \
	\
	echo "$(1): writing the reference from designs/$(1).json"; \
	$(SYNTH) ref --top $(1) $(foreach lib,$(LIBS_SLOW) $(SRAM_LIBS),--lib $(lib)) \
	  $(foreach box,$(2),--blackbox $(box)) --remove-port scan_out --threads $(THREADS) \
	  --findings $$work/rtl/in/findings.txt -o $$work/rtl/in/ref.v $(call eqcheck_rtl,$(1)) > $$work/ref.log 2>&1 || \
	  { tail -20 $$work/ref.log; echo "$(1): the reference could not be written"; exit 1; }; \
	if grep -q '^stop' $$work/rtl/in/findings.txt; then grep '^stop' $$work/rtl/in/findings.txt; exit 1; fi; \
	grep -vE '^(wire|memory|module|file|box) ' $$work/rtl/in/findings.txt | sed 's/^/$(1): finding: /'; \
	\
	take_scan_out() { \
	  perl -0pe 's{(module\s+$(1)\s*\()(.*?)(\);)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); $$h . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$p)) . $$t}se; \
	    s{^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;}{$$1wire$$2 scan_out;}m' $$1 > $$2 || return 1; \
	  grep -qE '^\s*wire(\s+\[[^]]*\])?\s+scan_out\s*;' $$2 || { echo "$(1): scan_out not found in $$1"; return 1; }; \
	}; \
	\
	liberty=$$(printf "'%s', " $(LIBS_SLOW) $(SRAM_LIBS) | sed 's/, $$//'); \
	clocks=$$(printf "'%s', " $(3) | sed 's/, $$//'); \
	prove() { \
	  step=$$1; job=$$2; golden=$$3; candidate=$$4; \
	  echo "$(1): $$step: writing the job"; \
	  sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$$liberty|" -e "s|@CLOCKS@|$$clocks|" -e "s|@CONTROL_RULE@|$(4)|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQCHECK_BUDGET)|" $$job > $$work/$$step/job.yaml || return 1; \
	  echo "$(1): $$step: proving $$candidate against $$golden, at most $(EQCHECK_BUDGET) s"; \
	  start=$$(date +%s); \
	  ( cd $$work/$$step && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ); status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$$step $$golden $$candidate exit $$status in $$seconds s" >> $$work/result.txt; \
	  grep -E 'Verdict|Found difference|diagnosis' $$work/$$step/eqcheck.out | sed 's/^.*\] //' | head -12; \
	  echo "$(1): $$step: exit $$status in $$seconds s"; \
	  return $$status; \
	}; \
	\
	if [ "$(5)" = synth ] && [ $$netlist != $$synth_netlist ]; then \
	  [ -f $$synth_netlist ] || { echo "$(1): no netlist $$synth_netlist"; exit 1; }; \
	  echo "$(1): taking scan_out off the synthesized and the layout netlists"; \
	  mkdir -p $$work/netlist/in; \
	  take_scan_out $$synth_netlist $$work/rtl/in/netlist.v || exit 1; \
	  cp $$work/rtl/in/netlist.v $$work/netlist/in/golden.v; \
	  cp $$work/rtl/in/ref.v.boxes $$work/netlist/in/ref.v.boxes; \
	  take_scan_out $$netlist $$work/netlist/in/netlist.v || exit 1; \
	  prove rtl $(EQCHECK_JOB) "RTL" $$synth_netlist && \
	  prove netlist $(EQCHECK_NETLIST_JOB) $$synth_netlist $$netlist; status=$$?; \
	else \
	  echo "$(1): taking scan_out off the netlist"; \
	  take_scan_out $$netlist $$work/rtl/in/netlist.v || exit 1; \
	  prove rtl $(EQCHECK_JOB) "RTL" $$netlist; status=$$?; \
	fi; \
	[ $$status -eq 0 ] || { echo "$(1): not proved equal (0 is the only pass); see $$work"; exit 1; }; \
	echo "$(1): proved equal to the RTL"
endef

.PHONY: equivalence equivalence-slice equivalence-top equivalence-bad

equivalence: equivalence-slice equivalence-top equivalence-bad

# The slice has one clock; the SRAMs, which have no function in their Liberty, are compared at their pins
equivalence-slice:
	$(call eqcheck_level,$(SLICE),,clk,on,synth)

# The top has two clocks and keeps the slice as a hardened block. With two clocks the checker
# must run without its control rule, so glitches and crossings are left to the crossing check.
# The spine's few scan flops pair with the RTL directly, so the top is proved in one step.
equivalence-top:
	$(call eqcheck_level,$(TOP),$(SLICE),clk reg_clk,off)

# The slice's check on a copy of its netlist with one gate changed must end in a difference (exit 1)
equivalence-bad:
	@work=$$(readlink -f $(BUILD))/$(SLICE)/eqcheck_bad; \
	log=$$(readlink -f $(BUILD))/$(SLICE)/eqcheck_bad.log; \
	$(MAKE) --no-print-directory equivalence-slice EQCHECK_DIR=eqcheck_bad EQCHECK_FAULT=$(EQCHECK_SLICE_FAULT) \
	  > $$log 2>&1; status=$$?; \
	grep -v '^make' $$log | sed 's/^/equivalence-bad: /'; \
	last=$$(tail -1 $$work/result.txt 2>/dev/null); \
	if [ $$status -ne 0 ] && echo "$$last" | grep -q ' exit 1 in ' && \
	  grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $$work/$${last%% *}/eqcheck.out; then \
	  echo "equivalence-bad: the planted fault was found, as it should be"; \
	else \
	  echo "equivalence-bad: the planted fault was not reported as a difference ($${last:-no proof ran})"; exit 1; \
	fi
