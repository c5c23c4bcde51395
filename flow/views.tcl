source [file join [file dirname [info script]] common.tcl]

# One mode a session. The SDC is read on the routed database, so that its
# port budgets name the register nearest the mean clock arrival, and is
# written back as plain SDC with the procedures and variables resolved.
read_db $out_dir/6_final.odb
read_timing_views slow
read_spef $out_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(VIEW_FILE)
