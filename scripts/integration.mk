# Integration figures of the final layouts

# The figures read the databases and sign-off reports that scripts/checks.mk names,
# under CHECKS_INPUT. INTEGRATION_RUNS names the runs that made them.
INTEGRATION_RUNS ?= param-resend-partition and param-resend-top
INTEGRATION_DIR = $(CHECKS_BUILD)/integration
INTEGRATION_FIGURES = $(CHECKS_ROOT)/runs/integration-figures.txt
FINAL_PARTITION_SCAN ?= $(FINAL_PARTITION_VIEWS)/scan_chains.txt
FINAL_TOP_SCAN ?= $(CHECKS_INPUT)/flow/mataram_d2d/scan_chains.txt

insertion_session = CORNER=$(1) LIB_DIR=$(FINAL_LIB_DIR) TOP_NETLIST=$(FINAL_TOP_NETLIST) \
	PARTITION_NETLIST=$(FINAL_PARTITION_NETLIST) TOP_SPEF=$(FINAL_TOP_SPEF_$(1)) PARTITION_SPEF=$(FINAL_PARTITION_SPEF_$(1)) \
	SDC=$(or $(3),$(CHECKS_ROOT)/constraints/mataram_d2d.func.sdc) REPORT=$(2)/insertion.$(1).txt \
	$(ROUTER_EXE) -no_splash -threads $(FLAT_THREADS) -exit $(CHECKS_ROOT)/scripts/clock_insertion.tcl \
	2>&1 | tee $(2)/insertion.$(1).log | grep --line-buffered '^clock_insertion'
database_session = ODB=$(1) REPORT=$(2)/top_database.txt \
	$(ROUTER_EXE) -no_splash -threads 1 -exit $(CHECKS_ROOT)/scripts/top_database.tcl \
	2>&1 | tee $(2)/top_database.log | grep --line-buffered '^top_database'
power_session = LEVEL=$(1) CORNER=$(2) ODB=$(3) SPEF=$(4)/parasitics/$(2).spef ACTIVITY=$(or $(6),$(4)/activity/activity.tcl) \
	SDC=$(CHECKS_ROOT)/constraints/$(1).func.sdc LIB_DIR=$(FINAL_LIB_DIR) VIEWS=$(FINAL_PARTITION_VIEWS) REPORT=$(5)/$(1).$(2).txt \
	$(ROUTER_EXE) -no_splash -threads 1 -exit $(CHECKS_ROOT)/scripts/workload_power.tcl \
	2>&1 | tee $(5)/$(1).$(2).log | grep --line-buffered '^workload_power'
figures_script = python3 $(CHECKS_ROOT)/scripts/integration_figures.py --insertion $(1)/insertion.SS.txt $(1)/insertion.FF.txt \
	--database $(1)/top_database.txt --signoff-partition $(SIGNOFF_PARTITION) --signoff-top $(or $(3),$(SIGNOFF_TOP)) \
	--scan-partition $(FINAL_PARTITION_SCAN) --scan-top $(FINAL_TOP_SCAN) --constraints $(CHECKS_ROOT)/constraints \
	--power $(or $(4),$(1)) --limits $(CHECKS_ROOT)/signoff --runs '$(INTEGRATION_RUNS)' --output $(2)

.PHONY: integration-figures integration-figures-bad

integration-figures: $(AUTOMOTIVE_LIBS)
	@rm -rf $(INTEGRATION_DIR) && mkdir -p $(INTEGRATION_DIR)
	@set -o pipefail; $(call insertion_session,SS,$(INTEGRATION_DIR))
	@set -o pipefail; $(call insertion_session,FF,$(INTEGRATION_DIR))
	@set -o pipefail; $(call database_session,$(FINAL_TOP_ODB),$(INTEGRATION_DIR))
	@set -o pipefail; failed=0; for corner in TT SS; do \
	  { $(call power_session,d2d_module,$$corner,$(FINAL_PARTITION_ODB),$(SIGNOFF_PARTITION),$(INTEGRATION_DIR)); } & partition=$$!; \
	  { $(call power_session,mataram_d2d,$$corner,$(FINAL_TOP_ODB),$(SIGNOFF_TOP),$(INTEGRATION_DIR)); } & top=$$!; \
	  wait $$partition || failed=$$((failed + 1)); wait $$top || failed=$$((failed + 1)); done; \
	test $$failed = 0
	$(call figures_script,$(INTEGRATION_DIR),$(INTEGRATION_FIGURES))

# Each script must fail on a bad input: constraints without the fabric clock, the
# partition's database given as the top's, a missing activity file, the top's activity
# given to the partition, and a top report without its power check. The last reads the
# figures of make integration-figures.
INTEGRATION_BAD_DIR = $(CHECKS_BUILD)/integration_bad
integration-figures-bad: $(AUTOMOTIVE_LIBS)
	@rm -rf $(INTEGRATION_BAD_DIR) && mkdir -p $(INTEGRATION_BAD_DIR)/signoff
	sed '/create_clock -name clk_fab/d' $(CHECKS_ROOT)/constraints/mataram_d2d.func.sdc > $(INTEGRATION_BAD_DIR)/no_fab.sdc
	cp $(CHECKS_ROOT)/constraints/automotive.sdc $(INTEGRATION_BAD_DIR)/
	@set -o pipefail; $(call insertion_session,SS,$(INTEGRATION_BAD_DIR),$(INTEGRATION_BAD_DIR)/no_fab.sdc); \
	  test $$? -ne 0 && grep -q '^clock_insertion: FAIL SS' $(INTEGRATION_BAD_DIR)/insertion.SS.log \
	  && echo "integration-figures-bad: the constraints without clk_fab were refused"
	@set -o pipefail; $(call database_session,$(FINAL_PARTITION_ODB),$(INTEGRATION_BAD_DIR)); \
	  test $$? -ne 0 && grep -q '^top_database: FAIL, .* holds d2d_module, not mataram_d2d' $(INTEGRATION_BAD_DIR)/top_database.log \
	  && echo "integration-figures-bad: the partition's database was refused as the top's"
	@set -o pipefail; $(call power_session,d2d_module,SS,$(FINAL_PARTITION_ODB),$(SIGNOFF_PARTITION),$(INTEGRATION_BAD_DIR),$(INTEGRATION_BAD_DIR)/missing.tcl); \
	  test $$? -ne 0 && grep -q '^workload_power: FAIL d2d_module SS, missing ACTIVITY' $(INTEGRATION_BAD_DIR)/d2d_module.SS.log \
	  && echo "integration-figures-bad: the missing activity file was refused"
	@set -o pipefail; $(call power_session,d2d_module,TT,$(FINAL_PARTITION_ODB),$(SIGNOFF_PARTITION),$(INTEGRATION_BAD_DIR),$(SIGNOFF_TOP)/activity/activity.tcl); \
	  test $$? -ne 0 && grep -q '^workload_power: FAIL d2d_module TT, only .* of the pins have a recorded activity' $(INTEGRATION_BAD_DIR)/d2d_module.TT.log \
	  && echo "integration-figures-bad: the top's activity was refused on the partition"
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); del report['checks']['power']; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(SIGNOFF_TOP)/report.json $(INTEGRATION_BAD_DIR)/signoff/report.json
	cp -r $(SIGNOFF_TOP)/ir $(INTEGRATION_BAD_DIR)/signoff/ir
	cp $(CHECKS_BUILD)/integration/insertion.*.txt $(CHECKS_BUILD)/integration/top_database.txt $(INTEGRATION_BAD_DIR)/
	@$(call figures_script,$(INTEGRATION_BAD_DIR),$(INTEGRATION_BAD_DIR)/figures.txt,$(INTEGRATION_BAD_DIR)/signoff) \
	  > $(INTEGRATION_BAD_DIR)/figures.log 2>&1; status=$$?; cat $(INTEGRATION_BAD_DIR)/figures.log; \
	  test $$status -ne 0 && grep -q 'FAIL, .* has no power check' $(INTEGRATION_BAD_DIR)/figures.log \
	  && echo "integration-figures-bad: the top report without its power check was refused"
