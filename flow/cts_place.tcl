source [file join [file dirname [info script]] common.tcl]

# DETAILED PLACEMENT AFTER THE TREE
# The second session of the clock tree stage: legalizes the tree's and the
# repairs' buffers in the database that flow/cts.tcl wrote, and writes
# 4_cts.odb with the stage's reports. A session of its own, since these two
# steps did not repeat inside the tree's session (runs/repeat.rst).
read_db $out_dir/4_cts_repaired.odb
read_repair_views
set_thread_count $threads

# CONSTRAINTS
# Read first without port references, with the clocks propagated, since
# the wire estimate leaves ideal clock nets without wire, and again once
# the wires are estimated: at_mean_arrival
# picks each port's reference register from the arrivals at the time the
# SDC is read. As in the tree's session after the repairs, scan_en is free
# and nets split at 64 loads, so that the reports read the same checks.
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_max_fanout 64 [current_design]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out_dir/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out_dir/cts_hold.rpt
report_clock_skew -digits 1 > $out_dir/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts_drv.rpt
write_summary cts

write_db $out_dir/4_cts.odb
