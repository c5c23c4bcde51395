# HOLD PASSES
# Each pass first keeps setup, and may then trade setup only to reach half
# its margin. Passes that could break setup at will took the engine's setup
# on global routes from 11.9 to 1.4 ps with 1,680 new cells (commit 3eeb3f7).
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
  repair_timing -hold -hold_margin [expr {$margin / 2.0}] -allow_setup_violations
}

# Hold passes run with the scan inputs at the smaller margin and every other
# end at the larger one.
proc repair_hold_by_class {scan_margin margin} {
  set scan_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SI"]
  repair_hold $scan_margin
  if {[llength $scan_inputs] > 0} {
    set_false_path -hold -to $scan_inputs
  }
  repair_hold $margin
  if {[llength $scan_inputs] > 0} {
    unset_path_exceptions -hold -to $scan_inputs
  }
}
