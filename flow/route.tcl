source [file join [file dirname [info script]] common.tcl]

set step $::env(ROUTE_STEP)

if {$step eq "global"} {

  read_db $out_dir/4_cts.odb
  read_repair_views
  set_thread_count $threads
  if {[info exists ::env(CLOCK_PLAN)] && $::env(CLOCK_PLAN) ne ""} {
    source $::env(CLOCK_PLAN)
  }

  # CONSTRAINTS
  # Read first without port references (the clocks propagated, since the
  # wire estimate leaves ideal clock nets without wire), and again once the
  # global routes are estimated below: at_mean_arrival picks
  # each port's reference register from the arrivals at the time the SDC
  # is read, and read here, before any parasitics, its pick differed from
  # sign-off's, which read port budgets up to 22 ps tighter than this stage
  # (release run at commit a015ed9, runs/release-1.0.rst). The engine reads
  # its SDC once, with references, as before: read twice, its repair took
  # 240 more cells (23,877), and the top placed on that engine's views
  # stopped in global route with GRT-0232 at 51,459 cells where the first
  # release run's top passed at 50,773 (release run at commit bbb66ca).
  set ::clock_tree_built [expr {$design eq "dve_engine"}]
  read_sdc $::env(SDC_FILE)
  if {$design ne "dve_engine"} {
    set_propagated_clock [all_clocks]
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells

  # LAYERS
  # M2 shares its tracks with the rails and the pin access of every cell, so
  # it takes the largest cut; the upper layers keep most of theirs for the
  # long nets.
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-$max_routing_layer 0.15

  # GLOBAL ROUTE
  pin_access
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $out_dir/congestion.rpt

  # OVERFLOW
  # Detailed routing on an overflowed guide only grinds, so the stage stops
  # here with the congestion report.
  proc overflow_count {report} {
    if {![file exists $report]} {
      return 0
    }
    set report_file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $report_file]]
    close $report_file
    return $count
  }
  set overflow [overflow_count $out_dir/congestion.rpt]
  if {$overflow > 0} {
    write_db $out_dir/5_1_grt_failed.odb
    error "global route overflows in $overflow places, see $out_dir/congestion.rpt"
  }

  # REPAIR ON ROUTED WIRES
  # Hold margins are 5 ps above those of the clock tree stage (15 ps on the
  # scan inputs, 25 on the rest). Legalizing the new buffers and routing
  # them again took up to 9 ps of hold back on paths that the repair had
  # left alone, so hold is repaired a second time on the routes that result.
  estimate_parasitics -global_routing
  if {$design ne "dve_engine"} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
  }
  unset_case_analysis [get_ports scan_en]

  # Routed wires read up to 30% more slew than their global routes: 56 pins
  # of the top stood over the slow corner's 320 ps at sign-off, the worst at
  # 423 ps (clean rebuild, commit eb286cd).
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin 5 -skip_pin_swap
  source [file join [file dirname [info script]] hold.tcl]
  foreach round {1 2} {
    estimate_parasitics -global_routing
    if {[llength [info procs ::plan_hold_guard]] > 0} {
      plan_hold_guard
    }
    repair_hold_by_class 15 25

    # Setup again, without taking out the hold cells just placed.
    repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
    set overflow [overflow_count $out_dir/congestion_repair.rpt]
    if {$overflow > 0} {
      write_db $out_dir/5_1_grt_failed.odb
      error "global route after repair overflows in $overflow places, see $out_dir/congestion_repair.rpt"
    }
  }

  # ANTENNAS
  if {[check_antennas -report_file $out_dir/grt_antennas.rpt] > 0} {
    repair_antennas -iterations 5 -ratio_margin 20
    check_placement -verbose
  }

  # REPORTS
  estimate_parasitics -global_routing
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out_dir/grt_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out_dir/grt_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/grt_drv.rpt
  write_summary grt " overflow 0"

  write_db $out_dir/5_1_grt.odb

} else {

  read_db $out_dir/5_1_grt.odb

  # DETAILED ROUTE
  # The thread count is pinned so that runs repeat exactly.
  set_thread_count $::env(ROUTE_THREADS)
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  detailed_route \
    -output_drc $out_dir/route_drc.rpt \
    -output_maze $out_dir/route_maze.log \
    -drc_report_iter_step 10 \
    -verbose 1

  # ANTENNAS
  check_antennas -report_file $out_dir/route_antennas.rpt

  # REPORTS
  set violations 0
  if {[file exists $out_dir/route_drc.rpt]} {
    set report_file [open $out_dir/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report_file]]
    close $report_file
  }
  set summary [format "design %s stage route drc_violations %d" $design $violations]
  puts $summary
  set summary_file [open $out_dir/route_summary.txt w]
  puts $summary_file $summary
  close $summary_file

  write_db $out_dir/5_2_route.odb
}
