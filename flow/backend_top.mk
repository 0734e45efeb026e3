# Top back end: routed partition views, clock tree, routing and final report

ifeq ($(filter %flow/backend.mk,$(MAKEFILE_LIST)),)
include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk
endif

TOP_DIR = $(BACKEND_BUILD)/mataram_d2d
TOP_PLACED = $(FLOW_BUILD)/mataram_d2d
PARTITION_DIR = $(FLOW_BUILD)/d2d_module

# corners
# The partition's SS and FF views go with the cells of the same corner. The mailbox
# SRAM view is the same file in both, and its corner derates come from the constraints.
TOP_CORNERS = CORNERS='slow fast' \
	SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PARTITION_DIR)/d2d_module_SS.lib' \
	FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PARTITION_DIR)/d2d_module_FF.lib' \
	BACKEND_SDC=$(FLOW_SDC_mataram_d2d)

# clock tree
# The tree builder balances each partition's clock pin by the inner tree delay of
# its timing view, so the partitions' registers and the top's own are balanced alike.
# Only the root nets get the wide clock rule. With the rule on every level, the drops
# to the partition clock pins overflowed M6 just above the partitions' north edges.
# The tree aims at 24 ps. The routed, extracted corridor wire has about a fifth more
# resistance than the tree builder's estimate, so its trunk buffers' inputs read
# half as much again as the aim: aimed at 32, a buffer input read 40.1 ps at SS
# against the 40 ps limit, and aimed at 28 after the mends of release 1.0, 42.1 ps
# (records Top clock transition and Mends after release 1.0).
TOP_CTS = PRE_CTS_TCL=$(FLOW_SCRIPTS)/cts_pre.tcl POST_CTS_TCL=$(FLOW_SCRIPTS)/cts_post.tcl \
	SKIP_CTS_REPAIR_TIMING=1 STATIC_TEST_PORTS=1 \
	CTS_ARGS='-buf_list {$(BACKEND_CTS_BUFFERS)} -max_slew 24 -max_skew 40 -apply_ndr root_only'

# repair
# The top's repairs keep 10 ps of setup in hand. Its worst path, the sideband CRC
# of 15 XOR levels, ended at +2.9 ps in the flow with none, where sign-off read +8.6.
TOP_REPAIR = HOLD_SLACK_MARGIN=10 SETUP_SLACK_MARGIN=10 SKIP_PIN_SWAP=1

# routing and final report
TOP_ROUTE = PRE_GLOBAL_ROUTE_TCL=$(FLOW_SCRIPTS)/top_route_pre_global.tcl \
	POST_GLOBAL_ROUTE_TCL=$(FLOW_SCRIPTS)/route_post_global.tcl \
	GLOBAL_ROUTE_ARGS='-congestion_iterations 100 -congestion_report_iter_step 10 -verbose'
# The top is streamed with the partition's cell empty, and the partition's GDS is
# merged into it by merge_gds.py, which reuses shared cells (standard cells, vias)
# instead of drawing them a second time.
TOP_FINAL = POST_FINAL_REPORT_TCL=$(FLOW_SCRIPTS)/top_final_post.tcl \
	GDS_ALLOW_EMPTY='d2d_module|fakeram.*'

top_make = $(MAKE) --no-print-directory -C $(TOP_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/mataram_d2d/config.mk FLOW_ROOT=$(FLOW_ROOT) \
	WORK_HOME=$(TOP_DIR) RESULTS_DIR=$(TOP_DIR) LOG_DIR=$(TOP_DIR)/logs \
	REPORTS_DIR=$(TOP_DIR)/reports OBJECTS_DIR=$(TOP_DIR)/objects \
	SYNTH_NETLIST_FILES=$(TOP_DIR)/synth.v SDC_FILE=$(FLOW_SDC_mataram_d2d) \
	NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(router_exe) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(TOP_CORNERS) $(TOP_CTS) $(TOP_REPAIR) $(TOP_ROUTE) $(TOP_FINAL)

.PHONY: d2d_module-publish mataram_d2d-take-placement mataram_d2d-cts mataram_d2d-grt mataram_d2d-route \
        mataram_d2d-final mataram_d2d-views

# Put the routed partition where the top and sign-off read it. The placement's
# abstract is replaced by the routed one, and its single view by the SS view, so
# that the top is placed again on the routed partition. Like taking a placement,
# this is done only on request.
d2d_module-publish:
	test -f $(BACKEND_DIR)/6_final.gds
	cp $(BACKEND_VIEWS)/d2d_module.lef $(foreach corner,SS TT FF,$(BACKEND_VIEWS)/d2d_module_$(corner).lib) $(PARTITION_DIR)/
	cp $(BACKEND_VIEWS)/d2d_module_SS.lib $(PARTITION_DIR)/d2d_module.lib
	cp $(BACKEND_DIR)/6_final.def $(BACKEND_DIR)/6_final.gds $(BACKEND_DIR)/6_final.odb $(BACKEND_DIR)/6_final.v \
	  $(BACKEND_DIR)/6_final.spef $(PARTITION_DIR)/
	sha256sum $(PARTITION_DIR)/d2d_module.lef $(PARTITION_DIR)/d2d_module.lib

# Copy the placed top into its back-end folder, on request only.
mataram_d2d-take-placement:
	mkdir -p $(TOP_DIR)
	cp $(TOP_PLACED)/3_place.odb $(TOP_PLACED)/3_place.sdc $(TOP_PLACED)/1_2_yosys.v $(TOP_DIR)/
	cp $(TOP_PLACED)/1_2_yosys.v $(TOP_DIR)/synth.v
	sha256sum $(TOP_DIR)/3_place.odb

$(TOP_DIR)/cts.settings: FORCE
	$(call backend_settings,$(TOP_CORNERS) $(TOP_CTS) $(TOP_REPAIR))
$(TOP_DIR)/route.settings: FORCE
	$(call backend_settings,$(TOP_ROUTE))
$(TOP_DIR)/final.settings: FORCE
	$(call backend_settings,$(TOP_FINAL))

# clock tree, with mailbox clock buffers and timing repair
mataram_d2d-cts: $(TOP_DIR)/4_cts.odb

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.sdc $(TOP_DIR)/cts.settings \
                      $(FLOW_SCRIPTS)/cts_pre.tcl $(FLOW_SCRIPTS)/cts_post.tcl $(FLOW_SDC_mataram_d2d)
	$(call top_make) clean_cts clean_route clean_finish
	$(call top_make) do-cts

# global route with repair, passed on only without overflow
mataram_d2d-grt: $(TOP_DIR)/5_1_grt.odb

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb $(TOP_DIR)/route.settings \
                        $(FLOW_SCRIPTS)/top_route_pre_global.tcl $(FLOW_SCRIPTS)/route_post_global.tcl
	$(call top_make) clean_route clean_finish
	$(call top_make) do-5_1_grt
	@$(call grt_overflow_free,$(TOP_DIR)/logs/5_1_grt.log) || { mv $@ $(TOP_DIR)/5_1_grt.overflow.odb; exit 1; }

# detailed route, the transition ECO, fill, then the clock and port buffer ECO on the routed database
mataram_d2d-route: $(TOP_DIR)/5_route.odb

top_eco = $(call top_router,ECO_PASS=$(1) ECO_ODB=$(or $(2),$(TOP_DIR)/5_route.odb) ECO_LIST=$(TOP_DIR)/top_route_eco.list \
	ECO_SDC=$(FLOW_SDC_mataram_d2d) PARTITION_DIR=$(PARTITION_DIR)) $(FLOW_SCRIPTS)/top_route_eco.tcl \
	> $(TOP_DIR)/logs/5_4_eco_$(1).log 2>&1 || { tail -20 $(TOP_DIR)/logs/5_4_eco_$(1).log; exit 1; }

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_1_grt.odb $(FLOW_SCRIPTS)/top_route_eco.tcl
	$(call top_make) do-5_2_route
	$(call top_eco,slew,$(TOP_DIR)/5_2_route.odb)
	$(call top_make) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_eco,clock)
	$(call top_eco,hold)
	$(call top_eco,setup)
	$(call top_eco,check)
	@grep -h '^top_route_eco:' $(TOP_DIR)/logs/5_4_eco_*.log

# final report, DEF, netlist and merged GDS, put where sign-off reads them
mataram_d2d-final: $(TOP_DIR)/6_final.merged.gds
	cp $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.v $(TOP_PLACED)/
	cp $(TOP_DIR)/6_final.merged.gds $(TOP_PLACED)/6_final.gds

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v &: $(TOP_DIR)/5_route.odb $(TOP_DIR)/final.settings \
                                              $(FLOW_SCRIPTS)/top_final_post.tcl $(FLOW_SCRIPTS)/extract_rcx.tcl
	$(call top_make) clean_finish
	$(call top_make) do-finish
	$(call extract_rcx,$(TOP_DIR),$(FLOW_AUTOMOTIVE)/mataram_d2d/asap7,$(FLOW_AUTOMOTIVE)/mataram_d2d/asap7/lef/fakeram7_256x32.lef $(PARTITION_DIR)/d2d_module.lef)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def
	$(call top_make) do-gds

# the top's GDS with the partition drawn as its own GDS draws it
$(TOP_DIR)/6_final.merged.gds: $(TOP_DIR)/6_final.gds $(PARTITION_DIR)/6_final.gds $(FLOW_SCRIPTS)/merge_gds.py
	$(KLAYOUT_PYTHON) $(FLOW_SCRIPTS)/merge_gds.py $< $@ $(PARTITION_DIR)/6_final.gds > $(TOP_DIR)/logs/6_merge_blocks.log 2>&1 \
	  || { cat $(TOP_DIR)/logs/6_merge_blocks.log; rm -f $@; exit 1; }
	@cat $(TOP_DIR)/logs/6_merge_blocks.log

# The merge must refuse a top whose partition cell is already drawn, as the merged
# GDS is, since merging it again would draw the partition twice.
.PHONY: mataram_d2d-merge-check-bad
mataram_d2d-merge-check-bad: $(TOP_DIR)/6_final.merged.gds
	! $(KLAYOUT_PYTHON) $(FLOW_SCRIPTS)/merge_gds.py $< $(TOP_DIR)/merge_bad.gds $(PARTITION_DIR)/6_final.gds \
	  > $(TOP_DIR)/logs/merge_bad.log 2>&1
	grep 'd2d_module is not empty' $(TOP_DIR)/logs/merge_bad.log
	test ! -f $(TOP_DIR)/merge_bad.gds

# picture of the routed top, from the DEF that sign-off reads
mataram_d2d-picture: $(TOP_PLACED)/6_final.png

$(TOP_PLACED)/6_final.png: $(TOP_PLACED)/6_final.def $(FLOW_SCRIPTS)/picture.tcl
	cd $(TOP_PLACED) && QT_QPA_PLATFORM=offscreen FLOW_ROOT=$(FLOW_ROOT) FLOW_LEVEL=mataram_d2d PICTURE_STAGE=6_final \
	  $(PICTURE_EXE) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/picture.tcl

# abstract and one timing view per corner, each corner in a session of its own
# The views time the top flat, with the routed partitions linked in and their
# parasitics read per copy, so that paths across a partition edge are timed on
# the partitions' own cells and wires and not on a second model.
TOP_VIEWS ?= $(TOP_DIR)/views
TOP_PLATFORM = $(FLOW_AUTOMOTIVE)/mataram_d2d/asap7
TOP_VIEW_FILES = $(TOP_VIEWS)/mataram_d2d.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/mataram_d2d_$(corner).lib)

top_router = cd $(TOP_DIR) && $(1) OMP_NUM_THREADS=$(FLOW_THREADS) FLOW_ROOT=$(FLOW_ROOT) \
	PLATFORM_DIR=$(TOP_PLATFORM) TOP_VIEWS=$(TOP_VIEWS) $(router_exe) -no_splash -threads $(FLOW_THREADS) -exit

mataram_d2d-views: $(TOP_VIEW_FILES)

$(TOP_VIEWS)/mataram_d2d.lef: $(TOP_DIR)/6_final.odb $(FLOW_SCRIPTS)/top_views_abstract.tcl
	mkdir -p $(TOP_VIEWS) $(TOP_DIR)/logs
	$(call top_router) $(FLOW_SCRIPTS)/top_views_abstract.tcl > $(TOP_DIR)/logs/views_abstract.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/views_abstract.log; exit 1; }
	@grep '^top_views_abstract' $(TOP_DIR)/logs/views_abstract.log

$(TOP_VIEWS)/mataram_d2d_%.lib: $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef $(PARTITION_DIR)/6_final.v \
                                $(PARTITION_DIR)/6_final.spef $(FLOW_SCRIPTS)/top_views_timing.tcl $(FLOW_SDC_mataram_d2d)
	mkdir -p $(TOP_VIEWS) $(TOP_DIR)/logs
	$(call top_router,VIEW_CORNER=$* TOP_NETLIST=$(TOP_DIR)/6_final.v TOP_SPEF=$(TOP_DIR)/6_final.spef \
	  PARTITION_NETLIST=$(PARTITION_DIR)/6_final.v PARTITION_SPEF=$(PARTITION_DIR)/6_final.spef \
	  TOP_SDC=$(FLOW_SDC_mataram_d2d)) $(FLOW_SCRIPTS)/top_views_timing.tcl > $(TOP_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/views_$*.log; exit 1; }
	@grep '^top_views_timing' $(TOP_DIR)/logs/views_$*.log | tail -1
