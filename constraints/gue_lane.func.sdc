# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST PINS
# Functional mode holds scan_en and test_mode low. The flow exports
# GUE_TEST_PINS=free to leave both open, so that repair also sees the shift
# paths.
if {![info exists ::env(GUE_TEST_PINS)] || $::env(GUE_TEST_PINS) ne "free"} {
  # scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # clock gates in functional use
  set_case_analysis 0 [get_ports test_mode]
}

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
# Every port meets a register at the pin. The top keeps 700 ps for its own
# register and the wire to the pin, and the lane keeps the rest.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set lane_inputs [get_ports {core_rst_n upd_valid upd_index[*] upd_value[*] upd_seq[*] acc_valid acc_load acc_group[*] acc_data[*] chg_credit cfg_op[*] scan_in[*]}]
set_input_delay {*}$core -max 700 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs

# The flow leaves the test pins free. They hold still while the clocks run
# in either mode, so they get the whole period to reach every scan enable and
# clock gate.
if {[info exists ::env(GUE_TEST_PINS)] && $::env(GUE_TEST_PINS) eq "free"} {
  set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
}

set lane_outputs [all_outputs]
set_output_delay {*}$core -max 700 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs
