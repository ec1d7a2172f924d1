# The core is the frozen outline of config.mk. Its utilization is reported from the synthesized netlist. Cells count
# without the ABC buffers that the floorplan removes, and a tie cell counts once for each pin that it drives,
# since the floorplan gives every tied pin a tie cell of its own. Flops count at the area of their scan twins,
# which replace them right after the floorplan (scan_replace.tcl). Macros count in full.

set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set buffer_area 0.0
set tie_cells [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set lib_cell [get_lib_cells -quiet [$master getName]]
    if {$::env(REMOVE_ABC_BUFFERS) && $lib_cell ne "" && [get_property [lindex $lib_cell 0] is_buffer]} {
        set buffer_area [expr {$buffer_area + $area}]
        continue
    }
    set scan_master [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {$scan_master ne "NULL" && $scan_master ne $master} {
        set area [expr {[ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]]}]
    }
    if {[$master getName] in $tie_cells} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                set area [expr {$area * max(1, [llength [$net getITerms]] + [llength [$net getBTerms]] - 1)}]
            }
        }
    }
    set cell_area [expr {$cell_area + $area}]
}
if {$macro_area == 0.0} {
    utl::error FLW 901 "no macros in the netlist"
}

# site grid
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    utl::error FLW 918 "core $core_width x $core_height um is not on the site grid"
}

# Margins are whole sites and rows, so that the core starts on the routing grid that tracks.tcl draws from the
# die origin.
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] \
    [expr {$margin_y + $core_height}]]

utl::info FLW 902 [format "cells %.0f um2 (ABC buffers %.0f um2 left out), macros %.0f um2" $cell_area \
    $buffer_area $macro_area]
utl::info FLW 903 [format "core %.2f x %.2f um, %.1f%% utilization" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
