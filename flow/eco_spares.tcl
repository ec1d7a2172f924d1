# The ECO revision as a change of metal only: the counters and their wait logic are built from the base's spare
# cells, the entry gates' tied inputs move to the wait, and only the nets whose pins changed are routed again. No
# cell is added, removed, moved or resized, fill included.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
source $::env(ECO_CONES)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
# The flow's margin behind the entry gates is the room that this stage's wait takes, so it is not read here.
set entry_margin 0
read_sdc $::env(PROJECT_SDC)

# The flow's constraints keep 0.5 ns of the loop for the counter and compare, which the ECO spends, so its paths
# are read at the plain uncertainty that sign-off times them at.
set_clock_uncertainty -setup 0.2 [all_registers -clock_pins]
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)}]

set block [ord::get_db_block]
set db [ord::get_db]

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

proc distance_xy {x0 y0 x1 y1} {
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {dbu} {
    return [format %.1f [ord::dbu_to_microns $dbu]]
}

set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

proc connections {inst} {
    lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}
}

# the base as it stands
set before [dict create]
set wiring [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set wiring [$inst getName] [connections $inst]
}

# free spares
# A spare is free while its inputs hang on a spare tie and its output is open (a flop: its D on a spare tie).
proc spare_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    return [expr {[[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"
        && [odb::dbStringProperty_find [$driver getInst] spare] ne "NULL"}]
}

set free [dict create]
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst spare]
    if {$property eq "NULL" || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
        if {![spare_tie_net [[$inst findITerm D] getNet]]} continue
    } elseif {$master ne "sg13g2_antennanp"} {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {$used} continue
    }
    dict lappend free $master $inst
}
dict for {master insts} $free {
    utl::info FLW 960 "[llength $insts] free spares of $master"
}

# the free spare of a master nearest to (x, y), taken, or another size of its function where none is left
# With clusters named, a spare elsewhere counts 400 um further, and a cone cell takes any size of its function, so
# the cones stay in their block while it holds a spare of the function: another size counts 40 um further, and for
# an inverter a nand2 whose inputs are joined 60 um further.
proc take_spare {master x y {clusters {}}} {
    global free
    set function [regsub {_[0-9]+$} $master {}]
    set any_size [expr {[llength $clusters] || ![dict exists $free $master] || ![llength [dict get $free $master]]}]
    set best {}
    dict for {candidate insts} $free {
        set candidate_function [regsub {_[0-9]+$} $candidate {}]
        if {$candidate eq $master} {
            set extra 0
        } elseif {$any_size && $candidate_function eq $function} {
            set extra 40
        } elseif {[llength $clusters] && $function eq "sg13g2_inv" && $candidate_function eq "sg13g2_nand2"} {
            set extra 60
        } else {
            continue
        }
        set index 0
        foreach inst $insts {
            lassign [center $inst] sx sy
            set cost [expr {[distance_xy $sx $sy $x $y] + [ord::microns_to_dbu $extra]}]
            if {[llength $clusters] && [[odb::dbStringProperty_find $inst spare] getValue] ni $clusters} {
                incr cost [ord::microns_to_dbu 400]
            }
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $candidate $index $inst]
            }
            incr index
        }
    }
    if {$best eq ""} {
        utl::error FLW 961 "no free spare of the function of $master is left"
    }
    lassign $best cost candidate index inst
    if {$candidate ne $master} {
        utl::info FLW 959 "a spare $candidate stands in for $master"
    }
    dict set free $candidate [lreplace [dict get $free $candidate] $index $index]
    $inst setDoNotTouch 0
    return $inst
}

# A spare's pin leaves its tie for a net of the ECO.
proc rewire {iterm net} {
    touch [$iterm getNet]
    $iterm connect $net
    touch $net
}

set used_spares {}

if {!$trial} {
    source $::env(FASTROUTE_TCL)
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -start_incremental
}

# counters
# The cone's registers take the free spare flops nearest the issue units' stall copies and fresh registers, where
# the wait enters the loop.
set x_sum 0
set y_sum 0
foreach register {u_issue_a.stall$_DFF_PN0_ u_issue_b.stall$_DFF_PN0_ u_issue_a.fresh$_DFF_PN0_
    u_issue_b.fresh$_DFF_PN0_} {
    lassign [center [find_inst $register]] x y
    incr x_sum $x
    incr y_sum $y
}
set target_x [expr {$x_sum / 4}]
set target_y [expr {$y_sum / 4}]
# A function of which the base holds fewer spares, in every size, than the cones need is built from two or three
# gates of functions that it holds. Each part names the original cell's pin or an inner net (@n) on its pins.
set splits {
    sg13g2_xnor2_1 {{sg13g2_xor2_1 {A A B B X @0}} {sg13g2_inv_1 {A @0 Y Y}}}
    sg13g2_nand4_1 {{sg13g2_nand2_1 {A A B B Y @0}} {sg13g2_nand2_1 {A C B D Y @1}} {sg13g2_or2_1 {A @0 B @1 X Y}}}
    sg13g2_nand3b_1 {{sg13g2_nand2_1 {A B B C Y @0}} {sg13g2_or2_1 {A A_N B @0 X Y}}}
}
proc spares_of {function} {
    global free
    set count 0
    dict for {master insts} $free {
        if {[regsub {_[0-9]+$} $master {}] eq $function} {
            incr count [llength $insts]
        }
    }
    return $count
}
set demand [dict create]
foreach cell $cone_cells {
    dict incr demand [regsub {_[0-9]+$} [lindex $cell 1] {}]
}
set split_cells {}
foreach cell $cone_cells {
    lassign $cell name master pins
    set function [regsub {_[0-9]+$} $master {}]
    if {![dict exists $splits $master] || [dict get $demand $function] <= [spares_of $function]} {
        lappend split_cells $cell
        continue
    }
    dict incr demand $function -1
    set index 0
    foreach part [dict get $splits $master] {
        lassign $part part_master part_pins
        set part_keys {}
        foreach {pin source} $part_pins {
            if {[string index $source 0] eq "@"} {
                lappend part_keys $pin "${name}_[string range $source 1 end]"
            } else {
                lappend part_keys $pin [dict get $pins $source]
            }
        }
        lappend split_cells [list "${name}_$index" $part_master $part_keys]
        incr index
    }
    utl::info FLW 958 "$name ($master) is built from [llength [dict get $splits $master]] spare gates"
}
set cone_cells $split_cells

# The registers read by the most cone gates take the stronger spare flops.
set readers_of [dict create]
foreach input $cone_inputs {
    lassign $input key kind source pin
    set count 0
    foreach cell $cone_cells {
        foreach {cell_pin cell_key} [lindex $cell 2] {
            incr count [expr {$cell_key eq $key}]
        }
    }
    dict set readers_of $source $count
}
set cone_registers [lsort -decreasing -command {apply {{a b} {
    global readers_of
    set count_a [expr {[dict exists $readers_of [lindex $a 0]] ? [dict get $readers_of [lindex $a 0]] : 0}]
    set count_b [expr {[dict exists $readers_of [lindex $b 0]] ? [dict get $readers_of [lindex $b 0]] : 0}]
    expr {$count_a - $count_b}
}}} $cone_registers]
set nets [dict create]
foreach register $cone_registers {
    lassign $register name master d_key group
    if {[find_inst $name] ne "NULL"} {
        utl::error FLW 962 "new register $name is already in the base"
    }
    if {$master ne "sg13g2_dfrbpq_1"} {
        utl::error FLW 963 "new register $name is a $master, and the spare flops are scan flops with a reset"
    }
    # The flops stay in the counters' block, where the cone gates are, while it holds one of either size. Grid spares
    # nearer the issue units had taken two counter bits away from their cones (run 21's first ECO: setup -0.345 ns).
    set inst [take_spare sg13g2_sdfrbpq_2 $target_x $target_y {counters}]
    set register_spare($name) $inst
    lappend used_spares $inst
    utl::info FLW 964 "$name is spare [$inst getName]"
}

# cone inputs and the kept nets
foreach input $cone_inputs {
    lassign $input key kind source pin
    switch $kind {
        register {
            if {[info exists register_spare($source)]} {
                set inst $register_spare($source)
                set pin Q
            } else {
                set inst [find_inst $source]
            }
            if {$inst eq "NULL"} {
                utl::error FLW 965 "the cones read register $source, which the base lacks"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [db_name eco_$key]]
                [$inst findITerm $pin] connect $net
            }
        }
        net {
            set net [find_net $source]
            if {$net eq "NULL"} {
                utl::error FLW 966 "the cones read base net $source, which the database lacks"
            }
        }
        port {
            set net [[$block findBTerm $source] getNet]
        }
        default {
            utl::error FLW 967 "cone input $key is a $kind, which the ECO does not expect"
        }
    }
    dict set nets $key $net
}
# A base net that the cones read from afar is buffered beside its driver, since the cone's gates sit at the counters.
dict for {key net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [center [$driver getInst]] x y
    if {[distance_xy $x $y $target_x $target_y] <= [ord::microns_to_dbu 250]} continue
    set buffer [take_spare sg13g2_buf_8 $x $y]
    lappend used_spares $buffer
    set output [odb::dbNet_create $block [db_name eco_far_$key]]
    rewire [$buffer findITerm A] $net
    rewire [$buffer findITerm X] $output
    dict set nets $key $output
    utl::info FLW 990 "cone input $key from [[$driver getInst] getName], [um [distance_xy $x $y $target_x $target_y]] um\
        away, is buffered by [$buffer getName]"
}

foreach kept $cone_kept {
    lassign $kept name key
    if {[find_net $name] ne "NULL"} {
        utl::error FLW 968 "kept net $name is already in the base"
    }
    dict set nets $key [odb::dbNet_create $block [db_name $name]]
}
foreach cell $cone_cells {
    lassign $cell name master pins
    foreach {pin key} $pins {
        if {![dict exists $nets $key]} {
            dict set nets $key [odb::dbNet_create $block [db_name eco$key]]
        }
    }
}

# entry gates
# Every load of an entry tie moves to the wait that the tie's property names.
set entry_count 0
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst entry_control]
    if {$property eq "NULL"} continue
    set control [find_net [$property getValue]]
    if {$control eq "NULL"} {
        utl::error FLW 970 "entry tie [$inst getName] waits for [$property getValue], which the cones lack"
    }
    set tie [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    foreach iterm [$tie getITerms] {
        if {[$iterm isInputSignal]} {
            rewire $iterm $control
            incr entry_count
        }
    }
}
utl::info FLW 971 "$entry_count entry gate inputs moved to the wait"

# cone cells onto spares
# Each cone cell's place is the median of its nets' other pins, the flops and the base fixed, over a few rounds;
# cells then take the nearest free spare of their own master, those nearest the counters first.
set position [dict create]
set d_pins [dict create]
foreach register $cone_registers {
    lassign $register name master d_key group
    dict lappend d_pins $d_key [center $register_spare($name)]
}
proc net_pins_at {key cell_name} {
    global nets position d_pins
    set net [dict get $nets $key]
    set xs {}
    set ys {}
    if {[dict exists $d_pins $key]} {
        foreach location [dict get $d_pins $key] {
            lappend xs [lindex $location 0]
            lappend ys [lindex $location 1]
        }
    }
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    return [list $xs $ys]
}
set readers [dict create]
set drivers [dict create]
foreach cell $cone_cells {
    lassign $cell name master pins
    set master_object [$db findMaster $master]
    foreach {pin key} $pins {
        if {[[$master_object findMTerm $pin] getIoType] eq "OUTPUT"} {
            dict set drivers $key $name
        } else {
            dict lappend readers $key $name
        }
    }
    dict set position $name [list $target_x $target_y]
}
# a cell's place from its nets: the pins in the database, which include the cells already on spares, and the places
# of the cone cells not yet on spares
set assigned [dict create]
proc cell_place {cell} {
    global drivers readers position assigned
    lassign $cell name master pins
    set xs {}
    set ys {}
    foreach {pin key} $pins {
        lassign [net_pins_at $key $name] pin_xs pin_ys
        foreach other [concat [expr {[dict exists $drivers $key] ? [dict get $drivers $key] : {}}] \
            [expr {[dict exists $readers $key] ? [dict get $readers $key] : {}}]] {
            if {$other eq $name || [dict exists $assigned $other]} continue
            lassign [dict get $position $other] ox oy
            lappend pin_xs $ox
            lappend pin_ys $oy
        }
        if {[llength $pin_xs]} {
            set middle [expr {[llength $pin_xs] / 2}]
            lappend xs [lindex [lsort -integer $pin_xs] $middle]
            lappend ys [lindex [lsort -integer $pin_ys] $middle]
        }
    }
    if {![llength $xs]} {
        return [dict get $position $name]
    }
    set x 0
    set y 0
    foreach px $xs py $ys {
        incr x $px
        incr y $py
    }
    return [list [expr {$x / [llength $xs]}] [expr {$y / [llength $ys]}]]
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach cell $cone_cells {
        dict set next [lindex $cell 0] [cell_place $cell]
    }
    set position $next
}

# The gates that compute the wait take their spares first, from the wait back to the counters, and the gates nearest
# the wait take the stronger spares; the counters' next state follows. Register D pins join after the cells, and the
# flops' Q nets already carry the chain.
set kept_keys [lmap kept $cone_kept {lindex $kept 1}]
set critical [dict create]
set pending [lmap key $kept_keys {list $key 0}]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item key depth
    if {![dict exists $drivers $key] || [dict exists $critical [dict get $drivers $key]]} continue
    set name [dict get $drivers $key]
    dict set critical $name $depth
    foreach cell $cone_cells {
        if {[lindex $cell 0] eq $name} {
            foreach {pin input} [lindex $cell 2] {
                if {$input ne $key} {
                    lappend pending [list $input [expr {$depth + 1}]]
                }
            }
        }
    }
}
set order [lsort -integer -index 0 [lmap cell $cone_cells {
    set name [lindex $cell 0]
    lassign [dict get $position $name] x y
    if {[dict exists $critical $name]} {
        list [expr {[dict get $critical $name] << 24}] $cell
    } else {
        list [expr {(1 << 30) + [distance_xy $x $y $target_x $target_y]}] $cell
    }
}]]
utl::info FLW 989 "[dict size $critical] cone cells compute the wait"
set stronger {sg13g2_inv_1 sg13g2_inv_4 sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nor2_1 sg13g2_nor2_2
    sg13g2_nor3_1 sg13g2_nor3_2 sg13g2_nor2b_1 sg13g2_nor2b_2 sg13g2_a21oi_1 sg13g2_a21oi_2 sg13g2_or2_1 sg13g2_or2_2}
foreach entry $order {
    lassign [lindex $entry 1] name master pins

    # the place again, now that the cells before this one sit on their spares
    lassign [cell_place [lindex $entry 1]] x y

    # a gate of the wait takes a stronger spare of its function where one is free
    if {[dict exists $critical $name] && [dict get $critical $name] <= 2 && [dict exists $stronger $master] && [dict exists $free [dict get $stronger $master]]
        && [llength [dict get $free [dict get $stronger $master]]]} {
        set master [dict get $stronger $master]
        utl::info FLW 987 "$name computes the wait and takes a spare $master"
    }
    set inst [take_spare $master $x $y {counters compare}]
    set is_cone($inst) 1
    dict set assigned $name 1
    set offset [distance_xy {*}[center $inst] $x $y]
    if {$offset > [ord::microns_to_dbu 40]} {
        utl::info FLW 988 "$name ($master) is spare [$inst getName], [um $offset] um from its place"
    }
    lappend used_spares $inst
    foreach {pin key} $pins {
        rewire [$inst findITerm $pin] [dict get $nets $key]
    }
    if {[string match sg13g2_inv_* $master] && [string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
        rewire [$inst findITerm B] [dict get $nets [dict get $pins A]]
    }
    set cell_spare($name) $inst
}
# A gate of the wait that asked for a stronger size and took a weaker stand-in then takes the stronger spare of the
# block nearest to it: a free one, whose tie the weaker spare takes over, or one that a cone cell outside the wait
# holds, which takes the weaker spare in exchange. The rest of the cones keep their spares.
proc spare_nets {inst} {
    set result [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        dict set result [[$iterm getMTerm] getName] [$iterm getNet]
    }
    return $result
}
proc place_cell {inst cell} {
    global nets
    lassign $cell name master pins
    foreach {pin key} $pins {
        rewire [$inst findITerm $pin] [dict get $nets $key]
    }
    if {[string match sg13g2_inv_* $master] && [string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
        rewire [$inst findITerm B] [dict get $nets [dict get $pins A]]
    }
}
set cell_of [dict create]
foreach cell $cone_cells {
    dict set cell_of [lindex $cell 0] $cell
}
foreach cell $cone_cells {
    lassign $cell name master pins
    if {![dict exists $critical $name] || [dict get $critical $name] > 2 || ![dict exists $stronger $master]} continue
    set want [dict get $stronger $master]
    set have $cell_spare($name)
    set have_master [[$have getMaster] getName]
    if {$have_master eq $want} continue
    lassign [center $have] x y
    set best {}
    if {[dict exists $free $want]} {
        foreach inst [dict get $free $want] {
            if {[[odb::dbStringProperty_find $inst spare] getValue] ni {counters compare}} continue
            set cost [distance_xy {*}[center $inst] $x $y]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $inst ""]
            }
        }
    }
    foreach other [array names cell_spare] {
        if {[dict exists $critical $other] || [[$cell_spare($other) getMaster] getName] ne $want} continue
        set other_master [lindex [dict get $cell_of $other] 1]
        # the other cell must be able to take the weaker spare: same function, or an inverter on a nand2
        if {[regsub {_[0-9]+$} $other_master {}] ne [regsub {_[0-9]+$} $have_master {}]
            && !([string match sg13g2_inv_* $other_master] && [string match sg13g2_nand2_* $have_master])} continue
        set cost [distance_xy {*}[center $cell_spare($other)] $x $y]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $cell_spare($other) $other]
        }
    }
    if {$best eq ""} continue
    lassign $best cost strong other
    if {$other eq ""} {
        # the free stronger spare's tie goes to the weaker spare's inputs, whose output is left open
        set tie [dict get [spare_nets $strong] A]
        dict set free $want [lsearch -all -inline -not -exact [dict get $free $want] $strong]
        $strong setDoNotTouch 0
        place_cell $strong $cell
        foreach iterm [$have getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                rewire $iterm $tie
            } elseif {[$iterm getNet] ne "NULL"} {
                touch [$iterm getNet]
                $iterm disconnect
            }
        }
        dict lappend free $have_master $have
        set used_spares [lsearch -all -inline -not -exact $used_spares $have]
        lappend used_spares $strong
        unset is_cone($have)
        set is_cone($strong) 1
        utl::info FLW 998 "$name takes free spare [$strong getName] ($want) for [$have getName],\
            [um $cost] um away"
    } else {
        place_cell $strong $cell
        place_cell $have [dict get $cell_of $other]
        set cell_spare($other) $have
        utl::info FLW 998 "$name takes spare [$strong getName] ($want) from $other, which takes\
            [$have getName], [um $cost] um away"
    }
    set cell_spare($name) $strong
}

foreach register $cone_registers {
    lassign $register name master d_key group
    rewire [$register_spare($name) findITerm D] [dict get $nets $d_key]
}
utl::info FLW 969 "[llength $cone_cells] cone cells and [llength $cone_registers] registers on spares, reading\
    [llength $cone_inputs] nets of the base"

# buffering of the wait
# The loads outside the cone, the entry gates, are grouped by place, farthest first. A group beside the driver hangs
# on it, and each other group takes the nearest free spare buffer and joins the nearest node of a tree rooted at a
# buffer beside the driver, through repeaters every 400 um at most, so that the far groups lay a trunk that nearer
# groups in their direction share.
proc far_groups {net driver_x driver_y reach} {
    global is_cone
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [info exists is_cone([$iterm getInst])]} continue
        lassign [$iterm getAvgXY] found x y
        if {[distance_xy $x $y $driver_x $driver_y] > $reach} {
            lappend far [list $iterm $x $y]
        }
    }
    set groups {}
    while {[llength $far]} {
        set seed [lindex [lsort -integer -decreasing -index 1 [lmap load $far {
            lassign $load iterm x y
            list $load [distance_xy $x $y $driver_x $driver_y]
        }]] 0 0]
        lassign $seed seed_iterm seed_x seed_y
        set group {}
        set rest {}
        foreach load $far {
            lassign $load iterm x y
            if {[distance_xy $x $y $seed_x $seed_y] <= [ord::microns_to_dbu 150]} {
                lappend group $load
            } else {
                lappend rest $load
            }
        }
        lappend groups $group
        set far $rest
    }
    return $groups
}

proc buffer_spare {net x y master name} {
    global block used_spares
    set buffer [take_spare $master $x $y]
    lappend used_spares $buffer
    set output [odb::dbNet_create $block [db_name $name]]
    rewire [$buffer findITerm A] $net
    rewire [$buffer findITerm X] $output
    return $buffer
}

# The root and the repeaters of the wait take a buf_16 where one is free within 100 um of their place, since they
# drive the long trunks, and a buf_8 otherwise.
proc trunk_master {x y} {
    global free
    if {[dict exists $free sg13g2_buf_16]} {
        foreach inst [dict get $free sg13g2_buf_16] {
            lassign [center $inst] sx sy
            if {[distance_xy $sx $sy $x $y] <= [ord::microns_to_dbu 100]} {
                return sg13g2_buf_16
            }
        }
    }
    return sg13g2_buf_8
}

proc pin_count {net} {
    set pins 0
    foreach iterm [$net getITerms] {
        incr pins [$iterm isInputSignal]
    }
    return $pins
}

proc buffer_wait {net} {
    set name [$net getName]
    set driver [[$net getFirstOutput] getInst]
    lassign [center $driver] driver_x driver_y
    set groups [far_groups $net $driver_x $driver_y 0]
    if {![llength $groups]} {
        return
    }
    set groups [lsort -integer -decreasing -index 0 [lmap group $groups {
        set x 0
        set y 0
        foreach load $group {
            incr x [lindex $load 1]
            incr y [lindex $load 2]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        list [distance_xy $x $y $driver_x $driver_y] $x $y $group
    }]]
    set root ""
    set nodes {}
    set index 0
    foreach entry $groups {
        lassign $entry length x y group

        # a group beside the driver hangs on it directly
        if {$length <= [ord::microns_to_dbu 150] && [pin_count $net] + [llength $group] <= 6} {
            foreach load $group {
                rewire [lindex $load 0] $net
            }
            utl::info FLW 973 "$name: [llength $group] loads about ([um $x], [um $y]) on its driver [$driver getName]"
            continue
        }
        if {$root eq ""} {
            set root [buffer_spare $net $driver_x $driver_y [trunk_master $driver_x $driver_y] eco_${name}_root]
            lappend nodes [list [[$root findITerm X] getNet] {*}[center $root]]
        }
        set best {}
        foreach node $nodes {
            lassign $node node_net node_x node_y
            if {[pin_count $node_net] >= 7} continue
            set cost [distance_xy $node_x $node_y $x $y]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost {*}$node]
            }
        }
        if {$best eq ""} {
            if {[pin_count $net] >= 8} {
                utl::error FLW 986 "$name: no node of its tree has room for another branch"
            }
            set root [buffer_spare $net $driver_x $driver_y [trunk_master $driver_x $driver_y] \
                eco_${name}_root[llength $nodes]]
            set best [list 0 [[$root findITerm X] getNet] {*}[center $root]]
            lappend nodes [lrange $best 1 end]
        }
        lassign $best cost source from_x from_y

        # a group beside the root hangs on it directly
        if {$source eq [[$root findITerm X] getNet] && $cost <= [ord::microns_to_dbu 150]
            && [pin_count $source] + [llength $group] <= 5} {
            foreach load $group {
                rewire [lindex $load 0] $source
            }
            utl::info FLW 973 "$name: [llength $group] loads about ([um $x], [um $y]) on the root [$root getName]"
            continue
        }
        set hop 0
        while {[distance_xy $from_x $from_y $x $y] > [ord::microns_to_dbu 400]} {
            set step [expr {double([ord::microns_to_dbu 400]) / [distance_xy $from_x $from_y $x $y]}]
            set way_x [expr {round($from_x + $step * ($x - $from_x))}]
            set way_y [expr {round($from_y + $step * ($y - $from_y))}]
            set repeater [buffer_spare $source $way_x $way_y [trunk_master $way_x $way_y] \
                eco_${name}_${index}_way[incr hop]]
            set source [[$repeater findITerm X] getNet]
            lassign [center $repeater] from_x from_y
            lappend nodes [list $source $from_x $from_y]
            utl::info FLW 972 "$name: repeater [$repeater getName] at ([um $from_x], [um $from_y])"
        }

        # a repeater that landed beside the group drives it
        if {$hop && [distance_xy $from_x $from_y $x $y] <= [ord::microns_to_dbu 150]} {
            set buffer $repeater
            set output $source
            set nodes [lrange $nodes 0 end-1]
        } else {
            set buffer [buffer_spare $source $x $y sg13g2_buf_8 eco_${name}_$index]
            set output [[$buffer findITerm X] getNet]
        }
        foreach load $group {
            rewire [lindex $load 0] $output
        }
        utl::info FLW 973 "$name: [llength $group] loads about ([um $x], [um $y]) behind [$buffer getName],\
            [um [distance_xy {*}[center $buffer] $x $y]] um from them"
        incr index
    }
    foreach check [concat [list $net] [lmap node $nodes {lindex $node 0}]] {
        if {[pin_count $check] > 8} {
            utl::error FLW 974 "[$check getName] drives [pin_count $check] pins"
        }
    }
}
foreach name {reserve_hold u_issue_a.reserve_wait u_issue_b.reserve_wait} {
    buffer_wait [find_net $name]
}

# The wait reaches an entry gate late, and the gate is a small cell on its base net. A gate with a load over 250 um
# away gets a spare buffer beside it for its far loads (run 21's second ECO: the intake's nor2b_1 drove 555 um to
# shot_ready's port buffer in 1.18 ns, and the port missed by 0.74 ns).
foreach gate [$block getInsts] {
    if {![string match entry_* [$gate getName]]} continue
    set net NULL
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} continue
    lassign [center $gate] gate_x gate_y
    set far_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {[distance_xy $x $y $gate_x $gate_y] > [ord::microns_to_dbu 250]} {
            lappend far_loads $iterm
        }
    }
    if {![llength $far_loads]} continue
    set buffer [buffer_spare $net $gate_x $gate_y [trunk_master $gate_x $gate_y] eco_far_[$gate getName]]
    foreach iterm $far_loads {
        rewire $iterm [[$buffer findITerm X] getNet]
    }
    utl::info FLW 927 "[$gate getName]: [llength $far_loads] loads over 250 um away behind [$buffer getName],\
        [um [distance_xy {*}[center $buffer] $gate_x $gate_y]] um from the gate"
}

# what changed
set changed 0
set rewired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        utl::error FLW 975 "the ECO added cell $name"
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $before $name] ne $now} {
        utl::error FLW 976 "the ECO changed cell $name from [dict get $before $name] to $now"
    }
    if {[dict get $wiring $name] ne [connections $inst]} {
        incr rewired
    }
}
if {[llength [$block getInsts]] != [dict size $before]} {
    utl::error FLW 977 "the ECO removed cells"
}
utl::info FLW 978 "ECO cells: 0 added, 0 removed, 0 moved, 0 resized; $rewired rewired, [llength $used_spares] of them\
    spares"
foreach inst $used_spares {
    odb::dbBoolProperty_create $inst eco_cell 1
}

# timing read on estimates
proc report_eco {stage} {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_checks -path_delay max -to [get_ports shot_ready] -format full_clock_expanded -digits 3
    report_checks -path_delay max -through [get_nets reserve_hold] -format full_clock_expanded -digits 3
    report_checks -path_delay max -group_path_count 5 -digits 3
    report_checks -path_delay min -group_path_count 5 -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

if {$trial} {
    source $::env(FASTROUTE_TCL)
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route
    estimate_parasitics -global_routing
    report_eco trial
    write_db $::env(RESULTS_DIR)/eco_trial.odb
    exit
}

# routes of the changed nets
set unwired 0
dict for {name net} $touched {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
utl::info FLW 979 "wires of $unwired nets removed for routing"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# antennas
# The stage may not add a diode, so each pin that check_antennas names takes the nearest free spare diode on its net,
# and the net is routed again. The router's rip-up can reach base nets too, so the whole report is read.
proc antenna_pins {} {
    set report $::env(REPORTS_DIR)/eco_antenna.rpt
    check_antennas -report_file $report
    set pins {}
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
            lappend pins [list $net_name $inst_name $pin_name]
        }
    }
    close $stream
    return $pins
}
set rounds 0
while {[llength [set violating [antenna_pins]]] && $rounds < 3} {
    global_route -start_incremental
    set rerouted [dict create]
    foreach item $violating {
        lassign $item net_name inst_name pin_name
        set net [$block findNet $net_name]
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        if {$net eq "NULL" || $iterm eq "NULL"} {
            utl::error FLW 980 "antenna report names $inst_name/$pin_name on $net_name, which the database lacks"
        }
        lassign [$iterm getAvgXY] found x y
        set diode [take_spare sg13g2_antennanp $x $y]
        lassign [center $diode] dx dy
        [$diode findITerm A] connect $net
        odb::dbBoolProperty_create $diode eco_cell 1
        lappend used_spares $diode
        dict set rerouted $net_name $net
        utl::info FLW 981 "$net_name: spare diode [$diode getName] at $inst_name/$pin_name,\
            [um [distance_xy $dx $dy $x $y]] um away"
    }
    dict for {net_name net} $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
    incr rounds
}
if {[llength [antenna_pins]]} {
    utl::error FLW 982 "antenna violations remain after $rounds rounds"
}

global_connect
check_placement -verbose
if {![design_is_routed]} {
    utl::error FLW 983 "the ECO leaves unrouted nets"
}
utl::info FLW 984 "ECO: [llength $used_spares] spares used"
dict for {master insts} $free {
    utl::info FLW 985 "[llength $insts] free spares of $master remain"
}
# The stage adds no cell, so it only checks that each SRAM pin and SRAM-driven input keeps a diffusion beside
# it (flow/block_diodes.tcl).
source [file join [file dirname [info script]] block_diodes.tcl]
cps_block_diodes_check 1
write_db $::env(RESULTS_DIR)/6_1_fill.odb
