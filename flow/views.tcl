# TIMING VIEWS AND ABSTRACT OF A LEVEL
# The partition's views serve the top, the top's serve chip integration. One corner a session, and
# constraints without the port drivers, so arcs carry no driver delay. A routed level is timed on its
# extracted parasitics with its tree propagated; a placed one on estimates.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STEP).odb
if {$::env(STEP) eq "6_final"} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(KIT)/setRC.tcl
if {$::env(STEP) eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
catch {report_clock_latency -digits 1}

set name $::env(VIEW_NAME)
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/${name}.lef

# PORT REGISTER LATENCY OF THE PARTITION
# The top aims its partition taps so that the port registers of both levels lie about one mean, and needs
# the spread of the partition's own port registers about their mean at this corner. Once the views are
# written, the registers are found as the port-register limit finds them, with scan shift and test mode off.
proc active_ports {ports} {
  set kept {}
  foreach port $ports {
    set pin [sta::get_port_pin_error pin $port]
    if {![sta::is_clock_src $pin] && [sta::pin_case_logic_value $pin] ni {0 1}} {
      lappend kept $port
    }
  }
  return $kept
}

if {$name eq "amu_collect" && $::env(STEP) eq "6_final"} {
  source $::env(VIEW_MISSION_SDC)
  set cells {}
  foreach cell [get_fanout -from [active_ports [all_inputs]] -flat -endpoints_only -only_cells -trace_arcs timing] {
    dict set cells [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [active_ports [all_outputs]] -flat -startpoints_only -only_cells -trace_arcs timing] {
    dict set cells [get_full_name $cell] 1
  }
  set arrivals {}
  dict for {cell unused} $cells {
    set pin [get_pins -quiet $cell/CLK]
    if {$pin eq "" || ![get_property $pin is_register_clock]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 948 "no port register found in the partition"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set file [open $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER)_port_registers.txt w]
  puts $file "count [llength $arrivals]"
  puts $file [format "mean %.2f" $mean]
  puts $file [format "below %.2f" [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]]
  puts $file [format "above %.2f" [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
  close $file
  puts [format "Port registers: %d, %.1f ps mean, %+.1f to %+.1f ps about it" [llength $arrivals] $mean \
    [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
}
