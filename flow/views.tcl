# TIMING VIEWS AND ABSTRACT OF A LEVEL
# The partition's views serve the top, the top's serve chip integration. One corner a session, and
# constraints without the port drivers, so arcs carry no driver delay. A routed level is timed on its
# extracted parasitics with its tree propagated; a placed one on estimates.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STEP).odb
if {$::env(STEP) eq "6_final"} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(KIT)/setRC.tcl
if {$::env(STEP) eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
catch {report_clock_latency -digits 1}

set name $::env(VIEW_NAME)
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/${name}.lef
