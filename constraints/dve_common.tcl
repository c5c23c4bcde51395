# UNCERTAINTY
set_clock_uncertainty -setup 34 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ENGINE VIEWS
# write_timing_model writes the engines' arcs without derate, and the 5%
# inside an engine came to 18 ps on an L2 input in flat timing (commit
# eff05e8). Where the engines are views, their clock pins take 20 ps more
# setup uncertainty for it.
# The fast view lacks the 5% early derate in the same way: flat timing read
# hold 10.1 ps worse than the top alone on queue 7's path into engine e3's
# quad input skid (-3.9 ps against +6.2 ps, flow at commit f050f47), so the
# engines' clock pins take 10 ps more hold uncertainty where they are views.
if {![get_property [get_cells u_engine_e0] is_hierarchical]} {
  set_clock_uncertainty -setup 54 [get_pins {u_engine_*/clk u_engine_*/ring_clk}]
  set_clock_uncertainty -hold 18 [get_pins {u_engine_*/clk u_engine_*/ring_clk}]
}

# VARIATION
# The SRAMs sit inside the engines, whose views have every corner.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set tap [at_mean_arrival tck]

# RASTERIZER PORT
set rast_inputs [get_ports {rast_valid rast_data*}]
set_input_delay {*}$core -max 505 $rast_inputs
set_input_delay {*}$core -min 0 $rast_inputs
set_output_delay {*}$core -max 505 [get_ports rast_ready]
set_output_delay {*}$core -min 0 [get_ports rast_ready]

# SHADER LAUNCH PORT
set shd_outputs [get_ports {shd_valid shd_data* shd_engine* shd_tile_x* shd_tile_y* shd_sample* shd_last}]
set_output_delay {*}$core -max 450 $shd_outputs
set_output_delay {*}$core -min 0 $shd_outputs
set_input_delay {*}$core -max 450 [get_ports shd_ready]
set_input_delay {*}$core -min 0 [get_ports shd_ready]

# L2 READ-RETURN BUSES
set l2_inputs [get_ports {l2w_in_valid l2w_in_data* l2e_in_valid l2e_in_data*}]
set l2_outputs [get_ports {l2w_out_valid l2w_out_data* l2e_out_valid l2e_out_data*}]
set_input_delay {*}$core -max 560 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 450 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# SCAN
# Each engine's chain 0 starts in its ring node, so scan_in[4i] reaches a
# ring_clk cell first and is timed against ring_clk. The top's first chain,
# 32, starts in the tck or the ring_clk cells, whichever the flow stitched
# first, and is timed against the clock of its first cell.
set scan_budget [expr {$scan_shift ? 5000 : $clk_period / 2}]
set ring_scan_inputs {}
set core_scan_inputs {}
for {set chain 0} {$chain < 45} {incr chain} {
  if {$chain < 32 && $chain % 4 == 0} {
    lappend ring_scan_inputs "scan_in\[$chain\]"
  } elseif {$chain != 32} {
    lappend core_scan_inputs "scan_in\[$chain\]"
  }
}
set_input_delay {*}$ring -max $scan_budget [get_ports $ring_scan_inputs]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_inputs]
set head_reference $tap
set head [get_fanout -from [get_ports {scan_in[32]}] -endpoints_only -flat]
if {[llength $head] == 1} {
  set head_clock_pin [get_pins -of_objects [get_cells -of_objects $head] -filter "lib_pin_name == CLK"]
  set head_clocks [get_property $head_clock_pin clocks]
  if {[llength $head_clocks] != 1} {
    error "scan_in\[32\] reaches [get_full_name $head], clocked by [llength $head_clocks] clocks"
  }
  set head_reference [dict get [list clk $core ring_clk $ring tck $tap] [get_full_name $head_clocks]]
}
set_input_delay {*}$head_reference -max $scan_budget [get_ports {scan_in[32]}]
set_input_delay {*}$head_reference -min 0 [get_ports {scan_in[32]}]
set_input_delay {*}$core -max $scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# CORE RESET
# rst_n is asserted and released without regard to clk: a two-flop
# synchronizer takes it in functional modes, and in test modes the tester
# holds it around the capture pulse. One clk period bounds the path.
set_max_delay $clk_period -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_n]

# CONFIGURATION RING
set ring_budget [expr {0.4 * $ring_period}]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# TEST ACCESS PORT
set tap_inputs [get_ports {tap_tms tap_tdi}]
set tap_outputs [get_ports {tap_tdo tap_tdo_en}]
set_input_delay {*}$tap -max 20000 $tap_inputs
set_input_delay {*}$tap -min 0 $tap_inputs

# TDO changes on the falling edge of TCK, so its 50% budget counts from that
# edge. Counted from the rising edge it would leave no time inside.
set_output_delay {*}$tap -clock_fall -max 20000 $tap_outputs
set_output_delay {*}$tap -clock_fall -min 0 $tap_outputs

# trst_n clears the TAP asynchronously, and is released with TCK stopped or
# TMS high, so no flop moves on its release. Half a TCK period bounds it.
set_max_delay 20000 -from [get_ports trst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports trst_n]

if {$scan_shift} {
  # The TAP is idle in scan shift. The tester holds trst_n low, so the
  # controller stays in Test-Logic-Reset, no register takes tms or tdi, and
  # tdo and tdo_en stay 0. Their 20 ns budgets fit no 10 ns shift cycle, so
  # these paths are cut in that mode alone.
  set_false_path -from $tap_inputs
  set_false_path -to $tap_outputs
}

# CLOCK CROSSINGS
# ring_clk meets clk only inside the engines, and tck only at the lockup
# latches of chain 32, which are timed as one clock in every mode.
if {!$scan_shift} {
  # tck and clk are asynchronous outside scan shift. The BIST start and done
  # bits are toggles and levels into two-flop synchronizers, and the mask and
  # results are held until the synchronized bit is seen, so one clk period
  # bounds each path and hold is moot.
  set_max_delay $clk_period -from [get_clocks tck] -to [get_clocks clk] -ignore_clock_latency
  set_max_delay $clk_period -from [get_clocks clk] -to [get_clocks tck] -ignore_clock_latency
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
} else {
  set clk_data_pins [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "lib_pin_name == D"]
  set tck_data_pins [get_pins -of_objects [all_registers -edge_triggered -clock tck] -filter "lib_pin_name == D"]

  # In shift the tester pulses tck in phase with clk, so the chain's crossing
  # through its lockup latch is timed in full. No functional input across
  # the crossing is captured then: every scan flop loads SI, and the TAP's
  # status register is gated off in Test-Logic-Reset. The scan cell checks
  # D through an unconditional hold arc, so hold is dropped on D pins
  # reached from the other clock; setup stays.
  set_false_path -hold -from [get_clocks tck] -to $clk_data_pins
  set_false_path -hold -from [get_clocks clk] -to $tck_data_pins
}
