# PARTITION TAPS AGAINST THE BAND
# Shared by the tree step and the routed tap trim. The partitions' registers should see the band
# registers' mean arrival. Both sides are taken at the slow corner's late arrival: the band as the mean of
# its registers' clock pins, a partition as its clock pin plus its own latency, which is the middle of its
# view's earliest and latest clock tree path (a mean without derates) times the constraints' late derate.
# A tap is delayed by buffers at its own place; if a pair comes late, the band's root is delayed instead.
set ::late_derate 1.05
set ::pad_cell BUFx12_ASAP7_75t_L
set ::taps [dict create \
  clock_tap_lower {u_collect2/clk_core u_collect3/clk_core} \
  clock_tap_upper {u_collect0/clk_core u_collect1/clk_core}]

proc band_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock] || [get_full_name [get_property $pin clocks]] ne "clk_core"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 943 "no clk_core register has a clock arrival"
  }
  return [expr {$total / $count}]
}

# Late arrival of a pair's registers: the mean of its clock pins plus the partition's latency
proc pair_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins] + $::partition_latency * $::late_derate}]
}

# One more buffer between the pins' driver and the pins, at the driver's place. Tree buffers among the
# loads are held as built, so they are freed for the insertion and held again.
proc delay_pins {pins name} {
  set block [ord::get_db_block]
  set source_pin [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $pins 0]]] -filter "direction == output"]
  set source [$block findInst [get_full_name [get_cells -of_objects $source_pin]]]
  lassign [$source getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set held {}
  foreach pin $pins {
    set inst [[$block findITerm [get_full_name [get_pins $pin]]] getInst]
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  set cell [insert_buffer -buffer_cell $::pad_cell -load_pins [get_pins $pins] -load_pins_on_diff_nets \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] -buffer_name $name -net_name $name]
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  set_dont_touch $cell
  return $cell
}

# Loads of the band's root other than the upper tap
proc band_root_loads {} {
  set root_net [get_nets -of_objects [get_pins $::band_root_pin]]
  set loads {}
  foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
    if {![regexp {^clock_tap_upper[0-9]*$} [get_full_name [get_cells -of_objects $pin]]]} {
      lappend loads [get_full_name $pin]
    }
  }
  return $loads
}

# Pads that bring each pair nearest the band, given the delay of one pad; adds them under names that
# start with the prefix, and returns the cells added. Pads are only added, never removed.
proc pad_taps {pad_delay prefix} {
  set band [band_mean_arrival]
  set late -1e9
  dict for {tap pins} $::taps {
    set late [expr {max($late, [pair_arrival $pins] - $band)}]
  }
  set added {}
  set band_pads [expr {$late > $pad_delay / 2.0 ? int(round($late / $pad_delay)) : 0}]
  if {$band_pads > 0} {
    set loads [band_root_loads]
    for {set step 0} {$step < $band_pads} {incr step} {
      lappend added [delay_pins $loads ${prefix}band_delay_$step]
    }
  }
  puts [format "Band registers' mean late arrival %.1f ps, root delayed by %d buffers" $band $band_pads]
  set band [expr {$band + $band_pads * $pad_delay}]
  dict for {tap pins} $::taps {
    set before [pair_arrival $pins]
    set early [expr {$band - $before}]
    set pads [expr {$early > $pad_delay / 2.0 ? int(round($early / $pad_delay)) : 0}]
    for {set step 0} {$step < $pads} {incr step} {
      lappend added [delay_pins $pins ${prefix}${tap}_delay_$step]
    }
    puts [format "Tap %s: partition registers at %.1f ps, %d buffers added for about %.1f, against %.1f" \
      $tap $before $pads [expr {$before + $pads * $pad_delay}] $band]
  }
  return $added
}
