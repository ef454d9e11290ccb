# SETTINGS FROM THE MAKE INCLUDE
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner only, LVT RVT SLVT, macro views last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
  read_lef -library $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTER RULES
# Registers are kept by name so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Context and buffer arrays are flip-flops by design
set_memory_limit 100000

# DESIGN
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/checks.txt
report_memories > $out/memories.txt
