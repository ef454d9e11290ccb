# CLOCK TREE
# Skew bounded so the tree builder does not trade it for slack, LVT buffers. The slew aim at the slow
# corner's estimate is 42 ps: an aim of 60 left 17 routed clock pins at 62 ps at the typical corner,
# over sign-off's 60.
export PRE_CTS_TCL = $(PROJECT_FLOW)/cts_prepare.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 30 -max_slew 42
export TREE_CLOCK_PORTS = clk_core

# REPAIR AFTER THE TREE
# Timing is repaired after the SDC is read again with the tree in place, at both corners. Hold is padded
# 16 ps past zero at the fast corner: sign-off read the worst hold 4 ps under the flow's margin, and
# timing across the hierarchy reads it a further 4 to 6 ps worse.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 16
export SETUP_SLACK_MARGIN = 0
