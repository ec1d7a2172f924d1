# every macro halo removed
read_db $::env(CASE_SOURCE_ODB)
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
write_db $::env(CASE_ODB)
