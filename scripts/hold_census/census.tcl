# DESIGN
foreach library $::env(CENSUS_LIBS) {
  read_liberty $library
}
read_verilog $::env(CENSUS_NETLIST)
link_design $::env(CENSUS_TOP)
read_spef $::env(CENSUS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(CENSUS_SDC) {
  source $sdc
}
set out $::env(CENSUS_OUT)

# HOLD BUFFER CHAINS
# A chain starts at a hold buffer that no hold buffer drives and follows the buffers' outputs; each pin that
# is not a hold buffer's input ends it
proc hold_cell {pin} {
  string match hold* [get_full_name [get_cells -of_objects $pin]]
}

set holds [get_cells -quiet hold*]
set ends {}
set chains 0
foreach cell $holds {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {$driver ne "" && [hold_cell $driver]} {
    continue
  }
  incr chains
  set frontier [list $cell]
  set count 0
  while {[llength $frontier]} {
    set next {}
    foreach member $frontier {
      incr count
      set output [get_pins -of_objects $member -filter "direction == output"]
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        if {[hold_cell $load]} {
          lappend next [get_cells -of_objects $load]
        } else {
          dict set ends [get_full_name $load] 1
        }
      }
    }
    set frontier $next
  }
}
set summary [open $out/summary.tsv w]
puts $summary "hold_cells\t[llength $holds]"
puts $summary "chains\t$chains"
puts $summary "chain_ends\t[dict size $ends]"

# PATHS TO THE CHAIN ENDS
# The worst hold path into each end, with both clock paths written out
set pins {}
foreach name [dict keys $ends] {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    lappend pins $pin
  }
}
if {[llength $pins]} {
  report_checks -path_delay min -to $pins -group_path_count 100000 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 2 > $out/hold_ends.rpt
}
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 2 > $out/hold_worst.rpt

# CLOCK ARRIVAL AT THE REGISTERS
# Early and late arrival of the active edge at every register of the core clock, macros and partitions aside
set arrivals [open $out/arrivals.tsv w]
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $::env(CENSUS_MACROS)} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    lappend times [expr {$path eq "NULL" ? "none" : [format %.2f [expr {[$path arrival] * 1e12}]]}]
  }
  puts $arrivals "[get_full_name $pin]\t[join $times \t]"
}
close $arrivals
puts $summary "done\t1"
close $summary
