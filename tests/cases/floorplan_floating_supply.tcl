# the array supply of bank 0 left off the VDD net
read_db $::env(CASE_SOURCE_ODB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_outline_store\W+u_bank_0\W} [$inst getName]]} {
        [$inst findITerm VDDARRAY!] disconnect
    }
}
write_db $::env(CASE_ODB)
