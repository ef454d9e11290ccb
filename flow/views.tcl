# PARTITION VIEWS FOR THE TOP
# One corner a session, and constraints without the port drivers, so arcs carry no driver delay.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STEP).odb
read_sdc $::env(VIEW_SDC)
source $::env(KIT)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name amu_collect_$::env(VIEW_CORNER) $::env(VIEW_DIR)/amu_collect_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/amu_collect.lef
