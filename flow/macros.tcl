set block [ord::get_db_block]
set core [$block getCoreArea]

# find the eight SRAMs by master and by the planned instance names, whatever wrapper they sit in
set outline_master RM_IHPSG13_1P_256x64_c2_bm_bist
set queue_master RM_IHPSG13_2P_256x32_c2_bm_bist
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set key ""
    if {$master eq $outline_master} {
        regexp {(?:^|\W)u_outline_store\W+u_bank_([0-3])(?:\W|$)} $name -> bank
        if {[info exists bank]} {
            set key bank_$bank
            unset bank
        }
    } elseif {$master eq $queue_master} {
        regexp {(?:^|\W)u_queue_([ab])\W+u_(low|high)(?:\W|$)} $name -> pass half
        if {[info exists pass]} {
            set key queue_${pass}_$half
            unset pass half
        }
    } elseif {[[$inst getMaster] isBlock]} {
        utl::error FLW 910 "macro $name ($master) has no place in the floorplan"
    } else {
        continue
    }
    if {$key eq ""} {
        utl::error FLW 911 "macro $name ($master) matches no planned instance name"
    }
    if {[info exists macro($key)]} {
        utl::error FLW 912 "$name and [$macro($key) getName] both match $key"
    }
    set macro($key) $inst
}
foreach key {bank_0 bank_1 bank_2 bank_3 queue_a_low queue_a_high queue_b_low queue_b_high} {
    if {![info exists macro($key)]} {
        utl::error FLW 913 "no SRAM found for $key"
    }
}

# row heights and the two logic bands
set outline_height [[$macro(bank_0) getMaster] getHeight]
set queue_height [[$macro(queue_a_low) getMaster] getHeight]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_height [expr {[$core yMax] - [$core yMin]}]

# The middle rows stand back to back, two cell rows apart, and their halos cover the gap.
set middle_gap [expr {2 * $row_height}]
set free_height [expr {$core_height - 2 * $outline_height - 2 * $queue_height - $middle_gap}]

# Band 1 takes the intake and the outline capture, band 2 the clip lanes, issue units, mergers and queue logic,
# which are most of the cells, so band 1 gets two fifths of the free height.
set band_1_height [expr {round(0.4 * $free_height / $row_height) * $row_height}]
set band_2_height [expr {$free_height - $band_1_height}]
if {$band_2_height < 10 * $row_height || $band_1_height < 10 * $row_height} {
    utl::error FLW 914 "the core is too low for four macro rows and two bands"
}

# rows from south to north: lower edge and orientation, outline pins face band 1 and queue pins band 2
set row_y(queue_b) [$core yMin]
set row_y(queue_a) [expr {$row_y(queue_b) + $queue_height + $band_2_height}]
set row_y(bank_2_3) [expr {$row_y(queue_a) + $queue_height + $middle_gap}]
set row_y(bank_0_1) [expr {[$core yMax] - $outline_height}]
set rows {
    bank_0 bank_0_1 west R0
    bank_1 bank_0_1 east R0
    bank_2 bank_2_3 west MX
    bank_3 bank_2_3 east MX
    queue_a_low queue_a west R0
    queue_a_high queue_a east R0
    queue_b_low queue_b west MX
    queue_b_high queue_b east MX
}
foreach {key row side orientation} $rows {
    set inst $macro($key)
    set width [[$inst getMaster] getWidth]
    if {$side eq "west"} {
        set x [$core xMin]
    } else {
        set x [expr {[$core xMax] - $width}]
    }
    $inst setOrient $orientation
    $inst setLocation $x $row_y($row)
    $inst setPlacementStatus FIRM
    utl::info FLW 915 "[$inst getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $row_y($row)]) $orientation"
}

# halos: hard placement blockages around each macro, clipped to the core
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y
set keepout_x [ord::microns_to_dbu $keepout_x]
set keepout_y [ord::microns_to_dbu $keepout_y]
foreach {key row side orientation} $rows {
    set box [$macro($key) getBBox]
    set x_low [expr {max([$box xMin] - $keepout_x, [$core xMin])}]
    set y_low [expr {max([$box yMin] - $keepout_y, [$core yMin])}]
    set x_high [expr {min([$box xMax] + $keepout_x, [$core xMax])}]
    set y_high [expr {min([$box yMax] + $keepout_y, [$core yMax])}]
    odb::dbBlockage_create $block $x_low $y_low $x_high $y_high
}
