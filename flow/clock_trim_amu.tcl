# TAP TRIM ON THE ROUTED TOP
# The taps were matched to the band on global-route parasitics. Here the routed top is extracted, the
# pairs are measured against the band again, and where one stands more than half a pad from it, pads are
# added at its tap (or at the band's root if a pair is late). Only the new cells move; the nets whose
# pins changed lose their wires and are routed again.
set block [ord::get_db_block]
source $::env(PROJECT_FLOW)/partition_latency.tcl
source $::env(PROJECT_FLOW)/clock_taps_amu.tcl
unset_clock_latency [get_pins {u_collect*/clk_core}]

# The band's root drives the upper tap
set tap_input {}
foreach cell [get_cells clock_tap_upper*] {
  if {[regexp {^clock_tap_upper[0-9]*$} [get_full_name $cell]]} {
    lappend tap_input [get_pins -of_objects $cell -filter "direction == input"]
  }
}
if {[llength $tap_input] != 1} {
  utl::error FLW 944 "expected one upper tap, found [llength $tap_input] inputs"
}
set ::band_root_pin [get_full_name [get_pins -of_objects [get_nets -of_objects $tap_input] -filter "direction == output"]]

proc measure_taps {label} {
  set band [band_mean_arrival]
  dict for {tap pins} $::taps {
    puts [format "%s: %s pair at %+.1f ps from the band's mean late arrival %.1f" $label $tap \
      [expr {[pair_arrival $pins] - $band}] $band]
  }
}

# Extracted as the final report does, and read back for the timer
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_trim.spef
  read_spef $::env(RESULTS_DIR)/5_2_route_trim.spef
}
define_process_corner -ext_model_index 0 X
extract_for_timing
measure_taps "Routed"

global_route -start_incremental
set added [pad_taps 23.5 trim_]
if {[llength $added] == 0} {
  global_route -end_incremental
  puts "Tap trim: no pad needed"
} else {
  # Only the new cells are legalized
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach cell $added {
    [$block findInst [get_full_name $cell]] setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  # Every net on a new cell is routed again
  set rerouted 0
  foreach cell $added {
    foreach iterm [[$block findInst [get_full_name $cell]] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  puts "Tap trim: [llength $added] pads added, $rerouted wires routed again"
  extract_for_timing
  measure_taps "Trimmed"
}
