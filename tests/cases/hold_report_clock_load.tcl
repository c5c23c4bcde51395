read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# A buffer named like the hold repair's is put on the clock pin of the first
# scan flop found, where no hold class applies.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
set clock [$victim findITerm CLK]
set clock_net [$clock getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold999999]
set buffer_net [odb::dbNet_create $block case_hold_net]
[$buffer findITerm A] connect $clock_net
[$buffer findITerm Y] connect $buffer_net
$clock disconnect
$clock connect $buffer_net
puts "hold999999 put on the clock pin of [$victim getName]"

write_db $::env(OUTPUT_ODB)
