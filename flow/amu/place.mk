# PINS
export PRE_IO_PLACEMENT_TCL = $(PROJECT_FLOW)/pins_amu.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# GLOBAL PLACEMENT
# The band is about 15% full, yet at 0.55 its lower half filled to the target in every 20 um bin and the
# rest stayed empty, so the gcells above the partition pins asked for up to 122% of their tracks. At 0.35
# the same cells spread over about half of the band.
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/scan_stitch.tcl

# DETAILED PLACEMENT AND REPAIR
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_FLOW)/repair_dont_use.tcl
