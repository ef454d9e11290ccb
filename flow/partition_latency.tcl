# PARTITION CLOCK LATENCY
# The partition's slow timing view carries its own tree, clock pin to registers, as its earliest and latest
# clock tree paths. The top balances against the middle of the two: on the routed partition the middle of
# the first table entries was 241.0 ps, and the mean arrival at the registers on its ports 240.7 ps, where
# the latest alone (258 ps) had left the partitions' registers about 17 ps late in flat timing.
set view [open $::env(PARTITION_SLOW_VIEW)]
set text [read $view]
close $view
set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*(?:index_1\([^)]*\);\s*)?values\("([-0-9.eE]+)}
foreach kind {min max} {
  if {![regexp [string map [list KIND $kind] $pattern] $text -> latency($kind)]} {
    utl::error FLW 941 "no ${kind} clock tree path in $::env(PARTITION_SLOW_VIEW)"
  }
}
regexp {time_unit : "1([a-z]+)"} $text -> view_unit
set ::partition_latency [expr {($latency(min) + $latency(max)) / 2.0}]
if {$view_unit eq "ns"} {
  set ::partition_latency [expr {$::partition_latency * 1000.0}]
}
puts [format "Partition clock latency %.1f ps, the middle of %s and %s in the view" $::partition_latency \
  $latency(min) $latency(max)]
