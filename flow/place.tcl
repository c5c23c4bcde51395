source [file join [file dirname [info script]] common.tcl]

read_db $out_dir/2_2_pdn.odb
read_timing_views slow
set_thread_count $threads

# CONSTRAINTS
# A constraint whose query matches nothing draws an STA warning, taken here as
# an error.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
set empty_queries [regexp -all -inline {\[WARNING STA-\d+\][^\n]*} $sdc_messages]
if {[llength $empty_queries] > 0} {
  error "constraints match nothing:\n[join $empty_queries \n]"
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# CONSTRAINT COVERAGE
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $out_dir/check_setup.rpt
set report_file [open $out_dir/check_setup.rpt]
set setup_report [string trim [read $report_file]]
close $report_file
if {$setup_report ne ""} {
  puts $setup_report
  if {$::env(STRICT_CHECKS) eq "1"} {
    error "check_setup found unconstrained or unclocked points, see $out_dir/check_setup.rpt"
  }
}

# PORT BUFFERS
# Each port that switches meets one buffer and nothing else, so the level
# above sees the same pin at every port. Constant and unread ports are
# skipped, and the scan stage buffers the chain ports that it connects.
# PLACE_FREE_PORTS names inputs that the functional constraints hold at 0
# and that still need buffering: buffer_ports and the design repair skip an
# input under case analysis, which left the top's test_mode net unbuffered
# (811 ps of slew at sign-off against 320). They are freed until the design
# repair is done.
set free_ports {}
if {[info exists ::env(PLACE_FREE_PORTS)]} {
  set free_ports $::env(PLACE_FREE_PORTS)
}
foreach port $free_ports {
  unset_case_analysis [get_ports $port]
}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# TIE CELLS
# With PLACE_SPLIT_TIES, each load of a tie cell gets a tie cell of its own
# beside it: one TIELO that held 14 clock gates' test enables low across the
# top reached 832 ps of slew at sign-off.
if {[info exists ::env(PLACE_SPLIT_TIES)] && $::env(PLACE_SPLIT_TIES) eq "1"} {
  foreach tie {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
    repair_tie_fanout -separation 1.0 */$tie
  }
}

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
foreach port $free_ports {
  set_case_analysis 0 [get_ports $port]
}
if {[info exists ::env(PLACE_REPAIR_TIMING)] && $::env(PLACE_REPAIR_TIMING) eq "1"} {
  repair_timing -setup -skip_pin_swap
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_drv.rpt
report_design_area

set worst_slack [sta::worst_slack_cmd max]
set total_slack [sta::total_negative_slack_cmd max]
set time_unit [sta::unit_scale time]
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core_box dx]] * [ord::dbu_to_microns [$core_box dy]]}]
set cell_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
    incr cell_count
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
    }
  }
}
set summary [format "design %s wns_ps %.1f tns_ps %.1f utilization %.1f%% cells %d slvt_share %.1f%%" \
  $design [expr {$worst_slack / $time_unit}] [expr {$total_slack / $time_unit}] \
  [expr {100.0 * $cell_area / $core_area}] $cell_count [expr {100.0 * $slvt_count / $cell_count}]]
puts $summary
set summary_file [open $out_dir/place_summary.txt w]
puts $summary_file $summary
close $summary_file

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
