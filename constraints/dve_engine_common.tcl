# UNCERTAINTY
set_clock_uncertainty -setup 34 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it takes twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# CORE RESET
set_input_delay {*}$core -max 600 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# QUAD PORT
set quad_inputs [get_ports {quad_valid quad_data*}]
set_input_delay {*}$core -max 350 $quad_inputs
set_input_delay {*}$core -min 0 $quad_inputs
set_output_delay {*}$core -max 700 [get_ports quad_ready]
set_output_delay {*}$core -min 0 [get_ports quad_ready]

# DRAIN PORT
set drain_outputs [get_ports {drain_valid drain_data* drain_tile_x* drain_tile_y* drain_sample* drain_last}]
set_output_delay {*}$core -max 550 $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs
set_input_delay {*}$core -max 350 [get_ports drain_ready]
set_input_delay {*}$core -min 0 [get_ports drain_ready]

# L2 STAGE
set l2_inputs [get_ports {l2_in_valid l2_in_data*}]
set l2_outputs [get_ports {l2_out_valid l2_out_data*}]
set_input_delay {*}$core -max 600 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 560 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# BIST
set bist_outputs [get_ports {bist_done bist_fail*}]
set_input_delay {*}$core -max 600 [get_ports bist_start]
set_input_delay {*}$core -min 0 [get_ports bist_start]
set_output_delay {*}$core -max 600 $bist_outputs
set_output_delay {*}$core -min 0 $bist_outputs

# SCAN
set scan_budget [expr {$scan_shift ? 5500 : $clk_period / 2}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RING
set ring_budget [expr {0.52 * $ring_period}]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous outside scan shift. Each crossing is a
# toggle into a two-flop synchronizer or a word held until the synchronized
# toggle is seen, so a bound of one clk period covers it and hold is moot.
if {!$scan_shift} {
  set_max_delay $clk_period -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency
  set_max_delay $clk_period -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
} else {
  # In shift the tester pulses both clocks in phase, so the chains' own
  # crossings through the lockup latches are timed in full. Every flop then
  # loads SI, and a crossing's functional D input is not captured. The scan
  # cell checks D against SE only through its unconditional hold arc, so
  # hold is dropped on D pins reached from the other clock; setup stays.
  set clk_data_pins [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "lib_pin_name == D"]
  set ring_data_pins [get_pins -of_objects [all_registers -edge_triggered -clock ring_clk] -filter "lib_pin_name == D"]
  set_false_path -hold -from [get_clocks ring_clk] -to $clk_data_pins
  set_false_path -hold -from [get_clocks clk] -to $ring_data_pins
}
