# Spare cells and the ECO's entry gates, added after the global placement and ahead of the first repair, so that the
# core is still sized from the synthesized logic and the repairs, the clock tree and the router see every spare. The
# plan and the gates are in the integration notes, Spare cells.
namespace eval cps_spares {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
    variable tie_master [[ord::get_db] findMaster sg13g2_tielo]
    variable tie_count 0
    variable spare_count 0
    variable untouchable {}
    variable max_tie_loads 6
}

proc cps_spares::db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc cps_spares::find_inst {name} {
    variable block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 901 "spares: no instance $name"
    }
    return $inst
}

proc cps_spares::buffer_like {inst} {
    return [regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName]]
}

# loads of a net and of the buffers behind it, since the timing-driven placement buffers some nets
proc cps_spares::tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[buffer_like [$iterm getInst]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[tree_loads [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc cps_spares::um {dbu} {
    return [format %.1f [ord::dbu_to_microns $dbu]]
}

proc cps_spares::distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# A register that synthesis keeps with the opposite reset value stores the complement of its RTL signal.
proc cps_spares::inverted {inst} {
    return [regexp {\$_DFFE?_[PN][PN]1} [$inst getName]]
}

# a tie-low cell beside (x, y) on a net of its own, named as the database spells names
proc cps_spares::new_tie {name x y} {
    variable block
    variable tie_master
    variable tie_count
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block ${name}_lo]
    [$tie findITerm L_LO] connect $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr tie_count
    return [list $tie $net]
}

# ---- entry gates
# The gate takes over the register's net, so its readers keep their pins; the register and its scan load move to a
# new net. For a register that stores a complement the gate's function is the dual, as the ECO needs it.
proc cps_spares::entry_gate {register function control {release ""}} {
    variable block
    variable db
    set inst [find_inst $register]
    set name [regsub {\$.*} [$inst getName] {}]
    if {[inverted $inst]} {
        if {$release ne ""} {
            utl::error FLW 902 "spares: $register stores a complement, and its gate has a release"
        }
        set function [dict get {or and_not and_not or} $function]
    }
    set output [$inst findITerm Q]
    set net [$output getNet]
    set raw [odb::dbNet_create $block entry_raw_$name]
    set scan {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend scan $iterm
        }
    }
    $output connect $raw
    foreach iterm $scan {
        $iterm connect $raw
    }

    # a scan input behind a buffer that also feeds logic moves to the register itself
    foreach iterm [tree_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            $iterm connect $raw
        }
    }

    # the gates stand at the median of the readers
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} {
        utl::error FLW 903 "spares: $register has no reader"
    }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]

    set held $net
    if {$release ne ""} {
        set held [odb::dbNet_create $block entry_held_$name]
    }
    lassign [new_tie entry_tie_$name $x $y] tie_inst tie
    odb::dbStringProperty_create $tie_inst entry_control $control
    if {$function eq "or"} {
        set gate [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] entry_$name]
        [$gate findITerm A] connect $raw
        [$gate findITerm B] connect $tie
        [$gate findITerm X] connect $held
    } else {
        set gate [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] entry_$name]
        [$gate findITerm A] connect $tie
        [$gate findITerm B_N] connect $raw
        [$gate findITerm Y] connect $held
    }
    set gates [list $gate]
    if {$release ne ""} {
        lassign [new_tie entry_tie_release_$name $x $y] tie_inst tie
        odb::dbStringProperty_create $tie_inst entry_control $release
        set gate [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] entry_release_$name]
        [$gate findITerm A] connect $tie
        [$gate findITerm B_N] connect $held
        [$gate findITerm Y] connect $net
        lappend gates $gate
    }
    foreach gate $gates {
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
    utl::info FLW 904 "entry gate [$gate getName] ([[$gate getMaster] getName], $function with $control) at\
        ([um $x], [um $y]), [llength $xs] readers"
    return [list $x $y]
}

# fresh stays set while its pass waits: its D is read through an OR with the wait
proc cps_spares::entry_d_gate {register control} {
    variable block
    variable db
    set inst [find_inst $register]
    if {[inverted $inst]} {
        utl::error FLW 905 "spares: [$inst getName] stores the complement of fresh"
    }
    set name [regsub {\$.*} [$inst getName] {}]
    set d [$inst findITerm D]
    set old [$d getNet]
    set new [odb::dbNet_create $block entry_next_$name]
    lassign [$inst getLocation] x y
    lassign [new_tie entry_tie_next_$name $x $y] tie_inst tie
    odb::dbStringProperty_create $tie_inst entry_control $control
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] entry_gate_next_$name]
    [$gate findITerm A] connect $old
    [$gate findITerm B] connect $tie
    [$gate findITerm X] connect $new
    $d connect $new
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    utl::info FLW 904 "entry gate [$gate getName] (sg13g2_or2_1, D of $name with $control) at ([um $x], [um $y])"
}

# ---- the compact block
# The counters and the compare are laid side by side on legal sites of the rows in one block and fixed, so that the
# detailed placement moves the logic around them rather than spreading them among it: their gates then stand a few
# microns apart. The block takes the window near (cx, cy) that the global placement filled least, clear of the
# macros, so that it stands beside the loop's logic rather than inside it.
proc cps_spares::block_window {cx cy width height} {
    variable block
    set bin [ord::microns_to_dbu 5]
    set core [$block getCoreArea]
    array set area {}
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set halo [ord::microns_to_dbu 12]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
            continue
        }
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign [$inst getLocation] x y
        set key [expr {$x / $bin}],[expr {$y / $bin}]
        set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[info exists area($key)]} {
            set area($key) [expr {$area($key) + $cell_area}]
        } else {
            set area($key) $cell_area
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set reach [ord::microns_to_dbu 120]
    set step [ord::microns_to_dbu 5]
    set best {}
    for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $step} {
        for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
            set x0 [expr {$cx + $dx - $width / 2}]
            set y0 [expr {$cy + $dy - $height / 2}]
            set x1 [expr {$x0 + $width}]
            set y1 [expr {$y0 + $height}]
            if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} continue
            set clear 1
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
                    set clear 0
                    break
                }
            }
            if {!$clear} continue
            set filled 0.0
            for {set j [expr {$y0 / $bin}]} {$j < $y1 / $bin} {incr j} {
                for {set i [expr {$x0 / $bin}]} {$i < $x1 / $bin} {incr i} {
                    if {[info exists area($i,$j)]} {
                        set filled [expr {$filled + $area($i,$j)}]
                    }
                }
            }
            # 2 um2 of displaced logic weigh as much as 1 um of distance
            set cost [expr {$filled + 2.0 * [ord::dbu_to_microns [expr {abs($dx) + abs($dy)}]]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x0 $y0 $filled]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 914 "spares: no clear window for the compact block near ([um $cx], [um $cy])"
    }
    return [lrange $best 1 end]
}

# The rows of the block from (x0, y0) up, each as y, orientation, first and last x, on the rows' site grid.
proc cps_spares::block_rows {x0 y0 width count} {
    variable block
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y0} continue
        set site_width [[$row getSite] getWidth]
        set first [expr {[$box xMin] + (($x0 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        lappend rows [list [$box yMin] [$row getOrient] $first [expr {$first + $width}]]
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$count - 1}]]
    if {[llength $rows] < $count} {
        utl::error FLW 915 "spares: the core has no $count rows above [um $y0]"
    }
    return $rows
}

proc cps_spares::compact_block {cx cy width clusters} {
    variable db
    variable block_rows
    variable block_x
    variable block_row
    variable max_tie_loads
    set width [ord::microns_to_dbu $width]
    # the row length that the cells and their ties take, with room for a cell that does not fit a row's end
    set length 0
    foreach {name cells} $clusters {
        set inputs 0
        foreach {count master_name} $cells {
            set master [$db findMaster $master_name]
            incr length [expr {$count * [$master getWidth]}]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
                    && $master_name ne "sg13g2_antennanp"} {
                    incr inputs $count
                }
            }
        }
        incr length [expr {(($inputs + $max_tie_loads - 1) / $max_tie_loads) * [[$db findMaster sg13g2_tielo] getWidth]}]
    }
    set row_height [ord::microns_to_dbu 3.78]
    set rows [expr {int(ceil(1.1 * $length / $width)) + 1}]
    lassign [block_window $cx $cy $width [expr {$rows * $row_height}]] x0 y0 filled
    set block_rows [block_rows $x0 $y0 $width $rows]
    set block_row 0
    set block_x [lindex $block_rows 0 2]
    utl::info FLW 916 "spares: compact block of [llength $block_rows] rows [um $width] um wide at        ([um $x0], [um $y0]), where the global placement had $filled um2 of cells, [um [expr {abs($x0 + $width / 2 -
        $cx) + abs($y0 + $rows * $row_height / 2 - $cy)}]] um from the issue units' registers"
    foreach {name cells} $clusters {
        cluster $name $cx $cy $cells block
    }
}

# the next free site of the block for a cell, fixed there
proc cps_spares::block_place {inst} {
    variable block_rows
    variable block_x
    variable block_row
    set width [[$inst getMaster] getWidth]
    while {$block_x + $width > [lindex $block_rows $block_row 3]} {
        incr block_row
        if {$block_row >= [llength $block_rows]} {
            utl::error FLW 917 "spares: the compact block is full at [$inst getName]"
        }
        set block_x [lindex $block_rows $block_row 2]
    }
    lassign [lindex $block_rows $block_row] y orient
    $inst setOrient $orient
    $inst setLocation $block_x $y
    $inst setPlacementStatus FIRM
    incr block_x $width
}

# ---- spares
# A cluster's cells are laid in rows of about 40 um around its centre; the detailed placement then legalises them
# among the logic. In the compact block they take its next sites instead. Every input is tied low, to tie cells of
# at most max_tie_loads loads each.
proc cps_spares::cluster {name cx cy cells {layout rows}} {
    variable block
    variable db
    variable scan_master
    variable spare_count
    variable max_tie_loads
    variable flops
    variable clock_net
    variable reset_net
    variable enable_net
    set row_width [ord::microns_to_dbu 40]
    set row_height [ord::microns_to_dbu 3.78]
    set masters {}
    foreach {count master_name} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 906 "spares: no master $master_name"
        }
        for {set i 0} {$i < $count} {incr i} {
            lappend masters $master
        }
    }
    set total_width 0
    foreach master $masters {
        incr total_width [$master getWidth]
    }
    set rows [expr {max(1, int(ceil(double($total_width) / $row_width)))}]
    set x0 [expr {$cx - $row_width / 2}]
    set y [expr {$cy - $rows * $row_height / 2}]
    set x $x0
    variable untouchable
    set tie ""
    set tie_loads $max_tie_loads
    set index 0
    foreach master $masters {
        if {$x + [$master getWidth] > $x0 + $row_width} {
            set x $x0
            incr y $row_height
        }
        set short [regsub {^sg13g2_} [$master getName] {}]
        set inst [odb::dbInst_create $block $master [format spare_%s_%03d_%s $name $index $short]]
        incr index
        incr spare_count
        odb::dbStringProperty_create $inst spare $name
        if {$layout eq "block"} {
            block_place $inst
        } else {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        incr x [$master getWidth]
        if {[$master findMTerm SCD] ne "NULL"} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm RESET_B] connect $reset_net
            [$inst findITerm SCE] connect $enable_net
            lappend flops $inst
            set inputs [list [$inst findITerm D]]
        } else {
            # a diode's pin stays open until the ECO wires it to a net
            set inputs {}
            if {[$master getName] ne "sg13g2_antennanp"} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend inputs $iterm
                    }
                }
            }
            lappend untouchable $inst
        }
        foreach iterm $inputs {
            if {$tie_loads >= $max_tie_loads} {
                lassign [new_tie [format spare_tie_%s_%03d $name $index] {*}[$inst getLocation]] tie_inst tie
                odb::dbStringProperty_create $tie_inst spare $name
                if {$layout eq "block"} {
                    block_place $tie_inst
                }
                lappend untouchable $tie_inst
                set tie_loads 0
            }
            $iterm connect $tie
            incr tie_loads
        }
    }
    utl::info FLW 907 "spare cluster $name: [llength $masters] cells about ([um $cx], [um $cy])"
}

proc cps_spares::inside_macro {x y margin} {
    variable block
    variable macro_boxes
    if {![info exists macro_boxes]} {
        set macro_boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return 1
        }
    }
    return 0
}

proc cps_spares::run {} {
    variable block
    variable scan_master
    variable flops {}
    variable clock_net
    variable reset_net
    variable enable_net
    variable tie_count
    variable spare_count

    # the registers where the wait enters, as the ECO (flow/eco_spares.tcl) gates them
    set seed [find_inst {u_issue_a.stall$_DFF_PN0_}]
    set stall_net [[$seed findITerm D] getNet]
    while {[buffer_like [set driver [[$stall_net getFirstOutput] getInst]]]} {
        set stall_net [[$driver findITerm A] getNet]
    }
    set stall_copies {}
    foreach load [tree_loads $stall_net] {
        if {[[$load getMTerm] getName] eq "D" && [[$load getInst] getMaster] eq $scan_master} {
            lappend stall_copies [[$load getInst] getName]
        }
    }
    if {[llength $stall_copies] != 10} {
        utl::error FLW 908 "spares: [llength $stall_copies] stall copies found, the ECO gates 10"
    }
    set clock_net [[$seed findITerm CLK] getNet]
    set reset_net [[$seed findITerm RESET_B] getNet]
    set enable_net [[$seed findITerm SCE] getNet]
    utl::info FLW 909 "spare flops take clock net [$clock_net getName], reset net [$reset_net getName] and scan\
        enable [$enable_net getName], as [$seed getName]"

    set entry_points {}
    foreach register $stall_copies {
        if {[regexp {^u_merger_([ab])\.} $register -> pass]} {
            # A merger keeps the room of a character that waits in P, so its copy is released while its pass waits.
            lappend entry_points [entry_gate $register or reserve_hold u_issue_$pass.reserve_wait]
        } else {
            lappend entry_points [entry_gate $register or reserve_hold]
        }
    }
    lappend entry_points [entry_gate {u_intake.ready$_DFF_PN0_} and_not reserve_hold]
    foreach pass {a b} {
        lappend entry_points [entry_gate "u_issue_$pass.fresh\$_DFF_PN0_" and_not u_issue_$pass.reserve_wait]
        lappend entry_points [entry_gate "u_issue_$pass.free_any\$_DFF_PN1_" and_not u_issue_$pass.reserve_wait]
        entry_d_gate "u_issue_$pass.fresh\$_DFF_PN0_" u_issue_$pass.reserve_wait
    }

    # The counters and their compare go beside the issue units' stall copies and fresh registers, where the wait
    # enters the loop.
    set x_sum 0
    set y_sum 0
    foreach register {u_issue_a.stall$_DFF_PN0_ u_issue_b.stall$_DFF_PN0_ u_issue_a.fresh$_DFF_PN0_
        u_issue_b.fresh$_DFF_PN0_} {
        lassign [[find_inst $register] getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    set counter_x [expr {$x_sum / 4}]
    set counter_y [expr {$y_sum / 4}]
    # Both share one compact block, the compare's rows next to the flops' rows.
    compact_block $counter_x $counter_y 60 {
        compare {
            4 sg13g2_nor3_2 4 sg13g2_nor2_2 4 sg13g2_nand2_2 4 sg13g2_nor2b_2 2 sg13g2_a21oi_2 6 sg13g2_inv_4
            2 sg13g2_or2_2 4 sg13g2_nand3_1 4 sg13g2_o21ai_1 2 sg13g2_buf_4 4 sg13g2_buf_8 2 sg13g2_buf_16
        }
        counters {
            6 sg13g2_sdfrbpq_2 16 sg13g2_sdfrbpq_1
            18 sg13g2_xor2_1 16 sg13g2_xnor2_1 14 sg13g2_nand2_1 14 sg13g2_inv_1 12 sg13g2_o21ai_1 10 sg13g2_nor2_1
            10 sg13g2_a21oi_1 4 sg13g2_nand3_1 4 sg13g2_nor3_1 6 sg13g2_nor2b_1 5 sg13g2_nand2b_1 4 sg13g2_or2_1
            4 sg13g2_and2_1 4 sg13g2_buf_4 4 sg13g2_buf_8 6 sg13g2_dlygate4sd3_1 6 sg13g2_antennanp
        }
    }

    # Beside each entry point (points within 100 um share one): the wait's buffers, hold delays and diodes.
    set sites {}
    foreach point $entry_points {
        lassign $point x y
        set near 0
        foreach site $sites {
            lassign $site sx sy
            if {abs($sx - $x) + abs($sy - $y) < [ord::microns_to_dbu 100]} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend sites [list $x $y]
        }
    }
    set index 0
    foreach site $sites {
        lassign $site x y
        cluster entry$index $x $y {
            2 sg13g2_buf_8 1 sg13g2_buf_16 1 sg13g2_or2_1 1 sg13g2_nor2b_1 1 sg13g2_inv_1 1 sg13g2_nand2_1
            2 sg13g2_dlygate4sd3_1 2 sg13g2_antennanp
        }
        incr index

        # on the way from the counters, every 250 um
        set length [expr {abs($x - $counter_x) + abs($y - $counter_y)}]
        set steps [expr {int($length / [ord::microns_to_dbu 250])}]
        for {set step 1} {$step <= $steps} {incr step} {
            set fraction [expr {double($step) / ($steps + 1)}]
            set wx [expr {round($counter_x + $fraction * ($x - $counter_x))}]
            set wy [expr {round($counter_y + $fraction * ($y - $counter_y))}]
            if {[inside_macro $wx $wy [ord::microns_to_dbu 30]]} continue
            cluster way${index}_$step $wx $wy {
                2 sg13g2_buf_8 1 sg13g2_buf_16 1 sg13g2_dlygate4sd3_1 1 sg13g2_antennanp
            }
        }
    }

    # a sparse grid over the core, off the macros, for fixes not yet known
    set core [$block getCoreArea]
    set columns 10
    set rows 6
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + round(([$core xMax] - [$core xMin]) * ($column + 0.5) / $columns)}]
            set y [expr {[$core yMin] + round(([$core yMax] - [$core yMin]) * ($row + 0.5) / $rows)}]
            if {[inside_macro $x $y [ord::microns_to_dbu 30]]} continue
            cluster grid${row}_$column $x $y {
                1 sg13g2_sdfrbpq_1 1 sg13g2_inv_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_xor2_1 1 sg13g2_o21ai_1
                1 sg13g2_a21oi_1 1 sg13g2_mux2_1 1 sg13g2_buf_4 1 sg13g2_buf_8 1 sg13g2_dlygate4sd3_1
                1 sg13g2_antennanp
            }
        }
    }

    # scan chains: each spare flop goes between the two flops of a main chain whose detour it lengthens least,
    # never after a synchronizer's first stage
    set chain_count 9
    for {set index 0} {$index < $chain_count} {incr index} {
        set chain($index) {}
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        while {1} {
            set next NULL
            foreach load [tree_loads $net] {
                if {[[$load getMTerm] getName] eq "SCD"} {
                    set next [$load getInst]
                    break
                }
            }
            if {$next eq "NULL"} break
            lappend chain($index) $next
            set net [[$next findITerm Q] getNet]
        }
    }
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set best {}
        for {set index 0} {$index < $chain_count - 1} {incr index} {
            set links $chain($index)
            for {set link 1} {$link < [llength $links]} {incr link} {
                set from [lindex $links [expr {$link - 1}]]
                set to [lindex $links $link]
                if {[regexp {\.(first|middle)\$} [$from getName]]} continue
                lassign [$to getLocation] to_x to_y
                set cost [expr {[distance $from $x $y] + [distance $to $x $y] - [distance $from $to_x $to_y]}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $index $link $from $to]
                }
            }
        }
        lassign $best cost index link from to
        set scd [$to findITerm SCD]
        [$inst findITerm SCD] connect [$scd getNet]
        set q [odb::dbNet_create $block [db_name [$inst getName]_q]]
        [$inst findITerm Q] connect $q
        $scd connect $q
        set chain($index) [linsert $chain($index) $link $inst]
    }
    for {set index 0} {$index < $chain_count} {incr index} {
        if {[llength $chain($index)] < 2} {
            utl::error FLW 911 "spares: scan chain $index traces [llength $chain($index)] flops"
        }
        utl::info FLW 954 "scan chain $index: [llength $chain($index)] flops, [[lindex $chain($index) 0] getName] to\
            [[lindex $chain($index) end] getName]"
    }
    utl::info FLW 910 "spares: $spare_count spare cells, [llength $flops] of them flops in the scan chains;\
        $tie_count tie cells"
}

cps_spares::run

# The supplies join before the spares are set dont_touch, since global_connect skips such cells.
global_connect
foreach inst $cps_spares::untouchable {
    $inst setDoNotTouch 1
}
