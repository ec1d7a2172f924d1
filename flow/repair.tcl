# Post-route repair of the routed database against sign-off's own extraction. The flow's estimates at global route
# read up to 0.5 ns apart from the extracted layout on long nets, so the last setup, hold, slew and capacitance
# misses are repaired here on the real wires, and only the nets that the repair touches are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPAIR_ODB)

# The parasitics come ahead of the constraints, whose port budgets count from the mean arrival that they give.
read_spef -corner slow $::env(REPAIR_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(REPAIR_PARASITICS)/fast_1p32V_m40C.spef
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

# The SRAM outputs' routed wires came out up to 5 fF over the flow's 64 fF, so the repair holds them to 50 fF.
set_max_capacitance 0.05 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "direction == output"]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# placement before the repair, to find what it changed
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# SRAM outputs with a far load
# The kit allows an SRAM output 64 fF, and capture registers up to 270 um from their bank took 65 to 67 fF once
# routed, where the repair could not buffer. An output whose load lies over 150 um away gets a buffer at the pin.
set far_limit [ord::microns_to_dbu 150]
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        set far 0
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            lassign [$load getAvgXY] found load_x load_y
            set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
        }
        if {$far <= $far_limit} continue
        foreach candidate [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $candidate lib_pin_name] eq [[$iterm getMTerm] getName]} {
                set pin $candidate
            }
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name sram_output_buffer_$sram_buffers -net_name sram_output_$sram_buffers
        incr sram_buffers
    }
}
utl::info FLW 972 "$sram_buffers SRAM outputs buffered at the pin"

# clock pins with a slow edge
# The tree builder can hang a register on a leaf buffer far away (in run 10, 207 clock pins lay over 200 um from
# their leaf driver), and one at 430 um reached 201 ps of clock slew at the typical corner against 150 ps (250 ps at
# the slow corner here). A register clock pin over 170 ps at the slow corner gets a buffer of its own beside it, fed
# from the same leaf net.
set slow_sinks [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    if {[get_property $pin slew_max] <= 0.17} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    dict lappend slow_sinks [[$iterm getNet] getName] $iterm
}
set clock_buffers 0
dict for {name sinks} $slow_sinks {
    set net [$block findNet $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_sink_buffer_$clock_buffers]
    set sink_net [odb::dbNet_create $block clock_sink_$clock_buffers]
    $sink_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $sink_net
    set x_sum 0
    set y_sum 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        $iterm connect $sink_net
        incr x_sum $x
        incr y_sum $y
    }
    $buffer setLocation [expr {$x_sum / [llength $sinks]}] [expr {$y_sum / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    incr clock_buffers
}
global_connect
utl::info FLW 973 "$clock_buffers clock nets with a slow register clock pin given a buffer beside it"

# New nets have no extracted wires, so the repair would judge a buffer on a long wire by its pins alone. The
# smallest buffers are left out to keep such a net within its slew limit once routed (a buf_1 on 340 um of wire
# reached 0.71 ns at an SRAM address pin).
set_dont_use [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2}]

# Delay cells serve hold alone: as a fanout buffer, a dlygate4sd3_1 drove 800 um to an SRAM input at 0.74 ns of slew.
set_dont_use [get_lib_cells */sg13g2_dlygate*]

# Earlier repairs may have used a delay cell as a buffer on a long net, where its small drive breaks the capacitance
# limit at sign-off (a dlygate4sd2_1 drove 335 fF against 300). Such cells become buffers; hold buffers, the SRAM
# clock delays and the spares stay.
foreach inst [$block getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
    if {[regexp {^(hold|clk_sram_delay|spare_)} [$inst getName]]} continue
    utl::info FLW 969 "[$inst getName], a [[$inst getMaster] getName] used as a buffer, becomes a sg13g2_buf_4"
    replace_cell [$inst getName] sg13g2_buf_4
}

# A buf_1 that an earlier repair left on a long net can break its capacitance limit of 300 fF once the net is routed
# again (in plan D's bases a buf_1 drove loads 404 and 604 um away at 306 and 302 fF), where repair_design could not
# buffer the net. A buf_1 whose load lies over 320 um away becomes a buf_2, whose limit is 600 fF.
set far_limit [ord::microns_to_dbu 320]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_1" || [$inst isDoNotTouch]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    lassign [$output getAvgXY] found x y
    set far 0
    foreach load [$net getITerms] {
        if {$load eq $output} continue
        lassign [$load getAvgXY] found load_x load_y
        set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$far <= $far_limit} continue
    utl::info FLW 968 "[$inst getName], a buf_1 with a load [format %.0f [ord::dbu_to_microns $far]] um away, becomes a\
        sg13g2_buf_2"
    replace_cell [$inst getName] sg13g2_buf_2
}

# repair
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -max_passes 10

# The flow's margins are targets, and the repair above can end on paths that only they make fail, leaving a path
# that sign-off itself times short (plan D with the entry margin kept an input to a clock gate at -0.047 ns). So
# the margins go, the constraints stand at sign-off's uncertainty, and whatever still misses is repaired again.
set_clock_uncertainty -setup 0.2 [all_registers -clock_pins]
set entry_pins [get_pins -quiet {entry_*/X entry_*/Y}]
if {[llength $entry_pins]} {
    set clock_gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1"] \
        -filter "name == GATE"]
    set_max_delay [get_property [get_clocks clk] period] -through $entry_pins \
        -to [concat [all_registers -data_pins] $clock_gate_pins]
    set_output_delay {*}$::main -max $::shot_budget [get_ports shot_ready]
}
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -max_passes 10
report_worst_slack -max -digits 3

# On a path still short, a buffer whose only load is the next buffer of the path is pure delay: the repairs at global
# route had put two in series in front of that clock gate (0.25 ns). The first of such a pair goes, and the net that
# now reaches the second is routed again below.
source [file join [file dirname [info script]] buffer_chains.tcl]
set merged_nets $::joined_nets
set short_paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -slack_max 0.02] {
    set cells {}
    foreach point [get_property $path points] {
        set pin_name [get_full_name [get_property $point pin]]
        if {[get_property [get_property $point pin] direction] eq "output" && [string first / $pin_name] >= 0} {
            lappend cells [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
        }
    }
    lappend short_paths $cells
}
foreach cells $short_paths {
    foreach first [lrange $cells 0 end-1] second [lrange $cells 1 end] {
        set inst [$block findInst $first]
        set next [$block findInst $second]
        if {$inst eq "NULL" || $next eq "NULL" || [$inst isDoNotTouch]} continue
        if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
            || ![regexp {^sg13g2_buf_\d+$} [[$next getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {[llength [$output getITerms]] != 2} continue
        set input [[$inst findITerm A] getNet]
        if {[$output getSigType] eq "CLOCK" || [$input getSigType] eq "CLOCK"} continue
        # remove_buffers stops the incremental global route here (GRT-0703), so the pair is joined by hand
        lappend merged_nets [$input getName]
        utl::info FLW 965 "$first, a buffer whose only load is the buffer $second, is removed"
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}

# Endpoints that are still short then get the cells of their worst path sized up one at a time, each size kept only
# if the endpoint gains and the worst slack does not fall: repair_timing made no move on a clock gate's enable from
# an input port (pass_a_ready to u_merger_a.u_out_gate, -0.029 ns, plan D with the entry margin).
proc larger_master {master} {
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} [$master getName] -> stem size]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {[regexp "^${stem}_(\\d+)\$" [$candidate getName] -> other] && $other > $size
                && ($best eq "" || $other < $best_size)} {
                set best [$candidate getName]
                set best_size $other
            }
        }
    }
    return $best
}
proc endpoint_slack {pin} {
    return [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
}
set sized 0
for {set round 0} {$round < 5} {incr round} {
    set gained 0
    foreach path [find_timing_paths -path_delay max -group_path_count 20 -slack_max 0.02] {
        set endpoint [get_property $path endpoint]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set pin_name [get_full_name $pin]
            if {[get_property $pin direction] ne "output" || [string first / $pin_name] < 0} continue
            set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
            if {$inst eq "NULL" || [$inst isDoNotTouch]
                || [regexp {^(clkbuf|delaybuf|clk_|clock_|spare_|entry_|hold)} [$inst getName]]} continue
            set original [[$inst getMaster] getName]
            set larger [larger_master [$inst getMaster]]
            if {$larger eq ""} continue
            set slack_before [endpoint_slack $endpoint]
            set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
            replace_cell [$inst getName] $larger
            set after [endpoint_slack $endpoint]
            if {$after > $slack_before + 0.002 && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $worst_before - 0.0005} {
                utl::info FLW 967 "[$inst getName] $original becomes $larger: [format %.3f $slack_before] to\
                    [format %.3f $after] ns at [get_full_name $endpoint]"
                incr sized
                set gained 1
            } else {
                replace_cell [$inst getName] $original
            }
        }
    }
    if {!$gained} break
}
utl::info FLW 966 "$sized cells sized up on the paths still short"
report_worst_slack -max -digits 3

# A clock gate high in the tree takes its edge about 1.1 ns ahead of the registers' mean, which its enable from an
# input port loses. One whose enable still misses gets two buffers ahead of its clock pin, so that the gate and its
# registers take their edge about 0.2 ns later, and the hold repair below mends what that costs their inputs (run 21:
# u_merger_b.u_out_gate from pass_b_ready at -0.052 ns; its 60 registers drive pass_b_data with 1.09 ns to spare).
foreach gate_pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1"] \
    -filter "name == GATE"] {
    set enable_slack [get_property $gate_pin slack_max]
    if {$enable_slack >= 0.03} continue
    set gate [get_cells -of_objects $gate_pin]
    lassign [[sta::sta_to_db_inst $gate] getLocation] x y
    for {set stage 0} {$stage < 2} {incr stage} {
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins -of_objects $gate -filter "name == CLK"] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_gate_delay \
            -net_name clock_gate_delay
    }
    utl::info FLW 926 "[get_full_name $gate]: enable slack [format %.3f $enable_slack] ns, two buffers ahead of its\
        clock pin, now [format %.3f [get_property $gate_pin slack_max]] ns"
}
report_worst_slack -max -digits 3
# Rerouting the touched nets has cost a repaired hold path 50 ps against sign-off's extraction, hence the margin.
unset_dont_use [get_lib_cells */sg13g2_dlygate*]
repair_timing -hold -hold_margin 0.08 -skip_buffer_removal

# A driver that stays over its capacitance limit on the extracted wires takes its next size (run 20: repair_design
# left u_clipper.o_x[21], a sdfrbpq_1 with 520 um of wire, at 307 fF against 300). The SRAM outputs were buffered
# above.
sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 4
set capacitance_report [sta::redirect_string_end]
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} \
    $capacitance_report] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} {
        utl::warn FLW 923 "$pin_name is over its capacitance limit and is not found"
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set larger [larger_master [$inst getMaster]]
    if {$larger eq "" || [$inst isDoNotTouch]} {
        utl::warn FLW 924 "$pin_name is over its capacitance limit and its cell is not sized"
        continue
    }
    utl::info FLW 925 "[$inst getName], over its capacitance limit at $pin_name, becomes $larger"
    replace_cell [$inst getName] $larger
}

# An SRAM pin or SRAM-driven input whose net the repair gave a new driver, or whose diode the repair left on
# another net, gets a diode beside it (flow/block_diodes.tcl), legalized below with the other new cells.
source [file join [file dirname [info script]] block_diodes.tcl]
cps_block_diodes_place repair_diode 0

# Only new and resized cells move in legalisation, so the rest of the routing stays valid.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[cps_block_diodes_check 0]} {
    cps_block_diodes_place repair_diode 1
}
cps_block_diodes_check 1

# nets of every cell that is new, resized or moved lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach name $merged_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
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
utl::info FLW 970 "repair changed [llength $changed] cells; wires of $unwired nets removed for routing"
global_route -end_incremental

# routing, with antenna repair as in the flow's own step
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
    utl::error FLW 971 "the repaired design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
