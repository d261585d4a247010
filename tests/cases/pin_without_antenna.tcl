# Bank whose rd_valid pin reaches no cell, for the antenna areas of its abstract
set net [[[ord::get_db_block] findBTerm rd_valid] getNet]
foreach iterm [$net getITerms] {
  $iterm disconnect
}
write_db $::env(FAULT_DIR)/6_final.odb
