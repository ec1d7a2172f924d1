# usage: openroad -exit scripts/spare_report.tcl with SPARE_ODB, and SPARE_CSV for a list of the spares and entry
# gates with their places
# Counts the spare cells of a database by cluster kind and type, used and free. A spare is used once its output
# drives a net (a flop: once its D leaves the spare tie, a diode: once its pin is on a net).
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

proc on_spare_tie {net} {
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return 0
    }
    set driver [[$net getFirstOutput] getInst]
    return [expr {[[$driver getMaster] getName] eq "sg13g2_tielo" && [odb::dbStringProperty_find $driver spare] ne "NULL"}]
}

set spares 0
set counts [dict create]
set rows {}
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst spare]
    set master [[$inst getMaster] getName]
    if {$property eq "NULL" || [string match sg13g2_tie* $master]} continue
    incr spares
    regsub {[0-9_]+$} [$property getValue] {} kind
    if {[$inst findITerm SCD] ne "NULL"} {
        set used [expr {![on_spare_tie [[$inst findITerm D] getNet]]}]
    } else {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {$master eq "sg13g2_antennanp" || [$iterm isOutputSignal]} {
                if {[$iterm getNet] ne "NULL"} {
                    set used 1
                }
            }
        }
    }
    dict incr counts "$kind $master [expr {$used ? "used" : "free"}]"
    lassign [$inst getLocation] x y
    lappend rows [list [$inst getName] $master $kind [expr {$used ? "used" : "free"}] $x $y]
    dict incr counts "all $master [expr {$used ? "used" : "free"}]"
}
foreach inst [$block getInsts] {
    if {[string match entry_* [$inst getName]] && ![string match entry_tie_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend rows [list [$inst getName] [[$inst getMaster] getName] entry_gate base $x $y]
    }
}
if {[info exists ::env(SPARE_CSV)]} {
    set stream [open $::env(SPARE_CSV) w]
    puts $stream "name,master,cluster,state,x_dbu,y_dbu"
    foreach row $rows {
        puts $stream [join $row ,]
    }
    close $stream
}
if {$spares == 0} {
    puts "spare_report: no spare cell in $::env(SPARE_ODB)"
    exit 1
}
set kinds [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
set masters [lsort -unique [lmap key [dict keys $counts] {lindex $key 1}]]
puts [format "%-22s %s" type [join [lmap kind $kinds {format "%-12s" $kind}]]]
foreach master $masters {
    set row [format "%-22s" $master]
    foreach kind $kinds {
        set used [expr {[dict exists $counts "$kind $master used"] ? [dict get $counts "$kind $master used"] : 0}]
        set free [expr {[dict exists $counts "$kind $master free"] ? [dict get $counts "$kind $master free"] : 0}]
        append row [format " %-12s" "$used/[expr {$used + $free}]"]
    }
    puts $row
}
puts "spare_report: $spares spare cells; each column gives used/total"
