# CELLS BY KIND AND THRESHOLD
read_db $::env(RESULTS_DIR)/$::env(STEP).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  regexp {_ASAP7_75t_(.+)$} $name -> vt
  dict incr counts $vt
  if {[string match SDF* $name] || [string match DFF* $name]} {
    dict incr counts flops
  }
}
set core [$block getCoreArea]
puts "cells $cells"
puts [format "cell_area_um2 %.1f" $area]
dict for {kind count} $counts {
  puts [format "%s %d (%.1f%%)" $kind $count [expr {100.0 * $count / $cells}]]
}
