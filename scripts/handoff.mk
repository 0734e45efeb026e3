# Standalone constraints for the hand-off

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
STANDALONE_DIR = $(HANDOFF_ROOT)/constraints/standalone
STANDALONE_SDC = $(foreach level,d2d_module mataram_d2d,$(foreach mode,func shift,$(STANDALONE_DIR)/$(level).$(mode).sdc))

# runs that the routed layouts come from
HANDOFF_RUN_d2d_module ?= param-resend-partition
HANDOFF_RUN_mataram_d2d ?= param-resend-top

# sign-off's parasitics of each level, one file per corner
HANDOFF_PARASITICS_d2d_module ?= $(SIGNOFF_PARTITION)/parasitics
HANDOFF_PARASITICS_mataram_d2d ?= $(SIGNOFF_TOP)/parasitics

.PHONY: standalone-sdc check-standalone-sdc check-standalone-sdc-bad

# Write each level's constraints of each mode with the derates inlined and the port
# budgets referred to fixed registers of the routed layout. The files are committed.
standalone_session = LEVEL=$(1) MODE=$(2) LIB_DIR=$(FINAL_LIB_DIR) \
	ODB=$(if $(filter d2d_module,$(1)),$(FINAL_PARTITION_ODB),$(FINAL_TOP_ODB)) \
	SPEF=$(or $(4),$(HANDOFF_PARASITICS_$(1))/SS.spef) PARTITION_VIEWS=$(FINAL_PARTITION_VIEWS) \
	SDC=$(HANDOFF_ROOT)/constraints/$(1).$(2).sdc AUTOMOTIVE_SDC=$(HANDOFF_ROOT)/constraints/automotive.sdc \
	OUTPUT=$(or $(3),$(STANDALONE_DIR))/$(1).$(2).sdc RUN='$(or $(5),$(HANDOFF_RUN_$(1)))' \
	$(ROUTER_EXE) -no_splash -threads $(FLOW_THREADS) -exit $(HANDOFF_ROOT)/scripts/standalone_sdc.tcl \
	> $(CHECKS_BUILD)/standalone_sdc/$(1).$(2).log 2>&1; status=$$?; grep '^standalone_sdc' $(CHECKS_BUILD)/standalone_sdc/$(1).$(2).log; \
	test $$status = 0 || { tail -5 $(CHECKS_BUILD)/standalone_sdc/$(1).$(2).log; exit 1; }

standalone-sdc: $(AUTOMOTIVE_LIBS)
	@mkdir -p $(STANDALONE_DIR) $(CHECKS_BUILD)/standalone_sdc
	@$(call standalone_session,d2d_module,func)
	@$(call standalone_session,d2d_module,shift)
	@$(call standalone_session,mataram_d2d,func)
	@$(call standalone_session,mataram_d2d,shift)

# The top's constraints with the budgets referred to the registers that the top's
# own timing takes, for flat timing of the block on the current layout
FLAT_SDC_DIR = $(CHECKS_BUILD)/flat_sdc
.PHONY: flat-sdc
flat-sdc: $(AUTOMOTIVE_LIBS)
	@mkdir -p $(FLAT_SDC_DIR) $(CHECKS_BUILD)/standalone_sdc
	@$(call standalone_session,mataram_d2d,func,$(FLAT_SDC_DIR),$(FINAL_TOP_SPEF_SS),the current build)
	@$(call standalone_session,mataram_d2d,shift,$(FLAT_SDC_DIR),$(FINAL_TOP_SPEF_SS),the current build)

# Read each file in STA with nothing but the level's netlist, the cells and, at the
# top, the partition's view, and see that every port has its budget.
# arguments: level, mode, constraints, log, and the Liberty folder, netlist and
# partition view in place of the final ones
standalone_check = LEVEL=$(1) MODE=$(2) LIB_DIR=$(or $(5),$(FINAL_LIB_DIR)) \
	NETLIST=$(or $(6),$(if $(filter d2d_module,$(1)),$(FINAL_PARTITION_NETLIST),$(FINAL_TOP_NETLIST))) \
	PARTITION_VIEW=$(or $(7),$(FINAL_PARTITION_VIEWS)/d2d_module_SS.lib) SDC=$(3) \
	$(STA) -no_splash -exit $(HANDOFF_ROOT)/scripts/standalone_sdc_check.tcl 2>&1 | tee $(4) | grep '^standalone_sdc_check'

check-standalone-sdc: $(AUTOMOTIVE_LIBS)
	@mkdir -p $(CHECKS_BUILD)/standalone_sdc
	@set -o pipefail; failed=0; for mode in func shift; do \
	  $(call standalone_check,d2d_module,$$mode,$(STANDALONE_DIR)/d2d_module.$$mode.sdc,$(CHECKS_BUILD)/standalone_sdc/check.d2d_module.$$mode.log) \
	    || failed=$$((failed + 1)); \
	  $(call standalone_check,mataram_d2d,$$mode,$(STANDALONE_DIR)/mataram_d2d.$$mode.sdc,$(CHECKS_BUILD)/standalone_sdc/check.mataram_d2d.$$mode.log) \
	    || failed=$$((failed + 1)); done; \
	echo "check-standalone-sdc: $$([ $$failed = 0 ] && echo PASS || echo FAIL), $$((4 - failed)) of 4 files read alone"; \
	test $$failed = 0

# The check must fail on a file whose budgets refer to a register that the netlist
# lacks.
STANDALONE_BAD_DIR = $(CHECKS_BUILD)/standalone_sdc_bad
check-standalone-sdc-bad: $(AUTOMOTIVE_LIBS)
	@rm -rf $(STANDALONE_BAD_DIR) && mkdir -p $(STANDALONE_BAD_DIR)
	sed 's|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_pins {u_missing_register/CLK}]|' \
	  $(STANDALONE_DIR)/d2d_module.func.sdc > $(STANDALONE_BAD_DIR)/d2d_module.func.sdc
	@set -o pipefail; $(call standalone_check,d2d_module,func,$(STANDALONE_BAD_DIR)/d2d_module.func.sdc,$(STANDALONE_BAD_DIR)/check.log); \
	  status=$$?; test $$status -ne 0 && grep -q '^standalone_sdc_check: FAIL d2d_module func, read_sdc' $(STANDALONE_BAD_DIR)/check.log \
	  && echo "check-standalone-sdc-bad: the missing reference register was found"
