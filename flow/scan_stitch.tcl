# SCAN STITCH BY LOCATION
# After global placement the scan flops of each clock domain are cut into chains by x position, and each
# chain runs through its flops in bands of rows, one clock gate's flops after another. At the top, chain 4P+C of the core domain ends at scan input
# C of partition P, whose scan output C then drives the top's scan output 4P+C.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set name [[$input getMTerm] getName]
        if {$name in {CLK A}} {
          set next $input
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc output_net {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Net that drives a chain end: the port or partition pin is moved onto it
proc attach_end {bterm_or_iterm net} {
  set old [$bterm_or_iterm getNet]
  $bterm_or_iterm disconnect
  $bterm_or_iterm connect $net
  if {$old ne "NULL"} {
    remove_dead_net $old
  }
}

# A net left with only its tie cell goes, tie cell and all
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $net
  }
}

# A buffer drives each scan output, as every other output port has one. It starts at the port and is
# legalized with the rest.
proc attach_output {bterm net index} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block "scan_out_buffered_$index"]
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  attach_end $bterm $buffered
}

proc serpentine {flops band_height direction} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int(double($y) / $dbu / $band_height)}]
    if {$direction eq "down"} {
      set band [expr {100000 - $band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Within a slice, the flops behind one clock gate follow one another, so that a shift step between two of
# them shares the gate's tree and needs no hold delay for the skew between gated branches. The groups run in
# the half's direction by their mean row; with no clock gate, the order is the serpentine alone.
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  return ""
}

proc serpentine_by_gate {flops band_height direction} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [gate_of $inst] $inst
  }
  set keyed {}
  dict for {gate members} $groups {
    set total 0.0
    foreach inst $members {
      set total [expr {$total + [lindex [$inst getLocation] 1]}]
    }
    set row [expr {$total / [llength $members]}]
    lappend keyed [list [expr {$direction eq "down" ? -$row : $row}] $gate $members]
  }
  set ordered {}
  foreach item [lsort -real -index 0 $keyed] {
    set ordered [concat $ordered [serpentine [lindex $item 2] $band_height $direction]]
  }
  return $ordered
}

# FLOPS BY DOMAIN
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port_of [$inst findITerm CLK]]
  dict lappend domains $port $inst
}
dict for {port flops} $domains {
  puts "Scan domain '$port': [llength $flops] flops"
}

# CHAIN ORDER
set band_height 5.4
set chains {}
foreach entry $::env(SCAN_CHAIN_CLOCKS) {
  lassign [split $entry :] clock count
  if {![dict exists $domains $clock]} {
    utl::error FLW 911 "no scan flops on clock $clock"
  }
  set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [dict get $domains $clock]]
  set size [expr {double([llength $flops]) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {int(round($chain * $size))}]
    set last [expr {int(round(($chain + 1) * $size)) - 1}]
    set slice [lrange $flops $first $last]

    # Down the west half and up the east half, so both ends come back to the north edge
    set half [expr {[llength $slice] / 2}]
    set order [concat [serpentine_by_gate [lrange $slice 0 [expr {$half - 1}]] $band_height down] \
      [serpentine_by_gate [lrange $slice $half end] $band_height up]]

    # No chain ends on a synchronizer stage
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match $::env(SCAN_NOT_LAST) [[lindex $order $end] getName]]} {
      incr end -1
    }
    set tail [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $tail]]
    lappend chains $order
  }
}
set unchained [expr {[llength [dict keys $domains]] - [llength $::env(SCAN_CHAIN_CLOCKS)]}]
if {$unchained > 0} {
  utl::error FLW 912 "scan flops on clocks without chains: [dict keys $domains]"
}

# STITCH
set partitions [expr {[info exists ::env(SCAN_PARTITIONS)] ? $::env(SCAN_PARTITIONS) : {}}]
set per_partition [expr {[info exists ::env(SCAN_PARTITION_CHAINS)] ? $::env(SCAN_PARTITION_CHAINS) : 1}]
set index 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # Through a partition's own chain, when this chain has one
  set partition_index [expr {$index / $per_partition}]
  if {$partition_index < [llength $partitions]} {
    set partition [$block findInst [lindex $partitions $partition_index]]
    set pin [expr {$index % $per_partition}]
    attach_end [$partition findITerm "scan_in\[$pin\]"] $net
    set out_iterm [$partition findITerm "scan_out\[$pin\]"]
    set net [$out_iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_out_$index"]
      $out_iterm connect $net
    }
  }
  attach_output $scan_out $net $index
  puts "Scan chain $index: [llength $order] flops, last [[lindex $order end] getName]"
  incr index
}
