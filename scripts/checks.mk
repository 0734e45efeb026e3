# Scan, reset and final layout checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The router and the simulator come from the tool settings.
ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
-include $(CHECKS_ROOT)/tools/tools.mk
endif

# four-state simulator and its flag that turns off the cells' timing, from the tool settings

CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
checks_env = ROUTER_EXE='$(ROUTER_EXE)' SIM_FOUR_STATE='$(SIM_FOUR_STATE)' SIM_GATE_FLAGS='$(SIM_GATE_FLAGS)' \
	FLOW_HOME='$(or $(FLOW_HOME),/opt/orfs/flow)'

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad

# scan shift through every chain of the placed levels
check-scan:
	$(checks_env) SCAN_CHECK_DIR=$(CHECKS_BUILD)/scan $(CHECKS_ROOT)/scripts/scan_shift_check.sh

# The check must fail where one flop's scan input is tied, on that chain alone.
check-scan-bad:
	@mkdir -p $(CHECKS_BUILD)
	$(checks_env) SCAN_CHECK_DIR=$(CHECKS_BUILD)/scan_bad SCAN_BREAK=1 $(CHECKS_ROOT)/scripts/scan_shift_check.sh \
	  > $(CHECKS_BUILD)/scan_bad.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/scan_bad.log; \
	  test $$status -ne 0 && grep -q 'tied low' $(CHECKS_BUILD)/scan_bad.log \
	  && grep -q 'FAIL, broken' $(CHECKS_BUILD)/scan_bad.log \
	  && echo "check-scan-bad: the broken chains were found"

# no unknown control output after reset
check-reset-x:
	$(checks_env) RESET_X_DIR=$(CHECKS_BUILD)/reset_x $(CHECKS_ROOT)/scripts/reset_x_check.sh

# The check must fail on a copy of the RTL with a valid register left without its reset.
check-reset-x-bad:
	@mkdir -p $(CHECKS_BUILD)
	$(checks_env) RESET_X_DIR=$(CHECKS_BUILD)/reset_x_bad RESET_X_BREAK=1 $(CHECKS_ROOT)/scripts/reset_x_check.sh \
	  > $(CHECKS_BUILD)/reset_x_bad.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/reset_x_bad.log; \
	  test $$status -ne 0 && grep -q 'reset of tx_state removed' $(CHECKS_BUILD)/reset_x_bad.log \
	  && grep -q 'control phy_sb_tx_valid unknown in [1-9]' $(CHECKS_BUILD)/reset_x_bad.log \
	  && echo "check-reset-x-bad: the unknown valid was found"

# final databases that the checks below read
# Point CHECKS_INPUT at another build folder to check its databases, or set a path
# alone. Sign-off writes OUT/layout/final.v and OUT/parasitics/CORNER.spef for each
# level, which the FINAL_* paths can name.
CHECKS_INPUT ?= $(CHECKS_ROOT)/build
FINAL_TOP_NETLIST ?= $(CHECKS_INPUT)/backend/mataram_d2d/6_final.v
FINAL_TOP_ODB ?= $(CHECKS_INPUT)/backend/mataram_d2d/6_final.odb
FINAL_TOP_SPEF_SS ?= $(CHECKS_INPUT)/backend/mataram_d2d/6_final.spef
FINAL_TOP_SPEF_FF ?= $(FINAL_TOP_SPEF_SS)
FINAL_PARTITION_NETLIST ?= $(CHECKS_INPUT)/flow/d2d_module/6_final.v
FINAL_PARTITION_ODB ?= $(CHECKS_INPUT)/flow/d2d_module/6_final.odb
FINAL_PARTITION_SPEF_SS ?= $(CHECKS_INPUT)/flow/d2d_module/6_final.spef
FINAL_PARTITION_SPEF_FF ?= $(FINAL_PARTITION_SPEF_SS)
FINAL_PARTITION_VIEWS ?= $(CHECKS_INPUT)/flow/d2d_module
SIGNOFF_PARTITION ?= $(CHECKS_INPUT)/signoff/d2d_module
SIGNOFF_TOP ?= $(CHECKS_INPUT)/signoff/mataram_d2d

# kit copy with the mended clock gate arcs, from the tool settings
FINAL_LIB_DIR ?= $(CHECKS_ROOT)/$(AUTOMOTIVE_LIBS)

.PHONY: check-vt-share check-vt-share-bad check-ir-budget check-ir-budget-bad \
        clock-report clock-report-bad clock-report-record check-flat-timing check-flat-timing-bad

# SLVT share of each level and of the block
check-vt-share:
	python3 $(CHECKS_ROOT)/scripts/vt_share.py --top $(FINAL_TOP_NETLIST) --partition $(FINAL_PARTITION_NETLIST)

# The check must fail on a partition whose RVT cells are all swapped for SLVT.
VT_BAD_DIR = $(CHECKS_BUILD)/vt_share_bad
check-vt-share-bad:
	@rm -rf $(VT_BAD_DIR) && mkdir -p $(VT_BAD_DIR)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(FINAL_PARTITION_NETLIST) > $(VT_BAD_DIR)/d2d_module.v
	python3 $(CHECKS_ROOT)/scripts/vt_share.py --top $(FINAL_TOP_NETLIST) --partition $(VT_BAD_DIR)/d2d_module.v \
	  > $(VT_BAD_DIR)/check.log 2>&1; status=$$?; cat $(VT_BAD_DIR)/check.log; \
	  test $$status -ne 0 && grep -q '^vt_share: FAIL, .*over: partition, block' $(VT_BAD_DIR)/check.log \
	  && echo "check-vt-share-bad: the SLVT partition was found"

# clock trunk and transitions of both routed levels, and the hand-off report
CLOCK_DIR = $(CHECKS_BUILD)/clock_report
CLOCK_REPORT = $(CLOCK_DIR)/clock-transition-report.txt
clock_session = LEVEL=$(1) ODB=$(2) SPEF_SS=$(3) SPEF_FF=$(4) LIB_DIR=$(FINAL_LIB_DIR) VIEWS=$(FINAL_PARTITION_VIEWS) \
	SDC=$(CHECKS_ROOT)/constraints/$(1).func.sdc REPORT=$(5)/$(1).txt \
	$(ROUTER_EXE) -threads 2 -exit $(CHECKS_ROOT)/scripts/clock_report.tcl 2>&1 \
	| tee $(5)/$(1).log | grep --line-buffered '^clock_report'

clock-report: $(AUTOMOTIVE_LIBS)
	@rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	@set -o pipefail; failed=0; \
	$(call clock_session,d2d_module,$(FINAL_PARTITION_ODB),$(FINAL_PARTITION_SPEF_SS),$(FINAL_PARTITION_SPEF_FF),$(CLOCK_DIR)) \
	  || failed=$$((failed + 1)); \
	$(call clock_session,mataram_d2d,$(FINAL_TOP_ODB),$(FINAL_TOP_SPEF_SS),$(FINAL_TOP_SPEF_FF),$(CLOCK_DIR)) \
	  || failed=$$((failed + 1)); \
	{ echo "Clock trunk and transitions, written by scripts/clock_report.tcl (make clock-report)"; \
	  echo; \
	  cat $(CLOCK_DIR)/d2d_module.txt; echo; cat $(CLOCK_DIR)/mataram_d2d.txt; } > $(CLOCK_REPORT); \
	echo "clock-report: $$([ $$failed = 0 ] && echo PASS || echo FAIL); $$(grep -h '^[a-z_0-9]*: \(PASS\|FAIL\)' \
	  $(CLOCK_DIR)/d2d_module.txt $(CLOCK_DIR)/mataram_d2d.txt | paste -sd'|' - | sed 's/|/; /g')"; \
	echo "clock-report: report in $(CLOCK_REPORT)"; \
	test $$failed = 0

# Copy the hand-off report into runs/, whether the levels passed or not.
clock-report-record:
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-report
	test -s $(CLOCK_REPORT)
	cp $(CLOCK_REPORT) $(CHECKS_ROOT)/runs/clock-transition-report.txt

# The check must fail where one leaf clock net of the partition has 50 times its
# resistance, which slows the transition at its registers.
CLOCK_BAD_DIR = $(CHECKS_BUILD)/clock_report_bad
CLOCK_BAD_NET ?= clknet_leaf_0_clk_core
clock-report-bad: $(AUTOMOTIVE_LIBS)
	@rm -rf $(CLOCK_BAD_DIR) && mkdir -p $(CLOCK_BAD_DIR)
	python3 $(CHECKS_ROOT)/scripts/scale_spef_net.py $(FINAL_PARTITION_SPEF_SS) $(CLOCK_BAD_DIR)/d2d_module.spef \
	  $(CLOCK_BAD_NET) 50
	@set -o pipefail; $(call clock_session,d2d_module,$(FINAL_PARTITION_ODB),$(CLOCK_BAD_DIR)/d2d_module.spef,$(FINAL_PARTITION_SPEF_FF),$(CLOCK_BAD_DIR)); \
	  status=$$?; test $$status -ne 0 && grep -q '^d2d_module: FAIL,.*missed: clock transition at SS' $(CLOCK_BAD_DIR)/d2d_module.txt \
	  && echo "clock-report-bad: the slow leaf clock net was found"

# static IR drop of both levels against the shared budget
check-ir-budget:
	python3 $(CHECKS_ROOT)/scripts/ir_budget.py --partition $(SIGNOFF_PARTITION) --top $(SIGNOFF_TOP)

# The check must fail on a top whose drop is 2.5% on VDD and 1.9% on VSS, so that
# VDD alone is over the budget with the partition's drop added.
IR_BAD_DIR = $(CHECKS_BUILD)/ir_budget_bad
check-ir-budget-bad:
	@rm -rf $(IR_BAD_DIR) && mkdir -p $(IR_BAD_DIR)/ir
	printf 'Net              : VDD\nPercentage drop  : 2.50 %%\n' > $(IR_BAD_DIR)/ir/VDD.log
	printf 'Net              : VSS\nPercentage drop  : 1.90 %%\n' > $(IR_BAD_DIR)/ir/VSS.log
	python3 $(CHECKS_ROOT)/scripts/ir_budget.py --partition $(SIGNOFF_PARTITION) --top $(IR_BAD_DIR) \
	  > $(IR_BAD_DIR)/check.log 2>&1; status=$$?; cat $(IR_BAD_DIR)/check.log; \
	  test $$status -ne 0 && grep -q '^ir_budget: FAIL, .*over: VDD$$' $(IR_BAD_DIR)/check.log \
	  && echo "check-ir-budget-bad: the top's VDD drop was found over the budget"

# flat timing of both levels
# Each mode and corner is a session of its own, two at a time, with two threads each.
# The port budgets refer to the register that the top's own timing takes as its mean
# clock arrival, which flat-sdc writes for the current layout, because the mean over
# every register of the block lies about 30 ps earlier and would time the block's
# ports against another reference than the one that it is signed off to.
FLAT_DIR = $(CHECKS_BUILD)/flat_timing
FLAT_THREADS ?= 2
flat_session = MODE=$(1) CORNER=$(2) LIB_DIR=$(FINAL_LIB_DIR) TOP_NETLIST=$(FINAL_TOP_NETLIST) \
	PARTITION_NETLIST=$(FINAL_PARTITION_NETLIST) TOP_SPEF=$(or $(4),$(FINAL_TOP_SPEF_$(2))) \
	PARTITION_SPEF=$(FINAL_PARTITION_SPEF_$(2)) SDC=$(CHECKS_BUILD)/flat_sdc/mataram_d2d.$(1).sdc \
	REPORTS=$(3)/$(1).$(2) $(ROUTER_EXE) -no_splash -threads $(FLAT_THREADS) -exit $(CHECKS_ROOT)/scripts/flat_timing.tcl \
	2>&1 | tee $(3)/$(1).$(2).log | grep --line-buffered '^flat_timing'

check-flat-timing: $(AUTOMOTIVE_LIBS) flat-sdc
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@set -o pipefail; failed=0; for mode in func shift; do \
	  { $(call flat_session,$$mode,SS,$(FLAT_DIR)); } & slow=$$!; \
	  { $(call flat_session,$$mode,FF,$(FLAT_DIR)); } & fast=$$!; \
	  wait $$slow || failed=$$((failed + 1)); wait $$fast || failed=$$((failed + 1)); done; \
	grep -h '^flat_timing: \(PASS\|FAIL\)' $(FLAT_DIR)/func.SS.log $(FLAT_DIR)/func.FF.log \
	  $(FLAT_DIR)/shift.SS.log $(FLAT_DIR)/shift.FF.log | sed 's/^flat_timing: /  /'; \
	echo "check-flat-timing: $$([ $$failed = 0 ] && echo PASS || echo FAIL), $$((4 - failed)) of 4 sessions passed, reports in $(FLAT_DIR)"; \
	test $$failed = 0

# The check must fail where the top's clock net to u_mod3 has 100 times its
# resistance, which delays that partition's clock.
FLAT_BAD_DIR = $(CHECKS_BUILD)/flat_timing_bad
FLAT_BAD_NET ?= clknet_leaf_3_clk_core
check-flat-timing-bad: $(AUTOMOTIVE_LIBS) flat-sdc
	@rm -rf $(FLAT_BAD_DIR) && mkdir -p $(FLAT_BAD_DIR)
	python3 $(CHECKS_ROOT)/scripts/scale_spef_net.py $(FINAL_TOP_SPEF_SS) $(FLAT_BAD_DIR)/top.spef $(FLAT_BAD_NET) 100
	@set -o pipefail; $(call flat_session,func,SS,$(FLAT_BAD_DIR),$(FLAT_BAD_DIR)/top.spef); status=$$?; \
	  test $$status -ne 0 && grep -q '^flat_timing: FAIL func SS,.*missed:.*skew' $(FLAT_BAD_DIR)/func.SS.log \
	  && grep -q 'latest .* at u_mod3/' $(FLAT_BAD_DIR)/func.SS.log \
	  && echo "check-flat-timing-bad: the late partition clock was found"

# placed cells by kind, each level and the block
.PHONY: cell-counts cell-counts-bad partition-units partition-units-bad
CELL_DIR = $(CHECKS_BUILD)/cell_counts
CELL_RUN_PARTITION ?= param-resend-partition
CELL_RUN_TOP ?= param-resend-top
cell_session = LEVEL=$(1) ODB=$(2) REPORT=$(3)/$(1).txt TRACE_HOLD=$(4) \
	$(ROUTER_EXE) -threads 2 -exit $(CHECKS_ROOT)/scripts/cell_counts.tcl 2>&1 \
	| tee $(3)/$(1).log | grep --line-buffered '^cell_counts'

cell-counts:
	@rm -rf $(CELL_DIR) && mkdir -p $(CELL_DIR)
	@set -o pipefail; $(call cell_session,d2d_module,$(FINAL_PARTITION_ODB),$(CELL_DIR),0) \
	  && $(call cell_session,mataram_d2d,$(FINAL_TOP_ODB),$(CELL_DIR),1)
	python3 $(CHECKS_ROOT)/scripts/cell_table.py --partition $(CELL_DIR)/d2d_module.txt --top $(CELL_DIR)/mataram_d2d.txt \
	  --partition-run $(CELL_RUN_PARTITION) --top-run $(CELL_RUN_TOP) --output $(CHECKS_ROOT)/runs/cell-counts.txt

# The count must fail where the partition's database is missing.
CELL_BAD_DIR = $(CHECKS_BUILD)/cell_counts_bad
cell-counts-bad:
	@rm -rf $(CELL_BAD_DIR) && mkdir -p $(CELL_BAD_DIR)
	@set -o pipefail; $(call cell_session,d2d_module,$(CELL_BAD_DIR)/missing.odb,$(CELL_BAD_DIR),0); status=$$?; \
	  test $$status -ne 0 && grep -q '^cell_counts: d2d_module: FAIL, missing database' $(CELL_BAD_DIR)/d2d_module.log \
	  && ! test -e $(CELL_BAD_DIR)/d2d_module.txt \
	  && echo "cell-counts-bad: the missing database was found"

# partition cells by unit, from the synthesis with every module kept
FLAT_PARTITION_CELLS ?= $(CHECKS_INPUT)/syn/d2d_module/cells.rpt
UNITS_REPORT = $(CHECKS_ROOT)/build/syn/d2d_module_units
partition-units: syn-units
	python3 $(CHECKS_ROOT)/scripts/partition_units.py --units $(UNITS_REPORT)/units.rpt --netlist $(UNITS_REPORT)/units.v \
	  --flat $(FLAT_PARTITION_CELLS) --output $(CHECKS_ROOT)/runs/partition-units.txt

# The table must fail where a module of the report belongs to no unit.
UNITS_BAD_DIR = $(CHECKS_BUILD)/partition_units_bad
partition-units-bad: syn-units
	@rm -rf $(UNITS_BAD_DIR) && mkdir -p $(UNITS_BAD_DIR)
	sed 's/d2d_tx_remap/d2d_tx_lanes/' $(UNITS_REPORT)/units.rpt > $(UNITS_BAD_DIR)/units.rpt
	python3 $(CHECKS_ROOT)/scripts/partition_units.py --units $(UNITS_BAD_DIR)/units.rpt --flat $(FLAT_PARTITION_CELLS) \
	  > $(UNITS_BAD_DIR)/check.log 2>&1; status=$$?; cat $(UNITS_BAD_DIR)/check.log; \
	  test $$status -ne 0 && grep -q '^partition_units: FAIL, modules of no unit: d2d_tx_lanes' $(UNITS_BAD_DIR)/check.log \
	  && echo "partition-units-bad: the module of no unit was found"

# timing views of both levels against their routed databases
# Each level's view is compared at SS and FF with its own routed netlist, the top's
# with the four partitions linked, once with the flow's parasitics, from which the
# views are written, and once with the sign-off's, which the hand-off carries.
# Sessions run one at a time.
.PHONY: check-model-accuracy check-model-accuracy-bad
FINAL_TOP_VIEWS ?= $(CHECKS_INPUT)/backend/mataram_d2d/views
MODEL_DIR = $(CHECKS_BUILD)/model_accuracy
MODEL_THREADS ?= 4
MODEL_EXTRACTIONS ?= flow signoff
# Optimism allowed in any arc, less than half the thinnest margin of both levels
# (flat hold of +4.5 ps at FF).
MODEL_TOLERANCE ?= 2.0
# Input hold is left out where the constraints give a port no hold relation (the
# strap and the raw resets), so a view needs no hold arc there.
MODEL_EXEMPT_HOLD ?= d2d_module:mod_pos[*] d2d_module:rst_core_n mataram_d2d:rst_core_n mataram_d2d:rst_fab_n
model_view = $(if $(filter d2d_module,$(1)),$(FINAL_PARTITION_VIEWS)/d2d_module_$(2).lib,$(FINAL_TOP_VIEWS)/mataram_d2d_$(2).lib)
model_netlist = $(if $(filter d2d_module,$(1)),$(FINAL_PARTITION_NETLIST),$(FINAL_TOP_NETLIST))
model_spef = $(if $(filter signoff,$(3)),$(if $(filter d2d_module,$(1)),$(SIGNOFF_PARTITION),$(SIGNOFF_TOP))/parasitics/$(2).spef,$(if \
	$(filter d2d_module,$(1)),$(FINAL_PARTITION_SPEF_$(2)),$(FINAL_TOP_SPEF_$(2))))
# arguments: level, corner, database or model, folder, extraction, view in place of the level's own
model_session = SIDE=$(3) LEVEL=$(1) CORNER=$(2) LIB_DIR=$(FINAL_LIB_DIR) AUTOMOTIVE_SDC=$(CHECKS_ROOT)/constraints/automotive.sdc \
	NETLIST=$(call model_netlist,$(1)) SPEF=$(call model_spef,$(1),$(2),$(5)) \
	PARTITION_NETLIST=$(FINAL_PARTITION_NETLIST) PARTITION_SPEF=$(call model_spef,d2d_module,$(2),$(5)) \
	MODEL_LIB=$(or $(6),$(call model_view,$(1),$(2))) REPORT=$(4)/$(1).$(2).$(3)$(if $(5),-$(5)).tsv \
	$(ROUTER_EXE) -no_splash -threads $(MODEL_THREADS) -exit $(CHECKS_ROOT)/scripts/model_accuracy.tcl \
	2>&1 | tee $(4)/$(1).$(2).$(3)$(if $(5),-$(5)).log | grep --line-buffered '^model_accuracy'
# arguments: folder, levels, corners, extractions
model_compare = python3 $(CHECKS_ROOT)/scripts/model_accuracy.py --folder $(1) --levels $(2) --corners $(3) \
	--extractions $(4) --tolerance $(MODEL_TOLERANCE) --exempt-hold $(foreach entry,$(MODEL_EXEMPT_HOLD),'$(entry)') \
	--table $(1)/table.rst

check-model-accuracy: $(AUTOMOTIVE_LIBS)
	@rm -rf $(MODEL_DIR) && mkdir -p $(MODEL_DIR)
	@set -o pipefail; \
	$(foreach level,d2d_module mataram_d2d,$(foreach corner,SS FF,\
	  $(call model_session,$(level),$(corner),model,$(MODEL_DIR)) || exit 1; \
	  $(foreach extraction,$(MODEL_EXTRACTIONS),\
	    $(call model_session,$(level),$(corner),database,$(MODEL_DIR),$(extraction)) || exit 1;)))
	$(call model_compare,$(MODEL_DIR),d2d_module mataram_d2d,SS FF,$(MODEL_EXTRACTIONS))
	@echo "check-model-accuracy: table in $(MODEL_DIR)/table.rst"

# The check must fail on a partition view whose first setup arc is 20 ps too small
# at SS, so that the view is optimistic there.
MODEL_BAD_DIR = $(CHECKS_BUILD)/model_accuracy_bad
check-model-accuracy-bad: $(AUTOMOTIVE_LIBS)
	@rm -rf $(MODEL_BAD_DIR) && mkdir -p $(MODEL_BAD_DIR)
	python3 $(CHECKS_ROOT)/scripts/model_accuracy_bad.py $(call model_view,d2d_module,SS) $(MODEL_BAD_DIR)/d2d_module_SS.lib 20
	@set -o pipefail; \
	  $(call model_session,d2d_module,SS,model,$(MODEL_BAD_DIR),,$(MODEL_BAD_DIR)/d2d_module_SS.lib) || exit 1; \
	  $(call model_session,d2d_module,SS,database,$(MODEL_BAD_DIR),flow) || exit 1
	$(call model_compare,$(MODEL_BAD_DIR),d2d_module,SS,flow) > $(MODEL_BAD_DIR)/check.log 2>&1; status=$$?; \
	  cat $(MODEL_BAD_DIR)/check.log; test $$status -ne 0 \
	  && grep -q '^model_accuracy: FAIL, .*d2d_module SS flow input setup optimistic by \(19\.9[0-9]\|20\.[0-9][0-9]\) ps' \
	  $(MODEL_BAD_DIR)/check.log && echo "check-model-accuracy-bad: the optimistic setup arc was found"
