source [file join [file dirname [info script]] common.tcl]

read_db $out_dir/2_1_floorplan.odb
set block [ord::get_db_block]

# TAP CELLS
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 1.080 \
  -halo_width_y 1.080

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design eq "dve_engine"} {

  # ENGINE GRID
  # Rails on M1 and M2, M5 and M6 straps, and the supplies brought out as M6
  # pins for the top's M7 straps. The M5 straps cross the macros' M4 rails.
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # MACRO RAILS
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_name \
    -halo {1.080 1.080 1.080 1.080}
  add_pdn_connect -grid macros -layers {M4 M5}

} else {

  # TOP GRID
  # The spine's rails reach the M8 and M9 mesh through M5 straps.
  # An M8 strap runs along the middle of the north L2 strip, between the
  # north engines and the core's edge; the south strip then takes one too.
  set core [$block getCoreArea]
  set north_edge [ord::dbu_to_microns [[[$block findInst u_engine_w0] getBBox] yMax]]
  set strip_middle [expr {($north_edge + 1.080 + [ord::dbu_to_microns [$core yMax]]) / 2.0}]
  set m8_offset [expr {fmod($strip_middle - 0.800 - [ord::dbu_to_microns [$core yMin]], 10.800)}]
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
  # M8 carries no signal, so its straps come twice as often as M9's. Fed at
  # the bumps, that took VDD from 1.48% to 1.01% and VSS from 1.90% to 1.43%
  # on a redrawn grid (runs/ir-trial.rst); the routed top at commit f050f47
  # read 2.13% of VDD drop at 10.8 um.
  add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.400 -pitch 5.400 -offset [format %.3f [expr {fmod($m8_offset, 5.400)}]]
  add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.400 -pitch 10.800 -offset 2.000
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  # The M5-to-M8 stacks under the 1.6 um M8 straps had M6 landings 1.57 um
  # tall (M6.W.2 allows 640 nm) and V6 cuts 34 nm apart (V6.S.1-2-3 wants
  # 45): sign-off found 513 and 34,960 of them in the top. Six rows of cuts
  # at 0.08 um keep the landing under 0.64 um and the cuts apart.
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
  # Default via arrays between M8 and M9 break the cut spacing rule.
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # ENGINE STRAPS
  # M6 pins of an engine and the M8 straps are parallel, so vertical M7 straps
  # over each engine join them.
  # The rows above each engine begin with a VSS rail 36 nm clear of a 1.08 um
  # halo, where the core grid's vias did not fit: in the north strip, the
  # channels and the south strip that rail reached M5 only in the spine, and
  # sign-off read 9.1% of VSS drop in its row (clean rebuild, commit eb286cd).
  # A 0.9 um halo leaves those vias in place.
  define_pdn_grid -name engines -voltage_domains CORE -macro -cells dve_engine \
    -halo {0.900 0.900 0.900 0.900}
  add_pdn_stripe -grid engines -layer M7 -width 0.544 -spacing 0.256 -pitch 5.400 -offset 1.000
  # Default V6 cuts stand 34 nm apart, against 45 in the deck.
  add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid engines -layers {M7 M8}

  # L2 BUS COLUMNS
  # The engines' L2 pins stand on M5 at a 0.096 um pitch along their north
  # and south edges, in line with the M5 straps, and a strap in front of a
  # pin leaves it no access. The straps keep out of those columns in the
  # channels and strips while the grid is built; the spine's straps serve the
  # rails there.
  set m5 [[ord::get_db_tech] findLayer M5]
  set bus_keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dve_engine"} {
      continue
    }
    set box [$inst getBBox]
    foreach {prefix y0 y1} [list \
        l2_in_ [$box yMax] [expr {[$box yMax] + [ord::microns_to_dbu 12.0]}] \
        l2_out_ [expr {[$box yMin] - [ord::microns_to_dbu 12.0]}] [$box yMin]] {
      set x0 ""
      set x1 ""
      foreach iterm [$inst getITerms] {
        if {![string match $prefix* [[$iterm getMTerm] getName]]} {
          continue
        }
        set pin [$iterm getBBox]
        set x0 [expr {$x0 eq "" ? [$pin xMin] : min($x0, [$pin xMin])}]
        set x1 [expr {$x1 eq "" ? [$pin xMax] : max($x1, [$pin xMax])}]
      }
      if {$x0 eq ""} {
        error "[$inst getName] has no $prefix pins"
      }
      set margin [ord::microns_to_dbu 0.500]
      lappend bus_keepouts [odb::dbObstruction_create $block $m5 \
        [expr {$x0 - $margin}] $y0 [expr {$x1 + $margin}] $y1]
    }
  }
}

pdngen -failed_via_report $out_dir/pdn_failed_vias.rpt
if {$design ne "dve_engine"} {
  # V7 CUTS AT THE ENGINES' GRID EDGE
  # Where an M8 strap crosses the edge of an engine's grid, the core grid's
  # M5-to-M8 stack and the engine grid's M7-to-M8 array both put V7 cuts
  # under the strap, one inside the other: sign-off read 316 markers of V7
  # cut spacing there, at the middle channel's two edges, where the routed
  # top held 24 such stacks (flow at commit 0cd6206, M8 straps at 5.4 um).
  # Of two V7 arrays that overlap, the smaller goes; its stack still lands
  # on the engine's M7 strap, which the larger array joins to M8.
  set m8_pitch [ord::microns_to_dbu 5.400]
  set removed 0
  foreach net_name {VDD VSS} {
    set rows [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M7"} {
          continue
        }
        set row [expr {round(([$sbox yMin] + [$sbox yMax]) / 2.0 / $m8_pitch)}]
        dict lappend rows $row [list $sbox [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
          [expr {double([$sbox xMax] - [$sbox xMin]) * ([$sbox yMax] - [$sbox yMin])}]]
      }
    }
    set doomed [dict create]
    dict for {row vias} $rows {
      set count [llength $vias]
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $vias $i] a ax0 ay0 ax1 ay1 aarea
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
          lassign [lindex $vias $j] b bx0 by0 bx1 by1 barea
          if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            dict set doomed [expr {$aarea < $barea ? $a : $b}] 1
          }
        }
      }
    }
    foreach sbox [dict keys $doomed] {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
  puts "grid: $removed V7 arrays removed inside larger ones"

  # STACKS AT THE ENGINES' STRAP ENDS
  # The same stacks keep their V6 array, whose M7 landing is 54 nm wide.
  # Where the landing lies half on the end of an engine's M7 strap, the
  # merged M7 shape has a step: sign-off read 40 markers of M7.AUX.3 (M7 may
  # not bend) at the middle channel's edges over the east engines, whose
  # straps moved 0.432 um against the core grid's M5 straps when the engine
  # grew (clean run of e03261f). Such a stack goes whole (V5 and V6 arrays
  # and its M6 landing); its M5 strap keeps the stacks under the channel's
  # other M8 straps.
  proc sbox_via {sbox} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
      set via [$sbox getTechVia]
    }
    return $via
  }
  proc sbox_overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
  }
  proc sbox_inside {a b} {
    expr {[$a xMin] >= [$b xMin] && [$a xMax] <= [$b xMax]
          && [$a yMin] >= [$b yMin] && [$a yMax] <= [$b yMax]}
  }
  # Every M7 strap, V6 and V7 array and M6 and V5 piece of both nets.
  proc m7_shapes {block} {
    set shapes [dict create m7 {} v5 {} v6 {} v7 {} m6 {}]
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set kind [string map {M V} [[[sbox_via $sbox] getBottomLayer] getName]]
            set kind [string tolower $kind]
          } else {
            set kind [string tolower [[$sbox getTechLayer] getName]]
          }
          if {[dict exists $shapes $kind]} {
            dict lappend shapes $kind [list $net_name $sbox]
          }
        }
      }
    }
    return $shapes
  }
  set shapes [m7_shapes $block]
  set doomed [dict create]
  foreach entry [dict get $shapes v6] {
    lassign $entry net via
    foreach strap [dict get $shapes m7] {
      if {[sbox_overlap $via [lindex $strap 1]] && ![sbox_inside $via [lindex $strap 1]]} {
        dict set doomed $via 1
        foreach kind {v5 m6} {
          foreach piece [dict get $shapes $kind] {
            if {[lindex $piece 0] eq $net && [sbox_overlap [lindex $piece 1] $via]} {
              dict set doomed [lindex $piece 1] 1
            }
          }
        }
      }
    }
  }
  set stacks 0
  foreach sbox [dict keys $doomed] {
    if {[$sbox isVia] && [[[sbox_via $sbox] getBottomLayer] getName] eq "M6"} {
      incr stacks
    }
    odb::dbSBox_destroy $sbox
  }
  puts "grid: $stacks stacks removed at engine strap ends ([dict size $doomed] shapes)"
  # No V6 or V7 array may now lie partly on an M7 strap, of either net.
  set shapes [m7_shapes $block]
  foreach kind {v6 v7} {
    foreach entry [dict get $shapes $kind] {
      set via [lindex $entry 1]
      foreach strap [dict get $shapes m7] {
        if {[sbox_overlap $via [lindex $strap 1]] && ![sbox_inside $via [lindex $strap 1]]} {
          error [format "grid: %s array of %s at (%.3f, %.3f) lies partly on an M7 strap of %s" \
            [string toupper $kind] [lindex $entry 0] [ord::dbu_to_microns [$via xMin]] \
            [ord::dbu_to_microns [$via yMin]] [lindex $strap 0]]
        }
      }
    }
  }
  # CELLS OFF THE STRIPS' BUS COLUMNS
  # In the strips along the die's north and south edges, the cells inside a
  # bus column had only the 18 nm M1 and M2 rails from the nearest M5 strap,
  # 13 um away at most: sign-off read 44 mV (6.3%) of drop there, against
  # at most 7 mV elsewhere. No cell is placed in those two strips' columns.
  set south_edge [ord::dbu_to_microns [[[$block findInst u_engine_w3] getBBox] yMin]]
  foreach keepout $bus_keepouts {
    set box [$keepout getBBox]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {abs($y0 - $north_edge) < 0.001 || abs($y1 - $south_edge) < 0.001} {
      # The column's tap cells go too: no cell there needs them.
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_cell} {
          continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]
            && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    odb::dbObstruction_destroy $keepout
  }
}

# SUPPLY CHECK
# Every cell and macro must reach the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/pdn_$net.rpt
}

write_db $out_dir/2_2_pdn.odb
