# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST PINS
# scan shift on
set_case_analysis 1 [get_ports scan_en]
# clock gates open
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have only a typical view, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORTS ON CORE_CLK
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set lane_inputs [get_ports {core_rst_n upd_valid upd_index[*] upd_value[*] upd_seq[*] acc_valid acc_load acc_group[*] acc_data[*] chg_credit cfg_op[*] scan_in[*]}]
set_input_delay {*}$core -max 2000 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs

set lane_outputs [all_outputs]
set_output_delay {*}$core -max 2000 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs
