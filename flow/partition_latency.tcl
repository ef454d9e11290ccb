# PARTITION CLOCK LATENCY
# The partition's slow timing view carries its own tree, clock pin to registers, as its earliest and latest
# clock tree paths, tabled against the transition at its clock pin. The top balances against the middle of
# the two at the transition that the pin sees: on the routed partition the middle at no transition was
# 241.0 ps, and the mean arrival at the registers on its ports 240.7 ps, where the latest alone (258 ps) had
# left the partitions' registers about 17 ps late in flat timing. At the top the pins see 20 to 40 ps of
# transition, which adds 6 to 12 ps; taken at no transition, the taps left the pairs' port registers 8 to
# 11 ps later in flat timing than the trim had judged them on T12.
# The fast view gives the same at the fast corner, where the pairs are judged as well (see the tap trim).
proc read_partition_view {file corner} {
  set view [open $file]
  set text [read $view]
  close $view
  regexp {time_unit : "1([a-z]+)"} $text -> view_unit
  set view_scale [expr {$view_unit eq "ns" ? 1000.0 : 1.0}]
  set template_pattern {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"\)}
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(([^)]*)\) \{\s*(?:index_1\(([^)]*)\);\s*)?values\("([^"]*)"}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $pattern] $text -> template index values]} {
      utl::error FLW 941 "no ${kind} clock tree path in $file"
    }
    if {$index eq ""} {
      if {![regexp [string map [list TEMPLATE $template] $template_pattern] $text -> index]} {
        utl::error FLW 948 "no index of template $template in $file"
      }
    }
    set index [string trim $index {"}]
    set ::partition_slews($corner,$kind) {}
    set ::partition_delays($corner,$kind) {}
    foreach slew [split $index ,] delay [split $values ,] {
      lappend ::partition_slews($corner,$kind) [expr {$slew * $view_scale}]
      lappend ::partition_delays($corner,$kind) [expr {$delay * $view_scale}]
    }
  }
}
read_partition_view $::env(PARTITION_SLOW_VIEW) slow
read_partition_view $::env(PARTITION_FAST_VIEW) fast
set ::partition_latency [expr {([lindex $::partition_delays(slow,min) 0] + [lindex $::partition_delays(slow,max) 0]) / 2.0}]
puts [format "Partition clock latency %.1f ps at no transition, the middle of %.2f and %.2f in the slow view" \
  $::partition_latency [lindex $::partition_delays(slow,min) 0] [lindex $::partition_delays(slow,max) 0]]

# A view's earliest or latest tree path at a transition in ps, linear between the table's points
proc partition_tree_path {corner kind slew} {
  set slews $::partition_slews($corner,$kind)
  set delays $::partition_delays($corner,$kind)
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set x0 [lindex $slews [expr {$i - 1}]]
  set x1 [lindex $slews $i]
  set y0 [lindex $delays [expr {$i - 1}]]
  set y1 [lindex $delays $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# The middle of the earliest and latest path at the pin's late transition (the slow corner's, in a
# session that holds the fast corner too)
proc partition_latency_at {pin} {
  set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
  return [expr {([partition_tree_path slow min $slew] + [partition_tree_path slow max $slew]) / 2.0}]
}

# The same at the fast corner, from the pin's early transition
proc partition_latency_fast_at {pin} {
  set slew [expr {[get_property $pin slew_min_rise] * 1.0}]
  return [expr {([partition_tree_path fast min $slew] + [partition_tree_path fast max $slew]) / 2.0}]
}
