source [file join [file dirname [info script]] common.tcl]

# ECO ON A ROUTED DATABASE
# ECO_INPUT names the routed database, SPEF_FILE its extraction (flow/
# extract.tcl, in a session of its own), ECO_OUTPUT the database written
# and ECO_STAGE the name of its reports. The first round reads 5_2_route;
# a second round reads the first round's routed result. A level with a
# clock plan (the top) mends its clock leaves first when ECO_CLOCK_LEAVES
# is 1, which the Makefile sets for the second round only.
set stage $::env(ECO_STAGE)
read_db $out_dir/$::env(ECO_INPUT).odb
read_repair_views
set_thread_count $threads
set block [ord::get_db_block]

# PARASITICS
# The routed wires come from the extraction of the routed database
# (flow/extract.tcl, eco_before.spef), read once for each corner, since a
# single read leaves the fast corner's hold a few ps off. Extraction in this
# session would drop the router's patches, and the detailed route below
# then read the whole block as violating (286,757 violations at 30% of its
# first iteration on the engine, against 35 without it).
# They are read ahead of the SDC: at_mean_arrival picks each port's
# reference register from the arrivals at the time the SDC is read, and
# read before the parasitics it picked another register than sign-off
# does, which put the port budgets about 22 ps looser than sign-off's
# (scan_out[8] read +9.0 ps here and -14.5 ps at sign-off, release run at
# commit a015ed9, runs/release-1.0.rst).
#
# Nets that the repairs below change are timed by their placement wire:
# the placement estimate is made ahead of the extraction, which then
# replaces it on every net, and the resizer estimates again each net that
# it changes. Without it a changed net kept its extracted wire: on the top
# (third release run, commit a8e168b) the design repair split the net of
# shd_engine[1]'s QN, whose far load it moved behind a new buffer, and the
# hold repair still read the 19.7 fF of the old wire there, so that the scan
# hop to g_drain_half[0].u_merge.main_data[255] read +21.8 ps in this stage
# and -5.7 ps once routed and extracted. With the estimate the stage reads
# 6.7 fF and -4.3 ps there and repairs it (runs/release-1.0.rst).
source $platform_dir/setRC.tcl
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_FILE)
}

# CONSTRAINTS
# As in the repair at global route: scan_en is freed, so that the shift
# paths are repaired too. test_mode is freed for the design repair only:
# held at 0 by case analysis, its net was left unbuffered and reached 733 ps
# of slew against the 320 ps limit at the top's global route.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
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

# TIMING BEFORE THE REPAIR
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out_dir/${stage}_before_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out_dir/${stage}_before_hold.rpt
write_summary ${stage}_before

# TRIGGER
# Sign-off read the engine's hold 4 ps worse than this extraction did, and
# the same setup, so the repair runs where setup is under 5 ps, hold under
# the hold margin less 2 ps (8 ps at the default 10), or a slew, capacitance
# or fanout limit is broken. Otherwise the routed database goes on
# unchanged.
#
# A level may also set margins of its own for the repair below
# (ECO_SETUP_MARGIN in ps, ECO_SLEW_MARGIN and ECO_CAP_MARGIN in percent);
# without them the repair takes 5 ps of setup and no design margin, and the
# trigger reads setup against the setup margin. The top takes 10 ps of setup,
# 20% of slew and 10% of capacitance: sign-off read scan_out[12] 2.2 ps
# short after a repair at 5 ps, and 39 slew limits broken after this stage
# had repaired them and routed the level again (flow at commit f050f47).
proc eco_margin {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set hold_margin [eco_margin ECO_HOLD_MARGIN 10]
set setup_margin [eco_margin ECO_SETUP_MARGIN 5]
set time_unit [sta::unit_scale time]
set setup_before [expr {[sta::worst_slack_scene [sta::find_scene slow] max] / $time_unit}]
set hold_before [expr {[sta::worst_slack_scene [sta::find_scene fast] min] / $time_unit}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${stage}_before_drv.rpt
set drv_file [open $out_dir/${stage}_before_drv.rpt]
set drv_before [regexp -all {\(VIOLATED\)} [read $drv_file]]
close $drv_file
if {$setup_before >= $setup_margin && $hold_before >= $hold_margin - 2.0 && $drv_before == 0} {
  puts [format "eco: setup %.1f ps, hold %.1f ps and no limit broken need no repair" $setup_before $hold_before]
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out_dir/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out_dir/${stage}_hold.rpt
  write_summary $stage " new_cells 0 touched_nets 0 repaired no"
  write_db $out_dir/$::env(ECO_OUTPUT).odb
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
# On the top's routed database (flow at commit eff05e8), eight leaf buffers
# of the input clock gate stood at the spine, 60 to 110 um from the slot
# registers that they clock at the west edge: those registers had 144 to
# 227 ps of clock slew at the typical corner against 60 ps. Each leaf net
# whose buffer stands further than leaf_reach from its sinks' centre, and
# whose sinks lie within leaf_span, gets a repeater at that centre, which
# takes over its sinks. Moving the buffer instead lengthens the net above
# it, which delays the buffer's siblings too. Leaves that reach a hardened
# block are left to the clock plan.
#
# The routed wires' parasitics do not follow the change: the repeater's
# input is timed without the wire that leads to it (about 100 um on the
# input clock's leaves), and its output without wire, so that this session
# reads the repeated registers' clocks early by that wire's delay. The
# finishing stage extracts the new wires.
set leaf_reach 25.0
set leaf_span 40.0

proc net_sinks {net} {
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

proc repeat_far_leaves {} {
  global leaf_reach leaf_span
  set block [ord::get_db_block]
  set leaf_nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    dict set leaf_nets [$net getName] $net
  }
  set count 0
  dict for {name net} $leaf_nets {
    lassign [net_sinks $net] driver sinks
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
      continue
    }
    set blocks 0
    foreach sink $sinks {
      if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} {
        incr blocks
      }
    }
    if {$blocks > 0} {
      continue
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set box [$driver getBBox]
    set distance [ord::dbu_to_microns [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]]
    if {$distance <= $leaf_reach} {
      continue
    }
    set span [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
    if {$span > $leaf_span} {
      puts [format "clock leaf %s: buffer %.1f um from its %d sinks, which span %.1f um: left" $name $distance [llength $sinks] $span]
      continue
    }
    set repeater [odb::dbInst_create $block [$driver getMaster] clkrep_$count]
    set output [odb::dbNet_create $block clkrep_${count}_net]
    $output setSigType CLOCK
    foreach sink $sinks {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $output
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $repeater setPlacementStatus PLACED
    puts [format "clock leaf %s: repeater clkrep_%d for its %d sinks, %.1f um from its buffer %s" \
      $name $count [llength $sinks] $distance [$driver getName]]
    incr count
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      lappend ::repeated_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts "clock leaves: $count repeaters"
}

# The repeated registers' clocks are read early by the wire to the
# repeater, so their hold is repaired with that much more uncertainty
# (the SDC's 8 ps and 25 ps), and setup keeps the SDC's 34 ps.
set repeated_pins {}
set repeated_hold_uncertainty 33
set repeated_setup_uncertainty 34

# PORT REGISTERS
# Then each leaf net whose port registers arrive more than port_band ahead
# of the mean of all port registers at the slow corner gets a chain of
# buffers in front of its leaf buffer, placed with it, so that their centre
# comes to the mean. The chain's nets are timed without wire.
set port_band 25.0
set delay_master BUFx4f_ASAP7_75t_L

proc insert_delay {driver count tag} {
  global delay_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_master]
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

proc remove_delay {driver buffers} {
  set input [$driver findITerm A]
  set net [[[lindex $buffers 0] findITerm A] getNet]
  $input disconnect
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  $input connect $net
}

proc port_arrivals {pins label} {
  set arrivals [dict create]
  foreach pin $pins {
    set arrival [corner_arrival $pin slow]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  set values [lsort -real [dict values $arrivals]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "port registers of clk, %s: %d from %.1f to %.1f ps, mean %.1f ps" \
    $label [llength $values] [lindex $values 0] [lindex $values end] $mean]
  return [list $arrivals $mean]
}

proc balance_port_leaves {pins} {
  global port_band out_dir stage
  set block [ord::get_db_block]
  lassign [port_arrivals $pins "routed"] arrivals mean
  # A first guess of 17 ps a stage, then the stage delay that each chain
  # shows, for up to three rounds.
  set chains [dict create]
  foreach round {1 2 3} {
    set nets [dict create]
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict exists $arrivals $name]} {
        dict lappend nets [[[sta::sta_to_db_pin $pin] getNet] getName] [dict get $arrivals $name]
      }
    }
    set changed 0
    dict for {name values} $nets {
      set driver ""
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set centre [expr {($low + $high) / 2}]
      set stages 0
      set stage_delay 17.0
      set first $centre
      if {[dict exists $chains $name]} {
        lassign [dict get $chains $name] stages buffers first
        if {$stages > 0 && $centre - $first > 4.0} {
          set stage_delay [expr {($centre - $first) / $stages}]
        }
      }
      if {$stages == 0 && $low >= $mean - $port_band} {
        continue
      }
      set wanted [expr {max(0, round(($mean - $first) / $stage_delay))}]
      # No chain may take the net's latest register past the band.
      while {$wanted > 0 && $high + ($wanted - $stages) * $stage_delay > $mean + $port_band} {
        incr wanted -1
      }
      if {$wanted == $stages} {
        continue
      }
      if {$stages > 0} {
        remove_delay $driver $buffers
      }
      set buffers {}
      if {$wanted > 0} {
        set buffers [insert_delay $driver $wanted "${round}_[regsub -all {[^A-Za-z0-9_]} $name _]"]
      }
      puts [format "round %d: leaf %s, port registers %.1f to %.1f ps against a mean of %.1f ps: %d delay stages (were %d, %.1f ps a stage)" \
        $round $name $low $high $mean $wanted $stages $stage_delay]
      dict set chains $name [list $wanted $buffers $first]
      incr changed
    }
    if {$changed == 0} {
      break
    }
    lassign [port_arrivals $pins "round $round"] arrivals mean
  }
  set added 0
  dict for {name chain} $chains {
    incr added [lindex $chain 0]
  }
  puts "port registers: $added delay buffers on [dict size $chains] leaf nets"
  set file [open $out_dir/${stage}_port_registers.txt w]
  dict for {name arrival} $arrivals {
    puts $file [format "%s %.1f" $name $arrival]
  }
  close $file
}

# CLOCK GATE ENABLES
# The top's worst setup path after the first round (-16.4 ps in the flow's
# timing, commit ffc51f6) ends on the enable of the input clock gate's
# clone, at 133 ps of slew over the last 35 fF of wire, where the gate's
# setup time is 77 ps; the repair left it. An enable that misses setup by
# less than the setup margin and stands further than enable_reach from its
# driver gets a repeater halfway, which drives the enable alone.
set enable_reach 40.0
set enable_master BUFx12f_ASAP7_75t_SL

proc repeat_far_enables {margin} {
  global enable_reach enable_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $enable_master]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm ENA]
    set net [$enable getNet]
    if {$net eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/ENA"] slack_max]
    if {$slack eq "" || $slack >= $margin} {
      continue
    }
    lassign [net_sinks $net] driver sinks
    if {$driver eq ""} {
      continue
    }
    set from [$driver getBBox]
    set to [$inst getBBox]
    set x0 [expr {([$from xMin] + [$from xMax]) / 2}]
    set y0 [expr {([$from yMin] + [$from yMax]) / 2}]
    set x1 [expr {([$to xMin] + [$to xMax]) / 2}]
    set y1 [expr {([$to yMin] + [$to yMax]) / 2}]
    set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$distance <= $enable_reach} {
      continue
    }
    set repeater [odb::dbInst_create $block $master enarep_$count]
    set output [odb::dbNet_create $block enarep_${count}_net]
    $enable disconnect
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $enable connect $output
    $repeater setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $repeater setPlacementStatus PLACED
    puts [format "clock gate %s: enable %.1f ps, %.1f um from %s: repeater enarep_%d halfway" \
      [$inst getName] $slack $distance [$driver getName] $count]
    incr count
  }
  puts "clock gate enables: $count repeaters"
}

global_route -start_incremental
if {[llength $eco_port_pins] > 0} {
  repeat_far_leaves
  balance_port_leaves $eco_port_pins
  repeat_far_enables 5.0
  if {[llength $repeated_pins] > 0} {
    set pins [get_pins $repeated_pins]
    set_clock_uncertainty -hold $repeated_hold_uncertainty $pins
    set_clock_uncertainty -setup $repeated_setup_uncertainty $pins
    puts "[llength $repeated_pins] repeated clock pins repaired with $repeated_hold_uncertainty ps of hold uncertainty"
  }
}

# NEW DRIVERS
# Until commit 25c559c the repairs below timed each net that they changed
# with no wire at all (EST-0027): on the top (flow at commit 0cd6206) the
# design repair put a BUFx2 behind scan_in[43]'s BUFx16f and sized the
# buffer of bist_start[0] to BUFx3_R, both on nets of 140 to 170 um, and
# sign-off read 421 ps and 328 ps of slew there against 320 ps. An estimate
# made during the incremental global route stopped the setup repair with
# GRT-0703 (no segment at a changed pin). The placement estimate made ahead
# of the extraction (PARASITICS above) now times those nets; each buffer
# that the design repair added or resized is still widened on the kit's
# buffer ladder, in its own threshold voltage, until its drive covers the
# half-perimeter of its net at drive_reach um per unit of drive (x2 25 um,
# x4 50 um, x16 200 um), as a floor: a BUFx16f drove 170 um at 256.7 ps on
# that layout. With the estimate the floor widened 1 buffer of the 62 that
# the design repair added on the third release run's database, against 60
# without it.
set drive_reach 12.5
set buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc net_half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    return 0.0
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc widen_new_drivers {} {
  global before_master drive_reach buffer_ladder
  set block [ord::get_db_block]
  set widened 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[info exists before_master($name)] && $before_master($name) eq $master} {
      continue
    }
    if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set start [lsearch -exact $buffer_ladder $size]
    if {$start < 0} {
      error "eco: $master is not on the buffer ladder"
    }
    set length [net_half_perimeter $net]
    set wanted $size
    foreach step [lrange $buffer_ladder $start end] {
      if {[llength [get_lib_cells -quiet */${step}_ASAP7_75t_$vt]] == 0} {
        continue
      }
      set wanted $step
      regexp {^BUFx([0-9]+)} $step -> drive
      if {$drive * $drive_reach >= $length} {
        break
      }
    }
    if {$wanted ne $size} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */${wanted}_ASAP7_75t_$vt] 0]
      puts [format "eco: %s widened from %s to %s for %.1f um of net" $name $master \
        [[$inst getMaster] getName] $length]
      incr widened
    }
  }
  puts "eco: $widened new or resized buffers widened"
}

# LONG NEW NETS
# The placement estimate reads a long net's wire at the signal layers'
# mean resistance, and the route may take it on M2 and M3, which have up to
# 1.4 times that. On the third release run's database (commit a8e168b) the
# design repair split a long net along the west edge and left wire24554, a
# BUFx16f, to drive wire9844 174 um away once legalized: its input read
# 163.6 ps of slew in this stage and 325.2 ps once routed and extracted,
# against 320 ps (the third release run's sign-off read 325.0 ps there).
# So each net that the repairs made or changed, and whose driver stands more
# than new_net_reach from one of its loads, is repaired again by the
# resizer with new_net_reach as its longest wire: it places and sizes the
# repeaters, and times their nets by the placement estimate (the
# insert_buffer command left them without wire). On M2, a distributed wire
# of 100 um reaches 2.2 x 0.5 x r c L^2 = 94 ps of slew (46.2 ohm and
# 0.185 fF a um). On that database 29 nets of 102 to 164 um took one
# repeater each, and wire9844's input read 51.7 ps.
set new_net_reach 100.0

proc repeat_long_new_nets {reach} {
  global before_net
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
      continue
    }
    set name [$net getName]
    if {[info exists before_net($name)] && $before_net($name) eq [net_signature $net]} {
      continue
    }
    lassign [net_sinks $net] driver sinks
    if {$driver eq "" || [llength $sinks] == 0} {
      continue
    }
    set box [$driver getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    set xs {}
    set ys {}
    foreach sink $sinks {
      lassign $sink iterm x y
      set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
      lappend xs $x
      lappend ys $y
    }
    set far [ord::dbu_to_microns $far]
    if {$far <= $reach} {
      continue
    }
    set before [llength [$block getInsts]]
    rsz::repair_net_cmd [get_nets $name] [expr {$reach * 1e-6}] 0.0 0.0
    set added [expr {[llength [$block getInsts]] - $before}]
    puts [format "eco: net %s, %.1f um from %s to its farthest of %d loads: %d repeaters" \
      $name $far [$driver getName] [llength $sinks] $added]
    incr count $added
  }
  puts "eco: $count repeaters on long new nets"
}

# SLOW DRIVERS
# The design repair left place9125, a BUFx2 that drives 220 um of wire to
# engine w0's quad_valid pin, at 284 ps of slew on the third release run's
# database (commit a8e168b), over the 256 ps that the top's 20% slew margin
# allows, and the route after it lengthened that wire from 41.0 to 48.5 fF,
# where sign-off read 335.5 ps against 320 ps (the engine's pins carry no
# slew limit in its views, and the repair did not act on that net). So
# each buffer whose output reads more slew than the limit less the slew
# margin is widened one step at a time on the buffer ladder, in its own
# threshold voltage, until it reads no more. Only the master changes, so
# the net keeps its extracted wire.
set driver_slew_limit 320.0

proc widen_slow_drivers {threshold} {
  global buffer_ladder
  set block [ord::get_db_block]
  set widened 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set name [$inst getName]
    set slew [get_property [get_pins $name/Y] slew_max]
    if {$slew eq "" || $slew <= $threshold} {
      continue
    }
    set start [lsearch -exact $buffer_ladder $size]
    if {$start < 0} {
      error "eco: $master is not on the buffer ladder"
    }
    set before $slew
    foreach step [lrange $buffer_ladder [expr {$start + 1}] end] {
      set cells [get_lib_cells -quiet */${step}_ASAP7_75t_$vt]
      if {[llength $cells] == 0} {
        continue
      }
      replace_cell [get_cells $name] [lindex $cells 0]
      set slew [get_property [get_pins $name/Y] slew_max]
      if {$slew <= $threshold} {
        break
      }
    }
    puts [format "eco: %s widened from %s to %s, slew %.1f to %.1f ps" $name $master \
      [[$inst getMaster] getName] $before $slew]
    incr widened
  }
  puts [format "eco: %d buffers widened for slew over %.1f ps" $widened $threshold]
}

# REPAIR
# Limits first, then setup with the setup margin, and hold with the level's
# margin (ECO_HOLD_MARGIN): 10 ps on the engine, the 4 ps by which sign-off
# read its hold worse than this extraction and the wires of the added
# cells; 5 ps on the top, where sign-off and the flow read the same hold
# (-1.8 ps, flow at commit eff05e8). Hold repair keeps setup: it may not
# break a path that meets it, which it judges on the placement estimate of
# the nets that it changes. Neither repair may use the kit's delay cells: the
# design repair took HB1xp67 as a repeater on long wires (ECO at commit
# ffc51f6), and the hold repair put two HB4xp67 on the port path from
# scan_in[19], which then drove routed wire at 194 and 159 ps and missed
# setup by 96.9 ps (third release run, commit a8e168b, runs/release-1.0.rst).
set design_margins {}
foreach {flag name} {-slew_margin ECO_SLEW_MARGIN -cap_margin ECO_CAP_MARGIN} {
  set margin [eco_margin $name 0]
  if {$margin > 0} {
    lappend design_margins $flag $margin
  }
}
repair_design {*}$design_margins
widen_new_drivers
repeat_long_new_nets $new_net_reach
widen_new_drivers
widen_slow_drivers [expr {$driver_slew_limit * (1.0 - [eco_margin ECO_SLEW_MARGIN 0] / 100.0)}]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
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
# Every signal wire but those of untouched clock nets is destroyed and the
# block is routed again from its guides. The clock nets keep their wires, so
# that the tree's latencies stay as extracted. With every clock wire routed
# again, a scan hop that the repair had read at 5 ps or more read -5.0 ps at
# sign-off (third release run); with them kept, a trial on the same database
# still read -5.7 ps there (runs/release-1.0.rst), so that miss has another
# cause. The first route leaves wires that run along the M2 pin of a scan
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
  if {[$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} {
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
  -output_drc $out_dir/${stage}_drc.rpt \
  -output_maze $out_dir/${stage}_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1
check_antennas -report_file $out_dir/${stage}_antennas.rpt

# REPORTS
# Timing on the new wires is reported by the finishing stage, which
# extracts them.
set violations 0
if {[file exists $out_dir/${stage}_drc.rpt]} {
  set report_file [open $out_dir/${stage}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report_file]]
  close $report_file
}
set summary [format "design %s stage %s new_cells %d touched_nets %d destroyed_wires %d drc_violations %d repaired yes" \
  $design $stage $new_cells [dict size $touched] $destroyed $violations]
puts $summary
set summary_file [open $out_dir/${stage}_summary.txt w]
puts $summary_file $summary
close $summary_file

write_db $out_dir/$::env(ECO_OUTPUT).odb
