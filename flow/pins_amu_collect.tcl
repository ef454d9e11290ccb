# PINS BY INTERFACE
# Every port is on the north edge, which faces the top's crossbar and completion arbiter. From west to east:
# completions towards the west edge of the top, lane formats and errors, clock, reset and test in the middle,
# then context opens and responses from the crossbar.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {double([$die xMin]) / $dbu + 1.0}]
set right [expr {double([$die xMax]) / $dbu - 1.0}]

set groups [list \
  [get_ports {cpl_*}] \
  [get_ports {cfg_*}] \
  [get_ports {clk_core rst_core_n scan_* test_mode}] \
  [get_ports {open_*}] \
  [get_ports {rsp_*}]]

set total 0
foreach ports $groups {
  incr total [llength $ports]
}

# Each group gets a share of the edge in proportion to its pin count
set x $left
foreach ports $groups {
  set span [expr {($right - $left) * [llength $ports] / $total}]
  set_io_pin_constraint -pin_names $ports -region [format "top:%.3f-%.3f" $x [expr {$x + $span}]]
  set x [expr {$x + $span}]
}
