export DESIGN_NAME = amu
export DESIGN_NICKNAME = amu

# MACROS AND PARTITIONS
# The partition joins as a hardened block through its abstract and timing views
MACRO_NAMES = fakeram_256x64 fakeram7_256x34
PARTITION_VIEWS = $(BUILD_ROOT)/amu_collect/views
export MACRO_LIB_FILES = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) $(PARTITION_VIEWS)/amu_collect.lef

include $(PROJECT_FLOW)/common.mk

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES) $(PARTITION_VIEWS)/amu_collect_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES) $(PARTITION_VIEWS)/amu_collect_fast.lib
export ADDITIONAL_LIBS = $(MACRO_LIB_FILES) $(PARTITION_VIEWS)/amu_collect_slow.lib

# FLOORPLAN
# Taller than wide, and at least two partitions and their channel wide
export OUTLINE_ASPECT = 1.6
export OUTLINE_MARGIN = 2.16
# Core fixed at RTL freeze (commit f0822f5), from the netlist of that commit
export OUTLINE_CORE_UM = 328.482 525.690
export PARTITION_CHANNEL = 8.64
export PARTITION_SIDE_GAP = 5.4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW)/floorplan_amu.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/macros_amu.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export PDN_TCL = $(PROJECT_FLOW)/pdn_amu.tcl

# SCAN
# Sixteen core chains, each through a top segment and then one chain of a partition, and one ring chain
export SCAN_CHAIN_CLOCKS = clk_core:16 clk_ring:1
export SCAN_PARTITIONS = u_collect0 u_collect1 u_collect2 u_collect3
export SCAN_PARTITION_CHAINS = 4

include $(PROJECT_FLOW)/amu/place.mk

# REPORTS
export PRE_FINAL_REPORT_TCL = $(PROJECT_FLOW)/mesh_rc.tcl
include $(PROJECT_FLOW)/amu/cts.mk
include $(PROJECT_FLOW)/amu/route.mk
