# DESIGN
set out $::env(FLAT_OUT)
set started [clock seconds]

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# PARASITICS
# Pairs of instance and file; an empty instance names the top's own nets
foreach {instance spef} $::env(FLAT_PARASITICS) {
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
report_parasitic_annotation

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}

# The top's SDC derates only its own memories. The lower level's derates on its lib cells are applied too, so
# that a memory inside a partition keeps the doubled derate that its typical-only view needs.
foreach sdc $::env(FLAT_DERATE_SDC) {
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_timing_derate .*get_lib_cells} $line]} {
      eval $line
    }
  }
  close $file
}
# CLOCK GATES HELD OPEN
# The open timer passes no clock edge through a clock gate whose test enable is held at 1, as shift mode
# holds it, so the registers behind the gates would go untimed. In shift sessions each gate's test enable
# is held at 0 instead: its enable is then free, the clock passes, and the registers' clock arrival is the
# same as through an open gate.
if {$::env(FLAT_MODE) eq "shift"} {
  set gate_enables {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gate_enables [get_pins [get_full_name $gate]/SE]
  }
  if {[llength $gate_enables] > 0} {
    set_case_analysis 0 $gate_enables
  }
  puts "clock gates opened for the timer: [llength $gate_enables]"
}
puts "constraints read after [expr {[clock seconds] - $started}] s"

# SLACK
proc picoseconds {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

set summary [open $out/summary.tsv w]
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1.0} {
    puts $summary "$check\twns\tnone"
  } else {
    puts $summary "$check\twns\t[picoseconds $worst]"
  }
  puts $summary "$check\ttns\t[picoseconds [sta::total_negative_slack_cmd $side]]"
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 2 > $out/$check.rpt
}
puts "timed after [expr {[clock seconds] - $started}] s"

# BOUNDARY CROSSINGS
# Paths through any pin of the partition instances, the worst ten of each check
proc where {name} {
  foreach instance $::env(FLAT_BOUNDARY) {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

set boundary {}
foreach instance $::env(FLAT_BOUNDARY) {
  set boundary [concat $boundary [get_pins $instance/*]]
}
if {[llength $boundary]} {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set rows {}
    foreach end $ends {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      lappend rows [list [expr {[get_property $end slack]}] $start $finish]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
      lassign $row slack start finish
      puts $summary "crossing_$check\t$slack\t[where $start]\t$start\t[where $finish]\t$finish"
    }
    sta::redirect_file_begin $out/crossing_$check.rpt
    sta::report_path_ends $ends
    sta::redirect_file_end
  }
}
puts "crossings after [expr {[clock seconds] - $started}] s"

# CLOCK ARRIVALS
# Every edge-triggered register of each clock, early and late arrival of its active edge; memories and
# partition views are left out, being no sinks of a register tree
set edge_of {}
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [get_property [$pin instance] ref_name]
      if {[lsearch -exact $::env(FLAT_MACROS) $cell] >= 0} {
        continue
      }
      dict set edge_of [get_full_name $pin] [list $pin [get_name $clock] $edge]
    }
  }
}

# Registers on port paths: inputs and outputs that are neither clocks nor held by case analysis
proc active {pins} {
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

proc register_cells {starts ends} {
  set names {}
  if {[llength $ends]} {
    foreach cell [get_fanout -from $ends -flat -endpoints_only -only_cells -trace_arcs timing] {
      dict set names [get_full_name $cell] 1
    }
  }
  if {[llength $starts]} {
    foreach cell [get_fanin -to $starts -flat -startpoints_only -only_cells -trace_arcs timing] {
      dict set names [get_full_name $cell] 1
    }
  }
  return $names
}

set port_cells [register_cells [active [all_outputs]] [active [all_inputs]]]
set boundary_cells [register_cells [active $boundary] [active $boundary]]

set arrivals [open $out/arrivals.tsv w]
dict for {name entry} $edge_of {
  lassign $entry pin clock edge
  set cell [get_full_name [$pin instance]]
  set group other
  if {[dict exists $boundary_cells $cell]} {
    set group boundary
  }
  if {[dict exists $port_cells $cell]} {
    set group port
  }
  set vertex [lindex [$pin vertices] 0]
  set offset [[sta::find_clock $clock] time $edge]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL"} {
      lappend times none
    } else {
      lappend times [picoseconds [expr {[$path arrival] - $offset}]]
    }
  }
  puts $arrivals "$clock\t$group\t[where $name]\t$name\t[join $times \t]"
}
close $arrivals
puts "arrivals after [expr {[clock seconds] - $started}] s"

# PERIODS
foreach clock [all_clocks] {
  puts $summary "period\t[get_name $clock]\t[picoseconds [sta::time_ui_sta [get_property $clock period]]]"
}
close $summary
puts "session done after [expr {[clock seconds] - $started}] s"
