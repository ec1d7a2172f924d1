# Setup and hold of the routed ECO against sign-off's extraction of it. A slow ECO cell on a path short of setup hands
# its loads to a free spare buffer, each endpoint that misses the hold margin at the fast corner takes the nearest
# free spare delay cell in front of its pin, and only those nets are routed again. No cell is added, removed, moved or
# resized.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
set ::clock_tree_built 1

# sign-off's functional mode, whose hold checks also cover the scan inputs that shift mode times
read_sdc $::env(ECO_HOLD_SDC)
set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# free spare delay cells
set free {}
foreach inst [$block getInsts] {
    if {[odb::dbStringProperty_find $inst spare] eq "NULL"
        || [[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1"} continue
    if {[[$inst findITerm X] getNet] eq "NULL"} {
        lappend free $inst
    }
}

set before [llength [$block getInsts]]
# Endpoints are taken by name, since the next timing search frees the path objects.
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
utl::info FLW 960 "[llength $endpoints] endpoints below $margin ns of hold, [llength $free] free spare delay cells"
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set touched [dict create]

# setup
# A cell of the ECO on a path that misses setup (or keeps less than ECO_SETUP_MARGIN), whose output edge is slower
# than 0.35 ns on the extracted wires and 1.5 times its input's, hands all its loads to the nearest free spare buffer
# within 80 um, so that it drives only that buffer. The cones' gates are the block's small sizes, and their wires
# between the block's rows run long.
set setup_margin $::env(ECO_SETUP_MARGIN)
set buffers {}
foreach inst [$block getInsts] {
    if {[odb::dbStringProperty_find $inst spare] eq "NULL"
        || [[$inst getMaster] getName] ni {sg13g2_buf_4 sg13g2_buf_8}} continue
    if {[[$inst findITerm X] getNet] eq "NULL"} {
        lappend buffers $inst
    }
}
set drivers [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set input $previous
        set previous $pin
        if {[get_property $pin direction] ne "output" || $input eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {[odb::dbBoolProperty_find $inst eco_cell] eq "NULL"
            || [string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        # the edge is slow from the cell's own load, not from the edge at its input
        set slew [get_property $pin slew_max]
        if {$slew > 0.35 && $slew > 1.5 * [get_property $input slew_max]} {
            dict set drivers [get_full_name $pin] [list $iterm [get_property $path slack]]
        }
    }
}
set setup_buffers 0
dict for {pin_name item} $drivers {
    lassign $item iterm slack
    lassign [$iterm getAvgXY] found x y
    set best {}
    set index 0
    foreach inst $buffers {
        lassign [center $inst] bx by
        set cost [expr {abs($bx - $x) + abs($by - $y)}]
        if {$cost <= [ord::microns_to_dbu 80] && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $index $inst]
        }
        incr index
    }
    if {$best eq ""} {
        utl::warn FLW 942 "$pin_name ([format %.3f $slack] ns) has no free spare buffer within 80 um"
        continue
    }
    lassign $best cost index buffer
    set buffers [lreplace $buffers $index $index]
    $buffer setDoNotTouch 0
    set net [$iterm getNet]
    set tie [[$buffer findITerm A] getNet]
    set output [odb::dbNet_create $block eco_setup_[$buffer getName]]
    foreach load [$net getITerms] {
        if {$load ne $iterm} {
            $load connect $output
        }
    }
    foreach bterm [$net getBTerms] {
        $bterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    odb::dbBoolProperty_create $buffer eco_cell 1
    foreach changed [list $net $tie $output] {
        dict set touched [$changed getName] $changed
    }
    incr setup_buffers
    utl::info FLW 943 "$pin_name ([format %.3f $slack] ns) drives its loads through spare [$buffer getName],\
        [format %.1f [ord::dbu_to_microns $cost]] um away"
}
utl::info FLW 944 "[dict size $drivers] slow ECO drivers on paths within $setup_margin ns of setup, $setup_buffers\
    given a spare buffer"

# hold
foreach endpoint $endpoints {
    lassign $endpoint pin_name hold
    set pin [get_pins $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        utl::error FLW 961 "hold endpoint $pin_name is not a cell pin"
    }
    # a delay cell costs the path about 0.6 ns at the slow corner
    set setup [find_timing_paths -to $pin -path_delay max]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] < 1.0} {
        utl::warn FLW 967 "$pin_name misses hold but has only\
            [format %.3f [get_property [lindex $setup 0] slack]] ns of setup, and keeps its path"
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set best {}
    set index 0
    foreach inst $free {
        lassign [center $inst] dx dy
        set cost [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $index $inst]
        }
        incr index
    }
    if {$best eq ""} {
        utl::error FLW 962 "no free spare delay cell is left for $pin_name"
    }
    lassign $best cost index delay
    set free [lreplace $free $index $index]
    $delay setDoNotTouch 0
    set net [$iterm getNet]
    set tie [[$delay findITerm A] getNet]
    set output [odb::dbNet_create $block eco_hold_[$delay getName]]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $output
    $iterm connect $output
    odb::dbBoolProperty_create $delay eco_cell 1
    foreach changed [list $net $tie $output] {
        dict set touched [$changed getName] $changed
    }
    utl::info FLW 963 "$pin_name ([format %.3f $hold] ns) behind spare\
        [$delay getName], [format %.1f [ord::dbu_to_microns $cost]] um away"
}
if {[llength [$block getInsts]] != $before} {
    utl::error FLW 964 "the hold repair changed the cell count"
}
if {![dict size $touched]} {
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    exit
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_hold_antenna.rpt
if {[ant::antenna_violation_count]} {
    utl::error FLW 965 "the hold repair leaves antenna violations, see $::env(REPORTS_DIR)/eco_hold_antenna.rpt"
}
global_connect
if {![design_is_routed]} {
    utl::error FLW 966 "the hold repair leaves unrouted nets"
}
# The stage adds no cell, so it only checks that each SRAM pin and SRAM-driven input keeps a diffusion beside
# it (flow/block_diodes.tcl).
source [file join [file dirname [info script]] block_diodes.tcl]
cps_block_diodes_check 1
write_db $::env(RESULTS_DIR)/6_1_fill.odb
