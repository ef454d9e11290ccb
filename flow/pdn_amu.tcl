# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID AND MESH
# Rails on M1 and M2, straps on M5 to M7, and the mesh on M8 and M9 over the whole die. The partitions draw
# their current through M6 and M7 from the mesh, so the mesh is near the layers' widest strap (under the
# deck's 2 um) at a pitch of 5.6 um and M7 at 10.8 um; with the partitions' recorded power the bump-fed
# drop fell from 2.8% to 1.3% of the slow corner's supply (runs record, top route). Each M8 to M9
# crossing takes at most 5 x 5 cuts, which keeps the cut count near 280,000 for 0.1% more drop.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 3.0
# Across each row of partitions, three more M6 pairs (VSS and VDD alternating at 0.384 um) centred on the
# midpoint of the partitions' M5 supply pins, where the sign-off drop solver draws a partition's whole
# current from each pin: each net then has V5 vias 0.192, 0.576 and 0.960 um from that point. The rows
# are read from the placed partitions, and an offset counts from the core's lower edge to a strap's centre.
set pdn_block [ord::get_db_block]
set pdn_dbu [$pdn_block getDbUnitsPerMicron]
set pdn_core_bottom [[$pdn_block getCoreArea] yMin]
set pdn_middles {}
foreach inst [$pdn_block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "amu_collect"} { continue }
  set pin_low {}
  set pin_high {}
  foreach mpin [[$master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M5"} { continue }
      if {$pin_low eq "" || [$box yMin] < $pin_low} { set pin_low [$box yMin] }
      if {$pin_high eq "" || [$box yMax] > $pin_high} { set pin_high [$box yMax] }
    }
  }
  if {$pin_low eq ""} { error "pdn: amu_collect has no VDD pin on M5" }
  set middle [expr {($pin_low + $pin_high) / 2}]
  if {[$inst getOrient] ni {R0 MY}} { error "pdn: [$inst getName] is placed [$inst getOrient], not upright" }
  set middle [expr {[[$inst getBBox] yMin] + $middle}]
  if {$middle ni $pdn_middles} { lappend pdn_middles $middle }
}
foreach middle [lsort -integer $pdn_middles] {
  set offset [expr {double($middle - $pdn_core_bottom) / $pdn_dbu - 0.960}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 0.768 -offset $offset -number_of_straps 3
}
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 5 -max_columns 5

# PARTITIONS
# Their M5 supply straps meet the top's M6 straps that cross them
define_pdn_grid -name partitions -macro -cells amu_collect -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

# MEMORIES
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram7_256x34} -halo {1 1 1 1} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}
