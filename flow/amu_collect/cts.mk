# CLOCK TREE
# Skew bounded so the tree builder does not trade it for slack, slew kept at the clock pins' limit at the
# slow corner, LVT buffers
export PRE_CTS_TCL = $(PROJECT_FLOW)/cts_prepare.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 30 -max_slew 60
export TREE_CLOCK_PORTS = clk_core

# REPAIR AFTER THE TREE
# Timing is repaired after the SDC is read again with the tree in place, at both corners. Hold is padded
# 10 ps past zero at the fast corner, because timing across the hierarchy reads it a few ps worse.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
