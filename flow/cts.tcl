source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_ODB)
read_repair_views
set_thread_count $threads
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The platform's clock wire estimate is 51 ohm/um; the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins leave the clock nets for the build
# and join the register tree after it.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name $source]]
    if {$net ne "NULL"} {
      lappend clock_nets $net
    }
  }
}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_name} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $clock_nets $net] >= 0} {
      lappend sram_clock_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "sram clock pins taken off the tree: [llength $sram_clock_pins]"

# CLOCK PLAN
# A level may bring a clock plan of its own (CLOCK_PLAN), which can redefine
# these three steps: before the tree build, the build, and after it.
proc clock_plan_before {} {}
proc clock_plan_build {} {
  clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets
}
proc clock_plan_after {} {}
if {[info exists ::env(CLOCK_PLAN)] && $::env(CLOCK_PLAN) ne ""} {
  source $::env(CLOCK_PLAN)
}

# CLOCK TREE
clock_plan_before
clock_plan_build

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pins (25 fF each), fed
# from the top of the register tree. That puts it about 50 ps ahead of the
# gated registers that write it, so its 50 ps of input hold needs few
# buffers, while the short write paths keep ample setup slack.
proc tree_top {root} {
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[string match clkbuf_0_* [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $root
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_nets {}
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  set inst [$iterm getInst]
  if {[dict exists $sram_nets [$inst getName]]} {
    $iterm connect [dict get $sram_nets [$inst getName]]
    continue
  }
  set index [dict size $sram_nets]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [tree_top $root]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  dict set sram_nets [$inst getName] $net

  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set macro_box [$inst getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - [ord::microns_to_dbu 3.0]}]
  } else {
    set x [expr {[$macro_box xMax] + [ord::microns_to_dbu 3.0]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "[$inst getName] clocked from [[tree_top $root] getName] through clkbuf_sram_$index"
}

clock_plan_after

# BUDGETS AFTER THE TREE
# The SDC puts port delays against the mean register arrival once the tree
# exists, so it is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1

# REPAIR
# The functional constraints hold scan_en at 0, under which repair skips
# the enable tree, so it is freed for the design repair. A net of 100 loads
# in a tight cluster met its slew on the estimate and missed it by 56 ps
# once routed and extracted, so nets are split at 64 loads.
unset_case_analysis [get_ports scan_en]
set_max_fanout 64 [current_design]
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap

# HOLD
# Every hold path gets 10 ps of margin, and the functional ones 20: the
# routing's own loss and the 4 to 6 ps that flat timing of the chip reads
# worse than the block alone. The 4,000 scan inputs keep the smaller one,
# since 25 ps on them took over 4,000 buffers and stopped at RSZ-0060.
source [file join [file dirname [info script]] hold.tcl]
repair_hold_by_class 10 20

# REPAIRED DATABASE
# Detailed placement and mirroring run in a session of their own
# (flow/cts_place.tcl), which reads this database afresh: run in this
# session after the tree and the repairs, they flipped one to three cells
# differently from one run to the next on byte-identical inputs, while from
# a database read afresh they repeat exactly (runs/repeat.rst).
write_db $out_dir/4_cts_repaired.odb
