# usage: openroad -exit scripts/loop_slack.tcl with LOOP_ODB, LOOP_SDC and LOOP_LIBS (slow corner) in the environment,
# and LOOP_GLOBAL_ROUTE to time a database of the tree stage on the global router's estimates
foreach lib $::env(LOOP_LIBS) {
    read_liberty $lib
}
read_db $::env(LOOP_ODB)
# The wires come first, since the constraints place the port budgets at the mean clock arrival that they give. A
# routed or clock-tree database is timed with its tree, which the constraints propagate only when told.
if {[info exists ::env(LOOP_SPEF)]} {
    read_spef $::env(LOOP_SPEF)
} elseif {[info exists ::env(LOOP_GLOBAL_ROUTE)]} {
    # the flow's own wire estimate at the slow corner (flow/parasitics.tcl)
    set ::cps_parasitic_corners {default 1.12}
    source [file join [file dirname [info script]] .. flow parasitics.tcl]
    source $::env(FASTROUTE_TCL)
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route
    estimate_parasitics -global_routing
} elseif {![info exists ::env(LOOP_NO_WIRES)]} {
    set ::cps_parasitic_corners {default 1.12}
    source [file join [file dirname [info script]] .. flow parasitics.tcl]
    estimate_parasitics -placement
}
if {[info exists ::env(LOOP_SPEF)] || [info exists ::env(LOOP_TREE)] || [info exists ::env(LOOP_GLOBAL_ROUTE)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(LOOP_SDC)

# loop endpoints: the constraints' list of the registers that the pick and the allocation load
if {![info exists ::loop_register_pattern]} {
    puts "loop_slack: the constraints define no loop_register_pattern"
    exit 1
}
set endpoints {}
foreach cell [all_registers -cells] {
    if {[regexp "^(${::loop_register_pattern})\$" [get_full_name $cell]]} {
        lappend endpoints $cell
    }
}
if {[llength $endpoints] < 20} {
    puts "loop_slack: only [llength $endpoints] loop registers found"
    exit 1
}

# The loop runs from register to register. A path from an input port into a loop register belongs to that port's
# budget and is reported apart.
set pins [get_pins -of_objects $endpoints -filter "name == D"]
set macro_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
set launches [concat [all_registers -clock_pins] $macro_clocks]
set path [lindex [find_timing_paths -from $launches -to $pins -path_delay max -group_path_count 1] 0]
if {$path eq ""} {
    puts "loop_slack: no timed path ends at the loop registers"
    exit 1
}
set slack [get_property $path slack]
puts "loop_registers [llength $endpoints]"
puts "loop_slack_ns [format %.3f $slack]"
set port_path [lindex [find_timing_paths -from [all_inputs] -to $pins -path_delay max -group_path_count 1] 0]
if {$port_path ne ""} {
    puts "loop_register_port_slack_ns [format %.3f [get_property $port_path slack]]"
}
report_checks -from $launches -to $pins -path_delay max -format full -digits 3
if {$port_path ne ""} {
    report_checks -from [all_inputs] -to $pins -path_delay max -format full -digits 3
}
