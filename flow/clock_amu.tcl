source $::env(PROJECT_FLOW)/cts_prepare.tcl

# CLOCK TRUNK
# clk_core runs from the south edge up the channel between the partition columns, with a repeater every
# 50 um or less, to a branch point midway between the row channel and the foot of the north band. From
# there two branches of equal length and equal repeaters run up to the band and down to the row channel:
# the up branch ends in the band's root and the upper pair's tap, the down branch in the lower pair's tap.
# Both pairs and the band thus share the trunk to the branch point and differ only by mirror images of
# one another, so wiring that the estimate misjudges moves all three alike, and the lower pair needs no
# long delay chain of its own. The partitions' clock pins sit at the middle of their north edges, so each
# tap reaches its two pins over the same length.
set block [ord::get_db_block]
set trunk_cell BUFx12_ASAP7_75t_L
set repeater_step 50.0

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
    if {[lsearch -exact $skipped [get_full_name [get_cells -of_objects $pin]]] < 0} {
      lappend pins $pin
    }
  }
  return $pins
}

lassign [box_um [$block findInst u_collect0]] upper_west_left upper_bottom upper_west_right upper_top
lassign [box_um [$block findInst u_collect1]] upper_east_left
lassign [box_um [$block findInst u_collect2]] lower_left lower_bottom lower_right lower_top
set trunk_x [expr {($upper_west_right + $upper_east_left) / 2.0 - 1.0}]
set rows_y [expr {($lower_top + $upper_bottom) / 2.0}]
set band_y [expr {$upper_top + 2.0}]
set south_y [expr {$lower_bottom + 2.0}]
set branch_y [expr {($rows_y + $band_y) / 2.0}]

# Repeaters from the south edge to the branch point, the last one there
set trunk_cells {}
set segments [expr {int(ceil(($branch_y - $south_y) / $repeater_step))}]
set net [get_nets -of_objects [get_ports clk_core]]
for {set index 0} {$index <= $segments} {incr index} {
  set y [expr {$south_y + ($branch_y - $south_y) * $index / $segments}]
  set cell [insert_buffer -buffer_cell $trunk_cell -net $net -location [list $trunk_x $y] \
    -buffer_name clock_trunk_$index -net_name clock_trunk_$index]
  lappend trunk_cells $cell
  set net [output_net $cell]
}
set branch_net $net
set branch_segments [expr {int(ceil(($band_y - $branch_y) / $repeater_step))}]

# Down branch, 1.5 um east of the trunk, to the row channel: each repeater takes the lower pair's clock
# pins off the net above it, and the last one feeds the lower tap
set lower_pins {u_collect2/clk_core u_collect3/clk_core}
set down_cells {}
for {set index 1} {$index <= $branch_segments} {incr index} {
  set y [expr {$branch_y - ($branch_y - $rows_y) * $index / $branch_segments}]
  set name clock_down_$index
  set cell [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $lower_pins] \
    -location [list [expr {$trunk_x + 1.5}] $y] -buffer_name $name -net_name $name]
  lappend down_cells $cell
}
set lower_tap [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $lower_pins] \
  -location [list [expr {$trunk_x + 3.0}] $rows_y] -buffer_name clock_tap_lower -net_name clock_tap_lower]

# Up branch from the branch point to the band, the last repeater the band's root
set up_cells {}
set net $branch_net
for {set index 1} {$index <= $branch_segments} {incr index} {
  set y [expr {$branch_y + ($band_y - $branch_y) * $index / $branch_segments}]
  set name clock_up_$index
  set cell [insert_buffer -buffer_cell $trunk_cell -load_pins [loads_except $net [list [get_full_name [lindex $down_cells 0]]]] \
    -location [list $trunk_x $y] -buffer_name $name -net_name $name]
  lappend up_cells $cell
  set net [output_net $cell]
}
set upper_tap [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins {u_collect0/clk_core u_collect1/clk_core}] \
  -location [list [expr {$trunk_x + 1.5}] $band_y] -buffer_name clock_tap_upper -net_name clock_tap_upper]
set band_net [get_full_name $net]
set ::band_root_pin [get_full_name [get_pins -of_objects [lindex $up_cells end] -filter "direction == output"]]
set trunk_cells [concat $trunk_cells $down_cells $up_cells]

# Legalized with the tree's own cells, and kept as they stand by every repair
foreach cell [concat $trunk_cells [list $lower_tap $upper_tap]] {
  set_dont_touch $cell
}
puts "Clock trunk at x $trunk_x um: [llength $trunk_cells] repeaters, branch at y $branch_y um, taps at y $rows_y and $band_y um"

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
