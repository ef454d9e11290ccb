# TAP TRIM ON THE ROUTED TOP
# The taps were matched to the top's port registers on global-route parasitics. Here the routed top is
# extracted and each pair is measured again against its aims after those registers' mean, at SS and at FF,
# and trimmed to the mean of the two offsets (pair_offset). Where a pair is early by more than
# half a pad (about 23.5 ps), pads are added. Then the masters of the pair's own buffers (its tap and
# pads) are swapped among LVT and RVT buffers of other drives, one at a time, while a swap brings the pair
# nearer: on T12 the last pad's stage delay ranged from 25.2 ps (BUFx12f) to 43.0 ps (BUFx12 RVT) against
# 33.2 ps for the LVT BUFx12. A pair still late loses a pad and is swapped again. Only the changed cells
# move; the nets whose pins changed lose their wires and are routed again.
set block [ord::get_db_block]
source $::env(PROJECT_FLOW)/partition_latency.tcl
source $::env(PROJECT_FLOW)/clock_taps_amu.tcl
unset_clock_latency [get_pins {u_collect*/clk_core}]

# The band's root, a branch of the trunk of its own
set root_output {}
foreach cell [get_cells clock_band_root*] {
  if {[regexp {^clock_band_root[0-9]*$} [get_full_name $cell]]} {
    lappend root_output [get_pins -of_objects $cell -filter "direction == output"]
  }
}
if {[llength $root_output] != 1} {
  utl::error FLW 944 "expected one band root, found [llength $root_output]"
}
set ::band_root_pin [get_full_name [lindex $root_output 0]]

# Clock buffers stay LVT or RVT
set ::trim_masters {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
  BUFx24_ASAP7_75t_L BUFx10_ASAP7_75t_L}
set ::trim_tolerance 1.0
# A pair later than this after the swaps loses a pad; the swaps then take it back up
set ::trim_remove_above 6.0

proc measure_taps {label} {
  set target [port_target_arrival slow]
  set mean [port_mean_arrival slow]
  set band [band_mean_arrival]
  set fast_target [port_target_arrival fast]
  set fast_mean [port_mean_arrival fast]
  dict for {tap pins} $::taps {
    set arrival [pair_arrival $pins]
    set fast_arrival [pair_arrival_fast $pins]
    puts [format "%s: %s pair at %+.1f ps from the aim %.1f at SS (%+.1f from the top's port registers' mean %.1f, %+.1f from all band registers' %.1f), %+.1f ps from the aim %.1f at FF (%+.1f from the mean %.1f)" \
      $label $tap [expr {$arrival - $target}] $target [expr {$arrival - $mean}] $mean [expr {$arrival - $band}] $band \
      [expr {$fast_arrival - $fast_target}] $fast_target [expr {$fast_arrival - $fast_mean}] $fast_mean]
  }
}

# Extracted as the final report does, and read back for the timer
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_trim.spef
  read_spef $::env(RESULTS_DIR)/5_2_route_trim.spef
}

# A pair's buffers from its tap to its partition pins: the tap, then each pad that alone drives the next.
# The pads stand at the tap's place, and the last one drives the long wire to the pins.
proc tap_chain {tap} {
  set block [ord::get_db_block]
  set first {}
  foreach cell [get_cells ${tap}*] {
    if {[regexp "^${tap}\[0-9\]*\$" [get_full_name $cell]]} {
      lappend first [get_full_name $cell]
    }
  }
  if {[llength $first] != 1} {
    utl::error FLW 947 "expected one cell for $tap, found [llength $first]"
  }
  set chain [list [$block findInst [lindex $first 0]]]
  while 1 {
    set driver [lindex $chain end]
    set loads {}
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $driver} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      return $chain
    }
    lappend chain [lindex $loads 0]
  }
}

# Removes a pad between the tap and the last pad: what it drove goes to the net that fed it. Both nets
# are short, at the tap's place, so the extracted parasitics of the others stay close while the trim
# measures.
proc remove_pad {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  $inst setDoNotTouch 0
  foreach iterm [$out_net getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $in_net
      $load setDoNotTouch $held
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return $in_net
}

proc swap_master {inst name} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $name]
  $inst setDoNotTouch $held
}

define_process_corner -ext_model_index 0 X
extract_for_timing
measure_taps "Routed"

# Masters of a pair's own buffers, one swap at a time, the one that brings the pair nearest, while
# one does; returns the pair's offset
proc fine_trim {tap pins} {
  set offset [pair_offset $pins]
  set chain [tap_chain $tap]
  while {abs($offset) > $::trim_tolerance} {
    set best {}
    set best_offset $offset
    foreach inst $chain {
      set original [[$inst getMaster] getName]
      foreach master $::trim_masters {
        if {$master eq $original} {
          continue
        }
        swap_master $inst $master
        set trial [pair_offset $pins]
        if {abs($trial) < abs($best_offset) - 0.2} {
          set best [list $inst $master]
          set best_offset $trial
        }
      }
      swap_master $inst $original
    }
    if {$best eq {}} {
      break
    }
    lassign $best inst master
    puts [format "Tap %s: %s from %s to %s, pair at %+.1f ps" $tap [$inst getName] [[$inst getMaster] getName] \
      $master $best_offset]
    swap_master $inst $master
    lappend ::trim_changed [$inst getName]
    set offset $best_offset
  }
  return $offset
}

# A pair that comes late with no pad of its own to take out delays the band instead, by whole pads at
# the band's root. On T15b the lower pair had no pad after the tree and came 23.7 ps late once routed.
proc padless_late {} {
  set late -1e9
  dict for {tap pins} $::taps {
    if {[llength [tap_chain $tap]] == 1} {
      set late [expr {max($late, [pair_offset $pins])}]
    }
  }
  return $late
}
proc pad_band {step} {
  set cell [delay_pins [band_root_loads] trim_band_delay_${::trim_pass}_$step]
  lappend ::trim_changed [get_full_name $cell]
  puts [format "Band root: pad %s added, aim now %.1f ps at SS" [get_full_name $cell] [port_target_arrival slow]]
}

# Whole pads where a pair is early, then swaps; where a pair stays late, a pad fewer and swaps again
proc trim_pair {tap pins round} {
  set offset [pair_offset $pins]
  set step 0
  while {$offset < -23.5 / 2.0} {
    set cell [delay_pins $pins trim_${tap}_delay_${::trim_pass}_${round}_$step]
    lappend ::trim_changed [get_full_name $cell]
    incr step
    set offset [pair_offset $pins]
    puts [format "Tap %s: pad %s added, pair at %+.1f ps" $tap [get_full_name $cell] $offset]
  }
  set offset [fine_trim $tap $pins]
  while {$offset > $::trim_remove_above && [llength [tap_chain $tap]] > 1} {
    set pad [lindex [tap_chain $tap] 1]
    set name [$pad getName]
    lappend ::freed_nets [remove_pad $pad]
    set ::trim_changed [lsearch -all -inline -not -exact $::trim_changed $name]
    puts [format "Tap %s: pad %s removed, pair at %+.1f ps" $tap $name [pair_offset $pins]]
    set offset [fine_trim $tap $pins]
  }
  puts [format "Tap %s: pair at %+.1f ps from the aim" $tap $offset]
}

# One pass: pads at the band's root where a padless pair is late, then each pair, then legalizing and
# routing of what changed, and the routed pairs measured again. A pair with no pad of its own that stays
# late after its swaps is treated as one with a pad to take out: the band gets a pad more and both pairs
# are trimmed again.
proc trim_pass {} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set ::trim_changed {}
  set ::freed_nets {}
  set band_step 0
  while {[padless_late] > 23.5 / 2.0 && $band_step < 4} {
    pad_band $band_step
    incr band_step
  }
  set round 0
  while 1 {
    dict for {tap pins} $::taps {
      trim_pair $tap $pins $round
    }
    if {[padless_late] <= $::trim_remove_above || $round >= 2 || $band_step >= 4} {
      break
    }
    pad_band $band_step
    incr band_step
    incr round
  }
  set changed $::trim_changed
  set changed [lsort -unique $changed]

  if {[llength $changed] == 0 && [llength $::freed_nets] == 0} {
    global_route -end_incremental
    puts "Tap trim: no change"
  } else {
    # Only the changed cells are legalized
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    foreach name $changed {
      [$block findInst $name] setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $held {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
    # Every net on a changed cell, and each net that took over a removed pad's loads, is routed again
    set nets $::freed_nets
    foreach name $changed {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
    set rerouted 0
    foreach net [lsort -unique $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    puts "Tap trim: [llength $changed] cells added or swapped, [llength $::freed_nets] pads removed, $rerouted wires routed again"
    extract_for_timing
    measure_taps "Trimmed"
  }
}

# A second pass where the routed pairs are still off: the estimates during a pass keep the old wires of the
# nets that it changes. On T17 the lower pair's tap swap was judged to bring it to +2.7 ps, and it came out
# at +7.5 ps once routed again.
proc worst_offset {} {
  set worst 0.0
  dict for {tap pins} $::taps {
    set worst [expr {max($worst, abs([pair_offset $pins]))}]
  }
  return $worst
}
set ::trim_pass 0
trim_pass
if {[worst_offset] > $::trim_remove_above} {
  set ::trim_pass 1
  trim_pass
}
