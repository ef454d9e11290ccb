# NETLIST WITH SUPPLY PINS
# Physical cells (taps, fillers, decaps) are kept, since layout-versus-schematic at the chip needs them.
read_db $::env(HANDOFF_DB)
write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)
