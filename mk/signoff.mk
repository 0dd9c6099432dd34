# Full sign-off run

SIGNOFF_OUT := build/signoff/ibcref

# Every check runs even when one before it fails, and the target fails at the
# end if any did, so one run gives the whole list of misses. The run writes its
# figures to runs/signoff.csv, which is committed with the run's record.
.PHONY: signoff
signoff: gds views
	@mkdir -p $(dir $(SIGNOFF_OUT)); failed=0; \
	signoff run signoff/ibcref.toml --record --out $(SIGNOFF_OUT) -j $(THREADS) | tee $(SIGNOFF_OUT).log || failed=1; \
	tail -n 1 $(SIGNOFF_OUT).log | grep -Eq '^SIGNOFF (PASS|OPEN)' || failed=1; \
	$(MAKE) --no-print-directory check-cells CHECK_CELLS_ALL=1 || failed=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(FLOW_BUILD)/final.odb || failed=1; \
	$(MAKE) --no-print-directory slvt-share NETLIST=$(FLOW_BUILD)/final.v || failed=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FLOW_BUILD)/final.v || failed=1; \
	$(MAKE) --no-print-directory four-state || failed=1; \
	$(MAKE) --no-print-directory check-views || failed=1; \
	if [ $$failed -eq 0 ]; then echo "signoff: every check passed"; else echo "signoff: some checks FAILED"; exit 1; fi

# figures of a sign-off run for its record and the integration notes
RUN ?= $(notdir $(CURDIR))

.PHONY: run-figures
run-figures:
	@$(PYTHON) scripts/run_figures.py $(SIGNOFF_OUT)/report.json --run $(RUN)

# the figures stop on a report that lacks a check's items
.PHONY: run-figures-selftest
run-figures-selftest:
	@echo "run_figures selftest: a report without slack items"
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@! $(PYTHON) scripts/run_figures.py tests/cases/run_figures_no_slack.json --run selftest \
	  > $(dir $(SIGNOFF_OUT))run_figures_selftest.out 2>&1
	@grep -q "^run_figures: no setup/ in the slack check$$" $(dir $(SIGNOFF_OUT))run_figures_selftest.out
	@echo "run_figures selftest: PASS"
