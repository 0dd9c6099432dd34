# Scan shift and four-state checks

DFT_BUILD   = build/dft
DFT_THREADS = 4
DFT_LIBERTY = $(call asap7_libs,SS,$(FLOW_VT))
DFT_MACROS  = $(foreach m,$(MACROS),rtl/macros/$(m).sv)
NETLIST    ?= build/flow/final.v

# scan shift through every chain of a stitched netlist
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --liberty $(DFT_LIBERTY) --macros $(DFT_MACROS) \
  --threads $(DFT_THREADS)

.PHONY: scan-shift
scan-shift:
	@mkdir -p $(DFT_BUILD)
	@$(SCAN_SHIFT) --netlist $(NETLIST) --build $(DFT_BUILD)/scan_shift

SELFTEST_NETLIST ?= build/flow/detail_place.v

# the check fails on a cut chain, a chain across clock domains, a flop and a clock gate off scan_en,
# and a scan output gated by anything but scan_mode
.PHONY: scan-shift-selftest
scan-shift-selftest:
	@mkdir -p $(DFT_BUILD)
	@echo "scan_shift selftest: planting faults in $(SELFTEST_NETLIST)"
	@$(PYTHON) tests/cases/plant_faults.py scan --netlist $(SELFTEST_NETLIST) --out $(DFT_BUILD)/scan_faults.v \
	  --build $(DFT_BUILD)/scan_faults --liberty $(DFT_LIBERTY) --macros $(DFT_MACROS)
	@$(SCAN_SHIFT) --netlist $(DFT_BUILD)/scan_faults.v --build $(DFT_BUILD)/scan_faults \
	  | tee $(DFT_BUILD)/scan_faults.out; test $${PIPESTATUS[0]} -eq 1
	@grep -q "FAIL chain 3 broken after flop" $(DFT_BUILD)/scan_faults.out
	@grep -q "FAIL chain 14 mixes clock domains" $(DFT_BUILD)/scan_faults.out
	@grep -q "FAIL chain 15 mixes clock domains" $(DFT_BUILD)/scan_faults.out
	@grep -q "FAIL SDFH.* takes SE from constant 1'b0, not scan_en" $(DFT_BUILD)/scan_faults.out
	@grep -q "FAIL ICG.* takes SE from constant 1'b0, not scan_en" $(DFT_BUILD)/scan_faults.out
	@grep -q "FAIL chain 7 gives wrong data" $(DFT_BUILD)/scan_faults.out
	@grep -q "FAIL chain 9 broken" $(DFT_BUILD)/scan_faults.out
	@echo "scan_shift selftest: PASS"

# no control output unknown after reset
FOUR_STATE_SOURCE ?= auto
FOUR_STATE = $(PYTHON) scripts/four_state.py --liberty $(DFT_LIBERTY) --macros $(DFT_MACROS)

.PHONY: four-state
four-state:
	@mkdir -p $(DFT_BUILD)
	@$(FOUR_STATE) --source $(FOUR_STATE_SOURCE) --build $(DFT_BUILD)/four_state

# the check fails when the register behind req_ready never loads
.PHONY: four-state-selftest
four-state-selftest:
	@mkdir -p $(DFT_BUILD)
	@echo "four_state selftest: stopping the clock of the req_ready register"
	@$(PYTHON) tests/cases/plant_faults.py undriven --port req_ready --netlist build/flow/synth.v \
	  --out $(DFT_BUILD)/four_state_undriven.v --build $(DFT_BUILD)/four_state_undriven \
	  --liberty $(DFT_LIBERTY) --macros $(DFT_MACROS)
	@$(FOUR_STATE) --source netlist --netlist $(DFT_BUILD)/four_state_undriven.v \
	  --build $(DFT_BUILD)/four_state_undriven | tee $(DFT_BUILD)/four_state_undriven.out; \
	  test $${PIPESTATUS[0]} -eq 1
	@grep -q "FAIL req_ready is unknown" $(DFT_BUILD)/four_state_undriven.out
	@echo "four_state selftest: PASS"
