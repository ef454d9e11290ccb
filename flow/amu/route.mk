# GLOBAL ROUTE
export MIN_CLK_ROUTING_LAYER = M4

# DETAILED ROUTE
# The partition taps are trimmed against the band on the routed and extracted top
export POST_DETAIL_ROUTE_TCL = $(PROJECT_FLOW)/clock_trim_amu.tcl

# FILL, FINISH AND GDS
# The partitions' GDS goes into the top's; the memories ship no GDS and stay empty cells.
export USE_FILL = 0
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/amu_collect.gds
export GDS_ALLOW_EMPTY = fakeram.*
export POST_FINAL_REPORT_TCL = $(PROJECT_FLOW)/bumps_amu.tcl
