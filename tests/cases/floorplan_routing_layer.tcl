# signal routing allowed up to TopMetal1
read_db $::env(CASE_SOURCE_ODB)
[ord::get_db_block] setMaxRoutingLayer [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
write_db $::env(CASE_ODB)
