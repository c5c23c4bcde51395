source [file join [file dirname [info script]] common.tcl]

# Extraction drops the router's patches from the database that it reads, so
# it runs in a session of its own, and the routed database stays as it was.
read_db $::env(INPUT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
