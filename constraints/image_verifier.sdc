# CLOCKS

if {$sdc_mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 7.8125
}
set ring_period 40.0

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE

switch $sdc_mode {
  func -
  mbist {
    # Function and self-test run with the reset synchronizers in use and scan off
    set_case_analysis 0 [get_ports test_mode]
    # Scan shift is off, so every clock gate follows its enable
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # The tester owns both resets while scan shifts
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift forces every clock gate open
    set_case_analysis 1 [get_ports scan_en]
  }
}

# DRIVERS AND LOADS

# The hand-off timing views leave the driver out, because their models would count it into every arc
if {![info exists sdc_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set display_inputs [get_ports {display_valid display_data[*]}]
set camera_inputs [get_ports {camera_valid camera_data[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

if {$sdc_mode eq "shift"} {

  # SHIFT PORTS

  set_input_delay {*}$core_outside -max 8.0 [concat $display_inputs $camera_inputs [get_ports defect_ready] $core_scan_inputs]
  set_input_delay {*}$core_outside -min 0.0 [concat $display_inputs $camera_inputs [get_ports defect_ready] $core_scan_inputs]
  set_output_delay {*}$core_outside -max 8.0 [concat [get_ports {display_ready camera_ready defect_valid defect_data[*]}] $core_scan_outputs]
  set_output_delay {*}$core_outside -min 0.0 [concat [get_ports {display_ready camera_ready defect_valid defect_data[*]}] $core_scan_outputs]

  set_input_delay {*}$ring_outside -max 8.0 [get_ports scan_in[15]]
  set_input_delay {*}$ring_outside -min 0.0 [get_ports scan_in[15]]
  set_output_delay {*}$ring_outside -max 8.0 [get_ports scan_out[15]]
  set_output_delay {*}$ring_outside -min 0.0 [get_ports scan_out[15]]

  # The ring keeps its own 16 ns budget in every mode
  set_input_delay {*}$ring_outside -max 16.0 [get_ports {ring_frame ring_in}]
  set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_frame ring_in}]
  set_output_delay {*}$ring_outside -max 16.0 [get_ports ring_out]
  set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out]

  set_input_delay {*}$core_outside -max 8.0 [get_ports {test_mode scan_en}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en}]

} else {

  # DISPLAY PORT

  set_input_delay {*}$core_outside -max 3.5 $display_inputs
  set_input_delay {*}$core_outside -min 0.0 $display_inputs
  set_output_delay {*}$core_outside -max 3.5 [get_ports display_ready]
  set_output_delay {*}$core_outside -min 0.0 [get_ports display_ready]

  # CAMERA PORT

  set_input_delay {*}$core_outside -max 3.1 $camera_inputs
  set_input_delay {*}$core_outside -min 0.0 $camera_inputs
  set_output_delay {*}$core_outside -max 3.1 [get_ports camera_ready]
  set_output_delay {*}$core_outside -min 0.0 [get_ports camera_ready]

  # DEFECT PORT

  set_input_delay {*}$core_outside -max 3.9 [get_ports defect_ready]
  set_input_delay {*}$core_outside -min 0.0 [get_ports defect_ready]
  set_output_delay {*}$core_outside -max 3.9 [get_ports {defect_valid defect_data[*]}]
  set_output_delay {*}$core_outside -min 0.0 [get_ports {defect_valid defect_data[*]}]

  # REGISTER RING

  set_input_delay {*}$ring_outside -max 16.0 [get_ports {ring_frame ring_in}]
  set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_frame ring_in}]
  set_output_delay {*}$ring_outside -max 16.0 [get_ports ring_out]
  set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out]

  # TEST PORTS
  # The flow leaves test_mode and scan_en free, so that their trees are built and shift paths get hold repair.
  # Scan ports carry nothing in function, so they get a nominal 1 ns budget on their own clock.

  set_input_delay {*}$core_outside -max 2.0 [get_ports {test_mode scan_en}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en}]

  set_input_delay {*}$core_outside -max 1.0 $core_scan_inputs
  set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
  set_output_delay {*}$core_outside -max 1.0 $core_scan_outputs
  set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
  set_input_delay {*}$ring_outside -max 1.0 [get_ports scan_in[15]]
  set_input_delay {*}$ring_outside -min 0.0 [get_ports scan_in[15]]
  set_output_delay {*}$ring_outside -max 1.0 [get_ports scan_out[15]]
  set_output_delay {*}$ring_outside -min 0.0 [get_ports scan_out[15]]
}

# RESETS
# In function and self-test both resets are asynchronous and enter two-stage reset synchronizers. In shift,
# test_mode takes the synchronizers out and the ports reach the registers' reset pins directly.

# Asynchronous reset inputs: bound to one core period, ignoring clock latency
set_max_delay 7.8125 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
if {$sdc_mode eq "shift"} {
  # Reset inputs in shift: the tester holds both high while it shifts and pulses them only with both clocks
  # stopped (integration notes, scan test), so no removal check can fail
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
} else {
  # Asynchronous reset inputs: the synchronizers release the reset on their own clock, so the port has no hold
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# CROSSINGS BETWEEN CLK AND RING_CLK
# Crossing data is held stable from request to acknowledge and sampled through synchronizers.

# Ring to core: bound to one core period, ignoring clock latency
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring: bound to one core period, ignoring clock latency
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
