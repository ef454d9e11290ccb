# KIT
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export ADDITIONAL_LIBS = $(MACRO_LIB_FILES)

# NETLIST AND CONSTRAINTS
export SDC_FILE = $(FLOW_SDC)
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# Outline from counted cells at this share, set by the outline script
export OUTLINE_UTILIZATION = 0.56
export DIE_AREA = 0 0 10 10
export CORE_AREA = 0 0 10 10
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW)/outline.tcl
export REMOVE_ABC_BUFFERS = 0
export TAPCELL_TCL = $(PLATFORM_DIR)/openRoad/tapcell.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# SCAN
# Every flip-flop but the reset synchronizers, which hold an asynchronous clear
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3 DFFLQNx1:SDFLx1 DFFLQNx2:SDFLx2 DFFLQNx3:SDFLx3
export SCAN_ENABLE_PORT = scan_en
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R

# REPORTS
export SKIP_REPORT_METRICS = 0
export SCAN_NOT_LAST = *u_sync_*
