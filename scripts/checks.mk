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
# alone.
CHECKS_INPUT ?= $(CHECKS_ROOT)/build
FINAL_TOP_NETLIST ?= $(CHECKS_INPUT)/backend/mataram_d2d/6_final.v
FINAL_PARTITION_NETLIST ?= $(CHECKS_INPUT)/flow/d2d_module/6_final.v
SIGNOFF_PARTITION ?= $(CHECKS_INPUT)/signoff/d2d_module
SIGNOFF_TOP ?= $(CHECKS_INPUT)/signoff/mataram_d2d

.PHONY: check-vt-share check-vt-share-bad check-ir-budget check-ir-budget-bad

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
