source [file join [file dirname [info script]] common.tcl]

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {$design eq "dve_engine"} {
  read_lef $macro_lef
} else {
  read_lef $engine_lef
}
read_timing_views slow
read_verilog $out_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# CELL AREA
# Scan replaces every DFFHQN by SDFH after this step, so the outline is sized
# for the scan flops.
set cell_area 0.0
set block_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flop_count
  }
}
set scan_area [expr {$flop_count * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]
puts [format "cell area %.1f um2, scan allowance %.1f um2 (%d flops), macro area %.1f um2" \
  $cell_area $scan_area $flop_count $block_area]

# GRIDS
# Outline corners sit on the site width, the row height and the M5 track pitch.
set row_height 0.270
set x_grid 0.432
set y_grid 2.160
set macro_y_grid 0.048
set core_margin 1.080

if {$design eq "dve_engine"} {

  # ENGINE OUTLINE
  # Four macros and their gaps set the height. The width gives the target
  # utilization over the core, macros included, once routed. The tree, hold
  # and repair buffers grew the cells 1.27 times from synthesis and scan to
  # routing in the clean rebuild (commit eb286cd). At that factor the width
  # snaps to 88.560 um and the die to 12,434 um2, over its 12,400 um2 goal,
  # so the outline takes 1.24: 87.696 um, where the rebuild's routed cells
  # read 46.5%.
  set routed_growth 1.24
  set macro [[ord::get_db] findMaster $macro_name]
  set macro_width [ord::dbu_to_microns [$macro getWidth]]
  set macro_height [ord::dbu_to_microns [$macro getHeight]]
  set die_height 140.400
  set core_height [expr {$die_height - 2 * $core_margin}]
  set routed_area [expr {$routed_growth * ($cell_area + $scan_area) + $block_area}]
  set core_width [expr {$routed_area / $target_utilization / $core_height}]
  set die_width [snap_up [expr {$core_width + 2 * $core_margin}] $x_grid]
  set core_width [expr {$die_width - 2 * $core_margin}]
  set utilization [expr {($cell_area + $scan_area + $block_area) / ($core_width * $core_height)}]
  puts [format "engine outline %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%% placed, %.1f%% routed expected" \
    $die_width $die_height $core_width $core_height [expr {100 * $utilization}] \
    [expr {100 * $routed_area / ($core_width * $core_height)}]]

  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  source $platform_dir/openRoad/make_tracks.tcl

  # MACROS
  # Bank 0 stands against the west edge, mirrored so that its pins face east.
  # Bank 1 stands one lane channel further in, unmirrored, so that its pins
  # face bank 0 across the channel.
  set lane_channel 28.080
  set bank_x [list $core_margin [snap_up [expr {$core_margin + $macro_width + $lane_channel}] $x_grid]]
  set bank_orientation {MY R0}
  set macro_gap [expr {($core_height - 4 * $macro_height) / 3.0}]
  set macros [lsort -dictionary [get_cells -filter "ref_name == $macro_name" *]]
  if {[llength $macros] != 8} {
    error "expected 8 $macro_name macros, found [llength $macros]"
  }
  foreach macro_cell $macros {
    set name [get_full_name $macro_cell]
    if {![regexp {u_bank(\d).*u_word(\d)} $name -> bank word]} {
      error "macro $name is not in a bank"
    }
    set x [lindex $bank_x $bank]
    set y [snap_up [expr {$core_margin + $word * ($macro_height + $macro_gap)}] $macro_y_grid]
    set y [expr {min($y, [snap_down [expr {$die_height - $core_margin - $macro_height}] $macro_y_grid])}]
    place_macro -macro_name $name -location [list $x $y] -orientation [lindex $bank_orientation $bank] -exact
    puts [format "macro %s bank %d word %d at %.3f %.3f %s" $name $bank $word $x $y [lindex $bank_orientation $bank]]
  }
  set strip_x0 [expr {[lindex $bank_x 1] + $macro_width}]

  # L2 BUS PINS
  # Each bit enters on the north edge and leaves on the south edge at the same
  # x, on M5, in the strip between bank 1 and the spine edge, so that the bus
  # runs straight down the column of engines.
  set strip_width [expr {$die_width - $core_margin - $strip_x0}]
  set bus_pitch 0.096
  if {273 * $bus_pitch > $strip_width - 4.0} {
    set bus_pitch 0.048
  }
  set bus_x0 [expr {$strip_x0 + ($strip_width - 273 * $bus_pitch) / 2.0}]
  set bus_x0 [expr {[snap_down [expr {$bus_x0 - 0.012}] 0.048] + 0.012}]
  for {set bit -1} {$bit < 272} {incr bit} {
    set x [expr {$bus_x0 + ($bit + 1) * $bus_pitch}]
    if {$bit < 0} {
      set in_pin l2_in_valid
      set out_pin l2_out_valid
    } else {
      set in_pin "l2_in_data\[$bit\]"
      set out_pin "l2_out_data\[$bit\]"
    }
    place_pin -pin_name $in_pin -layer M5 -location [list $x $die_height] -pin_size {0.024 0.240} -force_to_die_boundary
    place_pin -pin_name $out_pin -layer M5 -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
  }

  # SPINE EDGE PINS
  # Quads enter in the upper half and drained samples leave in the lower half.
  # The ring, BIST, clock, reset and scan pins sit between them.
  set quad_pins [get_ports {quad_*}]
  set drain_pins [get_ports {drain_*}]
  set control_pins [get_ports {ring_* bist_* clk rst_n test_mode scan_*}]
  set_io_pin_constraint -pin_names $quad_pins \
    -region right:[expr {0.56 * $die_height}]-[expr {0.96 * $die_height}]
  set_io_pin_constraint -pin_names $control_pins \
    -region right:[expr {0.44 * $die_height}]-[expr {0.56 * $die_height}]
  set_io_pin_constraint -pin_names $drain_pins \
    -region right:[expr {0.04 * $die_height}]-[expr {0.44 * $die_height}]
  place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 0.192

  # KEEP-OUTS
  # Rows stop short of each macro, and a placement blockage holds the same
  # halo, wider on the pin edge for the buffers that macro hold repair adds.
  set halo 1.080
  set pin_halo 2.160
  foreach macro_cell $macros {
    set inst [$block findInst [get_full_name $macro_cell]]
    set box [$inst getBBox]
    set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
    set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
    if {[$inst getOrient] eq "MY"} {
      set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $pin_halo}]
    } else {
      set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $pin_halo}]
    }
    set y0 [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
    set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
    create_blockage -region [list $x0 $y0 $x1 $y1]
  }
  cut_rows -halo_width_x $pin_halo -halo_width_y $halo

} else {

  # TOP OUTLINE
  # Two columns of four engines stand about the spine, with channels between
  # engines. The spine width gives the top's own cells the target utilization
  # over the spine and channels.
  set engine [[ord::get_db] findMaster dve_engine]
  set engine_width [ord::dbu_to_microns [$engine getWidth]]
  set engine_height [ord::dbu_to_microns [$engine getHeight]]
  set channel 11.880
  set spine_utilization 0.50
  set column_height [expr {4 * $engine_height + 3 * $channel}]

  # L2 STRIPS
  # The north engines' L2 inputs and the south engines' outputs face the die
  # edge. A strip of rows there holds their port buffers and the hold buffers
  # of the inputs, which reach the engines straight from the ports. Each
  # strip is tall enough to take one of the M8 straps (10.8 um pitch), its
  # rails' only way up.
  set l2_strip 7.560
  set die_height [snap_up [expr {$column_height + 2 * $core_margin + 2 * $l2_strip}] $y_grid]
  set l2_strip [expr {($die_height - 2 * $core_margin - $column_height) / 2.0}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  set channel_area [expr {2 * 3 * $channel * $engine_width}]
  set spine_width [expr {(($cell_area + $scan_area) / $spine_utilization - $channel_area) / $core_height}]

  # The spine also carries every vertical net of the top, about 650 of them
  # on M5 and M7, which needs 30 um whatever the area gives.
  set spine_min_width 30.0
  set spine_width [expr {max($spine_width, $spine_min_width)}]
  set die_width [snap_up [expr {2 * $engine_width + $spine_width + 2 * $core_margin}] $x_grid]
  set spine_width [expr {$die_width - 2 * $engine_width - 2 * $core_margin}]
  set free_area [expr {($die_width - 2 * $core_margin) * $core_height - $block_area}]
  set utilization [expr {($cell_area + $scan_area) / $free_area}]
  puts [format "top outline %.3f x %.3f um, spine %.3f um, utilization of free area %.1f%%" \
    $die_width $die_height $spine_width [expr {100 * $utilization}]]

  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  source $platform_dir/openRoad/make_tracks.tcl

  # ENGINES
  # Row 0 is the north row, where the L2 buses enter. The west engines stand
  # on x_grid, so that their L2 pins (on the engine's own M5 tracks) meet the
  # top's M5 tracks; at the core's edge they stood half a track off, and the
  # router found no access point for one of them (DRT-0073). The mirrored
  # east engines meet the tracks at the core's edge.
  # The engines' side pins are on M4 (0.048 um pitch) and M6 (0.064 um), so
  # their rows stand on 0.192 um, the smallest step that keeps both on the
  # top's tracks; on 0.048 um alone, rows 2 and 3 had their M6 pins between
  # tracks and the detailed route stopped (DRT-0255). Rounding to the nearest
  # step keeps the channels at 11.856 um.
  set engine_y_grid 0.192
  set west_x [snap_up $core_margin $x_grid]
  set east_x [expr {$die_width - $core_margin - $engine_width}]
  foreach side {w e} x [list $west_x $east_x] orientation {R0 MY} {
    for {set row 0} {$row < 4} {incr row} {
      set y [expr {$die_height - $core_margin - $l2_strip - ($row + 1) * $engine_height - $row * $channel}]
      set y [expr {round($y / $engine_y_grid) * $engine_y_grid}]
      place_macro -macro_name u_engine_$side$row -location [list $x $y] -orientation $orientation -exact
    }
  }

  # L2 BUS PINS
  # Top pins sit above the north engine's bus pins and below the south
  # engine's, on M5.
  foreach side {w e} {
    set north [$block findInst u_engine_${side}0]
    set south [$block findInst u_engine_${side}3]
    foreach {engine_pin top_pin inst y} [list \
        l2_in l2${side}_in $north $die_height \
        l2_out l2${side}_out $south 0] {
      foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![string match ${engine_pin}_* $pin_name]} {
          continue
        }
        set box [$iterm getBBox]
        set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
        set port_name [string map [list $engine_pin $top_pin] $pin_name]
        place_pin -pin_name $port_name -layer M5 -location [list $x $y] -pin_size {0.024 0.240} -force_to_die_boundary
      }
    }
  }

  # WEST AND EAST PINS
  # Rasterizer slot data enter through the upper and lower west channels,
  # TAP, scan and clocks through the middle one. Shader launch leaves through
  # the middle east channel. The scan ports of the north and south engines'
  # chains join the slots in the upper and lower channels: from the middle
  # one, scan_out of engines e3 and w0 missed its budget by up to 79 ps
  # after the tree, most of it wire.
  # rast_valid and rast_ready enter through the middle channel: their logic
  # and the input clock gates stand in the spine at its middle height, about
  # y 337 um, and from the upper channel rast_valid missed the gates' enable
  # by 44.2 ps behind 218 um of wire (sign-off, flow at commit f050f47).
  # The ring's data ports enter through the upper channel: the ring goes in
  # at w0 and out of e0, both in the north row, and from the middle channel
  # their wires ran 150 um to their logic: the ring's input gates and
  # output buffers gave most of the 39 slew misses of that run. ring_rst_n,
  # which reaches all eight engines, stays in the middle.
  proc channel_range {row_above} {
    global die_height core_margin engine_height channel l2_strip
    set top [expr {$die_height - $core_margin - $l2_strip - ($row_above + 1) * $engine_height - $row_above * $channel}]
    return "[expr {$top - $channel + 0.5}]-[expr {$top - 0.5}]"
  }
  set slot0_pins {}
  set slot1_pins {}
  for {set bit 0} {$bit < 176} {incr bit} {
    lappend slot0_pins "rast_data\[$bit\]"
    lappend slot1_pins "rast_data\[[expr {$bit + 176}]\]"
  }
  set moved_scan_pins {}
  foreach row {0 3} pins {slot0_pins slot1_pins} {
    foreach side {w e} {
      foreach iterm [[$block findInst u_engine_$side$row] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} {
          continue
        }
        foreach bterm [$net getBTerms] {
          lappend $pins [$bterm getName]
          lappend moved_scan_pins [$bterm getName]
        }
      }
    }
  }
  set middle_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match scan_* $name] && [lsearch -exact $moved_scan_pins $name] < 0} {
      lappend middle_pins $name
    }
  }
  puts "scan ports in the upper and lower channels: [llength $moved_scan_pins], middle: [llength $middle_pins]"
  set ring_pins [get_ports {ring_in_* ring_out_*}]
  set_io_pin_constraint -pin_names [concat [get_ports $slot0_pins] $ring_pins] -region left:[channel_range 0]
  set_io_pin_constraint -pin_names [get_ports $slot1_pins] -region left:[channel_range 2]
  set_io_pin_constraint -pin_names [concat [get_ports {rast_valid rast_ready ring_rst_n trst_n tap_* test_mode rst_n}] [get_ports $middle_pins]] \
    -region left:[channel_range 1]
  set_io_pin_constraint -pin_names [get_ports {shd_*}] -region right:[channel_range 1]

  # CLOCK PORTS
  # The clock nets route with double spacing, which broke the spacing rule
  # against pins at the minimum distance beside clk, ring_clk and tck (five
  # violations on M4 and M6 left by the top's detailed route). Each clock
  # port is placed on its own with 0.6 um clear on either side.
  lassign [split [channel_range 1] -] middle_low middle_high
  set clock_exclusions {}
  foreach port {clk ring_clk tck} offset {2.0 4.0 6.0} {
    set y [expr {round(($middle_low + $offset) / 0.048) * 0.048}]
    place_pin -pin_name $port -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
    lappend clock_exclusions -exclude left:[expr {$y - 0.6}]-[expr {$y + 0.6}]
  }
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.048 {*}$clock_exclusions

  # KEEP-OUTS
  set halo 1.080
  foreach side {w e} {
    for {set row 0} {$row < 4} {incr row} {
      set box [[$block findInst u_engine_$side$row] getBBox]
      create_blockage -region [list \
        [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
    }
  }
  cut_rows -halo_width_x $halo -halo_width_y $halo
}

# MACRO LEGALITY
# Every block lies inside the core, on the macro grid, apart from the others.
set placed_blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  set origin_y [ord::dbu_to_microns [lindex [$inst getOrigin] 1]]
  if {abs($origin_y / $macro_y_grid - round($origin_y / $macro_y_grid)) > 1e-6} {
    error "macro [$inst getName] is off the track grid at y $origin_y"
  }
  # A block's pins must have a track of their own layer through their
  # centre, across the pin for a vertical layer and along it for a
  # horizontal one.
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set mpins [$mterm getMPins]
    if {[llength $mpins] == 0 || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "layer [$layer getName] has no tracks"
    }
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set patterns [$grid getNumGridPatternsY]
      set getter getGridPatternY
    } else {
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set patterns [$grid getNumGridPatternsX]
      set getter getGridPatternX
    }
    set on_track 0
    for {set index 0} {$index < $patterns} {incr index} {
      lassign [$grid $getter $index] origin count step
      if {$centre >= $origin && ($centre - $origin) % $step == 0 && ($centre - $origin) / $step < $count} {
        set on_track 1
      }
    }
    if {!$on_track} {
      error "pin [$inst getName]/[$mterm getName] on [$layer getName] has no track through its centre"
    }
  }
  foreach other $placed_blocks {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  $inst setPlacementStatus FIRM
  lappend placed_blocks $inst
}

write_db $out_dir/2_1_floorplan.odb
