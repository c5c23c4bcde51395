read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# The first scan flop found loses its scan enable to a tie-low cell, so it
# captures its D input instead of shifting.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_tie]
set tie_net [odb::dbNet_create $block case_tie_net]
[$tie findITerm L] connect $tie_net
[$victim findITerm SE] disconnect
[$victim findITerm SE] connect $tie_net
puts "scan enable of [$victim getName] tied low"

write_db $::env(OUTPUT_ODB)
