# PLACED TIMING AT THE SLOW CORNER
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STEP).odb
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}

# Partition clock pins ideal at zero, as in the flow
if {[info exists ::env(PARTITION_SLOW_VIEW)]} {
  set_clock_latency 0 [get_pins {u_collect*/clk_core}]
}
source $::env(KIT)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators

# DESIGN SIZE
report_design_area
