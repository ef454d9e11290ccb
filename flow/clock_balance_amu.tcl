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
# The partitions' registers should see the band registers' mean arrival at the slow corner. Placement
# estimates misjudged the built tree by up to 130 ps and the taps against the band by 40 to 50 ps on the
# routed top, so the arrivals here come from a global route of the whole design. Arrivals are taken
# midway between early and late, as the partition's latency is. Each tap then gets as many delay buffers
# at its own place as bring its partitions nearest the band's mean; if a pair comes late, the band's root
# is delayed instead and the taps padded after that.
proc mid_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc band_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock] || [get_full_name [get_property $pin clocks]] ne "clk_core"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set total [expr {$total + [mid_arrival $pin]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc pins_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [mid_arrival [get_pins $pin]]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc delay_pins {pins name} {
  set block [ord::get_db_block]
  set driver [[[$block findITerm [lindex $pins 0]] getNet] getName]
  set source_pin [get_pins -of_objects [get_nets $driver] -filter "direction == output"]
  set source [$block findInst [get_full_name [get_cells -of_objects $source_pin]]]
  lassign [$source getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set cell [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $pins] -load_pins_on_diff_nets \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] -buffer_name $name -net_name $name]
  set_dont_touch $cell
}

# Delay of one more buffer at a tap, from the routed top: 23.5 ps at the slow corner
set pad_delay 23.5
set taps [dict create \
  clock_tap_lower {u_collect2/clk_core u_collect3/clk_core} \
  clock_tap_upper {u_collect0/clk_core u_collect1/clk_core}]
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set band [band_mean_arrival]
puts [format "Band registers' mean arrival %.1f ps at global route, partition latency %.1f ps" $band $partition_latency]

set late -1e9
dict for {tap pins} $taps {
  set late [expr {max($late, [pins_arrival $pins] + $partition_latency - $band)}]
}
set band_pads [expr {$late > $pad_delay / 2.0 ? int(round($late / $pad_delay)) : 0}]
set root_loads {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $::band_root_pin]] -filter "direction == input"] {
  if {![string match clock_tap_upper* [get_full_name [get_cells -of_objects $pin]]]} {
    lappend root_loads [get_full_name $pin]
  }
}
for {set step 0} {$step < $band_pads} {incr step} {
  delay_pins $root_loads clock_band_delay_$step
}
set band [expr {$band + $band_pads * $pad_delay}]
dict for {tap pins} $taps {
  set before [expr {[pins_arrival $pins] + $partition_latency}]
  set early [expr {$band - $before}]
  set pads [expr {$early > $pad_delay / 2.0 ? int(round($early / $pad_delay)) : 0}]
  for {set step 0} {$step < $pads} {incr step} {
    delay_pins $pins ${tap}_delay_$step
  }
  puts [format "Tap %s: %d buffers added, partition registers at %.1f ps before, about %.1f after, against %.1f" \
    $tap $pads $before [expr {$before + $pads * $pad_delay}] $band]
}
puts "Band root delayed by $band_pads buffers"

# TREE KEPT IN LVT
# Setup repair on the top swapped 1,010 of the tree's 1,493 buffers to SLVT, where clock buffers must stay
# RVT or LVT. The tree's cells are held as built.
set_dont_touch [get_cells -hierarchical clkbuf_*]

# CONSTRAINTS AND REPAIR AS IN THE PARTITION
source $::env(PROJECT_FLOW)/cts_repair.tcl
