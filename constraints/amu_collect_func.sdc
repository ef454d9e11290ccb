# CLOCKS
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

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
# Ports registered on both sides leave 60% of the cycle to the top, which carries them to the far partitions
# over the near ones. The two ready signals are combinational on one side, so they split the cycle evenly.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Responses
set_input_delay {*}$outside -max 706 [get_ports {rsp_valid rsp_index[*] rsp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_index[*] rsp_data[*]}]
set_output_delay {*}$outside -max 588 [get_ports rsp_ready]
set_output_delay {*}$outside -min 0 [get_ports rsp_ready]

# Context opens
set_input_delay {*}$outside -max 706 [get_ports {open_valid open_index[*] open_opcode[*] open_format[*] open_count[*] open_context[*]}]
set_input_delay {*}$outside -min 0 [get_ports {open_valid open_index[*] open_opcode[*] open_format[*] open_count[*] open_context[*]}]

# Completions
set_output_delay {*}$outside -max 706 [get_ports {cpl_valid cpl_index[*] cpl_data[*] cpl_context[*] cpl_poison}]
set_output_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_index[*] cpl_data[*] cpl_context[*] cpl_poison}]
set_input_delay {*}$outside -max 588 [get_ports cpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cpl_ready]

# Lane formats and error pulses
set_input_delay {*}$outside -max 706 [get_ports {cfg_valid cfg_index[*] cfg_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_index[*] cfg_data[*]}]
set_output_delay {*}$outside -max 706 [get_ports {cfg_corrected cfg_uncorrected cfg_stale}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_corrected cfg_uncorrected cfg_stale}]

# Synchronous reset from the top's second reset flip-flop
set_input_delay {*}$outside -max 706 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]

# Test
set_input_delay {*}$outside -max 706 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 706 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
