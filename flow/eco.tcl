source [file join [file dirname [info script]] common.tcl]

# ECO ON THE ROUTED DATABASE

read_db $out_dir/5_2_route.odb
read_repair_views
set_thread_count $threads
set block [ord::get_db_block]

# CONSTRAINTS
# As in the repair at global route: scan_en is freed, so that the shift
# paths are repaired too. test_mode is freed for the design repair only:
# held at 0 by case analysis, its net was left unbuffered and reached 733 ps
# of slew against the 320 ps limit at the top's global route.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# PARASITICS
# The routed wires come from the extraction of the routed database
# (flow/extract.tcl, eco_before.spef), read once for each corner, since a
# single read leaves the fast corner's hold a few ps off. Extraction in this
# session would drop the router's patches, and the detailed route below
# then read the whole block as violating (286,757 violations at 30% of its
# first iteration on the engine, against 35 without it).
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/eco_before.spef
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out_dir/eco_before_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out_dir/eco_before_hold.rpt
write_summary eco_before

# TRIGGER
# Sign-off read the engine's hold 4 ps worse than this extraction did, and
# the same setup, so the repair runs where setup is under 5 ps, hold under
# the hold margin less 2 ps (8 ps at the default 10), or a slew, capacitance
# or fanout limit is broken. Otherwise the routed database goes on
# unchanged.
set hold_margin 10
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set time_unit [sta::unit_scale time]
set setup_before [expr {[sta::worst_slack_scene [sta::find_scene slow] max] / $time_unit}]
set hold_before [expr {[sta::worst_slack_scene [sta::find_scene fast] min] / $time_unit}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/eco_before_drv.rpt
set drv_file [open $out_dir/eco_before_drv.rpt]
set drv_before [regexp -all {\(VIOLATED\)} [read $drv_file]]
close $drv_file
if {$setup_before >= 5.0 && $hold_before >= $hold_margin - 2.0 && $drv_before == 0} {
  puts [format "eco: setup %.1f ps, hold %.1f ps and no limit broken need no repair" $setup_before $hold_before]
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out_dir/eco_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out_dir/eco_hold.rpt
  write_summary eco " new_cells 0 touched_nets 0 repaired no"
  write_db $out_dir/5_3_eco.odb
  exit
}

# SNAPSHOT
# Master and location of every cell, and the pins of every net, before the
# repair.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set before_master {}
array set before_location {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set before_master($name) [[$inst getMaster] getName]
  set before_location($name) [$inst getLocation]
}
array set before_net {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set before_net([$net getName]) [net_signature $net]
}

# REPAIR
# Limits first, then setup with a margin of 5 ps, and hold with 10 ps by
# default: the 4 ps by which sign-off read the engine's hold worse, and the
# wires of the added cells.
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before_master($name)] && $before_master($name) eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $name
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach name $placed {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "eco: %s (%s) at %.3f %.3f" $name [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# TOUCHED NETS
# A net is touched when its pins changed, when one of its cells moved or
# changed master, or when it is new. Global routing redoes their guides.
set touched {}
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_master($name)]} {
    incr new_cells
  } elseif {$before_master($name) ne [[$inst getMaster] getName] || $before_location($name) ne [$inst getLocation]} {
    incr changed_cells
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists before_net($name)] || $before_net($name) ne [net_signature $net]} {
    dict set touched $name $net
  }
}
puts [format "eco: %d new cells, %d moved or resized, %d nets touched" \
  $new_cells $changed_cells [dict size $touched]]
global_route -end_incremental -congestion_report_file $out_dir/congestion_eco.rpt

# DETAILED ROUTE
# Every signal wire is destroyed and the block is routed again from its
# guides. The first route leaves wires that run along the M2 pin of a scan
# flop's SE input and end on an edge of its third iteration's routing
# windows. Read back, they stop the third iteration of any later route with
# DRT-1231 (a pin without an access point) on that pin, also with nothing
# changed (runs/eco.rst). The thread count is pinned so that runs repeat
# exactly.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $destroyed wires destroyed"
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc $out_dir/eco_drc.rpt \
  -output_maze $out_dir/eco_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1
check_antennas -report_file $out_dir/eco_antennas.rpt

# REPORTS
# Timing on the new wires is reported by the finishing stage, which
# extracts them.
set violations 0
if {[file exists $out_dir/eco_drc.rpt]} {
  set report_file [open $out_dir/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report_file]]
  close $report_file
}
set summary [format "design %s stage eco new_cells %d touched_nets %d destroyed_wires %d drc_violations %d repaired yes" \
  $design $new_cells [dict size $touched] $destroyed $violations]
puts $summary
set summary_file [open $out_dir/eco_summary.txt w]
puts $summary_file $summary
close $summary_file

write_db $out_dir/5_3_eco.odb
