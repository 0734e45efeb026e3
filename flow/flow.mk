# Layout flow targets

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)/scripts/content.mk

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 4
FLOW_LEVELS = d2d_module mataram_d2d
FLOW_PYTHON ?= python3
# a Python with the klayout module, for the GDS merge
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_EXE ?= openroad

# OpenRCX, which extracts the final parasitics as sign-off does
EXTRACT_EXE ?= openroad
extract_rcx = mv $(1)/6_final.spef $(1)/6_final.router.spef && cd $(1) && PLATFORM_DIR=$(2) EXTRACT_LEFS='$(3)' \
	EXTRACT_DEF=$(1)/6_final.def EXTRACT_SPEF=$(1)/6_final.spef \
	$(EXTRACT_EXE) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/extract_rcx.tcl > $(1)/logs/6_extract_rcx.log 2>&1 \
	|| { tail -20 $(1)/logs/6_extract_rcx.log; rm -f $(1)/6_final.spef; exit 1; }

# The router's executable and the synthesis rules come from the tool settings.
ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
-include $(FLOW_ROOT)/tools/tools.mk
endif

# synthesized netlists and functional constraints
# The netlist paths are spelled as the synthesis rules spell them, from the
# repository's root, so that make finds the rule that writes them.
FLOW_NETLIST_d2d_module ?= build/syn/d2d_module/synth.v
FLOW_NETLIST_mataram_d2d ?= build/syn/mataram_d2d/synth.v
FLOW_SDC_d2d_module = $(FLOW_ROOT)/constraints/d2d_module.func.sdc
FLOW_SDC_mataram_d2d = $(FLOW_ROOT)/constraints/mataram_d2d.func.sdc

# The platform bars the scan flops and clock gates. The netlist needs both, so the
# list is given on the command line, where it overrides the platform's own.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7*

# Each level runs on its own run-time copy of the kit, with the automotive clock and
# signal wire estimates and the mended clock gate arcs.
FLOW_AUTOMOTIVE = $(FLOW_ROOT)/build/automotive
FLOW_KIT_d2d_module = $(FLOW_AUTOMOTIVE)/d2d_module/automotive.mk
FLOW_KIT_mataram_d2d = $(FLOW_AUTOMOTIVE)/mataram_d2d/automotive.mk

$(FLOW_KIT_d2d_module) $(FLOW_KIT_mataram_d2d) &: $(FLOW_ROOT)/scripts/automotive_setup.tcl
	cd $(FLOW_ROOT) && FLOW_HOME=$(FLOW_HOME) tclsh scripts/automotive_setup.tcl $(FLOW_AUTOMOTIVE)

# every automotive item over the stock kit, each with its value before and after
.PHONY: automotive automotive-bad
automotive:
	cd $(FLOW_ROOT) && FLOW_HOME=$(FLOW_HOME) tclsh scripts/automotive_setup.tcl $(FLOW_AUTOMOTIVE)

# The setup must fail on a copy of the kit whose RVT SS clock gates have lost the
# falling arc's condition, so that no arc is left to mend.
AUTOMOTIVE_BAD = $(FLOW_ROOT)/build/automotive_bad
AUTOMOTIVE_BAD_LIB = lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
automotive-bad:
	rm -rf $(AUTOMOTIVE_BAD) && mkdir -p $(AUTOMOTIVE_BAD)
	cp -rs $(FLOW_HOME)/platforms/asap7 $(AUTOMOTIVE_BAD)/kit
	rm $(AUTOMOTIVE_BAD)/kit/$(AUTOMOTIVE_BAD_LIB)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $(FLOW_HOME)/platforms/asap7/$(AUTOMOTIVE_BAD_LIB) \
	  > $(AUTOMOTIVE_BAD)/kit/$(AUTOMOTIVE_BAD_LIB)
	cd $(FLOW_ROOT) && AUTOMOTIVE_KIT=$(AUTOMOTIVE_BAD)/kit FLOW_HOME=$(FLOW_HOME) \
	  tclsh scripts/automotive_setup.tcl $(AUTOMOTIVE_BAD)/out > $(AUTOMOTIVE_BAD)/setup.log 2>&1; \
	  status=$$?; cat $(AUTOMOTIVE_BAD)/setup.log; \
	  test $$status -ne 0 && grep -q 'FAIL, ICGx1_ASAP7_75t_R has no falling arc' $(AUTOMOTIVE_BAD)/setup.log \
	  && echo "automotive-bad: the kit without the clock gate arc was refused"

# hooks by stage
FLOW_SCRIPTS = $(FLOW_ROOT)/flow/scripts
FLOW_FLOORPLAN_HOOKS = $(addprefix $(FLOW_SCRIPTS)/,floorplan.tcl macros.tcl pins.tcl post_floorplan.tcl) \
                       $(wildcard $(FLOW_SCRIPTS)/scan_swap.tcl)
FLOW_PDN_d2d_module = $(FLOW_SCRIPTS)/pdn_module.tcl
FLOW_PDN_mataram_d2d = $(FLOW_SCRIPTS)/pdn_top.tcl
FLOW_PLACE_HOOKS = $(FLOW_SCRIPTS)/crossing_registers.tcl $(FLOW_SCRIPTS)/post_global_place.tcl \
                   $(FLOW_SCRIPTS)/post_resize.tcl $(wildcard $(FLOW_SCRIPTS)/scan_stitch.tcl)
FLOW_PLACE_HOOKS_mataram_d2d = $(FLOW_SCRIPTS)/pre_global_place.tcl $(FLOW_SCRIPTS)/corridor_layers.tcl

# partition abstract for the top
PARTITION_VIEWS = $(FLOW_BUILD)/d2d_module/d2d_module.lef $(FLOW_BUILD)/d2d_module/d2d_module.lib
FLOW_VIEWS_mataram_d2d = $(PARTITION_VIEWS)

router_exe = $(or $(ROUTER_EXE),$(error ROUTER_EXE is not set, and the tool settings must give it))

flow_make = $(MAKE) --no-print-directory -C $(FLOW_BUILD)/$(1) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk FLOW_ROOT=$(FLOW_ROOT) \
	WORK_HOME=$(FLOW_BUILD)/$(1) RESULTS_DIR=$(FLOW_BUILD)/$(1) LOG_DIR=$(FLOW_BUILD)/$(1)/logs \
	REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST_$(1))) SDC_FILE=$(FLOW_SDC_$(1)) \
	NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(router_exe) DONT_USE_CELLS='$(FLOW_DONT_USE)'

flow_router = cd $(FLOW_BUILD)/$(1) && OMP_NUM_THREADS=$(FLOW_THREADS) FLOW_ROOT=$(FLOW_ROOT) \
	FLOW_LEVEL=$(1) PLATFORM_DIR=$(FLOW_AUTOMOTIVE)/$(1)/asap7 $(router_exe) -threads $(FLOW_THREADS) -exit

.PHONY: flow-place check-floorplan check-floorplan-bad $(foreach L,$(FLOW_LEVELS),$(L)-floorplan $(L)-place)

flow-place: $(foreach L,$(FLOW_LEVELS),$(L)-place)

define flow_level
$(1)-floorplan: $(FLOW_BUILD)/$(1)/2_floorplan.odb
$(1)-place: $(FLOW_BUILD)/$(1)/3_place.def $(FLOW_BUILD)/$(1)/3_place.png

# read the netlist
$$(eval $$(call content_rule,$(1)-synth,$(FLOW_NETLIST_$(1)) $(FLOW_SDC_$(1)) $(FLOW_ROOT)/constraints/automotive.sdc \
                                $(FLOW_ROOT)/flow/$(1)/config.mk $(FLOW_VIEWS_$(1)) $(FLOW_KIT_$(1))))
$(FLOW_BUILD)/$(1)/1_synth.odb: $$(call content_stamp,$(1)-synth)
	mkdir -p $(FLOW_BUILD)/$(1)/logs
	rm -f $(FLOW_BUILD)/$(1)/[1-6]_*
	cp $(abspath $(FLOW_NETLIST_$(1))) $(FLOW_BUILD)/$(1)/1_2_yosys.v
	echo "source $(FLOW_SDC_$(1))" > $(FLOW_BUILD)/$(1)/1_2_yosys.sdc
	$$(call flow_make,$(1)) do-1_synth

# floorplan, macros, taps and power grid
$$(eval $$(call content_rule,$(1)-floorplan,$(FLOW_FLOORPLAN_HOOKS) $(FLOW_PDN_$(1))))
$(FLOW_BUILD)/$(1)/2_floorplan.odb: $(FLOW_BUILD)/$(1)/1_synth.odb $$(call content_stamp,$(1)-floorplan)
	$$(call flow_make,$(1)) clean_floorplan clean_place
	$$(call flow_make,$(1)) do-floorplan

# global placement, scan stitch, resizing and detailed placement
$$(eval $$(call content_rule,$(1)-place,$(FLOW_PLACE_HOOKS) $(FLOW_PLACE_HOOKS_$(1)) $(FLOW_ROOT)/flow/$(1)/config.mk))
$(FLOW_BUILD)/$(1)/3_place.odb: $(FLOW_BUILD)/$(1)/2_floorplan.odb $$(call content_stamp,$(1)-place)
	$$(call flow_make,$(1)) clean_place
	$$(call flow_make,$(1)) do-place

$(FLOW_BUILD)/$(1)/3_place.def: $(FLOW_BUILD)/$(1)/3_place.odb $(FLOW_SCRIPTS)/write_def.tcl
	$$(call flow_router,$(1)) $(FLOW_SCRIPTS)/write_def.tcl

$(FLOW_BUILD)/$(1)/3_place.png: $(FLOW_BUILD)/$(1)/3_place.def $(FLOW_SCRIPTS)/picture.tcl
	cd $(FLOW_BUILD)/$(1) && QT_QPA_PLATFORM=offscreen FLOW_ROOT=$(FLOW_ROOT) FLOW_LEVEL=$(1) \
	  $(PICTURE_EXE) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/picture.tcl
endef

$(foreach L,$(FLOW_LEVELS),$(eval $(call flow_level,$(L))))

# Until the partition is routed, its abstract and timing view come from the
# placed database, so top-level figures that use them are estimates.
$(PARTITION_VIEWS) &: $(FLOW_BUILD)/d2d_module/3_place.odb $(FLOW_SCRIPTS)/abstract.tcl
	$(call flow_router,d2d_module) $(FLOW_SCRIPTS)/abstract.tcl

# floorplan and scan targets
FLOW_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
FLOW_CHECK_LEFS = $(foreach vt,R L SL,$(FLOW_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(FLOW_LEF_DIR)/fakeram7_64x256.lef $(FLOW_LEF_DIR)/fakeram7_256x32.lef \
                  $(FLOW_BUILD)/d2d_module/d2d_module.lef
check_floorplan = $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --level $(1) --def $(2) \
	--config $(FLOW_ROOT)/flow/$(1)/config.mk --netlist $(abspath $(FLOW_NETLIST_$(1))) $(addprefix --lef ,$(FLOW_CHECK_LEFS))

check-floorplan: $(foreach L,$(FLOW_LEVELS),$(FLOW_BUILD)/$(L)/3_place.def)
	$(call check_floorplan,d2d_module,$(FLOW_BUILD)/d2d_module/3_place.def)
	$(call check_floorplan,mataram_d2d,$(FLOW_BUILD)/mataram_d2d/3_place.def)

# The check must fail on a partition whose SRAM is turned.
check-floorplan-bad: $(FLOW_BUILD)/d2d_module/3_place.def
	sed -E '/fakeram7_64x256 \+ (FIXED|PLACED)/{s/ N ;/ FN ;/;}' $< > $(FLOW_BUILD)/d2d_module/turned_sram.def
	! $(call check_floorplan,d2d_module,$(FLOW_BUILD)/d2d_module/turned_sram.def)
