# Repair of the routed ECO against sign-off's extraction of it, as flow/repair.tcl repairs the base. Only cells that
# the repair adds or resizes move, and only their nets are routed again. The clock tree stays as it is.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

# The flow's constraints keep 0.5 ns of the loop for the ECO's counter and compare. The ECO spends it, so the loop
# registers are repaired at the plain uncertainty that sign-off times them at.
set_clock_uncertainty -setup 0.2 [all_registers -clock_pins]

# The SRAM outputs keep the repair stage's 50 fF.
set_max_capacitance 0.05 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "direction == output"]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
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

remove_fillers

# Nets that the repair creates have no extracted wires. Each gets the capacitance of its bounding box's half
# perimeter at the slow corner's wire capacitance, so that a new buffer is not judged by its pins alone.
set existing [dict create]
foreach net [$block getNets] {
    dict set existing [$net getName] 1
}
proc load_new_nets {} {
    global block existing
    foreach net [$block getNets] {
        if {[dict exists $existing [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < 2} continue
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set length [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
        set_load [expr {$length * 1.73072e-4 * 1.12}] [get_nets [$net getName]]
    }
}

# New nets have no extracted wires, so the smallest buffers are kept off them, as in the repair stage. Delay cells
# serve hold alone: as a fanout buffer, a dlygate4sd3 put 1.8 ns onto a loop register's net.
set_dont_use [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_dlygate*}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
load_new_nets
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -max_passes 10
load_new_nets
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -max_passes 10
unset_dont_use [get_lib_cells */sg13g2_dlygate*]
load_new_nets
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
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
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set nets [connections $inst]
    if {![dict exists $before $name]} {
        incr added
        odb::dbBoolProperty_create $inst eco_cell 1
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
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched $net_name $net
    }
}
set unwired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
utl::info FLW 975 "ECO repair: $added cells added, $resized resized, $moved moved, $rewired with swapped pins;\
    wires of $unwired nets removed"

# The router takes fresh guides for every net, since with the incremental global route running, the repair failed
# to follow a base net's route (RSZ-0074). Wires of unchanged nets stay as they are.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
    utl::error FLW 976 "the repaired ECO has unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
