source $::env(PROJECT_FLOW)/outline.tcl

# PARTITION CLOCK PINS IDEAL
# Until the tree stands, the partition clock pins are held ideal at zero. The partitions' registers then
# see their own latency from the timing view, as the top's registers see the latency of the tree that
# placement foresees, and the taps are matched to it once the tree stands.
set_clock_latency 0 [get_pins {u_collect*/clk_core}]
