# Scan chains are stitched here, once the cells have a first placement and before the pins are placed: eight in the
# main domain (scan_in[0] to [7]) and one in the ring domain (scan_in[8]). Each chain is ordered by nearest
# neighbour from the flop nearest the south edge, where the scan pins are.
set block [ord::get_db_block]
set main_chains 8
set ring_chain 8

proc scan_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 950 "scan port $name is missing"
    }
    return $bterm
}

# flops by clock domain
foreach clock {clk clk_ring} {
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[$inst findITerm SCD] eq "NULL"} continue
        if {[info exists domain($inst)] && $domain($inst) ne $clock} {
            utl::error FLW 951 "[$inst getName] is clocked by both clk and clk_ring"
        }
        set domain($inst) $clock
    }
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![info exists domain($inst)]} {
        utl::error FLW 952 "scan flop [$inst getName] is clocked by neither clk nor clk_ring"
    }
}

# Each synchronizer's stages stay together in order, so that no chain ends on a stage before the last and each such
# stage's output reaches nothing but the next stage.
foreach inst [array names domain] {
    set name [$inst getName]
    if {[regexp {^(.*)\.first\$_} $name -> prefix]} {
        set first_stage($prefix) $inst
    }
}
foreach prefix [array names first_stage] {
    set stage $first_stage($prefix)
    set members [list $stage]
    while {![string match "$prefix.q\$_*" [$stage getName]]} {
        set next ""
        foreach load [[[$stage findITerm Q] getNet] getITerms] {
            set other [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [info exists domain($other)] &&
                [string match "$prefix.*" [$other getName]]} {
                set next $other
            }
        }
        if {$next eq "" || [llength $members] > 2} {
            utl::error FLW 953 "synchronizer $prefix has no last stage behind [$stage getName]"
        }
        lappend members $next
        set led($next) 1
        set stage $next
    }
    set followers($first_stage($prefix)) [lrange $members 1 end]
}

# placement units: a flop, or a synchronizer's stages
foreach clock {clk clk_ring} {
    set units($clock) {}
}
foreach inst [array names domain] {
    if {[info exists led($inst)]} continue
    set members [list $inst]
    if {[info exists followers($inst)]} {
        lappend members {*}$followers($inst)
    }
    lassign [$inst getLocation] x y
    lappend units($domain($inst)) [list $x $y $members]
}

proc order_chain {units} {
    set remaining [lsort -integer -index 1 $units]
    set chain {}
    set current [lindex $remaining 0]
    set remaining [lrange $remaining 1 end]
    while 1 {
        lappend chain {*}[lindex $current 2]
        if {![llength $remaining]} break
        lassign $current x y
        set best 0
        set best_distance inf
        set index 0
        foreach unit $remaining {
            set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set current [lindex $remaining $best]
        set remaining [lreplace $remaining $best $best]
    }
    return $chain
}

# main domain: eight columns of equal flop count from west to east
set columns {}
set column {}
set flops 0
set total 0
foreach unit $units(clk) {
    incr total [llength [lindex $unit 2]]
}
foreach unit [lsort -integer -index 0 $units(clk)] {
    lappend column $unit
    incr flops [llength [lindex $unit 2]]
    if {$flops * $main_chains >= $total * ([llength $columns] + 1) && [llength $columns] < $main_chains - 1} {
        lappend columns $column
        set column {}
    }
}
lappend columns $column
set index 0
foreach column $columns {
    set chain($index) [order_chain $column]
    incr index
}
set chain($ring_chain) [order_chain $units(clk_ring)]

# stitching
set scan_enable [[scan_port scan_en] getNet]
for {set index 0} {$index <= $ring_chain} {incr index} {
    set previous [[scan_port "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        [scan_port "scan_in\[$index\]"] connect $previous
    }
    foreach inst $chain($index) {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$inst getName]"]
            $output connect $previous
        }
    }

    # The RTL ties scan_out low. The tie cell goes and the last flop drives the port.
    set scan_out [scan_port "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            set inputs [lsearch -all [lmap term [[$tie getMaster] getMTerms] {$term getIoType}] INPUT]
            if {[llength $inputs]} {
                utl::error FLW 955 "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
            }
            odb::dbInst_destroy $tie
        }
        $scan_out disconnect
        odb::dbNet_destroy $tied
    }
    $scan_out connect $previous
    utl::info FLW 954 "scan chain $index: [llength $chain($index)] flops, [[lindex $chain($index) 0] getName] to\
        [[lindex $chain($index) end] getName]"
}
