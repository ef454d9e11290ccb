# BUMP SOURCES
# One VDD and one VSS source in every 40 um by 40 um tile of the die, VDD at the tile's centre and VSS at
# its lower left corner, each moved onto the nearest M9 strap of its net. The list feeds the static drop
# here and is written out for the sign-off set-up.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set tile 40.0

proc straps_of {net_name layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  return $straps
}

# Nearest point on any strap of the net
proc onto_strap {straps x y} {
  set best {}
  set best_distance 1e12
  foreach strap $straps {
    lassign $strap left bottom right top
    set px [expr {min(max($x, $left), $right)}]
    set py [expr {min(max($y, $bottom), $top)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list [expr {($left + $right) / 2.0}] $py]
      if {$right - $left > $top - $bottom} {
        set best [list $px [expr {($bottom + $top) / 2.0}]]
      }
    }
  }
  return $best
}

# HARDENED BLOCK AND MEMORY CURRENT
# The partitions' Liberty views carry no power, so each partition draws the power of its own recorded
# sign-off run (runs/signoff.csv), and each memory draws its Liberty power plus the specification's
# figure (2 mW a 256x64, 1.5 mW a 256x34 or 256x32), as the sign-off's drop analysis counts them.
set record [file join [file dirname $::env(PROJECT_FLOW)] runs signoff.csv]
set partition_mw {}
set record_file [open $record r]
foreach line [split [read $record_file] "\n"] {
  lassign [split $line ,] record_name record_figure record_value
  if {$record_name eq "amu_collect" && $record_figure eq "power_mw"} {
    set partition_mw $record_value
  }
}
close $record_file
if {$partition_mw eq "" || ![string is double -strict $partition_mw]} {
  utl::error FLW 931 "no power_mw of amu_collect in $record"
}
set memory_mw [dict create fakeram_256x64 2.0 fakeram7_256x34 1.5 fakeram7_256x32 1.5]
set injected 0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "amu_collect"} {
    set watts [expr {$partition_mw * 1e-3}]
  } elseif {[dict exists $memory_mw $master_name]} {
    set liberty_watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_corner]] 3]
    set watts [expr {$liberty_watts + [dict get $memory_mw $master_name] * 1e-3}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set injected [expr {$injected + $watts}]
  puts [format "Supply current of %s (%s): %.2f mW" [$inst getName] $master_name [expr {$watts * 1e3}]]
}
puts [format "Partitions and memories draw %.1f mW in all" [expr {$injected * 1e3}]]

set columns [expr {int(ceil($die_width / $tile))}]
set rows [expr {int(ceil($die_height / $tile))}]
set listing [open $::env(RESULTS_DIR)/bump_sources.toml w]
foreach {net_name offset volts} [list VDD 0.5 $::env(VOLTAGE) VSS 0.0 0.0] {
  set straps [straps_of $net_name M9]
  set sources [open $::env(RESULTS_DIR)/bumps_$net_name.vsrc w]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {min(($column + $offset) * $tile, $die_width)}]
      set y [expr {min(($row + $offset) * $tile, $die_height)}]
      lassign [onto_strap $straps $x $y] sx sy
      puts $sources [format "%.3f, %.3f, 1.6, %s" $sx $sy $volts]
      lappend points [format {["M9", %.3f, %.3f]} $sx $sy]
    }
  }
  close $sources
  puts $listing "sources.$net_name = \[[join $points {, }]\]"
  puts "Bump sources for $net_name: [llength $points] on [llength $straps] M9 straps"
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $::env(RESULTS_DIR)/bumps_$net_name.vsrc \
    -error_file $::env(REPORTS_DIR)/ir_$net_name.rpt -voltage_file $::env(REPORTS_DIR)/ir_$net_name.csv
}
close $listing
