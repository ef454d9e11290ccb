# NETLIST OF THE LAST STEP
# The scan outputs are taken off this copy, as they are off the RTL reference, and taps carry no logic.
read_db $::env(RESULTS_DIR)/$::env(STEP).odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match $::env(NETLIST_REMOVE_PORTS) [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
