source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

# constraints read against the placed netlist
utl::teeStringBegin
read_sdc $::env(PROJECT_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
        puts "FAIL constraint: $line"
        incr failures
    }
}

# unconstrained endpoints, inputs without delays, unclocked registers and loops, as check_setup finds them
set timing_errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach error $timing_errors {
    puts "FAIL timing setup: [lindex $error 0]"
    foreach object [lrange $error 1 20] {
        puts "    $object"
    }
    incr failures
}

# macros: placed and fixed, inside the core, on the manufacturing grid, clear of each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    puts "FAIL macros: none in the database"
    incr failures
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL macro $name: placement status [$inst getPlacementStatus]"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} {
        puts "FAIL macro $name: outside the core"
        incr failures
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "FAIL macro $name: off the manufacturing grid"
        incr failures
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "FAIL macro $name: overlaps [$other getName]"
            incr failures
        }
    }
}

# supply pins: every power and ground pin on a net of its kind
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            incr failures
        }
    }
}

# Supply nets: the grid reaches every macro supply pin, and once cells are legal, every cell. Global placement
# leaves cells off their rows, so there only fixed instances are looked at.
set grid_args {}
if {![env_var_equals CHECK_LEGAL 1]} {
    set grid_args -floorplanning
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName] {*}$grid_args} message]} {
        puts "FAIL grid [$net getName]: $message"
        incr failures
    }
}

# legal cell placement
if {[env_var_equals CHECK_LEGAL 1] && [catch {check_placement -verbose} message]} {
    puts "FAIL placement: $message"
    incr failures
}

if {$failures} {
    utl::error FLW 930 "$failures placed-design checks failed"
}
puts "placed-design checks passed: [llength $macros] macros, [llength [$block getInsts]] instances"
