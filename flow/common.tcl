set platform_dir $::env(PLATFORM_DIR)
set lib_cache $::env(LIB_CACHE)
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set macro_name fakeregfile_128x64

# LIBRARIES
# The lists name the unzipped copies that make keeps in LIB_CACHE, because ABC
# reads no compressed Liberty.
proc vt_libs {corner vts} {
  global lib_cache
  set corner_tag [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt $vts {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend files $lib_cache/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${release}.lib
    }
  }
  return $files
}

set vt_list {LVT RVT SLVT}
set slow_libs [vt_libs slow $vt_list]
set fast_libs [vt_libs fast $vt_list]
set typical_libs [vt_libs typical $vt_list]
set macro_lib_slow $::env(MACRO_LIB_SLOW)
set macro_lib_fast $::env(MACRO_LIB_FAST)

# PHYSICAL VIEWS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef $platform_dir/lef/$macro_name.lef
set engine_lef [file join [file dirname $out_dir] dve_engine dve_engine.lef]
set engine_lib_slow [file join [file dirname $out_dir] dve_engine dve_engine_slow.lib]
set engine_lib_fast [file join [file dirname $out_dir] dve_engine dve_engine_fast.lib]

# CELL CHOICE
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN for the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set tie_high_cell TIEHIx1_ASAP7_75t_R
set tie_low_cell TIELOx1_ASAP7_75t_R
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# LEVELS
if {$design eq "dve_engine"} {
  set max_routing_layer M6
  set target_utilization 0.46
} else {
  set max_routing_layer M7
}
set min_routing_layer M2
set threads 4

# TIMING VIEWS
proc corner_libs {corner} {
  global design slow_libs fast_libs typical_libs macro_lib_slow macro_lib_fast out_dir
  set libs [concat [set ${corner}_libs] [list [expr {$corner eq "fast" ? $macro_lib_fast : $macro_lib_slow}]]]
  if {$design ne "dve_engine"} {
    lappend libs [file join [file dirname $out_dir] dve_engine dve_engine_$corner.lib]
  }
  return $libs
}

proc read_timing_views {corner} {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

# Repair after the tree sees setup at the slow corner and hold at the fast
# one in a single session.
proc read_repair_views {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# STAGE SUMMARY
# Setup at the slow corner, hold at the fast one, both in ps.
proc write_summary {stage {extra ""}} {
  global design out_dir
  set time_unit [sta::unit_scale time]
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set setup_wns [expr {[sta::worst_slack_scene $slow max] / $time_unit}]
  set setup_tns [expr {[sta::total_negative_slack_scene_cmd $slow max] / $time_unit}]
  set hold_wns [expr {[sta::worst_slack_scene $fast min] / $time_unit}]
  set hold_tns [expr {[sta::total_negative_slack_scene_cmd $fast min] / $time_unit}]
  set block [ord::get_db_block]
  set core_box [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core_box dx]] * [ord::dbu_to_microns [$core_box dy]]}]
  set cell_area 0.0
  set cell_count 0
  set slvt_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      incr cell_count
      if {[string match *_SL [$master getName]]} {
        incr slvt_count
      }
    }
  }
  set summary [format "design %s stage %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f utilization %.1f%% cells %d slvt_share %.1f%%%s" \
    $design $stage $setup_wns $setup_tns $hold_wns $hold_tns \
    [expr {100.0 * $cell_area / $core_area}] $cell_count [expr {100.0 * $slvt_count / $cell_count}] $extra]
  puts $summary
  set summary_file [open $out_dir/${stage}_summary.txt w]
  puts $summary_file $summary
  close $summary_file
}
