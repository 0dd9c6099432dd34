# Proofs for the surviving mutants

PYTHON       ?= python3
FORMAL_BUILD ?= build/formal
MUTANT_PROOF  = $(PYTHON) formal/mutant_proof.py --build $(FORMAL_BUILD)

.PHONY: mutant-proofs mutant-proof-index mutant-proof-crop mutant-proof-fetch
mutant-proofs: mutant-proof-index mutant-proof-crop mutant-proof-fetch

mutant-proof-index:
	@$(MUTANT_PROOF) index_store --mutant formal/mutant_index_enable.patch

mutant-proof-crop:
	@$(MUTANT_PROOF) crop --mutant formal/mutant_crop_pending_y.patch

# the crop proof takes this guarantee as its fetch environment
mutant-proof-fetch:
	@$(MUTANT_PROOF) fetch_accept

# every planted mutant must be rejected, and the failure must name the output that differs
SELFTEST_OUT = $(FORMAL_BUILD)/selftest

.PHONY: mutant-proofs-selftest
mutant-proofs-selftest:
	@mkdir -p $(SELFTEST_OUT)
	@$(MUTANT_PROOF) index_store --mutant tests/cases/mutant_index_enable_low.patch \
	  | tee $(SELFTEST_OUT)/index.out; test $${PIPESTATUS[0]} -eq 1
	@grep -q "FAIL read_data differs between the unit and its mutant" $(SELFTEST_OUT)/index.out
	@$(MUTANT_PROOF) crop --mutant tests/cases/mutant_crop_pending_y_never.patch \
	  | tee $(SELFTEST_OUT)/crop.out; test $${PIPESTATUS[0]} -eq 1
	@grep -q "FAIL ref_data differs between the unit and its mutant" $(SELFTEST_OUT)/crop.out
	@$(MUTANT_PROOF) fetch_accept --mutant tests/cases/mutant_fetch_offset_every_cycle.patch \
	  | tee $(SELFTEST_OUT)/fetch.out; test $${PIPESTATUS[0]} -eq 1
	@grep -q "FAIL property offset_held fails" $(SELFTEST_OUT)/fetch.out
	@echo "mutant_proof selftest: PASS"
