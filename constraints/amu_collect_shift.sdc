# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# TEST SETTING
# The shift mode is the scan test at 100 MHz: scan_en and test_mode are inputs from the tester, held to
# the port budget below like every other port, so the scan enable tree to every scan flip-flop is timed.
# The functional mode holds both at 0.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories ship a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# DRIVERS AND LOADS
set driven_inputs [get_ports {clk_core rst_core_n rsp_* open_* cpl_* cfg_* scan_* test_mode} -filter "direction == input"]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven_inputs
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port, scan chains included, is held to 40% of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [get_ports {rst_core_n rsp_valid rsp_index[*] rsp_data[*] open_* cpl_ready cfg_valid cfg_index[*] cfg_data[*] scan_en test_mode scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
