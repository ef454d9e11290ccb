# CLOCK WIRE ESTIMATE
# The platform prices clock wires at about 51 ohm/um; the tree is routed on the upper layers, so the
# estimate takes M5's resistance.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# Left on their nets, the tree builder gives the memories a tree of their own that is not balanced with
# the registers. Their clock pins come off here and go onto the register tree once it stands.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::memory_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "Memory clock pins taken off the tree: [llength $::memory_clock_pins]"
