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
proc read_timing_views {corner} {
  global design slow_libs fast_libs typical_libs macro_lib_slow macro_lib_fast out_dir
  set libs [concat [set ${corner}_libs] [list [expr {$corner eq "fast" ? $macro_lib_fast : $macro_lib_slow}]]]
  if {$design ne "dve_engine"} {
    lappend libs [file join [file dirname $out_dir] dve_engine dve_engine_$corner.lib]
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
