# The ECO revision on the routed, repaired base: the block counters and their wait logic are copied from the ECO
# netlist's cones, the stall copies and the issue units' fresh and free_any registers are read through a gate, and
# the new flops join existing clock leaves and scan chains. Timing is repaired once more against sign-off's
# extraction of this result (flow/eco_repair.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
source $::env(ECO_CONES)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set max_fanout 8

# Names from the netlists carry plain brackets, the database escapes those inside a name.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet $name]
    }
    return $net
}

proc buffer_like {inst} {
    return [regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName]]
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# A register that synthesis keeps with the opposite reset value stores the complement of its RTL signal.
proc inverted {inst} {
    return [regexp {\$_DFFE?_[PN][PN]1} [$inst getName]]
}

# loads of a net and of the buffers behind it
proc tree_loads {net} {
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

# a load that only shifts the scan chain, directly or through buffers
proc scan_load {iterm} {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
    }
    if {![buffer_like [$iterm getInst]]} {
        return 0
    }
    set output [[$iterm getInst] findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} {
        return 0
    }
    set loads [tree_loads [$output getNet]]
    foreach load $loads {
        if {[[$load getMTerm] getName] ne "SCD"} {
            return 0
        }
    }
    return [llength $loads]
}

set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

# placement before the ECO, to find what moved
# Pin swaps change an instance's nets in place, so its connections are kept as well.
proc connections {inst} {
    lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}
}

set before [dict create]
set wiring [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set wiring [$inst getName] [connections $inst]
}

# scan chains of the base
# Each chain is traced from its scan_in port through the SCD pins, and must be as long as the flow's stitch log says.
proc scan_next {net} {
    foreach load [tree_loads $net] {
        if {[[$load getMTerm] getName] eq "SCD"} {
            return $load
        }
    }
    return NULL
}

set stitch_log [read [open $::env(ECO_STITCH_LOG)]]
set chain_count 9
for {set index 0} {$index < $chain_count} {incr index} {
    if {![regexp "FLW-0954\\\] scan chain $index: (\\d+) flops" $stitch_log -> chain_length($index)]} {
        utl::error FLW 980 "no length for scan chain $index in $::env(ECO_STITCH_LOG)"
    }
    set scan_chain($index) {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {[set scd [scan_next $net]] ne "NULL"} {
        lappend scan_chain($index) [$scd getInst]
        set net [[[$scd getInst] findITerm Q] getNet]
    }
    if {[llength $scan_chain($index)] != $chain_length($index)} {
        utl::error FLW 981 "scan chain $index has [llength $scan_chain($index)] flops, the stitch log says\
            $chain_length($index)"
    }
}

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# cones of the ECO netlist
set added {}
set nets [dict create]
foreach register $cone_registers {
    lassign $register name master d_key group
    if {[find_inst $name] ne "NULL"} {
        utl::error FLW 979 "new register $name is already in the base"
    }
    if {[string map {sg13g2_ sg13g2_s} $master] ne [$scan_master getName]} {
        utl::error FLW 982 "new register $name is a $master, which has no scan twin here"
    }
    set inst [odb::dbInst_create $block $scan_master [db_name $name]]
    lappend added $inst
    set new_register($name) $inst
}
foreach input $cone_inputs {
    lassign $input key kind source pin
    switch $kind {
        register {
            set inst [find_inst $source]
            if {$inst eq "NULL"} {
                utl::error FLW 983 "the cones read register $source, which the base lacks"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [db_name $key]]
                [$inst findITerm $pin] connect $net
            }
        }
        net {
            set net [find_net $source]
            if {$net eq "NULL"} {
                utl::error FLW 984 "the cones read base net $source, which the database lacks"
            }
        }
        port {
            set net [[$block findBTerm $source] getNet]
        }
        default {
            utl::error FLW 985 "cone input $key is a $kind, which the ECO does not expect"
        }
    }
    dict set nets $key $net
}
foreach kept $cone_kept {
    lassign $kept name key
    if {[find_net $name] ne "NULL"} {
        utl::error FLW 986 "kept net $name is already in the base"
    }
    dict set nets $key [odb::dbNet_create $block [db_name $name]]
}
foreach cell $cone_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name eco$name]]
    lappend added $inst
    foreach {pin key} $pins {
        if {![dict exists $nets $key]} {
            dict set nets $key [odb::dbNet_create $block [db_name eco$key]]
        }
        [$inst findITerm $pin] connect [dict get $nets $key]
    }
}
foreach register $cone_registers {
    lassign $register name master d_key group
    [$new_register($name) findITerm D] connect [dict get $nets $d_key]
}
foreach net [dict values $nets] {
    touch $net
}
foreach inst $added {
    set is_added($inst) 1
}
utl::info FLW 987 "[llength $cone_cells] cone cells and [llength $cone_registers] registers from the ECO netlist,\
    reading [llength $cone_inputs] nets of the base"

set reserve_hold [find_net reserve_hold]
set reserve_wait(a) [find_net u_issue_a.reserve_wait]
set reserve_wait(b) [find_net u_issue_b.reserve_wait]

# Every reader of a held register but the scan chain and the cones now reads a gate of the register and the wait,
# and where a release is given, that gate AND NOT the release. The gates take over the register's net, so the
# readers keep their wires.
proc gate_readers {register control function {release ""}} {
    global block db added held_registers
    set inst [find_inst $register]
    set name [regsub {\$.*} [$inst getName] {}]
    lappend held_registers [$inst getName]
    if {[inverted $inst]} {
        if {$release ne ""} {
            utl::error FLW 977 "$register stores a complement, and its gate has a release"
        }
        set function [dict get {or and_not and_not or} $function]
    }
    set output [$inst findITerm Q]
    set net [$output getNet]
    set raw [odb::dbNet_create $block eco_raw_$name]
    set kept {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output || ![$iterm isInputSignal]} continue
        if {[scan_load $iterm] || [info exists ::is_added([$iterm getInst])]} {
            lappend kept $iterm
        }
    }
    $output connect $raw
    foreach iterm $kept {
        $iterm connect $raw
    }

    # A scan input behind a buffer that also feeds logic is moved to the register itself.
    foreach iterm [tree_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            touch [$iterm getNet]
            $iterm connect $raw
        }
    }
    set held $net
    if {$release ne ""} {
        set held [odb::dbNet_create $block eco_held_$name]
    }
    if {$function eq "or"} {
        set gate [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] eco_gate_$name]
        [$gate findITerm A] connect $raw
        [$gate findITerm B] connect $control
        [$gate findITerm X] connect $held
    } else {
        set gate [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] eco_gate_$name]
        [$gate findITerm A] connect $control
        [$gate findITerm B_N] connect $raw
        [$gate findITerm Y] connect $held
    }
    set gates [list $gate]
    if {$release ne ""} {
        set gate [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] eco_release_$name]
        [$gate findITerm A] connect $release
        [$gate findITerm B_N] connect $held
        [$gate findITerm Y] connect $net
        lappend gates $gate
        touch $release
    }
    # The gates stand at the median of the readers, so that a port's path crosses the block on the wait's buffered
    # net rather than on the gate's own.
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs]} {
        set middle [expr {[llength $xs] / 2}]
        set location [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
    } else {
        set location [$inst getLocation]
    }
    foreach gate $gates {
        $gate setLocation {*}$location
        $gate setPlacementStatus PLACED
        lappend added $gate
    }
    touch $net
    touch $raw
    touch $held
    touch $control
}

# stall copies
# They are the registers loaded from the stall term, found through the buffers after the driver of one copy's D.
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
utl::info FLW 988 "[llength $stall_copies] stall copies: [join [lmap name $stall_copies {regsub {\$.*} $name {}}] {, }]"

set held_registers {}
foreach register $stall_copies {
    if {[regexp {^u_merger_([ab])\.} $register -> pass]} {
        # A merger keeps the room of a character that waits in P, so its copy is released while its pass waits.
        gate_readers $register $reserve_hold or $reserve_wait($pass)
    } else {
        gate_readers $register $reserve_hold or
    }
}
gate_readers {u_intake.ready$_DFF_PN0_} $reserve_hold and_not
foreach pass {a b} {
    gate_readers "u_issue_$pass.fresh\$_DFF_PN0_" $reserve_wait($pass) and_not
    gate_readers "u_issue_$pass.free_any\$_DFF_PN1_" $reserve_wait($pass) and_not
}
foreach register $held_registers {
    if {[lsearch -exact $cone_held [string map {\\[ [ \\] ]} $register]] < 0} {
        utl::error FLW 989 "$register is held here, but the cones may read nets after it"
    }
}

# fresh stays set while its pass waits
foreach pass {a b} {
    set inst [find_inst "u_issue_$pass.fresh\$_DFF_PN0_"]
    if {[inverted $inst]} {
        utl::error FLW 978 "[$inst getName] stores the complement of fresh"
    }
    set d [$inst findITerm D]
    set old [$d getNet]
    set new [odb::dbNet_create $block eco_fresh_next_$pass]
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] eco_fresh_gate_$pass]
    [$gate findITerm A] connect $old
    [$gate findITerm B] connect $reserve_wait($pass)
    [$gate findITerm X] connect $new
    $d connect $new
    $gate setLocation {*}[$inst getLocation]
    $gate setPlacementStatus PLACED
    lappend added $gate
    touch $old
    touch $new
}

# placement
# Each new cell goes to the mean of its nets' positions (the driver for an input, the median load for the output),
# and cells that only meet other new cells follow their neighbours over a few rounds.
proc pin_location {iterm} {
    global position
    set inst [$iterm getInst]
    if {[info exists position($inst)]} {
        return $position($inst)
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
        return {}
    }
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

proc spread {cells} {
    global position
    for {set round 0} {$round < 40} {incr round} {
        foreach inst $cells {
            set x_sum 0.0
            set y_sum 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {[$iterm isOutputSignal]} {
                    set others [$net getITerms]
                } else {
                    set others [$net getFirstOutput]
                }

                # Each net counts once, at the median of its other pins, so that a few far loads do not pull a
                # gate away from the rest.
                set xs {}
                set ys {}
                foreach other $others {
                    if {$other eq "NULL" || [$other getInst] eq $inst} continue
                    set location [pin_location $other]
                    if {$location eq ""} continue
                    lappend xs [lindex $location 0]
                    lappend ys [lindex $location 1]
                }
                if {[llength $xs]} {
                    set middle [expr {[llength $xs] / 2}]
                    set x_sum [expr {$x_sum + [lindex [lsort -integer $xs] $middle]}]
                    set y_sum [expr {$y_sum + [lindex [lsort -integer $ys] $middle]}]
                    incr count
                }
            }
            if {$count} {
                set next($inst) [list [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}]]
            }
        }
        array set position [array get next]
    }
    foreach inst $cells {
        if {![info exists position($inst)]} {
            utl::error FLW 990 "new cell [$inst getName] connects to nothing placed"
        }
    }
}

set floating {}
foreach inst $added {
    set is_added($inst) 1
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend floating $inst
    }
}
spread $floating

# clock, reset and scan enable
# The wait enters the loop at the issue units' stall copies and fresh registers, so both counters are placed beside
# those, and the cone cells then follow the flops. The tree is frozen, so each new flop joins a leaf net of its own
# clock that has room within the fanout limit, near and early. Reset and scan enable come from the nearest net of
# the same source that has room.
estimate_parasitics -placement
proc tree_root {net} {
    global root_of
    set start $net
    if {![info exists root_of($start)]} {
        while {[set driver [$net getFirstOutput]] ne "NULL" && [buffer_like [$driver getInst]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        }
        set root_of($start) [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}]
    }
    return $root_of($start)
}

proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}

# A clock leaf drives scan flops only, besides the tree's dummy loads (cells whose output is open), so that a new
# flop is clocked like its neighbours.
proc flops_only {net} {
    global scan_master
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst getMaster] eq $scan_master} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                return 0
            }
        }
    }
    return 1
}

foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $scan_master} continue
    foreach pin {CLK RESET_B SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set pin_nets($pin,[$net getName]) $net
        }
    }
}

# A clock leaf that arrives 0.1 ns earlier is worth 200 um more of distance, since the counters launch the wait.
proc nearest_net {pin root x y} {
    global pin_nets max_fanout
    set best {}
    foreach key [array names pin_nets $pin,*] {
        set net $pin_nets($key)
        if {[sinks $net] >= $max_fanout || [tree_root $net] ne $root} continue
        set driver [[$net getFirstOutput] getInst]
        set cost [distance $driver $x $y]
        if {$pin eq "CLK"} {
            if {![flops_only $net]} continue
            set arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
            set cost [expr {$cost + [ord::microns_to_dbu 2000] * $arrival}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net]
        }
    }
    if {$best eq ""} {
        utl::error FLW 991 "no $pin net from $root has room for another sink"
    }
    return [lindex $best 1]
}

set x_sum 0
set y_sum 0
set count 0
foreach register $held_registers {
    if {![regexp {^u_issue_[ab]\.(stall|fresh)\$} $register]} continue
    lassign [[$block findInst $register] getLocation] x y
    incr x_sum $x
    incr y_sum $y
    incr count
}
set target_x [expr {$x_sum / $count}]
set target_y [expr {$y_sum / $count}]
utl::info FLW 974 "the counters go beside ([ord::dbu_to_microns $target_x], [ord::dbu_to_microns $target_y])"

set flops {}
foreach register $cone_registers {
    lassign $register name master d_key group
    set inst $new_register($name)
    lappend flops $inst
    set x $target_x
    set y $target_y
    set nearest {}
    foreach peer $cone_peers($group) {
        set other [find_inst $peer]
        lappend nearest [list [distance $other $x $y] $other]
    }
    set neighbour [lindex [lsort -integer -index 0 $nearest] 0 1]

    set leaf [nearest_net CLK [tree_root [[$neighbour findITerm CLK] getNet]] $x $y]
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    set position($inst) [list $x $y]
    set driver [[$leaf getFirstOutput] getInst]
    utl::info FLW 992 "$name joins clock leaf [$leaf getName] ([sinks $leaf] sinks), its buffer\
        [format %.1f [ord::dbu_to_microns [distance $driver $x $y]]] um away, arriving at\
        [format %.3f [get_property [get_pins [$driver getName]/X] arrival_max_rise]] ns"

    set reset [nearest_net RESET_B [tree_root [[$neighbour findITerm RESET_B] getNet]] {*}$position($inst)]
    [$inst findITerm RESET_B] connect $reset
    touch $reset
    set enable [nearest_net SCE [tree_root [[$neighbour findITerm SCE] getNet]] {*}$position($inst)]
    [$inst findITerm SCE] connect $enable
    touch $enable
}
set followers {}
foreach inst $floating {
    if {[lsearch -exact $flops $inst] < 0} {
        lappend followers $inst
    }
}
spread $followers
foreach inst $floating {
    $inst setLocation {*}$position($inst)
    $inst setPlacementStatus PLACED
}

# Unchanged cells are locked in legalisation, so only new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {![info exists is_added($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Each flop goes between the two flops of a main chain whose detour it lengthens least. Synchronizer stages stay
# together, so no link leaves a first stage.
global_connect
foreach register $cone_registers {
    lassign $register name master d_key group
    set inst $new_register($name)
    lassign [$inst getLocation] x y
    set best {}
    for {set index 0} {$index < $chain_count - 1} {incr index} {
        set flops $scan_chain($index)
        for {set link 1} {$link < [llength $flops]} {incr link} {
            set from [lindex $flops [expr {$link - 1}]]
            set to [lindex $flops $link]
            if {[string match *.first\$* [$from getName]]} continue
            lassign [$to getLocation] to_x to_y
            set cost [expr {[distance $from $x $y] + [distance $to $x $y] - [distance $from $to_x $to_y]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $index $link $from $to]
            }
        }
    }
    lassign $best cost index link from to
    set scd [$to findITerm SCD]
    set previous [$scd getNet]
    [$inst findITerm SCD] connect $previous
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
        set q [odb::dbNet_create $block [db_name eco_scan_$name]]
        [$inst findITerm Q] connect $q
    }
    $scd connect $q
    touch $previous
    touch $q
    set scan_chain($index) [linsert $scan_chain($index) $link $inst]
    incr chain_length($index)
    utl::info FLW 993 "$name joins scan chain $index between [$from getName] and [$to getName]"
}

# The lengths follow from the stitch log and the flops inserted, and each chain is traced again to confirm them.
for {set index 0} {$index < $chain_count} {incr index} {
    set traced 0
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {[set scd [scan_next $net]] ne "NULL"} {
        incr traced
        set net [[[$scd getInst] findITerm Q] getNet]
    }
    if {$traced != $chain_length($index)} {
        utl::error FLW 994 "scan chain $index traces $traced flops after the ECO, expected $chain_length($index)"
    }
    utl::info FLW 954 "scan chain $index: $chain_length($index) flops, [[lindex $scan_chain($index) 0] getName] to\
        [[lindex $scan_chain($index) end] getName]"
}
global_connect

# repair of the new logic before routing
# The new cells are sized and their nets buffered on placement estimates, and the base's cells and nets are left
# alone, since its extraction is what times them. Timing is repaired again after routing, against the extraction
# of this result.
estimate_parasitics -placement
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        unset_dont_touch [get_cells [$inst getName]]
    }
}
dict for {name net} $touched {
    if {[$net getSigType] eq "SIGNAL"} {
        unset_dont_touch [get_nets $name]
    }
}
# Delay cells would serve as buffers here (a dlygate4sd3 buffered a loop register's fanout at 1.8 ns).
set_dont_use [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_dlygate*}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -max_passes 10
report_worst_slack -max -digits 3
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set added 0
set resized 0
set moved 0
set rewired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set nets [connections $inst]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne $now} {
        incr resized [expr {[lindex [dict get $before $name] 0] ne [lindex $now 0]}]
        incr moved [expr {[lrange [dict get $before $name] 1 end] ne [lrange $now 1 end]}]
        lappend nets {*}[dict get $wiring $name]
    } elseif {[dict get $wiring $name] ne $nets} {
        incr rewired
        lappend nets {*}[dict get $wiring $name]
    } else {
        continue
    }
    foreach net_name $nets {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            touch $net
        }
    }
}
utl::info FLW 995 "ECO cells: $added added, $resized resized, $moved moved, $rewired rewired in place"

# nets whose pins changed lose their wires
set unwired 0
dict for {name net} $touched {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
utl::info FLW 996 "wires of $unwired nets removed for routing"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}

# The cells that the ECO added, antenna diodes too, carry a property, by which the repair after routing tells them
# from the base's.
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        odb::dbBoolProperty_create $inst eco_cell 1
    }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
    utl::error FLW 997 "the ECO leaves unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_final.odb
