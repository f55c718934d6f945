# Func constraints of speed grade 8533 (core clock 1,066.7 MHz, the DFI clock of LPDDR5X-8533). Every bound
# that follows the core clock is derived from its period here; the port budgets are absolute, as in the base
# grade, and the ring clock is the base grade's.
set core_period 937.5

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 32 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test controls
# Functional mode holds scan and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have typical views only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# pixel ports
set pixel_inputs [get_ports -filter "direction == input" {enc_pix_* dec_pix_*}]
set pixel_outputs [get_ports -filter "direction == output" {enc_pix_* dec_pix_*}]
set_input_delay {*}$core_outside -max 430 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 430 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs

# compressed ports
set compressed_inputs [get_ports -filter "direction == input" {enc_cmp_* dec_cmp_*}]
set compressed_outputs [get_ports -filter "direction == output" {enc_cmp_* dec_cmp_*}]
set_input_delay {*}$core_outside -max 480 $compressed_inputs
set_input_delay {*}$core_outside -min 0 $compressed_inputs
set_output_delay {*}$core_outside -max 480 $compressed_outputs
set_output_delay {*}$core_outside -min 0 $compressed_outputs

# ring ports
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan ports
# The chains move only in shift mode, and nothing outside samples them here, so they keep the shift mode's rule
# of half their clock's period: half the core period on the core's chains.
set scan_budget [expr {$core_period / 2.0}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]

# raw resets
# Each raw reset enters only the first stage of its two-stage synchronizer, in assertion and release alike,
# and the bypass, which test_mode holds off here. It is asynchronous to both clocks, so its path is bounded by
# one period of its own clock and has no hold check. The input delay of 0 only gives the path a launch clock,
# without which the timer leaves the first stage unconstrained.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# configuration and status crossings
# The clocks are asynchronous. Held data and its toggle go between them through two-stage synchronizers, so
# every path between the domains is bounded by one core period from launch to capture and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
