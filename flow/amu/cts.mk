# CLOCK TREE
# An own trunk from the north edge down the channel between the partition columns, with the band's root
# and taps at the partition clock pins, then
# the tree builder on each gated branch first and then on the band's root and the ring clock. Skew bounded,
# LVT buffers, and the slew aim of 42 ps at the slow corner's estimate that the partition needed to meet
# sign-off's 60 ps at the typical corner once routed. Leaves drive 32 pins at most: with 64, 254 routed
# clock pins read over 50 ps at the slow corner, up to 72 ps on the crossbar's registers at the band's foot.
export PRE_CTS_TCL = $(PROJECT_FLOW)/clock_amu.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 30 -max_slew 42 \
  -sink_clustering_size 32
export TREE_CLOCK_PORTS = clk_core clk_ring

# TAPS AND REPAIR AFTER THE TREE
# Taps aimed from the partition's slow view and the spread of its port registers (the routed trim takes
# the fast view and spread too), then repair as in the
# partition: both corners, with hold padded 10 ps past zero at the fast corner
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW)/clock_balance_amu.tcl
export PARTITION_SLOW_VIEW = $(PARTITION_VIEWS)/amu_collect_slow.lib
export PARTITION_FAST_VIEW = $(PARTITION_VIEWS)/amu_collect_fast.lib
export PARTITION_PORT_REGISTERS = $(PARTITION_VIEWS)/amu_collect_slow_port_registers.txt
export PARTITION_FAST_PORT_REGISTERS = $(PARTITION_VIEWS)/amu_collect_fast_port_registers.txt
export HOLD_SLACK_MARGIN = 10

# Hold repair keeps 90 ps of setup slack where it can. With no setup margin it put its buffers after the
# gates where a port's flit and its valid meet (on T15c, four on the ingress flit path of req_valid), and
# took the slow corner's setup from +88.5 to +62.5 ps; with 90 ps the same layout (T15g) reached +135.7 ps.
export SETUP_SLACK_MARGIN = 90
