# Own checks of both levels

CHECKS     = $(BUILD)/checks
CHECK_WORK = $(CHECKS)/work

# Each check writes its report, with a FIGURE line, and fails on a miss or when it cannot run
define own_check
	@mkdir -p $(CHECKS) $(CHECK_WORK)
	@rm -f $(CHECKS)/$(1).txt
	@echo "$(1): started"
	@start=$$(date +%s); \
	$(2); status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -eq 0 ] && ! grep -q '^FIGURE ' $(CHECKS)/$(1).txt 2>/dev/null; then \
	  echo "$(1): no FIGURE line in $(CHECKS)/$(1).txt"; status=2; \
	fi; \
	exit $$status
endef

# A check on its bad input must report a miss (exit 1) with its figure, not stop on an error
define bad_check
	@mkdir -p $(CHECKS)/bad $(CHECK_WORK)/bad
	@rm -f $(CHECKS)/bad/$(1).txt
	@$(2) > $(CHECKS)/bad/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^RESULT FAIL' $(CHECKS)/bad/$(1).txt && grep -q '^FIGURE ' $(CHECKS)/bad/$(1).txt; then \
	  echo "$(1): fails on its bad input as it should: $$(grep '^FIGURE ' $(CHECKS)/bad/$(1).txt | head -1)"; \
	else \
	  echo "$(1): did not report a miss on its bad input (exit $$status): see $(CHECKS)/bad/$(1).log"; exit 1; \
	fi
endef

.PHONY: own-checks check-bad check-vt check-gating scan-shift xcheck check-sram-idle check-status-sync check-power
.PHONY: check-vt-bad check-gating-bad scan-shift-bad xcheck-bad check-sram-idle-bad check-status-sync-bad check-power-bad

OWN_CHECKS = check-vt check-gating scan-shift xcheck check-sram-idle check-status-sync check-power

# Run every check, even after a miss, and fail at the end if any missed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	for check in $(OWN_CHECKS); do \
	  grep -h '^FIGURE ' $(CHECKS)/$$check.txt 2>/dev/null || echo "FIGURE $$check none"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

check-vt:
	$(call own_check,check-vt,python3 scripts/check_vt.py --build $(BUILD) --out $(CHECKS)/check-vt.txt)

check-gating:
	$(call own_check,check-gating,python3 scripts/check_gating --build $(BUILD) --out $(CHECKS)/check-gating.txt)

scan-shift:
	$(call own_check,scan-shift,python3 scripts/scan_shift --build $(BUILD) --work $(CHECK_WORK)/scan \
	  --threads $(THREADS) --out $(CHECKS)/scan-shift.txt)

xcheck:
	$(call own_check,xcheck,python3 scripts/xcheck --sim "$(SIM_RUN)" --work $(CHECK_WORK)/xcheck \
	  --out $(CHECKS)/xcheck.txt)

check-sram-idle:
	$(call own_check,check-sram-idle,python3 scripts/check_sram_idle --sim "$(SIM_RUN)" \
	  --work $(CHECK_WORK)/sram_idle --out $(CHECKS)/check-sram-idle.txt)

check-status-sync:
	$(call own_check,check-status-sync,python3 scripts/check_status_sync --sim "$(SIM_RUN)" \
	  --work $(CHECK_WORK)/status_sync --out $(CHECKS)/check-status-sync.txt)

check-power:
	$(call own_check,check-power,python3 scripts/power --build $(BUILD) --sim "$(SIM_RUN)" \
	  --work $(CHECK_WORK)/power --threads $(THREADS) --out $(CHECKS)/check-power.txt)

# Bad inputs: each check must fail on its own
check-bad: check-vt-bad check-gating-bad scan-shift-bad xcheck-bad check-sram-idle-bad check-status-sync-bad check-power-bad flat-timing-bad clock-slew-bad

check-vt-bad:
	$(call bad_check,check-vt,python3 scripts/check_vt.py --level vt_bad=tests/cases/vt_bad.v \
	  --out $(CHECKS)/bad/check-vt.txt)

check-gating-bad:
	$(call bad_check,check-gating,python3 scripts/check_gating --level gating_bad=tests/cases/gating_bad.v \
	  --out $(CHECKS)/bad/check-gating.txt)

scan-shift-bad:
	$(call bad_check,scan-shift,python3 scripts/scan_shift --level scan_bad=tests/cases/scan_bad_chain.v \
	  --work $(CHECK_WORK)/bad/scan --threads $(THREADS) --out $(CHECKS)/bad/scan-shift.txt)

xcheck-bad:
	$(call bad_check,xcheck,python3 scripts/xcheck --sim "$(SIM_RUN)" --replace rtl/ptw_sync.sv=tests/cases/xcheck_bad_sync.sv \
	  --work $(CHECK_WORK)/bad/xcheck --out $(CHECKS)/bad/xcheck.txt)

check-sram-idle-bad:
	$(call bad_check,check-sram-idle,python3 scripts/check_sram_idle --sim "$(SIM_RUN)" \
	  --replace rtl/ptw_sram_128x64.sv=tests/cases/sram_idle_bad_wrapper.sv \
	  --work $(CHECK_WORK)/bad/sram_idle --out $(CHECKS)/bad/check-sram-idle.txt)

# Busy clearing at the edge that sets applied, in a copy of the spine's configuration unit, must show a read
# with busy clear and applied not set
STATUS_SYNC_BAD = $(CHECK_WORK)/bad/status_sync_config.sv
check-status-sync-bad:
	@mkdir -p $(CHECK_WORK)/bad
	@sed 's/end else if (done) begin/end else if (finish) begin/' rtl/ptw_config.sv > $(STATUS_SYNC_BAD)
	@! cmp -s rtl/ptw_config.sv $(STATUS_SYNC_BAD) || { echo "check-status-sync-bad: the busy clear was not found"; exit 1; }
	$(call bad_check,check-status-sync,python3 scripts/check_status_sync --sim "$(SIM_RUN)" \
	  --replace rtl/ptw_config.sv=$(abspath $(STATUS_SYNC_BAD)) \
	  --work $(CHECK_WORK)/bad/status_sync --out $(CHECKS)/bad/check-status-sync.txt)

# The full-load activity given as the idle and one-busy activity must break both ratios
POWER_FULL_ACTIVITY = $(CHECK_WORK)/power/gates/full.saif
check-power-bad:
	@test -f $(POWER_FULL_ACTIVITY) || { echo "check-power-bad: run check-power first for $(POWER_FULL_ACTIVITY)"; exit 1; }
	$(call bad_check,check-power,python3 scripts/power --build $(BUILD) --sim "$(SIM_RUN)" \
	  --activity full=$(POWER_FULL_ACTIVITY) --activity idle=$(POWER_FULL_ACTIVITY) \
	  --activity one_busy=$(POWER_FULL_ACTIVITY) --activity one_busy_neighbour=$(POWER_FULL_ACTIVITY) \
	  --work $(CHECK_WORK)/bad/power --out $(CHECKS)/bad/check-power.txt)
