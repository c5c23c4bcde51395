source [file join [file dirname [info script]] common.tcl]

# One corner a session, so that each view has its own corner's delays.
set corner $::env(CORNER)
read_db $out_dir/3_place.odb
read_timing_views $corner

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model would count an input's driving cell into every arc, so
# the SDC is read with set_driving_cell turned off.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
