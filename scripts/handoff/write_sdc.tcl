# RESOLVED CONSTRAINTS OF ONE MODE
# The mode's files are read on the routed level with its parasitics, so that each port budget takes the same
# reference register as in sign-off. The written copy then needs nothing from outside the hand-off.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
write_sdc -no_timestamp $::env(HANDOFF_OUT)
