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
# The port registers of the clock plan are those of the functional mode,
# so they are found while scan_en and test_mode are still held.
set eco_port_pins {}
if {[info exists ::env(CLOCK_PLAN)] && $::env(CLOCK_PLAN) ne ""
    && [info exists ::env(ECO_CLOCK_LEAVES)] && $::env(ECO_CLOCK_LEAVES) eq "1"} {
  source $::env(CLOCK_PLAN)
  set eco_port_pins [port_register_pins clk]
}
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

# CLOCK LEAVES
# A level with a clock plan (the top: flow/clock_top.tcl) mends its leaf
# nets here, ahead of the repair. On the top's routed database (flow at
# commit eff05e8), eight leaf buffers of the input clock gate stood at the
# spine, 60 to 90 um from the slot registers that they clock at the west
# edge: those registers had 144 to 227 ps of clock slew at the typical
# corner against 60, and the long wires made them late by up to 76 ps, so
# that moving the buffers alone makes them early against the port
# reference. Each leaf buffer that stands further than eco_leaf_reach from
# its sinks' centre goes to that centre; then each leaf net whose port
# registers arrive more than eco_port_band ahead of the mean of all port
# registers gets a chain of buffers in front of its leaf buffer.
#
# The routed wires' parasitics do not follow a moved cell, so the change of
# each arrival is taken from placement estimates before and after the edit
# and added to the arrival on the routed wires. The routed parasitics are
# read again afterwards: the moved leaves then keep their old, longer wires
# for the repair below, which reads their registers' clocks late, and the
# finishing stage extracts the new wires.
set eco_leaf_reach 25.0
set eco_leaf_span 40.0
set eco_port_band 25.0
set eco_delay_master BUFx4f_ASAP7_75t_L

proc eco_net_sinks {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks [list $iterm $x $y]
    }
  }
  return [list $driver $sinks]
}

proc eco_register_clock_nets {} {
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

proc eco_move_far_leaves {} {
  global eco_leaf_reach eco_leaf_span
  set moved 0
  foreach net [eco_register_clock_nets] {
    lassign [eco_net_sinks $net] driver sinks
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] == 0} {
      continue
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    set box [$driver getBBox]
    set distance [ord::dbu_to_microns [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]]
    if {$distance <= $eco_leaf_reach} {
      continue
    }
    set span [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
    if {$span > $eco_leaf_span} {
      puts [format "clock leaf %s: buffer %.1f um from its %d sinks, which span %.1f um: left" \
        [$net getName] $distance [llength $sinks] $span]
      continue
    }
    puts [format "clock leaf %s: buffer %s moved %.1f um to its %d sinks" [$net getName] [$driver getName] $distance [llength $sinks]]
    $driver setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    incr moved
  }
  return $moved
}

proc eco_arrivals {pins} {
  set arrivals [dict create]
  foreach pin $pins {
    set arrival [corner_arrival $pin slow]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  return $arrivals
}

# Arrival on the routed wires plus the change that the placement estimates
# show.
proc eco_predicted {routed before after} {
  set predicted [dict create]
  dict for {name arrival} $routed {
    if {[dict exists $before $name] && [dict exists $after $name]} {
      dict set predicted $name [expr {$arrival + [dict get $after $name] - [dict get $before $name]}]
    }
  }
  return $predicted
}

proc eco_spread {label arrivals} {
  set values [lsort -real [dict values $arrivals]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "port registers of clk, %s: %d from %.1f to %.1f ps, mean %.1f ps" \
    $label [llength $values] [lindex $values 0] [lindex $values end] $mean]
  return $mean
}

proc eco_insert_delay {driver count tag} {
  global eco_delay_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $eco_delay_master]
  set input [$driver findITerm A]
  set net [$input getNet]
  lassign [$driver getLocation] x y
  set buffers {}
  set previous $net
  for {set index 1} {$index <= $count} {incr index} {
    set buffer [odb::dbInst_create $block $master clkdelay_${tag}_$index]
    set output [odb::dbNet_create $block clkdelay_${tag}_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set previous $output
  }
  $input disconnect
  $input connect $previous
  return $buffers
}

proc eco_remove_delay {driver buffers} {
  set block [ord::get_db_block]
  set input [$driver findITerm A]
  set first [[lindex $buffers 0] findITerm A]
  set net [$first getNet]
  $input disconnect
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  $input connect $net
}

proc eco_clock_leaves {} {
  global eco_port_band out_dir eco_port_pins
  set pins $eco_port_pins
  set routed [eco_arrivals $pins]
  eco_spread "routed" $routed
  estimate_parasitics -placement
  set before [eco_arrivals $pins]
  set moved [eco_move_far_leaves]
  estimate_parasitics -placement
  set predicted [eco_predicted $routed $before [eco_arrivals $pins]]
  set mean [eco_spread "leaf buffers moved" $predicted]

  # DELAY CHAINS
  # A first guess of 18 ps a stage, then the stage delay that each chain
  # shows, for up to three rounds.
  set chains [dict create]
  foreach round {1 2 3} {
    set nets [dict create]
    foreach pin $pins {
      set name [get_full_name $pin]
      if {![dict exists $predicted $name]} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend nets [$net getName] [dict get $predicted $name]
    }
    set changed 0
    dict for {name values} $nets {
      set net [[ord::get_db_block] findNet $name]
      lassign [eco_net_sinks $net] driver sinks
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set centre [expr {($low + $high) / 2}]
      set stages 0
      set stage_delay 18.0
      if {[dict exists $chains $name]} {
        lassign [dict get $chains $name] stages buffers first
        if {$stages > 0 && $centre - $first > 4.0} {
          set stage_delay [expr {($centre - $first) / $stages}]
        }
      } else {
        set first $centre
      }
      if {$stages == 0 && $low >= $mean - $eco_port_band} {
        continue
      }
      set wanted [expr {max(0, round(($mean - $first) / $stage_delay))}]
      # No chain may push the net's latest register past the band.
      while {$wanted > 0 && $high + ($wanted - $stages) * $stage_delay > $mean + $eco_port_band} {
        incr wanted -1
      }
      if {$wanted == $stages} {
        continue
      }
      if {$stages > 0} {
        eco_remove_delay $driver $buffers
      }
      set buffers {}
      if {$wanted > 0} {
        set buffers [eco_insert_delay $driver $wanted "${round}_[regsub -all {[^A-Za-z0-9_]} $name _]"]
      }
      puts [format "round %d: leaf %s, port registers %.1f to %.1f ps against a mean of %.1f: %d delay stages (were %d, %.1f ps a stage)" \
        $round $name $low $high $mean $wanted $stages $stage_delay]
      dict set chains $name [list $wanted $buffers $first]
      incr changed
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
    set predicted [eco_predicted $routed $before [eco_arrivals $pins]]
    set mean [eco_spread "round $round" $predicted]
  }
  set added 0
  dict for {name chain} $chains {
    incr added [lindex $chain 0]
  }
  puts "clock leaves: $moved leaf buffers moved, $added delay buffers on [dict size $chains] leaf nets"
  set file [open $out_dir/eco_clock.txt w]
  dict for {name arrival} $predicted {
    puts $file [format "%s %.1f" $name $arrival]
  }
  close $file

  # The routed wires again, for the repair.
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/eco_before.spef
  }
}

if {[llength $eco_port_pins] > 0} {
  global_route -start_incremental
  eco_clock_leaves
} else {
  global_route -start_incremental
}

# REPAIR
# Limits first, then setup with a margin of 5 ps, and hold with the level's
# margin (ECO_HOLD_MARGIN): 10 ps on the engine, the 4 ps by which sign-off
# read its hold worse than this extraction and the wires of the added
# cells; 5 ps on the top, where sign-off and the flow read the same hold
# (-1.8 ps, flow at commit eff05e8). Hold repair keeps setup: it may not
# break a path that meets it. The top may use the kit's delay cells, as in
# its clock plan.
if {[info exists ::env(CLOCK_PLAN)] && $::env(CLOCK_PLAN) ne ""} {
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
}
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
# Unchanged cells are locked, so that only new, resized and moved cells
# move.
set locked {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before_master($name)] && $before_master($name) eq [[$inst getMaster] getName]
      && $before_location($name) eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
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
