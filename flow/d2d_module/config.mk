# d2d_module flow settings

export DESIGN_NAME = d2d_module
export DESIGN_NICKNAME = d2d_module
export PLATFORM = asap7
export FLOW_SCRIPTS = $(FLOW_ROOT)/flow/scripts

# run-time copy of the kit with the automotive settings
include $(FLOW_ROOT)/build/automotive/d2d_module/automotive.mk

# design and constraints
export SYNTH_NETLIST_FILES ?= $(FLOW_ROOT)/build/syn/d2d_module/synth.v
export SDC_FILE ?= $(FLOW_ROOT)/constraints/d2d_module.func.sdc
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# floorplan
# The outline is derived in the floorplan document: 3,568 sites by 428 rows of core
# inside a 1.08 um margin, so that edge pins never meet the core's straps.
export DIE_AREA = 0 0 194.832 117.72
export CORE_AREA = 1.08 1.08 193.752 116.64
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export PIN_LAYER = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# macros
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_module.tcl

# scan chains, stitched after the first global placement
export SCAN_CHAINS = 8
export SCAN_FIRST = 0

# placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/crossing_registers.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/post_resize.tcl
