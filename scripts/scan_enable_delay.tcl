source [file join [file dirname [file normalize [info script]]] sta_read.tcl]

# CONSTRAINTS
# No case analysis holds scan_en here, so its tree is timed from the port.
foreach clock {clk ring_clk tck} {
  create_clock -name $clock -period 10000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set test_pins [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $test_pins
set_input_delay 0 -clock clk $test_pins

# ARRIVALS
proc latest_arrival {pin} {
  set found {}
  foreach transition {rise fall} {
    set arrival [get_property $pin arrival_max_$transition]
    if {[string is double -strict $arrival]} {
      lappend found $arrival
    }
  }
  return [expr {[llength $found] ? [tcl::mathfunc::max {*}$found] : ""}]
}

# Every scan cell and every clock gate takes scan_en on its SE pin.
set endpoints [get_pins -hierarchical -filter "lib_pin_name == SE" *]
set latest -1
set latest_pin ""
set unreached 0
foreach pin $endpoints {
  set arrival [latest_arrival $pin]
  if {$arrival eq ""} {
    incr unreached
    continue
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
if {$latest < 0 || $unreached > 0} {
  puts "SETTLE FAIL scan_en: [llength $endpoints] SE pins, $unreached without an arrival"
  exit 1
}
puts [format "SETTLE scan_en latest_ps %.1f at %s over %d SE pins" $latest $latest_pin [llength $endpoints]]
report_checks -from [get_ports scan_en] -to [get_pins $latest_pin] -path_delay max -fields {slew cap fanout} \
  -digits 1 > $::env(REPORT_PREFIX)scan_en.rpt
puts "SETTLE DONE"
