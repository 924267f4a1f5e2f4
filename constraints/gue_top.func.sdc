# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name fab_clk -period 1428 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# TEST PINS
# Functional mode holds scan_en and test_mode low. The flow exports
# GUE_TEST_PINS=free to leave both open, so that repair also sees the shift
# paths.
if {![info exists ::env(GUE_TEST_PINS)] || $::env(GUE_TEST_PINS) ne "free"} {
  # scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # reset synchronizers and clock gates in functional use
  set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The retire-bitmap and spill macros have only a typical view, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# INGRESS AND EGRESS ON CORE_CLK
set core [at_mean_arrival core_clk]

set core_inputs [get_ports {ing_valid ing_type ing_mask[*] ing_data[*] egr_ready}]
set_input_delay {*}$core -max 470 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set core_outputs [get_ports {ing_ready egr_valid egr_type egr_mask[*] egr_data[*]}]
set_output_delay {*}$core -max 590 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# SCAN PORTS ON CORE_CLK
set_input_delay {*}$core -max 470 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]

set_output_delay {*}$core -max 590 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# FABRIC PORT ON FAB_CLK
set fab [at_mean_arrival fab_clk]

set fab_inputs [get_ports {fab_req_valid fab_req_load fab_req_group[*] fab_req_data[*] fab_rsp_ready}]
set_input_delay {*}$fab -max 640 $fab_inputs
set_input_delay {*}$fab -min 0 $fab_inputs

set fab_outputs [get_ports {fab_req_ready fab_rsp_valid fab_rsp_load fab_rsp_data[*]}]
set_output_delay {*}$fab -max 640 $fab_outputs
set_output_delay {*}$fab -min 0 $fab_outputs

# TEST PINS IN THE FLOW
# The flow leaves the test pins free. They hold still while the clocks run
# in either mode, so they get the whole period of each clock to reach every
# scan enable, clock gate and reset bypass in its domain. A test pin is timed
# against the clock of the register that it reaches, never from one clock
# to the other, since it changes with both clocks stopped.
if {[info exists ::env(GUE_TEST_PINS)] && $::env(GUE_TEST_PINS) eq "free"} {
  set test_pins [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -max 0 $test_pins
  set_input_delay {*}$core -min 0 $test_pins
  set_input_delay {*}$fab -max 0 -add_delay $test_pins
  set_input_delay {*}$fab -min 0 -add_delay $test_pins
  # static test pins, each domain on its own clock
  set_false_path -from [get_clocks core_clk] -through $test_pins -to [get_clocks fab_clk]
  # static test pins, each domain on its own clock
  set_false_path -from [get_clocks fab_clk] -through $test_pins -to [get_clocks core_clk]
}

# RESET INPUTS
# Both resets are asserted asynchronously and released through a reset
# synchronizer, so they carry no clock. The bound of one core period covers
# their recovery checks, the status flags and, in test mode, the bypass.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# asynchronous reset pins: no hold or removal relation to either clock
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# CROSSINGS FROM CORE_CLK TO FAB_CLK
# Gray pointers, the link flag and the core reset-status flag into two-flop
# synchronizers. One core period keeps the skew between the bits of a pointer
# below one fabric period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_fab_port.u_link_sync.meta*/D u_fab_port.u_pointer_sync.meta*/D}]
# synchronizer first stages: no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_fab_port.u_link_sync.meta*/D u_fab_port.u_pointer_sync.meta*/D}]

# Response FIFO words are read only after their write pointer has passed a
# synchronizer, at least two fabric edges after the write, so one core period
# on the word path keeps the read clean.
set_max_delay 1176 -ignore_clock_latency -from [get_cells rsp_storage*] -to [get_clocks fab_clk]
# response FIFO words: held stable while read
set_false_path -hold -from [get_cells rsp_storage*] -to [get_clocks fab_clk]

# CROSSINGS FROM FAB_CLK TO CORE_CLK
# Gray pointers, the link flag and the synchronized fabric reset into
# two-flop synchronizers, bounded as above.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_pins {u_fab_access.u_link_sync.meta*/D u_fab_access.u_pointer_sync.meta*/D}]
# synchronizer first stages: no hold relation between the clocks
set_false_path -hold -from [get_clocks fab_clk] -to [get_pins {u_fab_access.u_link_sync.meta*/D u_fab_access.u_pointer_sync.meta*/D}]

# Request FIFO words are read only after their write pointer has passed a
# synchronizer, at least two core edges after the write.
set_max_delay 1176 -ignore_clock_latency -from [get_cells req_storage*] -to [get_clocks core_clk]
# request FIFO words: held stable while read
set_false_path -hold -from [get_cells req_storage*] -to [get_clocks core_clk]

# SCAN PATHS BETWEEN THE CLOCKS
# The flow stitches the fabric-domain flip-flops into the head of each top
# chain, behind a scan_in port on core_clk, and closes that segment with a
# lockup latch on fab_clk whose output feeds a core-domain SI pin. In
# functional mode scan_en is 0 and no SI pin is sampled, so these crossings
# only need a bound, as the other crossings have. The shift mode times them
# at 10 ns. Before scan insertion neither the SI pins nor the latches exist.
set scan_inputs [get_pins -quiet */SI]
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $scan_inputs] > 0 && [llength $lockup_latches] > 0} {
  # scan_in into the first fabric-domain flip-flop of each chain
  set_max_delay 1176 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks fab_clk]
  # scan_in into the fabric segment: no hold relation to fab_clk
  set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks fab_clk]
  # lockup latch into the first core-domain flip-flop of each chain
  set_max_delay 1176 -ignore_clock_latency -from $lockup_latches -to $scan_inputs
  # lockup latch output: no hold relation to core_clk
  set_false_path -hold -from $lockup_latches -to $scan_inputs
}
