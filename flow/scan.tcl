source [file join [file dirname [info script]] common.tcl]

read_db $out_dir/3_place.odb
read_timing_views slow
set_thread_count $threads
read_sdc $::env(SDC_FILE)

# The functional constraints hold scan_en at 0, under which repair skips its
# tree. The flow leaves it free, so the tree and the shift paths are repaired.
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# CLOCK DOMAINS
# A flop's domain is the clock port reached back through clock gates, buffers
# and inverters. An odd number of inverters marks a falling-edge domain.
proc clock_domain {net} {
  set inverted 0
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      return [expr {$inverted ? "$root/fall" : $root}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
}

# SCAN CELLS
# Nothing in u_tap joins a chain, so a scan load never disturbs the BIST
# controls. The TAP's clear flops (DFFASRHQN) have no scan twin anyway.
set scan_cells {}
set branch_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  if {[string match u_tap.* $name]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  set d_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set q_net [[$inst findITerm QN] getNet]
  set domain [clock_domain $clock_net]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus PLACED
  [$scan_inst findITerm D] connect $d_net
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm QN] connect $q_net
  set box [$scan_inst getBBox]
  set centre_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set centre_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set branch [lsearch -exact $branch_names [$clock_net getName]]
  if {$branch < 0} {
    set branch [llength $branch_names]
    lappend branch_names [$clock_net getName]
  }
  lappend scan_cells [list $name $domain $centre_x $centre_y $branch]
}
puts "scan cells [llength $scan_cells]"

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is always followed on its chain by its second
# stage, so it never ends a chain and its output feeds that flop alone.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "D"} {
      return [$inst getName]
    }
    if {([string match INV* $master] || [string match BUF* $master]) && $pin eq "A"} {
      set flop [next_flop [[$inst findITerm Y] getNet]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

set second_stage [dict create]
set first_stage [dict create]
foreach cell $scan_cells {
  set name [lindex $cell 0]
  if {![string match *sync.stage1* $name]} {
    continue
  }
  set stage2 [next_flop [[[$block findInst $name] findITerm QN] getNet]]
  if {$stage2 eq ""} {
    error "synchronizer $name has no second stage"
  }
  dict set first_stage $name $stage2
  dict set second_stage $stage2 $name
}

# CHAIN ORDER
# Each domain's cells are ordered as a short path through their placed
# centres: a nearest-neighbour walk over a bucket grid, then 2-opt and single
# cell moves among each cell's nearest neighbours until no move gains.
#
# A link between two cells of different clock branches (the net that clocks
# them before the tree: a clock gate's output or the clock port's net) counts
# SCAN_BRANCH_PENALTY um more (0 when unset). Once the tree is built, such a
# hop steps between branches whose arrivals stand up to 45 ps apart at the
# fast corner, and the tree stage's hold repair put a delay cell on most of
# them (runs/hold.rst). The penalty trades those cells for scan wire
# (runs/scan-branch.rst).
set branch_penalty 0.0
if {[info exists ::env(SCAN_BRANCH_PENALTY)] && $::env(SCAN_BRANCH_PENALTY) ne ""} {
  set branch_penalty $::env(SCAN_BRANCH_PENALTY)
}
set branch_ids {}
proc distance {xs ys a b} {
  expr {abs([lindex $xs $a] - [lindex $xs $b]) + abs([lindex $ys $a] - [lindex $ys $b])
        + ([lindex $::branch_ids $a] == [lindex $::branch_ids $b] ? 0.0 : $::branch_penalty)}
}

proc order_path {points} {
  set count [llength $points]
  set xs {}
  set ys {}
  set ::branch_ids {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
    lappend ::branch_ids [lindex $point 3]
  }
  if {$count < 3} {
    return [lrange {0 1} 0 $count-1]
  }

  # BUCKETS
  set pitch 2.0
  set buckets [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict lappend buckets "[expr {int([lindex $xs $i] / $pitch)}],[expr {int([lindex $ys $i] / $pitch)}]" $i
  }

  # NEIGHBOURS
  set neighbour_count 10
  set neighbours {}
  for {set i 0} {$i < $count} {incr i} {
    set bucket_x [expr {int([lindex $xs $i] / $pitch)}]
    set bucket_y [expr {int([lindex $ys $i] / $pitch)}]
    set radius 1
    while {1} {
      set candidates {}
      for {set bx [expr {$bucket_x - $radius}]} {$bx <= $bucket_x + $radius} {incr bx} {
        for {set by [expr {$bucket_y - $radius}]} {$by <= $bucket_y + $radius} {incr by} {
          if {[dict exists $buckets "$bx,$by"]} {
            foreach j [dict get $buckets "$bx,$by"] {
              if {$j != $i} {
                lappend candidates [list [distance $xs $ys $i $j] $j]
              }
            }
          }
        }
      }
      if {[llength $candidates] > $neighbour_count || [llength $candidates] == $count - 1} {
        break
      }
      incr radius
    }
    set nearest {}
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 $neighbour_count-1] {
      lappend nearest [lindex $candidate 1]
    }
    lappend neighbours $nearest
  }

  # NEAREST-NEIGHBOUR WALK
  set current 0
  for {set i 1} {$i < $count} {incr i} {
    if {[lindex $xs $i] + [lindex $ys $i] < [lindex $xs $current] + [lindex $ys $current]} {
      set current $i
    }
  }
  set used [lrepeat $count 0]
  lset used $current 1
  set order [list $current]
  set bucket [dict get $buckets "[expr {int([lindex $xs $current] / $pitch)}],[expr {int([lindex $ys $current] / $pitch)}]"]
  for {set step 1} {$step < $count} {incr step} {
    set bucket_x [expr {int([lindex $xs $current] / $pitch)}]
    set bucket_y [expr {int([lindex $ys $current] / $pitch)}]
    set best -1
    set best_distance inf
    set radius 0
    while {$best < 0 || $best_distance > ($radius - 1) * $pitch} {
      for {set bx [expr {$bucket_x - $radius}]} {$bx <= $bucket_x + $radius} {incr bx} {
        for {set by [expr {$bucket_y - $radius}]} {$by <= $bucket_y + $radius} {incr by} {
          if {max(abs($bx - $bucket_x), abs($by - $bucket_y)) != $radius || ![dict exists $buckets "$bx,$by"]} {
            continue
          }
          foreach j [dict get $buckets "$bx,$by"] {
            if {![lindex $used $j]} {
              set gap [distance $xs $ys $current $j]
              if {$gap < $best_distance} {
                set best $j
                set best_distance $gap
              }
            }
          }
        }
      }
      incr radius
    }
    set current $best
    lset used $current 1
    lappend order $current
  }

  # LOCAL IMPROVEMENT
  set position [lrepeat $count 0]
  for {set k 0} {$k < $count} {incr k} {
    lset position [lindex $order $k] $k
  }
  set idle_passes 0
  for {set pass 0} {$pass < 40} {incr pass} {
    set moves 0

    # Reverse the stretch between a cell's successor and a near cell when the
    # two new links are shorter than the two old ones.
    for {set a 0} {$a < $count} {incr a} {
      set i [lindex $position $a]
      if {$i == $count - 1} {
        continue
      }
      set b [lindex $order [expr {$i + 1}]]
      set old [distance $xs $ys $a $b]
      foreach c [lindex $neighbours $a] {
        set link [distance $xs $ys $a $c]
        if {$link >= $old} {
          break
        }
        set j [lindex $position $c]
        if {$j > $i + 1} {
          if {$j == $count - 1} {
            set gain [expr {$old - $link}]
          } else {
            set e [lindex $order [expr {$j + 1}]]
            set gain [expr {$old + [distance $xs $ys $c $e] - $link - [distance $xs $ys $b $e]}]
          }
          set low [expr {$i + 1}]
          set high $j
        } elseif {$j < $i - 1} {
          set f [lindex $order [expr {$j + 1}]]
          set gain [expr {$old + [distance $xs $ys $c $f] - $link - [distance $xs $ys $f $b]}]
          set low [expr {$j + 1}]
          set high $i
        } else {
          continue
        }
        if {$gain > 1e-9} {
          set order [lreplace $order $low $high {*}[lreverse [lrange $order $low $high]]]
          for {set k $low} {$k <= $high} {incr k} {
            lset position [lindex $order $k] $k
          }
          incr moves
          break
        }
      }
    }

    # Move one cell between two near cells when that shortens the path.
    for {set i 0} {$i < $count} {incr i} {
      set b [lindex $order $i]
      if {$i == 0} {
        set removal [distance $xs $ys $b [lindex $order 1]]
      } elseif {$i == $count - 1} {
        set removal [distance $xs $ys [lindex $order $i-1] $b]
      } else {
        set a [lindex $order $i-1]
        set c [lindex $order $i+1]
        set removal [expr {[distance $xs $ys $a $b] + [distance $xs $ys $b $c] - [distance $xs $ys $a $c]}]
      }
      foreach m [lindex $neighbours $b] {
        set j [lindex $position $m]
        set target -1
        foreach slot [list [expr {$j - 1}] $j] {
          if {$slot < 0 || $slot >= $count - 1 || $slot == $i - 1 || $slot == $i} {
            continue
          }
          set e [lindex $order $slot]
          set f [lindex $order $slot+1]
          if {[distance $xs $ys $e $b] + [distance $xs $ys $b $f] - [distance $xs $ys $e $f] < $removal - 1e-9} {
            set target $slot
            break
          }
        }
        if {$target >= 0} {
          set order [lreplace $order $i $i]
          if {$target > $i} {
            incr target -1
          }
          set order [linsert $order [expr {$target + 1}] $b]
          set low [expr {min($i, $target + 1)}]
          set high [expr {max($i, $target + 1)}]
          for {set k $low} {$k <= $high} {incr k} {
            lset position [lindex $order $k] $k
          }
          incr moves
          break
        }
      }
    }
    # The next pass walks the other way, so each cell's predecessor link is
    # tried as well.
    set order [lreverse $order]
    for {set k 0} {$k < $count} {incr k} {
      lset position [lindex $order $k] $k
    }
    if {$moves == 0} {
      set idle_passes [expr {$idle_passes + 1}]
      if {$idle_passes == 2} {
        break
      }
    } else {
      set idle_passes 0
    }
  }
  return $order
}

set domains [dict create]
foreach cell $scan_cells {
  lassign $cell name domain x y branch
  if {![dict exists $second_stage $name]} {
    dict lappend domains $domain [list $name $x $y $branch]
  }
}
proc domain_path {domain} {
  global domains first_stage
  set path {}
  set points [dict get $domains $domain]
  foreach index [order_path $points] {
    set name [lindex $points $index 0]
    lappend path [list $name $domain]
    if {[dict exists $first_stage $name]} {
      lappend path [list [dict get $first_stage $name] $domain]
    }
  }
  return $path
}

foreach domain [dict keys $domains] {
  if {[lsearch {clk ring_clk tck} $domain] < 0} {
    error "unexpected scan clock domain $domain"
  }
}

# The small domains come first and share one chain with clk. Each crossing
# must join clocks that the constraints bound against each other in every
# mode: ring_clk and clk in the engine, tck and clk, ring_clk and tck through
# their common period at the top. So at the top the ring_clk cells sit
# between two halves of the tck cells.
set ordered {}
if {[dict exists $domains tck]} {
  set tck_path [domain_path tck]
  set half [expr {[llength $tck_path] / 2}]
  if {[dict exists $first_stage [lindex $tck_path $half-1 0]]} {
    incr half
  }
  set ordered [lrange $tck_path 0 $half-1]
  if {[dict exists $domains ring_clk]} {
    lappend ordered {*}[domain_path ring_clk]
  }
  lappend ordered {*}[lrange $tck_path $half end]
} elseif {[dict exists $domains ring_clk]} {
  set ordered [domain_path ring_clk]
}
if {[dict exists $domains clk]} {
  lappend ordered {*}[domain_path clk]
}

# CHAIN PORTS
# A level's own chains are the scan_in bits that nothing reads yet. At the
# top the other bits pass through the engines.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    if {[llength [[$bterm getNet] getITerms]] == 0} {
      lappend chain_ports $bit
    }
  }
}
set chain_ports [lsort -integer $chain_ports]
set chain_count [llength $chain_ports]
if {$chain_count == 0} {
  error "no free scan_in port"
}

# CHAIN CUTS
# Each chain takes an equal share of the cells still left, and a
# synchronizer pair stays on one chain.
set chains {}
set start 0
set total [llength $ordered]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set share [expr {round(double($total - $start) / ($chain_count - $chain))}]
  set end [expr {$start + $share}]
  if {$end < $total && [dict exists $first_stage [lindex $ordered $end-1 0]]} {
    incr end
  }
  lappend chains [lrange $ordered $start $end-1]
  set start $end
}

# A chain of one domain is turned so that it ends nearer its scan_out pin.
# A pair keeps its order, because its second stage becomes the first.
proc pin_distance {block cell pin} {
  set box [[$block findInst [lindex $cell 0]] getBBox]
  set pin_box [[$block findBTerm $pin] getBBox]
  expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}
}

set turned {}
foreach chain $chains bit $chain_ports {
  set single [expr {[llength [lsort -unique [lsearch -all -inline -index 1 -subindices $chain *]]] == 1}]
  set pin "scan_out\[$bit\]"
  if {$single && [pin_distance $block [lindex $chain 0] $pin] < [pin_distance $block [lindex $chain end] $pin]} {
    set reversed {}
    foreach cell [lreverse $chain] {
      if {[dict exists $first_stage [lindex $cell 0]] && [llength $reversed] > 0} {
        set reversed [linsert $reversed end-1 $cell]
      } else {
        lappend reversed $cell
      }
    }
    set chain $reversed
  }
  lappend turned $chain
}
set chains $turned

# CHAIN HEADS
# A synchronizer's first stage never heads a chain, where its scan input
# would come straight from a port. The chain's first plain cell moves ahead
# of the pair.
set headed {}
foreach chain $chains {
  if {[dict exists $first_stage [lindex $chain 0 0]]} {
    for {set index 2} {$index < [llength $chain]} {incr index} {
      set name [lindex $chain $index 0]
      if {![dict exists $first_stage $name] && ![dict exists $second_stage $name]} {
        break
      }
    }
    if {$index == [llength $chain]} {
      error "chain of synchronizers alone: [lindex $chain 0 0]"
    }
    set chain [linsert [lreplace $chain $index $index] 0 [lindex $chain $index]]
  }
  lappend headed $chain
}
set chains $headed

# STITCHING
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_report [open $out_dir/scan_chains.txt w]
set lockup_count 0
foreach chain $chains bit $chain_ports {
  # The chain enters through a buffer at its scan_in pin, as every other
  # port does.
  set in_port [$block findBTerm "scan_in\[$bit\]"]
  set in_box [$in_port getBBox]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$bit"]
  set source_net [odb::dbNet_create $block "scan_in_buffered_$bit"]
  $in_buffer setLocation [$in_box xMin] [$in_box yMin]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect [$in_port getNet]
  [$in_buffer findITerm Y] connect $source_net

  set previous ""
  set domains_seen {}
  foreach cell $chain {
    lassign $cell name domain
    set inst [$block findInst $name]
    if {$previous ne "" && $domain ne [lindex $previous 1]} {
      # Lockup latch on the launching clock, open while it is low, so the
      # next domain's flop keeps hold across the skew between the clocks.
      set launch [$block findInst [lindex $previous 0]]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${bit}_$lockup_count"]
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $source_net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set source_net [odb::dbNet_create $block "scan_lockup_${bit}_${lockup_count}_q"]
      [$latch findITerm Q] connect $source_net
      puts $chain_report "chain $bit lockup [$latch getName] [lindex $previous 1] $domain"
      incr lockup_count
    }
    [$inst findITerm SI] connect $source_net
    [$inst findITerm SE] connect $scan_enable
    set source_net [[$inst findITerm QN] getNet]
    set previous $cell
    if {[lsearch $domains_seen $domain] < 0} {
      lappend domains_seen $domain
    }
  }

  # The RTL ties scan_out, so its tie and buffer go.
  set out_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach input_net $inputs {
        if {[llength [$input_net getITerms]] == 1} {
          set tie [[lindex [$input_net getITerms] 0] getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $input_net
          }
        }
      }
    }
  }
  # The buffer stands at the pin, so the repair below can split the long
  # wire from the last cell, which it never does on a port's own net.
  set out_box [[$block findBTerm "scan_out\[$bit\]"] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
  $buffer setLocation [$out_box xMin] [$out_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $out_net
  puts $chain_report "chain $bit length [llength $chain] domains [join $domains_seen ,]"
}
close $chain_report

# SCAN ENABLE
# repair_design leaves nets that a port drives alone, so scan_en enters
# through one buffer whose output net the repair then splits.
set enable_port [$block findBTerm scan_en]
set enable_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] scan_enable_buffer]
set enable_net [odb::dbNet_create $block scan_enable_tree]
set pin_box [$enable_port getBBox]
$enable_buffer setLocation [$pin_box xMin] [$pin_box yMin]
$enable_buffer setPlacementStatus PLACED
foreach iterm [$scan_enable getITerms] {
  $iterm disconnect
  $iterm connect $enable_net
}
[$enable_buffer findITerm A] connect $scan_enable
[$enable_buffer findITerm Y] connect $enable_net

# DESIGN REPAIR
# The enable tree and the scan outputs, which now also drive the next scan
# input, are repaired here.
estimate_parasitics -placement
repair_design

set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out_dir/scan_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/scan_drv.rpt

set lengths {}
set cell_branch [dict create]
foreach cell $scan_cells {
  dict set cell_branch [lindex $cell 0] [lindex $cell 4]
}
set crossings 0
foreach chain $chains {
  lappend lengths [llength $chain]
  for {set k 1} {$k < [llength $chain]} {incr k} {
    if {[dict get $cell_branch [lindex $chain $k-1 0]] != [dict get $cell_branch [lindex $chain $k 0]]} {
      incr crossings
    }
  }
}
set summary [format "design %s scan_cells %d chains %d length %d..%d lockup_latches %d branches %d branch_crossings %d wns_ps %.1f" \
  $design [llength $scan_cells] $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
  $lockup_count [llength $branch_names] $crossings [expr {[sta::worst_slack_cmd max] / [sta::unit_scale time]}]]
puts $summary
set summary_file [open $out_dir/scan_summary.txt w]
puts $summary_file $summary
close $summary_file

write_db $out_dir/3_scan.odb
