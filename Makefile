# Mataram-D2D build

SHELL := /bin/bash
.DEFAULT_GOAL := help
LEVELS := d2d_module mataram_d2d

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/backend_top.mk
include model/murphi/model.mk
include scripts/checks.mk

.PHONY: help bench unit ci early lock-check signoff

help:
	@echo "make bench        top-level testbench, every run"
	@echo "make unit         unit tests of the model, the top's units and the partition"
	@echo "make model        protocol models (outside CI)"
	@echo "make syn          synthesis of both levels"
	@echo "make flow-place   both levels through detailed placement"
	@echo "make ci           the checks that run on every landing"
	@echo "make signoff      every level from a clean checkout to GDS and sign-off"

# testbench
bench:
	tests/run_bench.sh

# unit tests of the reference model, the sideband, the top's retry and CRC units
# and the partition, each runner in turn
UNIT_RUNNERS := ref_run sb_run top_run d2d_run
unit:
	@failed=0; for runner in $(UNIT_RUNNERS); do \
	  echo "unit: $$runner"; SIM_FOUR_STATE='$(SIM_FOUR_STATE)' tests/unit/$$runner.sh || failed=$$((failed + 1)); \
	done; echo "unit: $$failed of $(words $(UNIT_RUNNERS)) runners failed"; test $$failed -eq 0

# checks on every landing
ci:
	scripts/ci_checks.sh
