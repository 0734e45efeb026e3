# Integration figures of the final layouts

# The figures read the databases and sign-off reports that scripts/checks.mk names,
# under CHECKS_INPUT. INTEGRATION_RUNS names the runs that made them.
INTEGRATION_RUNS ?= partition-pass and top-pass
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
figures_script = python3 $(CHECKS_ROOT)/scripts/integration_figures.py --insertion $(1)/insertion.SS.txt $(1)/insertion.FF.txt \
	--database $(1)/top_database.txt --signoff-partition $(SIGNOFF_PARTITION) --signoff-top $(or $(3),$(SIGNOFF_TOP)) \
	--scan-partition $(FINAL_PARTITION_SCAN) --scan-top $(FINAL_TOP_SCAN) --constraints $(CHECKS_ROOT)/constraints \
	--runs '$(INTEGRATION_RUNS)' --output $(2)

.PHONY: integration-figures integration-figures-bad

integration-figures: $(AUTOMOTIVE_LIBS)
	@rm -rf $(INTEGRATION_DIR) && mkdir -p $(INTEGRATION_DIR)
	@set -o pipefail; $(call insertion_session,SS,$(INTEGRATION_DIR))
	@set -o pipefail; $(call insertion_session,FF,$(INTEGRATION_DIR))
	@set -o pipefail; $(call database_session,$(FINAL_TOP_ODB),$(INTEGRATION_DIR))
	$(call figures_script,$(INTEGRATION_DIR),$(INTEGRATION_FIGURES))

# Each script must fail on a bad input: constraints without the fabric clock, the
# partition's database given as the top's, and a top report without its power check. The
# last reads the figures of make integration-figures.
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
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); del report['checks']['power']; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(SIGNOFF_TOP)/report.json $(INTEGRATION_BAD_DIR)/signoff/report.json
	cp -r $(SIGNOFF_TOP)/ir $(INTEGRATION_BAD_DIR)/signoff/ir
	cp $(CHECKS_BUILD)/integration/insertion.*.txt $(CHECKS_BUILD)/integration/top_database.txt $(INTEGRATION_BAD_DIR)/
	@$(call figures_script,$(INTEGRATION_BAD_DIR),$(INTEGRATION_BAD_DIR)/figures.txt,$(INTEGRATION_BAD_DIR)/signoff) \
	  > $(INTEGRATION_BAD_DIR)/figures.log 2>&1; status=$$?; cat $(INTEGRATION_BAD_DIR)/figures.log; \
	  test $$status -ne 0 && grep -q 'FAIL, .* has no power check' $(INTEGRATION_BAD_DIR)/figures.log \
	  && echo "integration-figures-bad: the top report without its power check was refused"
