export DESIGN_NAME = amu_collect
export DESIGN_NICKNAME = amu_collect

# MACROS
MACRO_NAMES = fakeram_256x64 fakeram7_256x32
export MACRO_LIB_FILES = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)

include $(PROJECT_FLOW)/common.mk

# FLOORPLAN
export OUTLINE_ASPECT = 1.0
export OUTLINE_MARGIN = 0.54
# Core fixed at RTL freeze (commit f0822f5), from the netlist of that commit
export OUTLINE_CORE_UM = 142.668 142.830
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/macros_amu_collect.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export PDN_TCL = $(PROJECT_FLOW)/pdn_amu_collect.tcl

# SCAN
export SCAN_CHAIN_CLOCKS = clk_core:4

include $(PROJECT_FLOW)/amu_collect/place.mk
include $(PROJECT_FLOW)/amu_collect/cts.mk
include $(PROJECT_FLOW)/amu_collect/route.mk
