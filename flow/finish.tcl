source [file join [file dirname [info script]] common.tcl]

# The routed database, or the ECO stage's where the level has one.
set finish_input 5_2_route
if {[info exists ::env(FINISH_INPUT)]} {
  set finish_input $::env(FINISH_INPUT)
}
read_db $out_dir/$finish_input.odb
read_repair_views
set block [ord::get_db_block]

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires. Each flavor fills beside its own implant.
set filler_cells {}
foreach vt {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# NAMES
# Verilog keeps instances and nets in one name space. The top's clock plan
# named 30 new buffers after their output nets, and sign-off could read
# neither the netlist nor those nets' parasitics (commit eff05e8), so such
# an instance takes a prefix.
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $net_names $name]} {
    if {[$block findInst clkbuf_$name] ne "NULL" || [dict exists $net_names clkbuf_$name]} {
      error "instance $name shares a net's name, and clkbuf_$name is taken"
    }
    $inst rename clkbuf_$name
    incr renamed
  }
}
puts "instances renamed off their nets' names: $renamed"

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $out_dir/6_final.v

# PARASITICS
# ASAP7 has one set of extraction rules for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef

# FINAL TIMING
# The SPEF is read ahead of the SDC, so that at_mean_arrival picks the port
# reference registers from extracted arrivals, as sign-off does.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out_dir/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out_dir/final_hold.rpt
report_clock_skew -digits 1 > $out_dir/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_drv.rpt
write_summary final
