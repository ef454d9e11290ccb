# MACROS BY QUERY
# The four data macros stand in two columns against the west and east edges of the south half, pins facing
# the correction and compare logic in the middle. The check macro sits between them on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set data_macros [macros_of $block fakeram_256x64]
set check_macros [macros_of $block fakeram7_256x32]
if {[llength $data_macros] != 4 || [llength $check_macros] != 1} {
  utl::error FLW 901 "expected four data macros and one check macro"
}

# Gap between stacked macros and the band kept free for hold buffers at the pin edges
set stack_gap 5.4
set pin_band 3.24

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Soft blockage along the pin edge, so that global placement leaves room for buffers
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

# West column, mirrored so the pins face east
lassign [macro_size [lindex $data_macros 0]] data_width data_height
set y $core_bottom
foreach inst [lrange $data_macros 0 1] {
  place_at $inst $core_left $y MY
  set y [expr {$y + $data_height + $stack_gap}]
}

# East column, pins facing west
set y $core_bottom
foreach inst [lrange $data_macros 2 3] {
  place_at $inst [expr {$core_right - $data_width}] $y R0
  set y [expr {$y + $data_height + $stack_gap}]
}

# Check macro left of the middle on the south edge, mirrored so the pins face the correction logic
set check [lindex $check_macros 0]
lassign [macro_size $check] check_width check_height
place_at $check [expr {($core_left + $core_right) / 2.0 - $check_width}] $core_bottom MY

foreach inst [concat $data_macros $check_macros] {
  pin_band_blockage $inst $pin_band
  puts "Macro [$inst getName] at [$inst getLocation] [$inst getOrient]"
}
