source [file join [file dirname [file normalize [info script]]] sta_read.tcl]

# PORT REFERENCE
# The top's port budgets count from the mean clock arrival of its own
# registers, which its sign-off reads with the engines as blocks. Read flat,
# the engines' registers joined that mean and moved the reference later by
# most of their own insertion, so the top's registers alone are measured.
if {$::env(ENGINE_CELLS) ne "*"} {
  rename ::sta::all_registers ::sta::all_registers_with_engines
  proc ::sta::all_registers {args} {
    set registers [uplevel 1 [list ::sta::all_registers_with_engines {*}$args]]
    if {[uplevel 1 {namespace current}] ne "::clock_arrival"} {
      return $registers
    }
    set top {}
    foreach register $registers {
      if {![string match $::env(ENGINE_CELLS) [sta::get_full_name $register]]} {
        lappend top $register
      }
    }
    return $top
  }
}

# CONSTRAINTS
# The tree is routed, so the port budgets count from the propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ENGINE CONSTRAINTS
# The top's SDC sees the engines through their Liberty, so it holds none of
# the engine's own constraints. These repeat the engine SDC's derate on the
# typical-only SRAM view and its crossings between clk and ring_clk, on the
# engines' registers alone.
proc engine_registers {clock edge_triggered} {
  if {$edge_triggered} {
    set registers [all_registers -edge_triggered -clock $clock]
  } else {
    set registers [all_registers -clock $clock]
  }
  set found {}
  foreach register $registers {
    if {[string match $::env(ENGINE_CELLS) [get_full_name $register]]} {
      lappend found $register
    }
  }
  return $found
}

set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

if {$::env(MODE) ne "scan_shift"} {
  set clk_period [get_property [get_clocks clk] period]
  set clk_registers [engine_registers clk 0]
  set ring_registers [engine_registers ring_clk 0]
  set_max_delay $clk_period -from [get_clocks clk] -to $ring_registers -ignore_clock_latency
  set_max_delay $clk_period -from [get_clocks ring_clk] -to $clk_registers -ignore_clock_latency
  set_false_path -hold -from [get_clocks clk] -to $ring_registers
  set_false_path -hold -from [get_clocks ring_clk] -to $clk_registers
} else {
  set clk_data_pins [get_pins -of_objects [engine_registers clk 1] -filter "lib_pin_name == D"]
  set ring_data_pins [get_pins -of_objects [engine_registers ring_clk 1] -filter "lib_pin_name == D"]
  set_false_path -hold -from [get_clocks ring_clk] -to $clk_data_pins
  set_false_path -hold -from [get_clocks clk] -to $ring_data_pins
}

# FIGURES
set time_unit [sta::unit_scale time]
set setup_wns [expr {min(0.0, [sta::worst_slack_cmd max]) / $time_unit}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] / $time_unit}]
set hold_wns [expr {min(0.0, [sta::worst_slack_cmd min]) / $time_unit}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] / $time_unit}]
puts [format "FLAT setup_worst_ps %.1f setup_wns_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  [expr {[sta::worst_slack_cmd max] / $time_unit}] $setup_wns $setup_tns \
  [expr {[sta::worst_slack_cmd min] / $time_unit}] $hold_wns $hold_tns]

# PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORT_PREFIX)setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORT_PREFIX)hold.rpt
puts "FLAT DONE"
