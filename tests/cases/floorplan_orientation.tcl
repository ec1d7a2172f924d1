# bank 2 turned pins down, away from band 1
read_db $::env(CASE_SOURCE_ODB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_outline_store\W+u_bank_2\W} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(CASE_ODB)
