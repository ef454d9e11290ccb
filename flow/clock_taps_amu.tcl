# PARTITION TAPS AGAINST THE TOP'S PORT REGISTERS
# Shared by the tree step and the routed tap trim. The partitions' registers should see the clock of the
# top's registers on the top's ports and on the partition pins, the group that the port-register skew
# limit judges across the hierarchy. The tree step takes both sides at the slow corner's late arrival: the
# top's as the mean of those registers' clock pins plus an aim (see port_target_arrival), a partition as
# its clock pin plus its own latency times the constraints' late derate. The routed trim takes the fast
# corner's early arrival as well (see pair_offset). The latency is the middle of the view's
# earliest and latest clock tree path at the transition that the pin sees (the partition's port registers
# alone have a mean of 241.9 ps against the view's 241.0 at no transition). On T12, latency taken at no
# transition had judged the pairs 8 to 11 ps earlier against the top's port registers than flat timing
# found them. A tap is delayed by buffers at its own place; if a pair comes late, the band's root is
# delayed instead.
set ::late_derate 1.05
set ::early_derate 0.95
set ::pad_cell BUFx12_ASAP7_75t_L
set ::taps [dict create \
  clock_tap_lower {u_collect2/clk_core u_collect3/clk_core} \
  clock_tap_upper {u_collect0/clk_core u_collect1/clk_core}]

# Registers on port paths, as the flat check finds them: in the fanout of the top's inputs and of the
# partition pins, and in the fanin of the top's outputs and of the partition pins, through pins that are
# neither clocks nor held by the mission setting's case analysis (scan shift and test mode off). The
# case analysis is taken back once the registers are found.
proc port_register_clock_pins {} {
  if {[info exists ::port_register_pins]} {
    return $::port_register_pins
  }
  set mission [file join [file dirname $::env(PROJECT_FLOW)] constraints func_scan_off.sdc]
  source $mission
  set boundary [get_pins {u_collect*/*}]
  set names {}
  foreach {starts ends} [list [active_pins [all_outputs]] [active_pins [all_inputs]] \
                              [active_pins $boundary] [active_pins $boundary]] {
    foreach cell [get_fanout -from $ends -flat -endpoints_only -only_cells -trace_arcs timing] {
      dict set names [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to $starts -flat -startpoints_only -only_cells -trace_arcs timing] {
      dict set names [get_full_name $cell] 1
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  set ::port_register_pins {}
  dict for {name unused} $names {
    if {[string match u_collect* $name]} {
      continue
    }
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq "" || ![get_property $pin is_register_clock]} {
      continue
    }
    if {[get_full_name [get_property $pin clocks]] ne "clk_core"} {
      continue
    }
    lappend ::port_register_pins $pin
  }
  if {[llength $::port_register_pins] == 0} {
    utl::error FLW 945 "no clk_core register of the top's on a port or partition pin"
  }
  puts "Port registers of the top: [llength $::port_register_pins] clk_core registers"
  return $::port_register_pins
}

proc active_pins {pins} {
  set kept {}
  foreach object $pins {
    set pin [sta::get_port_pin_error pin $object]
    if {[sta::is_clock_src $pin] || [sta::is_clock $pin]} {
      continue
    }
    if {[sta::pin_case_logic_value $pin] in {0 1}} {
      continue
    }
    lappend kept $object
  }
  return $kept
}

# A clock pin's late arrival. The flow's sessions hold the slow and fast corners, and the early arrival
# that the timer gives there is the fast corner's, so the late one stands for the pin; the late derate
# scales both sides alike.
proc late_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || $late eq "INF" || $late eq "-INF"} {
    return ""
  }
  return $late
}

# The fast corner's arrival, the early one in such a session
proc early_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  if {$early eq "" || $early eq "INF" || $early eq "-INF"} {
    return ""
  }
  return $early
}

proc mean_arrival {pins what {corner slow}} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [expr {$corner eq "slow" ? [late_arrival $pin] : [early_arrival $pin]}]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 946 "no clock arrival at $what"
  }
  return [expr {$total / $count}]
}

# Where the pairs are aimed against the top's port registers' mean arrival: the offset that keeps the
# whole group (the top's port registers and each instance's own) nearest its mean, from the top's registers
# as this layout clocks them and the spread of the partition's port registers about their mean, which its
# views step writes. A pair's arrival stands for its port registers' mean.
proc partition_port_spread {{corner slow}} {
  set name [expr {$corner eq "slow" ? $::env(PARTITION_PORT_REGISTERS) : $::env(PARTITION_FAST_PORT_REGISTERS)}]
  set spread [dict create]
  set file [open $name]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set spread {*}$line
    }
  }
  close $file
  foreach key {count below above} {
    if {![dict exists $spread $key]} {
      utl::error FLW 949 "no $key in $name"
    }
  }
  return $spread
}

proc pair_aim {{corner slow}} {
  if {[info exists ::pair_aim($corner)]} {
    return $::pair_aim($corner)
  }
  set top {}
  foreach pin [port_register_clock_pins] {
    set arrival [expr {$corner eq "slow" ? [late_arrival $pin] : [early_arrival $pin]}]
    if {$arrival ne ""} {
      lappend top $arrival
    }
  }
  set top_count [llength $top]
  set top_mean [expr {[tcl::mathop::+ {*}$top] / $top_count}]
  set top_low [expr {[tcl::mathfunc::min {*}$top] - $top_mean}]
  set top_high [expr {[tcl::mathfunc::max {*}$top] - $top_mean}]
  set spread [partition_port_spread $corner]
  set inner_count [expr {[dict get $spread count] * [dict size $::taps] * 2}]
  set best_offset 0.0
  set best_worst 1e9
  for {set step -300} {$step <= 300} {incr step} {
    set offset [expr {$step / 10.0}]
    set mean [expr {$inner_count * $offset / double($top_count + $inner_count)}]
    set low [expr {min($top_low, $offset + [dict get $spread below])}]
    set high [expr {max($top_high, $offset + [dict get $spread above])}]
    set worst [expr {max($mean - $low, $high - $mean)}]
    if {$worst < $best_worst - 1e-9} {
      set best_worst $worst
      set best_offset $offset
    }
  }
  puts [format "Pair aim at the %s corner: %+.1f ps after the top's port registers' mean (top %+.1f to %+.1f about it, partition %+.1f to %+.1f about its own), group within %.1f ps of its mean" \
    $corner $best_offset $top_low $top_high [dict get $spread below] [dict get $spread above] $best_worst]
  set ::pair_aim($corner) $best_offset
  return $best_offset
}

proc port_target_arrival {{corner slow}} {
  return [expr {[port_mean_arrival $corner] + [pair_aim $corner]}]
}

proc port_mean_arrival {{corner slow}} {
  return [mean_arrival [port_register_clock_pins] "the top's port registers" $corner]
}

proc band_mean_arrival {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock] && [get_full_name [get_property $pin clocks]] eq "clk_core"} {
      lappend pins $pin
    }
  }
  return [mean_arrival $pins "the top's clk_core registers"]
}

# Arrival at a pair's registers: the mean of its clock pins, each plus the partition's latency at the
# pin's transition
proc pair_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set pin [get_pins $pin]
    set total [expr {$total + [late_arrival $pin] + [partition_latency_at $pin] * $::late_derate}]
  }
  return [expr {$total / [llength $pins]}]
}

proc pair_arrival_fast {pins} {
  set total 0.0
  foreach pin $pins {
    set pin [get_pins $pin]
    set total [expr {$total + [early_arrival $pin] + [partition_latency_fast_at $pin] * $::early_derate}]
  }
  return [expr {$total / [llength $pins]}]
}

# A pair's offset from its aims at both corners. The pairs' share of wire delay is larger than the band's,
# so they lose less from the slow to the fast corner: on T16, aimed at the slow corner alone, the pairs'
# port registers came 15 to 19 ps after the top's at SS and 23 to 32 ps after at FF in flat timing.
# The mean of the two offsets is zero where the pair is as far ahead of its aim at one corner as it is
# behind at the other.
proc pair_offset {pins} {
  set slow [expr {[pair_arrival $pins] - [port_target_arrival slow]}]
  set fast [expr {[pair_arrival_fast $pins] - [port_target_arrival fast]}]
  return [expr {($slow + $fast) / 2.0}]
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

# Pads that bring each pair nearest the top's port registers, given the delay of one pad; adds them under
# names that start with the prefix, and returns the cells added. Pads are only added, never removed.
proc pad_taps {pad_delay prefix} {
  set band [port_target_arrival]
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
  puts [format "Pairs aimed at %.1f ps, %+.1f after the top's port registers' mean (all band registers' mean %.1f), root delayed by %d buffers" \
    $band [pair_aim] [band_mean_arrival] $band_pads]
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
