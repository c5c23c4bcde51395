source [file join [file dirname [file normalize [info script]]] sta_read.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SINKS
# Register clock pins, and the clock pins of the SRAMs and of the engines
# where the top sees them as blocks.
set sinks [all_registers -clock_pins]
foreach cell [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64"] {
  foreach pin {rclk wclk} {
    lappend sinks [get_pins [get_full_name $cell]/$pin]
  }
}
foreach cell [get_cells -quiet -filter "ref_name == dve_engine"] {
  foreach pin {clk ring_clk} {
    set block_pin [get_pins -quiet [get_full_name $cell]/$pin]
    if {$block_pin ne "" && ![get_property $block_pin is_hierarchical]} {
      lappend sinks $block_pin
    }
  }
}

# LATENCIES
# Each sink gets one line with the late and early arrival of the clock's
# rising edge, in the Liberty's unit (ps). A sink behind an inverter sees
# that edge falling, so the earlier of its two transitions is the one that
# counts. That holds while rise and fall latency differ by less than half a
# period, as in a built tree, and not on an unbuffered clock net.
proc edge_arrival {pin side} {
  set found {}
  foreach transition {rise fall} {
    set arrival [get_property $pin arrival_${side}_${transition}]
    if {[string is double -strict $arrival]} {
      lappend found $arrival
    }
  }
  if {$found eq ""} {
    return ""
  }
  return [tcl::mathfunc::min {*}$found]
}

set output [open $::env(REPORT_PREFIX)sinks.txt w]
set seen [dict create]
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  set late [edge_arrival $pin max]
  set early [edge_arrival $pin min]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[llength $clocks] == 0 || $late eq "" || $early eq ""} {
    puts $output "$name $cell - - -"
    continue
  }
  puts $output [format "%s %s %s %.2f %.2f" $name $cell [join $clocks ,] $late $early]
}
close $output
puts "CLOCKS DONE [dict size $seen] sinks"
