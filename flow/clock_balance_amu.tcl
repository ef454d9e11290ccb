# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# MEMORY CLOCK BUFFERS
# A memory's clock pin loads about 25 fF, as much as 60 register clock pins, and two of them on one leaf
# slowed its edge to 128 ps. Each memory gets a buffer of its own, fed from the net that drives the
# nearest leaf buffer of the band's own tree (never a gated one), so it sits at the leaves' level.
set block [ord::get_db_block]
set band_net_name [get_full_name [get_nets -of_objects [get_pins $::band_root_pin]]]
set memory_index 0
foreach entry $::memory_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best "NULL"
  set best_distance 1e18
  foreach leaf [get_cells -hierarchical clkbuf_leaf_*_$band_net_name] {
    set leaf_inst [$block findInst [get_full_name $leaf]]
    lassign [$leaf_inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf_inst
    }
  }
  set parent [[$best findITerm A] getNet]
  $pin connect $parent
  set dbu [$block getDbUnitsPerMicron]
  set cell [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins [lindex $entry 0]/clk] \
    -location [list [expr {double($pin_x) / $dbu + 2.0}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name clock_memory_$memory_index -net_name clock_memory_$memory_index]
  set_dont_touch $cell
  puts "Memory [lindex $entry 0] clocked by its own buffer from [$parent getName]"
  incr memory_index
}
set ::memory_clock_pins {}

# IDEAL PARTITION PINS OFF
unset_clock_latency [get_pins {u_collect*/clk_core}]
source $::env(PROJECT_FLOW)/partition_latency.tcl
set partition_latency $::partition_latency

# TAPS MATCHED TO THE BAND
# A first match on global-route parasitics of the whole design, which the routed trim then corrects: on
# placement estimates the pairs came 20 to 40 ps from the band on the routed top. A pad delays about
# 23.5 ps at the slow corner.
source $::env(PROJECT_FLOW)/clock_taps_amu.tcl
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
pad_taps 23.5 {}

# TREE KEPT IN LVT
# Setup repair on the top swapped 1,010 of the tree's 1,493 buffers to SLVT, where clock buffers must stay
# RVT or LVT. The tree's cells are held as built.
set_dont_touch [get_cells -hierarchical clkbuf_*]

# CONSTRAINTS AND REPAIR AS IN THE PARTITION
source $::env(PROJECT_FLOW)/cts_repair.tcl
