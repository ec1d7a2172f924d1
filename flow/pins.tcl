set block [ord::get_db_block]

# keep-out boxes of the SRAMs that bound the pin regions: each macro's halo blockage
foreach inst [$block getInsts] {
    set name [$inst getName]
    set key ""
    if {[regexp {(?:^|\W)u_outline_store\W+u_bank_([02])(?:\W|$)} $name -> bank]} {
        set key bank_$bank
    } elseif {[regexp {(?:^|\W)u_queue_a\W+u_high(?:\W|$)} $name]} {
        set key queue_a_high
    } elseif {[regexp {(?:^|\W)u_queue_b\W+u_(low|high)(?:\W|$)} $name -> half]} {
        set key queue_b_$half
    }
    if {$key eq ""} continue
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
        set keepout [$blockage getBBox]
        if {[$keepout xMin] <= [$box xMin] && [$keepout yMin] <= [$box yMin] && [$keepout xMax] >= [$box xMax] &&
            [$keepout yMax] >= [$box yMax]} {
            set $key $keepout
        }
    }
}
foreach box {bank_0 bank_2 queue_a_high queue_b_low queue_b_high} {
    if {![info exists $box]} {
        utl::error FLW 920 "pin placement needs the placed SRAM $box and its halo"
    }
}

# ports by prefix
foreach group {west east_a east_b south} {
    set pins($group) {}
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[string match shot_* $name]} {
        lappend pins(west) $name
    } elseif {[string match pass_a_* $name]} {
        lappend pins(east_a) $name
    } elseif {[string match pass_b_* $name]} {
        lappend pins(east_b) $name
    } elseif {[regexp {^(ring_|scan_|test_mode$|clk$|clk_ring$|rst_n$|rst_ring_n$)} $name]} {
        lappend pins(south) $name
    } else {
        utl::error FLW 921 "port $name has no planned edge"
    }
}

# Edge regions keep clear of the macro halos. Shot pins span band 1 on the west edge, the sequencer pins span
# band 2 on the east edge with pass A above pass B, and the south pins span the gap between the pass B queues.
set band_1_low [ord::dbu_to_microns [$bank_2 yMax]]
set band_1_high [ord::dbu_to_microns [$bank_0 yMin]]
set band_2_low [ord::dbu_to_microns [$queue_b_high yMax]]
set band_2_high [ord::dbu_to_microns [$queue_a_high yMin]]
set band_2_middle [expr {($band_2_low + $band_2_high) / 2}]
set hub_west [ord::dbu_to_microns [$queue_b_low xMax]]
set hub_east [ord::dbu_to_microns [$queue_b_high xMin]]

set_io_pin_constraint -pin_names $pins(west) -region left:$band_1_low-$band_1_high
set_io_pin_constraint -pin_names $pins(east_a) -region right:$band_2_middle-$band_2_high
set_io_pin_constraint -pin_names $pins(east_b) -region right:$band_2_low-$band_2_middle
set_io_pin_constraint -pin_names $pins(south) -region bottom:$hub_west-$hub_east
