# ENGINE CLOCK PINS
# Left on the tree, each engine's clock pin would be balanced against the
# engine's own insertion (up to 238 ps at the slow corner), so the engines'
# registers would run with the spine's while their pins ran far ahead. The
# drain outputs then reach the merge registers too early, and every drain bit
# needs hold buffers. The pins leave the clock nets for the build and are
# hung afterwards on taps of the spine's tree, ahead of its mean by about
# the engine's own insertion.
#
# The window (routed engine views, fast corner): the engine's inputs need 50
# to 104 ps of hold after its pin, and its outputs change 161 ps after it at
# the earliest, so the pin leads the spine's registers by 92 to 143 ps. The
# L2 inputs, which reach the north engines straight from their ports, want a
# lead of at least 105 ps. Setup has hundreds of picoseconds either way.
# ring_clk stays on the stock tree: the engines' ring insertion is 44 ps at
# the fast corner, and the tree's own balancing keeps it.
set plan_corner fast
set engine_clock_lead 120
set engine_clock_master dve_engine
set engine_buffer BUFx12f_ASAP7_75t_L

# CLOCK-GATE CLONES
# The tree builder clones the input clock gate and places the clone at the
# centre of its share of the slot registers: in the flow at commit eff05e8
# in a west channel at (40.7, 156.1) um, 170 um from the source of its
# enable in the spine, where it missed setup by 3.4 ps at sign-off (-109.6
# ps at commit 2a7f6ac) behind 133 ps of slew at the pin, while the original
# gate in the spine passed. Each clone moves to the column of its enable's
# driver at the height of its own subtree's root, which shortens the enable
# by the width of the west channel and engine and leaves the gated clock's
# root wire short.
proc place_gate_clones {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clone_* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [[$inst findITerm ENA] getNet]
    set output [[$inst findITerm GCLK] getNet]
    if {$enable eq "NULL" || $output eq "NULL"} {
      error "clock gate clone [$inst getName] has no enable or output net"
    }
    lassign [net_driver_location $enable] driver_x driver_y
    set sum_y 0
    set count 0
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      incr sum_y [box_y [[$iterm getInst] getBBox]]
      incr count
    }
    if {$count == 0} {
      error "clock gate clone [$inst getName] drives nothing"
    }
    set box [$inst getBBox]
    set old_x [box_x $box]
    set old_y [box_y $box]
    set y [expr {$sum_y / $count}]
    $inst setLocation [expr {$driver_x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    puts [format "clock gate clone %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] \
      [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$driver_x / 1000.0}] [expr {$y / 1000.0}]]
    incr moved
  }
  puts "clock gate clones moved: $moved"
}

proc clock_plan_before {} {
  global engine_clock_master engine_clock_pins
  set block [ord::get_db_block]
  set engine_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $engine_clock_master} {
      continue
    }
    foreach pin {clk} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[$inst getName]/$pin has no clock net"
      }
      lappend engine_clock_pins [list $iterm $net $pin]
      $iterm disconnect
    }
  }
  puts "engine clock pins taken off the tree: [llength $engine_clock_pins]"
}

proc box_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc box_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ARRIVAL AT ONE CORNER
# The rising clock's late arrival at a pin in the named corner. Hold is
# decided at the fast corner, where wire-heavy paths run relatively later
# than at the slow one, so the plan measures there.
proc corner_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> path_corner] || $path_corner ne $corner} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $paths finish
  return $arrival
}

proc pin_arrival {iterm} {
  global plan_corner
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [corner_arrival [get_pins $name] $plan_corner]
}

# MEAN REGISTER ARRIVAL
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set arrival [corner_arrival $pin $::plan_corner]
    if {$arrival eq ""} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no register of $clock has a clock arrival"
  }
  return [list [expr {$total / $count}] $count]
}

# ENGINE CHAINS
# The engine pins hang on chains of buffers of their own: a shared head from
# the clock port along the middle channel to the spine, then a chain for
# each engine up or down the spine's centre and across to its pin. A chain
# of buffers tracks the register tree across corners, where a long wire from
# a late tap did not, and its number of stages sets the latency. The path
# keeps off the engines, where a straight line would leave the buffers to be
# legalized far away.
set engine_head_stages 2

proc spine_centre {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  return [expr {([$core xMin] + [$core xMax]) / 2}]
}

# Points at equal steps along a path of corners.
proc path_points {corners count} {
  set total 0
  set segments {}
  for {set i 0} {$i + 3 < [llength $corners]} {incr i 2} {
    lassign [lrange $corners $i [expr {$i + 3}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend segments [list $x0 $y0 $x1 $y1 $length]
    set total [expr {$total + $length}]
  }
  set points {}
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {($k + 0.5) * $total / $count}]
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1 length
      if {$along <= $length || $segment eq [lindex $segments end]} {
        set fraction [expr {$length > 0 ? double($along) / $length : 0.0}]
        lappend points [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
        break
      }
      set along [expr {$along - $length}]
    }
  }
  return $points
}

proc build_chain {name source points} {
  global engine_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $engine_buffer]
  set buffers {}
  set net $source
  set stage 0
  foreach {x y} $points {
    set buffer [odb::dbInst_create $block $master clkbuf_${name}_$stage]
    set output [odb::dbNet_create $block clknet_${name}_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set net $output
    incr stage
  }
  return [list $net $buffers]
}

proc build_engine_head {} {
  global engine_head_stages
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set box [$port getBBox]
  set corners [list [box_x $box] [box_y $box] [spine_centre] [box_y $box]]
  lassign [build_chain engine_head [$port getNet] [path_points $corners $engine_head_stages]] net buffers
  return $net
}

# Each chain ends in one more buffer beside the engine's clock pin, 2 um
# from it towards the spine. The stages spread along the path left 45 to
# 130 um of wire ahead of the north and south engines' pins (flow at commit
# eff05e8: 134 ps of slew at engine e0's pin at the slow corner), where the
# engine's views assume a sharp edge; the pin buffer keeps that wire on a
# buffer's input instead.
proc build_engine_chain {iterm index stages} {
  global engine_head_net
  set head [net_driver_location $engine_head_net]
  set end [$iterm getBBox]
  set corners [list {*}$head [spine_centre] [box_y $end] [box_x $end] [box_y $end]]
  set step [ord::microns_to_dbu 2.0]
  set pin_x [expr {[box_x $end] + ([box_x $end] < [spine_centre] ? $step : -$step)}]
  set points [concat [path_points $corners $stages] [list $pin_x [box_y $end]]]
  lassign [build_chain engine_$index $engine_head_net $points] net buffers
  $iterm connect $net
  return $buffers
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [box_x $box] [box_y $box]]
    }
  }
  error "[$net getName] has no driver"
}

proc remove_engine_chain {iterm buffers} {
  $iterm disconnect
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# CLOCK LEAVES
# The tree builder hangs small groups of sinks straight on an upper-level
# buffer up to 130 um away, and some of its leaf nets span 150 um, which
# broke the clock slew limit on tck. Each such net is split: its sinks are
# grouped within the leaf diameter, the driver moves to the largest group,
# and every other group gets a copy of the driver on the same input net.
# clk and ring_clk have such nets too (flow at commit eff05e8): the input
# clock gate's leaf buffers stood in the spine with slot registers up to
# 94 um away on one net (227 ps of clock slew at the typical corner, 119
# pins), registers near the spine on the same nets arrived up to 73 ps
# ahead of the port registers' mean, and one ring_clk leaf spanned 132 um.
proc repair_clock_leaves {clocks diameter reach} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock $clocks {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      # The engines' clock pins are off their nets until their chains exist.
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      dict set nets [$net getName] $net
    }
  }
  set split 0
  set moved 0
  set copies {}
  dict for {name net} $nets {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    # A net into an engine's pin is left to the tree builder: the engine's
    # centre says nothing of where its pin is.
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] == 0
        || [llength [lsearch -all -inline -exact [lmap sink $sinks {[[[lindex $sink 0] getInst] getMaster] isBlock}] 1]] > 0} {
      continue
    }
    set limit [ord::microns_to_dbu $diameter]
    set groups {}
    set left [lsort -integer -index 2 $sinks]
    while {[llength $left] > 0} {
      lassign [lindex $left 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach sink $left {
        lassign $sink iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $limit} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      lappend groups $group
      set left $rest
    }
    set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
    set centres {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    set driver_box [$driver getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    lassign [lindex $centres 0] x y
    set far [expr {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu $reach]}]
    if {[llength $groups] == 1 && !$far} {
      continue
    }
    if {$far} {
      $driver setLocation [expr {$x - [$driver_box getDX] / 2}] [expr {$y - [$driver_box getDY] / 2}]
      incr moved
    }
    set input [[$driver findITerm A] getNet]
    set index 0
    foreach group [lrange $groups 1 end] centre [lrange $centres 1 end] {
      incr index
      set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_${name}_leaf_$index]
      set output [odb::dbNet_create $block ${name}_leaf_$index]
      $output setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $output
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $output
      }
      lassign $centre x y
      $copy setLocation [expr {$x - [$driver_box getDX] / 2}] [expr {$y - [$driver_box getDY] / 2}]
      $copy setPlacementStatus PLACED
      lappend copies $copy
      incr split
    }
  }
  puts "clock leaves: $moved drivers moved to their sinks, $split copies added"
  repeat_far_copies $copies
}

# REGISTERS ON TRUNK NETS
# The tree builder left one register, g_drain_half[1].u_merge.main_data[97],
# on a level-1 net of its gated branch beside the six leaf buffers that the
# net drives: sign-off read 63.7 ps of clock slew at its pin at the typical
# corner, against 60 ps, and 26.5 ps at the next register (clean run of
# e03261f). It was the only register on such a net. A register on a net
# that also drives the tree's buffers moves to the output net of the
# nearest of them, preferring a leaf buffer, whose net drives no buffer;
# that also puts it on its siblings' level. Clock gates and the engines'
# pins stay where the plan hangs them.
proc lower_trunk_registers {clocks} {
  set moved 0
  foreach clock $clocks {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set best ""
      set best_rank ""
      foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[$other isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set leaf 1
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {![$load isOutputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
            set leaf 0
          }
        }
        set other_box [$inst getBBox]
        set rank [list [expr {1 - $leaf}] \
          [expr {abs([box_x $other_box] - [box_x $box]) + abs([box_y $other_box] - [box_y $box])}]]
        if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0]
            || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
          set best $inst
          set best_rank $rank
        }
      }
      if {$best eq ""} {
        continue
      }
      set from [[$iterm getNet] getName]
      set to [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $to
      puts [format "trunk register %s: from %s to %s, %.1f um away" [get_full_name $pin] \
        $from [$to getName] [ord::dbu_to_microns [lindex $best_rank 1]]]
      incr moved
    }
  }
  puts "trunk registers: $moved moved onto leaf nets"
}

# FAR COPIES
# A copy hangs on its driver's input net, which then reaches the copy's
# group. The TAP status clock's level-2 net carried 14 leaf buffers and
# copies, one of them 199 um from the net's buffer, and sign-off read
# 348 ps of slew at that copy's input against 320 ps (flow at commit
# 0cd6206); copies up to 126 um away on such nets, and clk's copies up to
# 189 um away on nets of 5 sinks, passed. A copy further than copy_reach
# from the buffer of an input net with more than copy_sinks sinks gets a
# repeater halfway, which drives it alone.
set copy_reach 150.0
set copy_sinks 8

proc repeat_far_copies {copies} {
  global copy_reach copy_sinks
  set block [ord::get_db_block]
  set count 0
  foreach copy $copies {
    set name [$copy getName]
    set input [$copy findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$driver eq "" || $sinks <= $copy_sinks} {
      continue
    }
    set from [$driver getBBox]
    set to [$copy getBBox]
    set x0 [expr {([$from xMin] + [$from xMax]) / 2}]
    set y0 [expr {([$from yMin] + [$from yMax]) / 2}]
    set x1 [expr {([$to xMin] + [$to xMax]) / 2}]
    set y1 [expr {([$to yMin] + [$to yMax]) / 2}]
    set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$distance <= $copy_reach} {
      continue
    }
    set repeater [odb::dbInst_create $block [$copy getMaster] ${name}_rep]
    set output [odb::dbNet_create $block ${name}_rep_net]
    $output setSigType CLOCK
    $input disconnect
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $input connect $output
    $repeater setLocation [expr {($x0 + $x1 - [$to getDX]) / 2}] [expr {($y0 + $y1 - [$to getDY]) / 2}]
    $repeater setPlacementStatus PLACED
    puts [format "clock copy %s: %.1f um from %s, which drives %d sinks: repeater %s_rep halfway" \
      $name $distance [$driver getName] $sinks $name]
    incr count
  }
  puts "clock copies: $count repeaters"
}

# PORT REGISTERS
# Port budgets count from the mean arrival of the port registers, and each
# must stand within 5% of the period of it. The input queues' slot registers
# hung on short branches and arrived 74.5 ps ahead of the mean at the slow
# corner (clean rebuild, commit eb286cd). Each leaf net with such registers
# gives them a buffer of their own, round by round.
proc port_register_pins {clock} {
  set pins {}
  foreach port [all_inputs] {
    if {[llength [get_clocks -quiet [get_full_name $port]]] > 0} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell ref_name] eq "dve_engine"} {
        continue
      }
      foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $pin direction] ne "input"
          || [get_property [get_cells -of_objects $pin] ref_name] eq "dve_engine"} {
        continue
      }
      dict set pins [get_full_name $pin] $pin
    }
  }
  set result {}
  set clock_name [get_full_name [get_clocks $clock]]
  foreach clock_pin [dict values $pins] {
    set clocks [get_property $clock_pin clocks]
    if {[lsearch -exact [lmap c $clocks {get_full_name $c}] $clock_name] >= 0} {
      lappend result $clock_pin
    }
  }
  return $result
}

proc balance_port_registers {clock corner limit} {
  set block [ord::get_db_block]
  set pins [port_register_pins $clock]
  foreach round {1 2 3} {
    set total 0.0
    set arrivals {}
    foreach pin $pins {
      set arrival [corner_arrival $pin $corner]
      if {$arrival eq ""} {
        continue
      }
      lappend arrivals [list $pin $arrival]
      set total [expr {$total + $arrival}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    set early [dict create]
    foreach entry $arrivals {
      lassign $entry pin arrival
      if {$arrival < $mean - $limit} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "port register clock pin [get_full_name $pin] has no net"
        }
        dict lappend early [[$iterm getNet] getName] $iterm
      }
    }
    set times [lsort -real [lmap entry $arrivals {lindex $entry 1}]]
    puts [format "port registers of %s, round %d: %d from %.1f to %.1f ps, mean %.1f ps, %d early on %d leaf nets" \
      $clock $round [llength $arrivals] [lindex $times 0] [lindex $times end] $mean \
      [llength [concat {*}[dict values $early]]] [dict size $early]]
    if {[dict size $early] == 0} {
      break
    }
    dict for {name iterms} $early {
      set net [$block findNet $name]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        puts "port registers: $name has no buffer driver, left"
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr sum_x [box_x $box]
        incr sum_y [box_y $box]
      }
      set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_${name}_late_$round]
      set output [odb::dbNet_create $block ${name}_late_$round]
      $output setSigType CLOCK
      [$copy findITerm A] connect $net
      [$copy findITerm Y] connect $output
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      $copy setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
      $copy setPlacementStatus PLACED
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# PORT INTO CLOCK-GATE ENABLES
# shd_ready reaches five of the drain's clock-gate enables and ten of its
# registers through shared gates. Hold repair put its delay on the port,
# ahead of the split, where the enables could not afford it at the slow
# corner: -88.6 ps at sign-off behind 174 ps of delay (clean rebuild, commit
# eb286cd). The registers, clocked after the port's reference, take their
# delay at their own D pins first, so repair finds nothing to mend on the
# shared nets. A pin with too little setup slack for another stage is left
# to repair.
set guard_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
set guard_count 0

proc guard_enable_ports {ports margin} {
  global guard_cells guard_count
  set added 0
  foreach port $ports {
    foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
      if {[get_property $pin lib_pin_name] ne "D"} {
        continue
      }
      set name [get_full_name $pin]
      for {set stage 0} {$stage < 8} {incr stage} {
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold >= $margin} {
          break
        }
        set need [expr {$margin - $hold}]
        set cell [lindex $guard_cells [expr {$need > 40 ? 2 : ($need > 20 ? 1 : 0)}]]
        if {$setup < 150} {
          puts [format "guard %s: hold %.1f ps, setup %.1f ps, left to repair" $name $hold $setup]
          break
        }
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
          -buffer_name guard_$guard_count -net_name guard_net_$guard_count
        incr guard_count
        incr added
      }
      puts [format "guard %s: hold %.1f ps, setup %.1f ps" $name \
        [get_property $pin slack_min] [get_property $pin slack_max]]
    }
  }
  puts "port guards: $added delay cells"
}

proc plan_hold_guard {} {
  guard_enable_ports {shd_ready} 35
}

proc clock_plan_after {} {
  global engine_clock_pins engine_clock_lead out_dir
  place_gate_clones
  repair_clock_leaves {tck clk ring_clk} 20 30
  lower_trunk_registers {tck clk ring_clk}
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  lassign [mean_register_arrival clk] mean count
  set target [expr {$mean - $engine_clock_lead}]
  puts [format "clk: mean register arrival %.1f ps over %d registers, engine pin target %.1f ps" \
    $mean $count $target]

  # ROUNDS
  # A first chain of six stages gives each engine its delay a stage; the
  # chain is then rebuilt with the number of stages that meets the target.
  set ::engine_head_net [build_engine_head]
  set chains {}
  set index 0
  foreach entry $engine_clock_pins {
    lassign $entry iterm root pin
    dict set chains $index [list $iterm 6 [build_engine_chain $iterm $index 6]]
    incr index
  }
  foreach round {1 2 3} {
    detailed_placement
    estimate_parasitics -placement
    set head_arrival [pin_arrival [lindex [$::engine_head_net getITerms] 0]]
    set rebuilt 0
    dict for {index chain} $chains {
      lassign $chain iterm stages buffers
      set arrival [pin_arrival $iterm]
      set stage_delay [expr {($arrival - $head_arrival) / $stages}]
      set wanted [expr {max(1, round(($target - $head_arrival) / $stage_delay))}]
      puts [format "round %d: %s/clk %.1f ps (%+.1f) over %d stages" $round \
        [[$iterm getInst] getName] $arrival [expr {$arrival - $target}] $stages]
      if {$wanted != $stages && abs($arrival - $target) > 0.5 * $stage_delay} {
        remove_engine_chain $iterm $buffers
        dict set chains $index [list $iterm $wanted [build_engine_chain $iterm ${index}_$round $wanted]]
        incr rebuilt
      }
    }
    if {$rebuilt == 0} {
      break
    }
  }
  detailed_placement
  estimate_parasitics -placement
  # The limit leaves 26 ps of the 56.1 ps at sign-off for the difference
  # between these estimated wires and the routed ones.
  balance_port_registers clk slow 30
  puts [format "clk: mean register arrival %.1f ps" [lindex [mean_register_arrival clk] 0]]
  write_db $out_dir/4_cts_tree.odb

  # DELAY CELLS FOR HOLD
  # The spine's chains step between clock-gate branches up to 45 ps apart at
  # the fast corner, and about 3,800 scan inputs of the queues miss hold by
  # up to that. Plain buffers took over 8,000 and ran into repair's ceiling
  # (RSZ-0060), so the top's hold repair may use the kit's delay cells,
  # which the common list bars with the other xp67 cells.
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

  # HOLD BUFFER CEILING
  # Even so, repair stopped at its ceiling of 20% of the instances with
  # 78 ps of hold TNS left, so the top's hold passes may add up to 40%.
  #
  # HOLD PASSES
  # The drain registers behind shd_ready take their delay before each pass.
  rename ::repair_timing ::repair_timing_stock
  proc ::repair_timing {args} {
    if {"-hold" in $args} {
      plan_hold_guard
      lappend args -max_buffer_percent 40
    }
    uplevel 1 [list ::repair_timing_stock {*}$args]
  }
}

# TREE
# Small leaf clusters: with the defaults, leaves of the input register's
# branch spanned the channel and reached 190 ps of slew. Small clusters of
# clock gates too, which keeps the gated branches near the mean.
proc clock_plan_build {} {
  clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 20 \
    -macro_clustering_size 2 \
    -macro_clustering_max_diameter 40 \
    -dont_use_dummy_load \
    -repair_clock_nets
}
