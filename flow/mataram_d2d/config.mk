# mataram_d2d flow settings

export DESIGN_NAME = mataram_d2d
export DESIGN_NICKNAME = mataram_d2d
export PLATFORM = asap7
export FLOW_SCRIPTS = $(FLOW_ROOT)/flow/scripts

# run-time copy of the kit with the automotive settings
include $(FLOW_ROOT)/build/automotive/mataram_d2d/automotive.mk

# design and constraints
export SYNTH_NETLIST_FILES ?= $(FLOW_ROOT)/build/syn/mataram_d2d/synth.v
export SDC_FILE ?= $(FLOW_ROOT)/constraints/mataram_d2d.func.sdc
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT SLVT
export PARTITION_DIR = $(FLOW_ROOT)/build/flow/d2d_module
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PARTITION_DIR)/d2d_module.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PARTITION_DIR)/d2d_module.lib

# floorplan
# Four partitions of 194.832 um, four channels of 5.184 um and a center column of
# 55.296 um give 855.36 um. The partitions are 117.72 um tall, with a port strip of
# 8.64 um below them and the corridor of 24.3 um above. The strip holds the buffers
# between the lane ports on the south edge and the partition pins.
export DIE_AREA = 0 0 855.36 150.66
export CORE_AREA = 1.08 1.08 854.28 149.58
export PORT_STRIP = 8.64
export PARTITION_CHANNEL = 5.184
export CENTER_COLUMN = 55.296
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
# each constant input of a partition gets its own tie cell
export SPLIT_BLOCK_TIES = 1
export PIN_LAYER = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# macros
# A row halo of more than half a channel leaves the channels without rows, because
# rows that short would get no tap cell.
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2.7
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl

# scan chains, stitched after the first global placement
export SCAN_CHAINS = 4
export SCAN_FIRST = 32

# placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/pre_global_place.tcl
# The top's control logic (registers, AHB-Lite slave, link control) gathers in the
# corridor at the north end of the center column, near its ports. At 0.55 it packed
# there to 63% of the area, and global routing left M2 and M3 edges a track over.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/post_resize.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pre_final_report.tcl
