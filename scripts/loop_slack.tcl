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
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    source $::env(FASTROUTE_TCL)
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route
    estimate_parasitics -global_routing
} elseif {![info exists ::env(LOOP_NO_WIRES)]} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}
if {[info exists ::env(LOOP_SPEF)] || [info exists ::env(LOOP_TREE)] || [info exists ::env(LOOP_GLOBAL_ROUTE)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(LOOP_SDC)

# loop endpoints: the stall copies, the clip hold, and the issue units' allocation state
set patterns {
    {^u_intake[./]stall}
    {^u_outline_store[./].*stall}
    {^u_outline_store[./].*clip_hold}
    {^u_clipper[./]stall}
    {^u_issue_[ab][./](stall|fresh)}
    {^u_merger_[ab][./]stall}
    {^u_issue_[ab][./](free|queue_|block_needed|mask|pick)}
}
set endpoints {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
        if {[regexp $pattern $name]} {
            lappend endpoints $cell
            break
        }
    }
}
if {[llength $endpoints] < 20} {
    puts "loop_slack: only [llength $endpoints] loop registers found"
    exit 1
}

set pins [get_pins -of_objects $endpoints -filter "name == D"]
set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
if {$path eq ""} {
    puts "loop_slack: no timed path ends at the loop registers"
    exit 1
}
set slack [get_property $path slack]
puts "loop_registers [llength $endpoints]"
puts "loop_slack_ns [format %.3f $slack]"
report_checks -to $pins -path_delay max -format full -digits 3
