# PINS BY INTERFACE AND EDGE
# West carries ingress and completion, east the member requests and the four response links, all beside
# the north band. The core clock enters at the north edge centre, above the channel between the partition
# columns, with the ring and its clock and reset on either side; the core reset and the test ports are at
# the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# North band from the top of the upper partitions
set band_bottom 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "amu_collect"} {
    set band_bottom [expr {max($band_bottom, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}
set band [format "%.3f-%.3f" [expr {$band_bottom + 5.0}] [expr {$die_height - 5.0}]]
set middle [expr {$die_width / 2.0}]

set_io_pin_constraint -pin_names [get_ports {req_* cpl_*}] -region left:$band
set_io_pin_constraint -pin_names [get_ports {mreq_* rsp0_* rsp1_* rsp2_* rsp3_*}] -region right:$band
set_io_pin_constraint -pin_names [get_ports clk_core] \
  -region [format "top:%.3f-%.3f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]]
set_io_pin_constraint -pin_names [get_ports {ring_* clk_ring rst_ring_n}] \
  -region [format "top:%.3f-%.3f" [expr {$middle - 30.0}] [expr {$middle + 30.0}]]
set_io_pin_constraint -pin_names [get_ports {rst_core_n scan_* test_mode}] \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - 15.0}] [expr {$middle + 15.0}]]
