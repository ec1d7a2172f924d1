# queue A's high bank pushed west into the low bank
read_db $::env(CASE_SOURCE_ODB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_queue_a\W+u_high\W} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[[$inst getBBox] xMin] - 900000}] [[$inst getBBox] yMin]
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(CASE_ODB)
