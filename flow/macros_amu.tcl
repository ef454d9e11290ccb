# PARTITIONS AND MACROS BY QUERY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Soft blockage along a macro's pin edge keeps room for hold buffers
proc pin_band_blockage {inst width} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set band [expr {round($width * [$block getDbUnitsPerMicron])}]
  if {[$inst getOrient] eq "MY"} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setSoft
}

# PARTITIONS
# Two columns and two rows in the south, unrotated, with plain channels between them. The upper pair faces
# the north band; the lower pair is reached through the channel between the rows.
set partitions [instances_of $block amu_collect]
if {[llength $partitions] != 4} {
  utl::error FLW 921 "expected four partitions"
}
lassign [size_of [lindex $partitions 0]] partition_width partition_height
set channel $::env(PARTITION_CHANNEL)
set west [expr {($core_left + $core_right - 2 * $partition_width - $channel) / 2.0}]
set east [expr {$west + $partition_width + $channel}]
set lower [expr {$core_bottom + $::env(PARTITION_SIDE_GAP)}]
set upper [expr {$lower + $partition_height + $channel}]
place_at [lindex $partitions 0] $west $upper R0
place_at [lindex $partitions 1] $east $upper R0
place_at [lindex $partitions 2] $west $lower R0
place_at [lindex $partitions 3] $east $lower R0

# NORTH BAND
set band_bottom [expr {$upper + $partition_height + $::env(PARTITION_SIDE_GAP)}]
set stack_gap 5.4
set pin_band 3.24

# Hazard ways in a column beside the ingress and completion registers at the west edge, pins facing east
# to the compare and allocation logic
set ways [instances_of $block fakeram7_256x34]
set ingress_room 32.4
lassign [size_of [lindex $ways 0]] way_width way_height
set column_height [expr {[llength $ways] * $way_height + ([llength $ways] - 1) * $stack_gap}]
set y [expr {($band_bottom + $core_top - $column_height) / 2.0}]
foreach inst $ways {
  place_at $inst [expr {$core_left + $ingress_room}] $y MY
  set y [expr {$y + $way_height + $stack_gap}]
}

# Group table column towards the east edge, pins facing east to the expander and the member request
# registers
set groups [instances_of $block fakeram_256x64]
set expander_room 43.2
lassign [size_of [lindex $groups 0]] group_width group_height
set column_height [expr {[llength $groups] * $group_height + ([llength $groups] - 1) * $stack_gap}]
set y [expr {($band_bottom + $core_top - $column_height) / 2.0}]
foreach inst $groups {
  place_at $inst [expr {$core_right - $expander_room - $group_width}] $y MY
  set y [expr {$y + $group_height + $stack_gap}]
}

foreach inst [concat $ways $groups] {
  pin_band_blockage $inst $pin_band
}
foreach inst [concat $partitions $ways $groups] {
  puts "Placed [$inst getName] at [$inst getLocation] [$inst getOrient]"
}

# SOUTH KEEP-OUT
# Global placement keeps all of the top's logic in the north band, so the crossbar's output registers stay
# beside their logic and the long wires to the lower partitions come after them. The blockage is soft, so
# repair and clock buffers may still use the channels and side gaps.
set south [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {round($band_bottom * $dbu)}]]
$south setSoft
puts "North band from y $band_bottom um"
