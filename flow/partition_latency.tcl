# PARTITION CLOCK LATENCY
# The partition's slow timing view carries its own tree, clock pin to registers, as its clock tree path.
set view [open $::env(PARTITION_SLOW_VIEW)]
set text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*(?:index_1\([^)]*\);\s*)?values\("([-0-9.eE]+)} $text -> ::partition_latency]} {
  utl::error FLW 941 "no clock tree path in $::env(PARTITION_SLOW_VIEW)"
}
regexp {time_unit : "1([a-z]+)"} $text -> view_unit
if {$view_unit eq "ns"} {
  set ::partition_latency [expr {$::partition_latency * 1000.0}]
}
puts [format "Partition clock latency %.1f ps" $::partition_latency]
