# shot_valid moved from the west edge to the east edge
read_db $::env(CASE_SOURCE_ODB)
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm shot_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y_low [$box yMin]
set y_high [$box yMax]
set x [expr {[[$block getDieArea] xMax] - $width}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x $y_low [expr {$x + $width}] $y_high
write_db $::env(CASE_ODB)
