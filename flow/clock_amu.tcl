source $::env(PROJECT_FLOW)/cts_prepare.tcl

# CLOCK TRUNK
# clk_core enters at the middle of the north edge, above the band that holds most of the top's registers,
# and runs south down the channel between the partition columns with a repeater every 100 um or less. The
# band's root branches off at the repeater nearest the band's middle; the trunk goes on to the upper tap
# at the foot of the band and ends in the lower tap in the row channel. The partitions' clock pins sit at
# the middle of their north edges, so each tap reaches its two pins over the same length.
set block [ord::get_db_block]
set trunk_cell BUFx16f_ASAP7_75t_L
set tap_cell BUFx12_ASAP7_75t_L
set repeater_step 100.0

proc box_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc loads_except {net skipped} {
  set pins {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[lsearch -exact $skipped [get_full_name $pin]] < 0} {
      lappend pins $pin
    }
  }
  return $pins
}

lassign [box_um [$block findInst u_collect0]] upper_west_left upper_bottom upper_west_right upper_top
lassign [box_um [$block findInst u_collect1]] upper_east_left
lassign [box_um [$block findInst u_collect2]] lower_left lower_bottom lower_right lower_top
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set trunk_x [expr {($upper_west_right + $upper_east_left) / 2.0 - 1.0}]
set rows_y [expr {($lower_top + $upper_bottom) / 2.0}]
set band_y [expr {$upper_top + 2.0}]
set north_y [expr {$die_top - 4.0}]
set band_middle_y [expr {($upper_top + $die_top) / 2.0}]
set partition_pins {u_collect0/clk_core u_collect1/clk_core u_collect2/clk_core u_collect3/clk_core}
set upper_pins {u_collect0/clk_core u_collect1/clk_core}
set lower_pins {u_collect2/clk_core u_collect3/clk_core}

# Repeater places from the north edge to the row channel, evenly spaced
set segments [expr {int(ceil(($north_y - $rows_y) / $repeater_step))}]
set places {}
for {set index 0} {$index < $segments} {incr index} {
  lappend places [expr {$north_y - ($north_y - $rows_y) * $index / $segments}]
}
set root_index 0
set upper_index 0
foreach y $places {
  if {abs($y - $band_middle_y) < abs([lindex $places $root_index] - $band_middle_y)} {
    set root_index [lsearch -exact $places $y]
  }
  if {$y >= $band_y} {
    set upper_index [lsearch -exact $places $y]
  }
}

# Down to the band's middle each repeater takes every load; below it, only the partitions' clock pins
set trunk_cells {}
set net [get_nets -of_objects [get_ports clk_core]]
for {set index 0} {$index <= $root_index} {incr index} {
  set name clock_trunk_$index
  set cell [insert_buffer -buffer_cell $trunk_cell -net $net -location [list $trunk_x [lindex $places $index]] \
    -buffer_name $name -net_name $name]
  lappend trunk_cells $cell
  set net [output_net $cell]
}
set band_root [insert_buffer -buffer_cell $tap_cell -load_pins [loads_except $net $partition_pins] \
  -location [list [expr {$trunk_x + 1.5}] [lindex $places $root_index]] \
  -buffer_name clock_band_root -net_name clock_band_root]
set southward $partition_pins
for {set index [expr {$root_index + 1}]} {$index < $segments} {incr index} {
  if {$index == $upper_index + 1} {
    set upper_tap [insert_buffer -buffer_cell $tap_cell -load_pins [get_pins $upper_pins] \
      -location [list [expr {$trunk_x + 1.5}] $band_y] -buffer_name clock_tap_upper -net_name clock_tap_upper]
    set southward $lower_pins
  }
  set name clock_trunk_$index
  set cell [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $southward] \
    -location [list $trunk_x [lindex $places $index]] -buffer_name $name -net_name $name]
  lappend trunk_cells $cell
}
set lower_tap [insert_buffer -buffer_cell $tap_cell -load_pins [get_pins $lower_pins] \
  -location [list [expr {$trunk_x + 3.0}] $rows_y] -buffer_name clock_tap_lower -net_name clock_tap_lower]
set band_net [get_full_name [output_net $band_root]]
set ::band_root_pin [get_full_name [get_pins -of_objects $band_root -filter "direction == output"]]

# Legalized with the tree's own cells, and kept as they stand by every repair
foreach cell [concat $trunk_cells [list $band_root $upper_tap $lower_tap]] {
  set_dont_touch $cell
}
puts [format "Clock trunk at x %.2f um from y %.2f to %.2f: %d repeaters, band root at y %.2f, taps at y %.2f and %.2f um" \
  $trunk_x $north_y $rows_y [llength $trunk_cells] [lindex $places $root_index] $band_y $rows_y]

# GATED BRANCHES FIRST
# Each clock gate's branch gets its tree ahead of the band's, so the band's tree is balanced against the
# time that stands behind every gate.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend gated_nets [$gated getName]
    }
  }
}
if {[llength $gated_nets] > 0} {
  clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets
}

# Held as built: left free, the band's tree sped them up with SLVT cells (1,010 of them), where clock
# buffers must stay RVT or LVT.
set_dont_touch [get_cells -hierarchical clkbuf_*]

# BAND AND RING TREES
# The stock step builds the band's tree on its root net and the ring clock's tree, and leaves the trunk,
# the taps and the gated trees as they stand.
set ring_net [get_full_name [get_nets -of_objects [get_ports clk_ring]]]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$band_net $ring_net}"
puts "Gated trees on [llength $gated_nets] nets, band tree from $band_net"
