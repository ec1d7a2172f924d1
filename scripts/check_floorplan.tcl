set failures 0
proc check {passed message} {
    if {$passed} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}
proc um {value} {
    return [format %.2f [ord::dbu_to_microns $value]]
}

# flow settings
check [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
    "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), planned Metal2 to Metal5"

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization and shape at the floorplan, before placement adds buffers
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan getCoreArea]
set core_area [expr {double([$floorplan_core dx]) * [$floorplan_core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
check [expr {abs($utilization - 53.0) <= 1.5}] \
    [format "utilization at the floorplan %.1f%%, planned 53%%" $utilization]
set aspect [expr {double([$floorplan_core dx]) / [$floorplan_core dy]}]
set width [um [$floorplan_core dx]]
set height [um [$floorplan_core dy]]
check [expr {abs($aspect - 2.0) <= 0.1}] [format "core %s x %s um, width to height %.2f, planned 2" $width $height $aspect]

# routing layers as the router will read them
set tech [ord::get_db_tech]
set low_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check [expr {$low_layer eq "Metal2" && $high_layer eq "Metal5"}] "database routing layers $low_layer to $high_layer"

# macros by master and planned instance name
set planned {
    bank_0 RM_IHPSG13_1P_256x64_c2_bm_bist {u_outline_store\W+u_bank_0} R0
    bank_1 RM_IHPSG13_1P_256x64_c2_bm_bist {u_outline_store\W+u_bank_1} R0
    bank_2 RM_IHPSG13_1P_256x64_c2_bm_bist {u_outline_store\W+u_bank_2} MX
    bank_3 RM_IHPSG13_1P_256x64_c2_bm_bist {u_outline_store\W+u_bank_3} MX
    queue_a_low RM_IHPSG13_2P_256x32_c2_bm_bist {u_queue_a\W+u_low} R0
    queue_a_high RM_IHPSG13_2P_256x32_c2_bm_bist {u_queue_a\W+u_high} R0
    queue_b_low RM_IHPSG13_2P_256x32_c2_bm_bist {u_queue_b\W+u_low} MX
    queue_b_high RM_IHPSG13_2P_256x32_c2_bm_bist {u_queue_b\W+u_high} MX
}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    foreach {key master pattern orientation} $planned {
        if {[[$inst getMaster] getName] eq $master && [regexp "(?:^|\\W)${pattern}(?:\\W|$)" [$inst getName]]} {
            lappend macro($key) $inst
        }
    }
}
check [expr {$macro_count == 8}] "$macro_count macros, planned 8"
foreach {key master pattern orientation} $planned {
    check [expr {[info exists macro($key)] && [llength $macro($key)] == 1}] "one $master for $key"
}
if {$failures} {
    utl::error FLW 940 "$failures floorplan checks failed"
}
foreach {key master pattern orientation} $planned {
    set inst [lindex $macro($key) 0]
    set box($key) [$inst getBBox]
    check [expr {[$inst getOrient] eq $orientation}] "$key orientation [$inst getOrient], planned $orientation"
}

# rows: one macro flush west and one flush east, outline rows north and middle, queue rows middle and south
foreach {west east} {bank_0 bank_1 bank_2 bank_3 queue_a_low queue_a_high queue_b_low queue_b_high} {
    check [expr {[$box($west) xMin] == [$core xMin]}] "$west flush with the west core edge"
    check [expr {[$box($east) xMax] == [$core xMax]}] "$east flush with the east core edge"
    check [expr {[$box($west) yMin] == [$box($east) yMin]}] "$west and $east in one row"
}
check [expr {[$box(bank_0) yMax] == [$core yMax]}] "banks 0 and 1 on the north core edge"
check [expr {[$box(queue_b_low) yMin] == [$core yMin]}] "pass B queues on the south core edge"
set middle_gap [expr {[$box(bank_2) yMin] - [$box(queue_a_low) yMax]}]
check [expr {$middle_gap >= 0 && $middle_gap <= [ord::microns_to_dbu 20]}] \
    "banks 2 and 3 back to back with the pass A queues, [um $middle_gap] um apart"
set band_1 [expr {[$box(bank_0) yMin] - [$box(bank_2) yMax]}]
set band_2 [expr {[$box(queue_a_low) yMin] - [$box(queue_b_low) yMax]}]
check [expr {$band_1 > 0 && $band_2 > 0}] "logic bands of [um $band_1] um and [um $band_2] um"

# keep-outs: a hard blockage reaches past every macro side that faces the core
set halo [ord::microns_to_dbu 5]
foreach {key master pattern orientation} $planned {
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set keepout [$blockage getBBox]
        set west_ok [expr {[$box($key) xMin] == [$core xMin] || [$keepout xMin] <= [$box($key) xMin] - $halo}]
        set east_ok [expr {[$box($key) xMax] == [$core xMax] || [$keepout xMax] >= [$box($key) xMax] + $halo}]
        set south_ok [expr {[$box($key) yMin] == [$core yMin] || [$keepout yMin] <= [$box($key) yMin] - $halo}]
        set north_ok [expr {[$box($key) yMax] == [$core yMax] || [$keepout yMax] >= [$box($key) yMax] + $halo}]
        if {$west_ok && $east_ok && $south_ok && $north_ok && [$keepout yMin] <= [$box($key) yMin] &&
            [$keepout yMax] >= [$box($key) yMax]} {
            set covered 1
        }
    }
    check [expr {$covered}] "$key has a hard keep-out of at least [um $halo] um on every side that faces the core"
}

# pins by prefix: shot west in band 1, pass A above pass B east in band 2, the rest south between the queues
foreach side {west east_a east_b south} {
    set low($side) {}
    set high($side) {}
}
set pin_failures 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        puts "FAIL  $name is not placed"
        incr pin_failures
        continue
    }
    set pin [[lindex $pins 0] getBBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        puts "FAIL  $name on $layer"
        incr pin_failures
    }
    if {[string match shot_* $name]} {
        set side west
        set edge_ok [expr {[$pin xMin] == [$die xMin]}]
        set span_ok [expr {[$pin yMin] >= [$box(bank_2) yMax] && [$pin yMax] <= [$box(bank_0) yMin]}]
    } elseif {[string match pass_a_* $name] || [string match pass_b_* $name]} {
        set side [expr {[string match pass_a_* $name] ? "east_a" : "east_b"}]
        set edge_ok [expr {[$pin xMax] == [$die xMax]}]
        set span_ok [expr {[$pin yMin] >= [$box(queue_b_high) yMax] && [$pin yMax] <= [$box(queue_a_high) yMin]}]
    } else {
        set side south
        set edge_ok [expr {[$pin yMin] == [$die yMin]}]
        set span_ok [expr {[$pin xMin] >= [$box(queue_b_low) xMax] && [$pin xMax] <= [$box(queue_b_high) xMin]}]
    }
    if {!$edge_ok || !$span_ok} {
        puts "FAIL  $name at ([um [$pin xMin]], [um [$pin yMin]]) is not on its planned edge and span"
        incr pin_failures
    }
    lappend low($side) [$pin yMin]
    lappend high($side) [$pin yMax]
}
check [expr {$pin_failures == 0}] "every signal pin on its planned edge, $pin_failures misplaced"
foreach side {west east_a east_b south} {
    check [expr {[llength $low($side)] > 0}] "pins on the $side side: [llength $low($side)]"
}
if {[llength $low(east_a)] && [llength $low(east_b)]} {
    set pass_a_bottom [tcl::mathfunc::min {*}$low(east_a)]
    set pass_b_top [tcl::mathfunc::max {*}$high(east_b)]
    check [expr {$pass_a_bottom > $pass_b_top}] "pass A pins above pass B pins"
}

# supply: nothing of the block on TopMetal2, which the chip owns
set top_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
check [expr {$top_shapes == 0}] "$top_shapes supply shapes on TopMetal2"

if {$failures} {
    utl::error FLW 941 "$failures floorplan checks failed"
}
puts "floorplan checks passed"
