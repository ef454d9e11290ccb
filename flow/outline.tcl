# CELL AND MACRO AREA
# Flip-flops are counted at the area of their scan twin, since the swap follows the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set twins [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[regexp {^([A-Za-z0-9]+)_ASAP7_75t_(.+)$} [$master getName] -> base vt] && [dict exists $twins $base]} {
    set twin [$db findMaster "[dict get $twins $base]_ASAP7_75t_$vt"]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# CORE SIZE
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# The outline is fixed with the RTL freeze (OUTLINE_CORE_UM). Without it the core is derived from the
# synthesized netlist at the outline's utilization and aspect, as the frozen outline was.
if {[info exists ::env(OUTLINE_CORE_UM)]} {
  lassign $::env(OUTLINE_CORE_UM) core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $::env(OUTLINE_UTILIZATION)}]
  set core_width [expr {sqrt($core_area / $::env(OUTLINE_ASPECT))}]

  # The top needs room for the partitions in two columns with a channel between them
  if {[info exists ::env(PARTITION_CHANNEL)]} {
    set partition_width 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "amu_collect"} {
        set partition_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
      }
    }
    set least_width [expr {2 * $partition_width + $::env(PARTITION_CHANNEL) + 2 * $::env(PARTITION_SIDE_GAP)}]
    if {$core_width < $least_width} {
      set core_width $least_width
    }
  }

  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
}

# DIE
set margin $::env(OUTLINE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization %.3f" $::env(OUTLINE_UTILIZATION)]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization_measured %.3f" [expr {($cell_area + $macro_area) / $core_width / $core_height}]]
close $report
puts "Outline: core $core_width x $core_height um, die $die_width x $die_height um"
