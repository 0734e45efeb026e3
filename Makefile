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
include scripts/integration.mk
include scripts/handoff.mk

.PHONY: help bench bench-four-state unit ci signoff layout handoff handoff-bad

help:
	@echo "make bench        top-level testbench, every run"
	@echo "make bench-four-state  the same runs in the four-state simulator"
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

# every run of the testbench in the four-state simulator
bench-four-state:
	SIM_FOUR_STATE='$(SIM_FOUR_STATE)' tests/run_bench.sh --four-state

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

# hand-off views of both levels
# Each level gets its GDS (the top's with the partitions merged in), abstract, timing
# view per corner, final netlist, the sign-off's parasitics per corner and the
# standalone constraints of each mode. The automotive setup, the clock report, a
# manifest and the checksums go beside them. Every input must exist, and the
# constraints must read alone in STA on the gathered files.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_CLOCK_REPORT ?= runs/clock-transition-report.txt
handoff_files_d2d_module = \
	$(PARTITION_DIR)/6_final.gds:d2d_module.gds \
	$(BACKEND_VIEWS)/d2d_module.lef:d2d_module.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(BACKEND_VIEWS)/d2d_module_$(corner).lib:d2d_module_$(corner).lib) \
	$(PARTITION_DIR)/6_final.v:d2d_module.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS_d2d_module)/$(corner).spef:d2d_module_$(corner).spef) \
	$(foreach mode,func shift,$(STANDALONE_DIR)/d2d_module.$(mode).sdc:d2d_module.$(mode).sdc)
handoff_files_mataram_d2d = \
	$(TOP_DIR)/6_final.merged.gds:mataram_d2d.gds \
	$(TOP_VIEWS)/mataram_d2d.lef:mataram_d2d.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/mataram_d2d_$(corner).lib:mataram_d2d_$(corner).lib) \
	$(TOP_DIR)/6_final.v:mataram_d2d.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS_mataram_d2d)/$(corner).spef:mataram_d2d_$(corner).spef) \
	$(foreach mode,func shift,$(STANDALONE_DIR)/mataram_d2d.$(mode).sdc:mataram_d2d.$(mode).sdc)
handoff_files = $(foreach level,$(LEVELS),$(addprefix $(level):,$(handoff_files_$(level)))) \
	.:$(HANDOFF_CLOCK_REPORT):clock-transition-report.txt .:scripts/automotive_setup.tcl:automotive_setup.tcl
handoff_path = $(abspath $(HANDOFF_DIR))
handoff_check = $(call standalone_check,$(1),$(2),$(handoff_path)/$(1)/$(1).$(2).sdc,$(CHECKS_BUILD)/handoff/$(1).$(2).log,$(handoff_path)/automotive/$(1)/asap7/lib/NLDM,$(handoff_path)/$(1)/$(1).v,$(handoff_path)/d2d_module/d2d_module_SS.lib)

handoff:
	@missing=0; for entry in $(handoff_files); do source=$$(echo "$$entry" | cut -d: -f2); \
	  test -s "$$source" || { echo "handoff: missing $$source"; missing=$$((missing + 1)); }; done; \
	  for level in $(LEVELS); do test -d $(FLOW_AUTOMOTIVE)/$$level/asap7/lib/NLDM \
	  || { echo "handoff: missing $(FLOW_AUTOMOTIVE)/$$level"; missing=$$((missing + 1)); }; done; \
	  test $$missing = 0 || { echo "handoff: FAIL, $$missing inputs missing"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(CHECKS_BUILD)/handoff && mkdir -p $(HANDOFF_DIR)/d2d_module $(HANDOFF_DIR)/mataram_d2d $(CHECKS_BUILD)/handoff

	@# copy each level's files and the shared ones under their hand-off names
	@for entry in $(handoff_files); do IFS=: read folder source name <<< "$$entry"; \
	  cp "$$source" $(HANDOFF_DIR)/$$folder/$$name || exit 1; echo "handoff: $$folder/$$name from $$source"; done
	cmp $(TOP_DIR)/6_final.merged.gds $(TOP_PLACED)/6_final.gds

	@# Keep the automotive setup's links into the kit as links: they name the kit's own files.
	cp -a $(FLOW_AUTOMOTIVE) $(HANDOFF_DIR)/automotive

	@# manifest and checksums
	{ echo "Mataram-D2D hand-off views"; echo; \
	  echo "commit: $$(git describe --always --dirty)"; \
	  $(foreach level,$(LEVELS),echo "$(level): GDS, netlist and views from the layout of run $(HANDOFF_RUN_$(level)), SPEF from its sign-off";) \
	  for level in $(LEVELS); do cmp -s $(HANDOFF_DIR)/$$level/$${level}_SS.spef $(HANDOFF_DIR)/$$level/$${level}_TT.spef \
	    && cmp -s $(HANDOFF_DIR)/$$level/$${level}_SS.spef $(HANDOFF_DIR)/$$level/$${level}_FF.spef \
	    && echo "$$level: the sign-off times every corner with one extraction, so its three SPEF files are the same"; done; \
	  echo "links in automotive/ name files of the kit at $(FLOW_HOME)/platforms/asap7"; } > $(HANDOFF_DIR)/MANIFEST
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

	@# read the constraints alone on the gathered files
	@set -o pipefail; $(foreach level,$(LEVELS),$(foreach mode,func shift,$(call handoff_check,$(level),$(mode)) || exit 1;))
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files in $(HANDOFF_DIR), commit $$(git describe --always --dirty)"

# The hand-off must stop on a missing input, here the clock report.
handoff-bad:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=build/handoff_bad HANDOFF_CLOCK_REPORT=build/handoff_bad.txt \
	  > build/handoff_bad.log 2>&1; status=$$?; cat build/handoff_bad.log; rm -rf build/handoff_bad; \
	  test $$status -ne 0 && grep -q '^handoff: missing build/handoff_bad.txt' build/handoff_bad.log \
	  && echo "handoff-bad: the missing clock report stopped the hand-off"

# sign-off of every level, partition first, then the project's own checks
# Every step runs, and the last line counts those that failed. Each level's run
# writes its figures to the record. RELEASE=1 applies the release bars instead,
# under which an open item fails and the figures are compared with the record, so
# a release follows a recorded run.
SIGNOFF_CHECKS := check-floorplan check-scan check-reset-x check-vt-share clock-report check-ir-budget \
	check-flat-timing check-model-accuracy cell-counts
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release,--record)
signoff: layout
	@failed=0; \
	for level in d2d_module mataram_d2d; do \
	  echo "signoff: $$level $(SIGNOFF_FLAGS)"; signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$check"; $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed of $$((2 + $(words $(SIGNOFF_CHECKS)))) steps failed"; test $$failed -eq 0
