# NETLIST OF THE LAST STEP
# The scan outputs are taken off this copy, as they are off the RTL reference, and taps carry no logic.
read_db $::env(RESULTS_DIR)/$::env(STEP).odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match $::env(NETLIST_REMOVE_PORTS) [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# PARTITION SCAN INPUTS
# A partition is a black box to the proof, which can't see that its scan inputs only reach scan flops held
# in capture. Its scan inputs go back to the constant low of the RTL in this copy.
if {[info exists ::env(NETLIST_TIE_BLOCK_PINS)]} {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] proof_scan_tie]
  set tie_net [odb::dbNet_create $block proof_scan_low]
  [$tie findITerm L] connect $tie_net
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match $::env(NETLIST_TIE_BLOCK_PINS) [[$iterm getMTerm] getName]]} {
        $iterm disconnect
        $iterm connect $tie_net
      }
    }
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
