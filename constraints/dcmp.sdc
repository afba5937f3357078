# Constraints of dcmp common to both modes. Times in ps, loads in fF.
# The mode file sets sdc_mode (func or shift), and func_period for the functional mode,
# and sources this file.

if {$sdc_mode eq "func"} {
  set core_period $func_period
} else {
  set core_period 10000.0
}
set apb_period 10000.0

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical Liberty view, so their own delays get 10% either way.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Test controls
if {$sdc_mode eq "func"} {
  # Functional mode: the test controls are tied off at the chip level.
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: scan shift is off, so the scan multiplexers pass functional data.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode: reset synchronizers are bypassed by their pins.
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port groups
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set ingress_outputs [get_ports s_axis_tready]
set egress_inputs [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_test_inputs [get_ports {scan_in[15]}]
set apb_test_outputs [get_ports {scan_out[15]}]

if {$sdc_mode eq "func"} {
  set ingress_budget 500.0
  set egress_budget 625.0
  set apb_budget 4500.0
  # Test ports: half the core period, in whole ps
  set test_budget [expr {floor($core_period / 2.0)}]
} else {
  set ingress_budget 4500.0
  set egress_budget 4500.0
  set apb_budget 4500.0
  set test_budget 4500.0
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# Ingress stream
set_input_delay {*}$core_outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$core_outside -min 0.0 $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_budget $ingress_outputs
set_output_delay {*}$core_outside -min 0.0 $ingress_outputs

# Egress stream
set_input_delay {*}$core_outside -max $egress_budget $egress_inputs
set_input_delay {*}$core_outside -min 0.0 $egress_inputs
set_output_delay {*}$core_outside -max $egress_budget $egress_outputs
set_output_delay {*}$core_outside -min 0.0 $egress_outputs

# APB port and interrupt
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Test ports
set_input_delay {*}$core_outside -max $test_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max $test_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$apb_outside -max $test_budget $apb_test_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_test_inputs
set_output_delay {*}$apb_outside -max $test_budget $apb_test_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_test_outputs

# Asynchronous resets
# The reset synchronizers hold the only asynchronous clears.
set reset_clears [all_registers -async_pins]
# rst_n is asserted at any time and only clears the core reset synchronizer, so the wire is bounded to one core period instead of timed to a clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_clears
# rst_n has no clock of its own, so no hold check applies to it.
set_false_path -hold -from [get_ports rst_n]
# apb_presetn is asserted at any time and only clears the APB reset synchronizer, so the wire is bounded to one core period instead of timed to a clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports apb_presetn] -to $reset_clears
# apb_presetn has no clock of its own, so no hold check applies to it.
set_false_path -hold -from [get_ports apb_presetn]

# Clock domain crossings
# clk and apb_pclk are asynchronous and every crossing ends in a two-flop synchronizer or a held word, so the wire is bounded to one period of the faster clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# As above, from the APB side into the core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# The clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# As above, from the APB side into the core.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
