# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST SETTING
# The shift mode is the scan test at 100 MHz: scan_en and test_mode are inputs from the tester, held to
# the port budget below like every other port, so the scan enable tree to every scan flip-flop and the
# test enables of the clock gates are timed. The functional mode holds both at 0.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories ship a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# DRIVERS AND LOADS
set driven_inputs [get_ports {clk_* rst_* req_* mreq_* rsp0_* rsp1_* rsp2_* rsp3_* cpl_* ring_* scan_* test_mode} -filter "direction == input"]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven_inputs
set_load 4 [all_outputs]
set_load 8 [get_ports {cpl_valid cpl_flit[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# Functional ports, held at 40% of the shift period
set core_inputs [get_ports {req_valid req_flit[*] cpl_credit mreq_credit rsp0_valid rsp0_flit[*] rsp1_valid rsp1_flit[*] rsp2_valid rsp2_flit[*] rsp3_valid rsp3_flit[*]}]
set core_outputs [get_ports {req_credit cpl_valid cpl_flit[*] mreq_valid mreq_flit[*] rsp0_credit rsp1_credit rsp2_credit rsp3_credit}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_flit[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_flit[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_flit[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_flit[*]}]

# Scan enable and test mode, 40% of the shift period, from the tester with the core clock
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]

# Scan chains, 40% of the shift period; chains 0 to 15 on the core clock, chain 16 on the ring clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]

# RESETS
# Both reset pins are asynchronous and reach only the clear pins of three-stage reset synchronizers, one in
# each clock domain. One core period bounds the pin to every synchronizer, so assertion is seen promptly.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}] 1176
# Release is retimed by the synchronizer, so the pin has no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# CLOCK CROSSINGS
# Core to ring: the acknowledge toggle and the ingress-started level into three-stage synchronizers, and the
# held answer words. One core period bounds the skew between a held word and its toggle.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] 1176
# The clocks are asynchronous, so no hold relation exists between them. The synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Ring to core: the request toggle into its three-stage synchronizer, and the held command words. One core
# period bounds the skew between a held word and its toggle.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] 1176
# The clocks are asynchronous, so no hold relation exists between them. The synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# scan_en also reaches the ring clock's scan flip-flops. There the crossing bound gives way to the shift
# period, so the pin keeps its 40% budget at both clocks' registers.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_ring] 10000
