# Lomnica-ibcref build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make test        CI checks: lock, design, bench, coverage, mutants, models, cells, flow to placement"
	@echo "make model       protocol models (rumur, outside CI)"
	@echo "make place       flow through detailed placement"
	@echo "make signoff     full rebuild to GDS and the signoff run"

.PHONY: test
test:
	bash scripts/run_tests.sh
