# MEMORY CLOCK PINS ONTO THE REGISTER TREE
# Each memory gets a clock buffer of its own, fed from the net that drives the nearest leaf buffer of a
# leaf net that clocks registers with the clock's own polarity, so that it sits at the leaves' level. A
# memory's clock pin loads 25 fF, as much as 55 register clock pins: joined to a leaf net of about 33
# registers, as on P3, it slowed that leaf's edge to 78 ps at the slow corner, and the leaf's registers
# (among them the port registers u_completion.cpl_data[40], [47], [179], [180], [187] and [189]) came
# 12 to 14 ps after every other register of the partition, which set the late end of the port registers
# across the hierarchy. The top gives its memories their own buffers in the same way.
set block [ord::get_db_block]

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[regexp {^(SDF|DFF|ASYNC)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Leaf nets by a walk from each clock port through buffers and inverters
set leaves {}
foreach clock_port $::env(TREE_CLOCK_PORTS) {
  set start [[$block findBTerm $clock_port] getNet]
  set pending [list [list $start 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_register_clock $iterm]} {
        set clocks_registers 1
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set output [tree_output [$iterm getInst]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inverted ^ [string match INV* $master_name]}]]
        }
      }
    }
    if {$clocks_registers && !$inverted} {
      lappend leaves $net
    }
  }
}

set memory_index 0
foreach entry $::memory_clock_pins {
  lassign $entry inst_name old_net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best "NULL"
  set best_distance 1e18
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $iterm
        }
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 931 "no register leaf net for $inst_name"
  }
  set parent [[[$best getInst] findITerm A] getNet]
  if {$parent eq "NULL"} {
    utl::error FLW 932 "the leaf buffer [[$best getInst] getName] has no input net"
  }
  $pin connect $parent
  # The buffer stands 2 um outside the memory's edge that is nearest its clock pin
  set dbu [$block getDbUnitsPerMicron]
  set outline [$inst getBBox]
  set edges [list \
    [list [expr {$pin_x - [$outline xMin]}] [expr {[$outline xMin] - 2 * $dbu}] $pin_y] \
    [list [expr {[$outline xMax] - $pin_x}] [expr {[$outline xMax] + 2 * $dbu}] $pin_y] \
    [list [expr {$pin_y - [$outline yMin]}] $pin_x [expr {[$outline yMin] - 2 * $dbu}]] \
    [list [expr {[$outline yMax] - $pin_y}] $pin_x [expr {[$outline yMax] + 2 * $dbu}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] unused place_x place_y
  set cell [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $inst_name/clk] \
    -location [list [expr {double($place_x) / $dbu}] [expr {double($place_y) / $dbu}]] \
    -buffer_name clock_memory_$memory_index -net_name clock_memory_$memory_index]
  set_dont_touch $cell
  puts [format "Memory %s clocked by its own buffer from %s, the input of %s, %.1f um from the pin" $inst_name \
    [$parent getName] [[$best getInst] getName] [expr {$best_distance / double($dbu)}]]
  incr memory_index
}

# CONSTRAINTS WITH THE TREE
# The SDC propagates the clock and takes the port budgets from the mean register arrival once the tree
# stands. The flow has dropped its own copy of the path by now, so it comes from the project's variable.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# SCAN ENABLE SETUP
# The flow leaves scan_en and test_mode free in the functional constraints, so that shift paths get hold
# repair. Neither pin changes in functional use: the functional mode holds both at 0, and the shift mode's
# constraints time both as inputs at 100 MHz with 40% of that period outside the block. Their setup at the
# core period is therefore no requirement; left in, it rebuffered their fanout trees into long chains.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# TIMING REPAIR AT BOTH CORNERS
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
