source [file join [file dirname [info script]] common.tcl]

# One corner a session, so that each view has its own corner's delays.
set corner $::env(CORNER)
set source $::env(VIEW_SOURCE)
read_db $out_dir/$source.odb
read_timing_views $corner

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model would count an input's driving cell into every arc, so
# the SDC is read with set_driving_cell turned off.
set ::clock_tree_built [string match {[456]_*} $source]
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell
source $platform_dir/setRC.tcl

# PIN TRANSITIONS
# write_timing_model gives each input scalar arcs, taken at the transition
# set here, or at 0 ps without one. The slow view takes the 110 ps that the
# L2 bus reaches at the north engines' pins in the routed top (108.7 ps at
# e0's l2_in_data[144] at commit eff05e8), which cost that path 33 ps inside
# the engine in flat timing and none in a 0 ps view. The fast view keeps its
# inputs sharp, the early case for hold. Clock pins take the 30 ps of a
# buffer beside the pin.
set_input_transition [expr {$corner eq "slow" ? 110 : 0}] [all_inputs]
set_input_transition 30 [get_ports {clk ring_clk}]

# PARASITICS
if {$source eq "6_final"} {
  read_spef $out_dir/6_final.spef
} else {
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
