# Antenna diodes at the SRAMs' edges
# The kit's antenna rule sums, for each gate, the metal of every layer up to the one being made over the gate's area,
# and a diffusion on the net protects the gate only from the layer that joins it to that gate. OpenROAD's abstract of
# a hardened block carries no such values, so check_antennas misses a net that leaves an SRAM's input pin on Metal2
# and reaches its far driver only over Metal4 or Metal5; the SRAM's own wire behind the pin already takes up to 41%
# of the limit. The same holds for a gate that an SRAM output drives from afar, since the SRAM's driver joins at its
# pin. So each SRAM input, and each cell input that an SRAM output drives, has a diffusion on its net within
# cps_block_diode_reach: the net's driver when that stands so near (the tie cells and the buffers beside the pins),
# an existing diode, or else a new sg13g2_antennanp placed beside the pin.
#
# The procedures are sourced before global routing (flow/global_route_pre.tcl), again in the post-route repair after
# its last netlist change, and by the ECO stages, which may add no cell and only check.

set ::cps_block_diode_reach 35.0
set ::cps_block_diode_master sg13g2_antennanp

# The pins that need a diffusion beside them: every signal input of a block, and every cell input that a block's
# output drives.
proc cps_block_diode_targets {block} {
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                lappend targets $iterm
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {$load ne $iterm && [$load isInputSignal]
                        && ![[[$load getInst] getMaster] isBlock]
                        && [[[$load getInst] getMaster] getName] ne $::cps_block_diode_master} {
                        lappend targets $load
                    }
                }
            }
        }
    }
    return $targets
}

proc cps_block_diode_distance {a b} {
    lassign [$a getAvgXY] found_a x_a y_a
    lassign [$b getAvgXY] found_b x_b y_b
    if {!$found_a || !$found_b} {
        utl::error FLW 991 "[[$a getInst] getName]/[[$a getMTerm] getName] or\
            [[$b getInst] getName]/[[$b getMTerm] getName] has no pin shape"
    }
    return [expr {abs($x_a - $x_b) + abs($y_a - $y_b)}]
}

# What protects a target: "driver" or "diode" with the distance, or "" when nothing lies within reach.
proc cps_block_diode_cover {target} {
    set reach [ord::microns_to_dbu $::cps_block_diode_reach]
    set best ""
    set best_distance ""
    foreach iterm [[$target getNet] getITerms] {
        if {$iterm eq $target} continue
        if {[[[$iterm getInst] getMaster] getName] eq $::cps_block_diode_master} {
            set kind diode
        } elseif {[$iterm isOutputSignal]} {
            set kind driver
        } else {
            continue
        }
        set distance [cps_block_diode_distance $iterm $target]
        if {$distance <= $reach && ($best_distance eq "" || $distance < $best_distance)} {
            set best $kind
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

proc cps_block_diode_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The targets with nothing in reach, as a list of iterms, with a summary on the log.
proc cps_block_diode_unprotected {block} {
    set unprotected {}
    set count(driver) 0
    set count(diode) 0
    set targets [cps_block_diode_targets $block]
    foreach target $targets {
        lassign [cps_block_diode_cover $target] kind distance
        if {$kind eq ""} {
            lappend unprotected $target
        } else {
            incr count($kind)
        }
    }
    utl::info FLW 992 "[llength $targets] SRAM pins and SRAM-driven inputs: $count(driver) with their driver and\
        $count(diode) with a diode within $::cps_block_diode_reach um, [llength $unprotected] with neither"
    return $unprotected
}

# the smallest placement blockage that holds an SRAM's box, or the box itself
proc cps_block_diode_halo {block box} {
    set halo $box
    set best ""
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] && [$area xMax] >= [$box xMax]
            && [$area yMax] >= [$box yMax]} {
            set size [expr {double([$area xMax] - [$area xMin]) * ([$area yMax] - [$area yMin])}]
            if {$best eq "" || $size < $best} {
                set best $size
                set halo $area
            }
        }
    }
    return $halo
}

# A new diode starts beside its pin, outside the SRAM's halo when the pin is on an SRAM's edge, and the detailed
# placement takes it to the nearest free site. With legalize set, every other cell is held where it is while that
# runs; without, the caller legalizes. Returns the new instances.
proc cps_block_diodes_place {prefix legalize} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::cps_block_diode_master]
    if {$master eq "NULL"} {
        utl::error FLW 993 "the kit has no $::cps_block_diode_master"
    }
    set margin [ord::microns_to_dbu 1.0]
    set width [$master getWidth]
    set height [$master getHeight]
    set core [$block getCoreArea]
    set index 0
    set added {}
    foreach target [cps_block_diode_unprotected $block] {
        lassign [$target getAvgXY] found x y
        set inst [$target getInst]
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            # the halo: the placement blockage that holds the SRAM (flow/macros.tcl), whose size the flow's later
            # stages no longer see in MACRO_PLACE_HALO
            set halo [cps_block_diode_halo $block $box]
            set sides [list [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north] \
                [list [expr {$x - [$box xMin]}] west] [list [expr {[$box xMax] - $x}] east]]
            switch [lindex [lsort -integer -index 0 $sides] 0 1] {
                south { set y [expr {[$halo yMin] - $margin - $height}] }
                north { set y [expr {[$halo yMax] + $margin}] }
                west { set x [expr {[$halo xMin] - $margin - $width}] }
                east { set x [expr {[$halo xMax] + $margin}] }
            }
        }
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
        while {[$block findInst ${prefix}_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master ${prefix}_$index]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$target getNet]
        lappend added $diode
    }
    global_connect
    if {$legalize && [llength $added]} {
        set new [dict create]
        foreach diode $added {
            dict set new [$diode getName] 1
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
    }
    utl::info FLW 994 "[llength $added] diodes $prefix added beside SRAM pins and SRAM-driven inputs"
    return $added
}

# After legalization: the reach of each pin's nearest diffusion, and an error for a pin left without one when
# strict is set.
proc cps_block_diodes_check {strict} {
    set block [ord::get_db_block]
    set unprotected [cps_block_diode_unprotected $block]
    set far 0
    foreach target [cps_block_diode_targets $block] {
        lassign [cps_block_diode_cover $target] kind distance
        if {$kind ne ""} {
            set far [expr {max($far, $distance)}]
        }
    }
    utl::info FLW 995 "nearest diffusion of a covered pin at most [format %.1f [ord::dbu_to_microns $far]] um away"
    foreach target $unprotected {
        utl::warn FLW 996 "[cps_block_diode_pin_name $target] has no diffusion within $::cps_block_diode_reach um"
    }
    if {$strict && [llength $unprotected]} {
        utl::error FLW 997 "[llength $unprotected] SRAM pins or SRAM-driven inputs have no diffusion beside them"
    }
    return [llength $unprotected]
}
