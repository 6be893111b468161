# Slack and router DRC gate

RESULTS_CASE = tests/cases/results_bad
RESULTS_BAD_FAILS = ptw_slice_setup_func_slow ptw_slice_router_drc 'unparsed line' 'missing report' 'pending row ptw_slice_hold_shift_slow'

.PHONY: check-results check-results-bad

check-results:
	python3 scripts/check_results.py --build $(BUILD) --pending signoff/pending \
	  --levels $(SLICE) $(TOP) --modes func shift --corners $(REPORT_CORNERS) --routed $(ROUTED)

# The gate must fail on the bad case at each fault it holds, and let its pending miss through
check-results-bad:
	@mkdir -p $(BUILD)
	@python3 scripts/check_results.py --build $(RESULTS_CASE) --pending $(RESULTS_CASE)/pending \
	  --levels ptw_slice --modes func shift --corners slow fast > $(BUILD)/check_results_bad.log 2>&1; \
	status=$$?; cat $(BUILD)/check_results_bad.log; \
	if [ $$status -eq 0 ]; then echo "check_results passed a bad case"; exit 1; fi; \
	for fault in $(RESULTS_BAD_FAILS); do \
	  grep -q "^FAIL .*$$fault" $(BUILD)/check_results_bad.log || { echo "check_results missed: $$fault"; exit 1; }; \
	done; \
	grep -q '^PENDING ptw_slice_hold_func_fast ' $(BUILD)/check_results_bad.log || { echo "check_results ignored a pending row"; exit 1; }; \
	if grep -q Traceback $(BUILD)/check_results_bad.log; then echo "check_results crashed"; exit 1; fi; \
	echo "check_results failed on the bad case, as it must"
