# Partition back end: clock tree, routing, final report and views

ifeq ($(filter %flow/flow.mk,$(MAKEFILE_LIST)),)
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

BACKEND_BUILD ?= $(FLOW_ROOT)/build/backend
BACKEND_DIR = $(BACKEND_BUILD)/d2d_module
BACKEND_VIEWS ?= $(BACKEND_DIR)/views
BACKEND_PLACED ?= $(FLOW_BUILD)/d2d_module
BACKEND_PLATFORM = $(FLOW_AUTOMOTIVE)/d2d_module/asap7

# corners
# Setup is repaired at SS and hold at SS and FF. The SRAM view is the same file in
# both corners, and its corner derates come from the constraints.
BACKEND_CORNERS = CORNERS='slow fast' \
	SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	BACKEND_SDC=$(FLOW_SDC_d2d_module)

# clock tree
# The tree is built from LVT buffers to keep the insertion delay, and with it the
# clock derates, small. Slew aims below the 40 ps limit to leave room for the
# routed wires. Timing is repaired in the post-tree hook, once the port budgets
# follow the tree.
BACKEND_CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
BACKEND_CTS = PRE_CTS_TCL=$(FLOW_SCRIPTS)/cts_pre.tcl POST_CTS_TCL=$(FLOW_SCRIPTS)/cts_post.tcl \
	SKIP_CTS_REPAIR_TIMING=1 \
	CTS_ARGS='-buf_list {$(BACKEND_CTS_BUFFERS)} -max_slew 32 -max_skew 25'

# repair margins
# Hold keeps 10 ps in hand, because hold inside a partition reads a few picoseconds
# worse in flat timing across the levels than alone. Repair rebuilds no cone of logic
# (SKIP_PIN_SWAP turns that off with the pin swaps), because rebuilt CRC trees left the
# sign-off's comparison of the layout with the synthesized netlist undecided.
BACKEND_REPAIR = HOLD_SLACK_MARGIN=10 SETUP_SLACK_MARGIN=0 SKIP_PIN_SWAP=1

# routing
BACKEND_ROUTE = PRE_GLOBAL_ROUTE_TCL=$(FLOW_SCRIPTS)/route_pre_global.tcl \
	POST_GLOBAL_ROUTE_TCL=$(FLOW_SCRIPTS)/route_post_global.tcl \
	GLOBAL_ROUTE_ARGS='-congestion_iterations 100 -congestion_report_iter_step 10 -verbose'

# Pass a global route log only if the total overflow of its final congestion report is 0.
grt_overflow_free = overflow=$$(awk '/Final congestion report/ { found = 1 } found && /^Total/ { print $$NF; exit }' $(1)); \
	echo "global route overflow: $${overflow:-missing}"; test "$$overflow" = 0

# final report
BACKEND_FINAL = POST_FINAL_REPORT_TCL=$(FLOW_SCRIPTS)/final_post.tcl

backend_make = $(MAKE) --no-print-directory -C $(BACKEND_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/d2d_module/config.mk FLOW_ROOT=$(FLOW_ROOT) \
	WORK_HOME=$(BACKEND_DIR) RESULTS_DIR=$(BACKEND_DIR) LOG_DIR=$(BACKEND_DIR)/logs \
	REPORTS_DIR=$(BACKEND_DIR)/reports OBJECTS_DIR=$(BACKEND_DIR)/objects \
	SYNTH_NETLIST_FILES=$(BACKEND_DIR)/synth.v SDC_FILE=$(FLOW_SDC_d2d_module) \
	NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(router_exe) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(BACKEND_CORNERS) $(BACKEND_CTS) $(BACKEND_REPAIR) $(BACKEND_ROUTE) $(BACKEND_FINAL)

backend_router = cd $(BACKEND_DIR) && $(1) OMP_NUM_THREADS=$(FLOW_THREADS) FLOW_ROOT=$(FLOW_ROOT) \
	PLATFORM_DIR=$(BACKEND_PLATFORM) BACKEND_SDC=$(FLOW_SDC_d2d_module) BACKEND_VIEWS=$(BACKEND_VIEWS) \
	$(router_exe) -threads $(FLOW_THREADS) -exit

# Keep a stage's settings in a file that changes only when they do, so that a new
# setting restarts the flow from that stage alone.
same_text = $(and $(findstring $(1),$(2)),$(findstring $(2),$(1)))
backend_settings = $(if $(call same_text,$(strip $(1)),$(strip $(file <$@))),,$(file >$@,$(strip $(1))))@true

.PHONY: d2d_module-take-placement d2d_module-cts d2d_module-grt d2d_module-route d2d_module-final \
        d2d_module-views FORCE

# Copy the placed partition into the back-end folder. This is done only on request,
# so that a new placement in progress never restarts the later stages by itself. The
# copies take the time of copying, so that an older placement taken back restarts
# them too.
d2d_module-take-placement:
	mkdir -p $(BACKEND_DIR)
	cp $(BACKEND_PLACED)/3_place.odb $(BACKEND_PLACED)/3_place.sdc $(BACKEND_PLACED)/1_2_yosys.v $(BACKEND_DIR)/
	cp $(BACKEND_PLACED)/1_2_yosys.v $(BACKEND_DIR)/synth.v
	sha256sum $(BACKEND_DIR)/3_place.odb

$(BACKEND_DIR)/cts.settings: FORCE
	$(call backend_settings,$(BACKEND_CORNERS) $(BACKEND_CTS) $(BACKEND_REPAIR))
$(BACKEND_DIR)/route.settings: FORCE
	$(call backend_settings,$(BACKEND_ROUTE))
$(BACKEND_DIR)/final.settings: FORCE
	$(call backend_settings,$(BACKEND_FINAL))

# clock tree, with SRAM clock buffers and timing repair
d2d_module-cts: $(BACKEND_DIR)/4_cts.odb

$(BACKEND_DIR)/4_cts.odb: $(BACKEND_DIR)/3_place.odb $(BACKEND_DIR)/3_place.sdc $(BACKEND_DIR)/cts.settings \
                          $(FLOW_SCRIPTS)/cts_pre.tcl $(FLOW_SCRIPTS)/cts_post.tcl $(FLOW_SDC_d2d_module)
	$(call backend_make) clean_cts clean_route clean_finish
	$(call backend_make) do-cts

# global route with repair
# Detailed routing starts only from a global route without overflow.
d2d_module-grt: $(BACKEND_DIR)/5_1_grt.odb

$(BACKEND_DIR)/5_1_grt.odb: $(BACKEND_DIR)/4_cts.odb $(BACKEND_DIR)/route.settings \
                            $(FLOW_SCRIPTS)/route_pre_global.tcl $(FLOW_SCRIPTS)/route_post_global.tcl
	$(call backend_make) clean_route clean_finish
	$(call backend_make) do-5_1_grt
	@$(call grt_overflow_free,$(BACKEND_DIR)/logs/5_1_grt.log) || { mv $@ $(BACKEND_DIR)/5_1_grt.overflow.odb; exit 1; }

# The overflow check must fail on a log whose congestion report has overflow.
.PHONY: d2d_module-grt-check-bad
d2d_module-grt-check-bad: $(BACKEND_DIR)/5_1_grt.odb
	awk '/Final congestion report/ { found = 1 } found && /^Total/ { $$NF = 3 } { print }' \
	  $(BACKEND_DIR)/logs/5_1_grt.log > $(BACKEND_DIR)/overflow_grt.log
	! { $(call grt_overflow_free,$(BACKEND_DIR)/overflow_grt.log); }

# detailed route and fill
d2d_module-route: $(BACKEND_DIR)/5_route.odb

$(BACKEND_DIR)/5_route.odb: $(BACKEND_DIR)/5_1_grt.odb
	$(call backend_make) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final report, DEF, netlist and merged GDS
d2d_module-final: $(BACKEND_DIR)/6_final.gds

$(BACKEND_DIR)/6_final.def $(BACKEND_DIR)/6_final.v &: $(BACKEND_DIR)/5_route.odb $(BACKEND_DIR)/final.settings \
                                                      $(FLOW_SCRIPTS)/final_post.tcl $(FLOW_SCRIPTS)/extract_rcx.tcl
	$(call backend_make) clean_finish
	$(call backend_make) do-finish
	$(call extract_rcx,$(BACKEND_DIR),$(BACKEND_PLATFORM),$(BACKEND_PLATFORM)/lef/fakeram7_64x256.lef)

$(BACKEND_DIR)/6_final.gds: $(BACKEND_DIR)/6_final.def
	$(call backend_make) do-gds

# abstract and one timing view per corner, each corner in a session of its own
BACKEND_VIEW_FILES = $(BACKEND_VIEWS)/d2d_module.lef $(foreach corner,SS TT FF,$(BACKEND_VIEWS)/d2d_module_$(corner).lib)

d2d_module-views: $(BACKEND_VIEW_FILES)

$(BACKEND_VIEWS)/d2d_module.lef: $(BACKEND_DIR)/6_final.gds $(FLOW_SCRIPTS)/views_abstract.tcl
	mkdir -p $(BACKEND_VIEWS)
	$(call backend_router) $(FLOW_SCRIPTS)/views_abstract.tcl > $(BACKEND_DIR)/logs/views_abstract.log 2>&1 \
	  || { tail -20 $(BACKEND_DIR)/logs/views_abstract.log; exit 1; }

$(BACKEND_VIEWS)/d2d_module_%.lib: $(BACKEND_DIR)/6_final.gds $(FLOW_SCRIPTS)/views_timing.tcl $(FLOW_SDC_d2d_module)
	mkdir -p $(BACKEND_VIEWS)
	$(call backend_router,VIEW_CORNER=$*) $(FLOW_SCRIPTS)/views_timing.tcl > $(BACKEND_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(BACKEND_DIR)/logs/views_$*.log; exit 1; }
