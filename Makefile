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
include scripts/handoff.mk

.PHONY: help bench unit ci signoff layout handoff

help:
	@echo "make bench        top-level testbench, every run"
	@echo "make unit         unit tests of the model, the top's units and the partition"
	@echo "make model        protocol models (outside CI)"
	@echo "make syn          synthesis of both levels"
	@echo "make flow-place   both levels through detailed placement"
	@echo "make ci           the checks that run on every landing"
	@echo "make layout       both levels from the RTL to GDS, partition first"
	@echo "make handoff      the hand-off views of both levels in build/handoff"
	@echo "make signoff      the layout, then sign-off of each level and the project's checks"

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

# layout of both levels
# The partition is routed and its views published before the top is placed on
# them, so the steps run in this order. Synthesis and placement are redone only
# when their inputs changed, while each level's back end starts again from the
# placement that it takes.
LAYOUT_STEPS := syn d2d_module-place d2d_module-take-placement d2d_module-route d2d_module-final \
	d2d_module-views d2d_module-publish mataram_d2d-place check-floorplan mataram_d2d-take-placement \
	mataram_d2d-route mataram_d2d-final mataram_d2d-views
layout:
	@for step in $(LAYOUT_STEPS); do echo "layout: $$step"; $(MAKE) --no-print-directory $$step || exit 1; done

# hand-off views: GDS, abstract, timing views, netlists, parasitics and constraints
HANDOFF_DIR := build/handoff
handoff:
	mkdir -p $(HANDOFF_DIR)/d2d_module $(HANDOFF_DIR)/mataram_d2d
	cp $(BACKEND_DIR)/6_final.gds $(BACKEND_DIR)/6_final.v $(BACKEND_DIR)/6_final.spef $(BACKEND_DIR)/6_final.sdc \
	  $(BACKEND_VIEWS)/d2d_module.lef $(BACKEND_VIEWS)/d2d_module_SS.lib $(BACKEND_VIEWS)/d2d_module_TT.lib \
	  $(BACKEND_VIEWS)/d2d_module_FF.lib $(HANDOFF_DIR)/d2d_module/
	cp $(TOP_PLACED)/6_final.gds $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef $(TOP_DIR)/6_final.sdc $(HANDOFF_DIR)/mataram_d2d/
	cp constraints/*.sdc $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && find . -type f | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files in $(HANDOFF_DIR)"

# sign-off of every level, partition first, then the project's own checks
# Every step runs, and the last line counts those that failed.
SIGNOFF_CHECKS := check-scan check-reset-x check-vt-share clock-report check-ir-budget check-flat-timing
signoff: layout
	@failed=0; \
	for level in d2d_module mataram_d2d; do \
	  echo "signoff: $$level"; signoff run signoff/$$level.toml --record || failed=$$((failed + 1)); \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$check"; $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed of $$((2 + $(words $(SIGNOFF_CHECKS)))) steps failed"; test $$failed -eq 0
