# Reads one level's handed-off SDC of one mode back in OpenROAD, on the
# handed-off netlist and SPEF at the slow corner, as chip integration would.
# It fails on any warning or error while the SDC is read, on a clock other
# than the level's clock ports' own, on a missing case value of test_mode or
# scan_en, and on unconstrained endpoints outside scan shift. It prints the worst setup slack
# that the handed-off views give, for comparison with the level's sign-off.
set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set views $::env(VIEWS)

proc fail {message} {
  puts "READBACK FAIL $message"
  exit 1
}

proc require {path} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
  return $path
}

# VIEWS
# The kit's slow Liberty, the SRAM's run-time view and, at the top, the
# engine's handed-off slow view and LEF.
read_lef [require $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  read_lef [require $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [require $platform_dir/lef/fakeregfile_128x64.lef]
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [require $::env(LIB_CACHE)/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib]
  }
}
read_liberty [require $::env(MACRO_LIB_SLOW)]
if {$level ne "dve_engine"} {
  read_lef [require $::env(ENGINE_VIEWS)/dve_engine.lef]
  read_liberty [require $::env(ENGINE_VIEWS)/dve_engine_slow.lib]
}
read_verilog [require $views/$level.v]
link_design $level
read_spef [require $views/$level.spef]

# SDC
# Every message that reading the file raises counts as a failure: an object
# that the netlist lacks is only a warning in OpenSTA.
set sdc [require $views/${level}_$mode.sdc]
utl::redirectStringBegin
set caught [catch {read_sdc $sdc} message]
set said [utl::redirectStringEnd]
if {$caught} {
  fail "$sdc: $message"
}
if {[string trim $said] ne ""} {
  puts $said
  fail "$sdc: messages while reading"
}

# CLOCKS
# The engine has no TAP, so no tck.
set expected_clocks [expr {$level eq "dve_engine" ? {clk ring_clk} : {clk ring_clk tck}}]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne $expected_clocks} {
  fail "$sdc: clocks $clocks, expected $expected_clocks"
}
set periods [lmap clock [lsort [all_clocks]] {format "%s %.0f ps" [get_name $clock] [get_property $clock period]}]

# MODE
set expected [dict get {func {0 0} scan_shift {1 1} scan_capture {1 0} mbist {0 0}} $mode]
foreach port {test_mode scan_en} value $expected {
  set case [sta::pin_case_logic_value [sta::get_port_pin_error port [get_ports $port]]]
  if {$case ne $value} {
    fail "$sdc: $port case value '$case', expected $value"
  }
}

# ENDPOINTS AND SLACK
# In scan shift, scan_en holds each clock gate's test enable at 1, and
# OpenSTA passes no rising edge through an ICG whose enable is held at 1, so
# the registers behind the gates stand unconstrained there; sign-off times
# them. The count is printed for that mode, and must be zero in the others.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set said [utl::redirectStringEnd]
set unconstrained 0
if {[string trim $said] ne ""} {
  if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?\.} $said whole unconstrained]} {
    puts $said
    fail "$sdc: unread check_setup output"
  }
}
# check_setup also lists a synchronizer's first stage that only a
# set_max_delay from an asynchronous input bounds (rst_n at the top). Such an
# endpoint counts as bounded when a path delay check reaches it.
set bounded 0
if {$unconstrained != 0 && $mode ne "scan_shift"} {
  foreach line [split $said "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {$pins eq ""} {
      set pins [get_ports -quiet $name]
    }
    if {$pins eq ""} {
      fail "$sdc: unread check_setup line '$name'"
    }
    set ends [find_timing_paths -to $pins -path_delay max]
    if {[llength $ends] == 0 || ![[lindex $ends 0] is_path_delay]} {
      fail "$sdc: unconstrained endpoint $name"
    }
    incr bounded
  }
  if {$bounded != $unconstrained} {
    fail "$sdc: $unconstrained unconstrained endpoints, $bounded read"
  }
}
set slack [sta::worst_slack_cmd max]
puts [format "READBACK SDC %s: %s; test_mode %s, scan_en %s; no message while read; %d unconstrained endpoints, %d of them bounded by a path delay; worst setup slack %.1f ps at SS on the handed-off netlist and SPEF" \
  [file tail $sdc] [join [lsort $periods] ", "] {*}$expected $unconstrained $bounded [expr {$slack / [sta::unit_scale time]}]]
puts "READBACK DONE $level $mode"
