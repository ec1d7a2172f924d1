source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(PROJECT_SDC)
set block [ord::get_db_block]
set failures 0
proc fail {message} {
    puts "FAIL scan: $message"
    incr ::failures
}

# clock domain of every scan flop
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    }
}
foreach clock {clk clk_ring} {
    foreach register [all_registers -clock $clock -edge_triggered] {
        set domain([sta::sta_to_db_inst $register]) $clock
    }
}

# Loads of a net, followed through the buffers and inverters that repair added
proc chain_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set lib_cell [get_lib_cells -quiet [[$inst getMaster] getName]]
            if {$lib_cell ne "" && ([get_property [lindex $lib_cell 0] is_buffer] ||
                [get_property [lindex $lib_cell 0] is_inverter])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads $bterm
        }
    }
    return $loads
}

# every flop's scan enable on scan_en
set enables {}
foreach load [chain_loads [[$block findBTerm scan_en] getNet]] {
    if {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SCE"} {
        dict set enables [$load getInst] 1
    }
}
foreach inst $scan_flops {
    if {![dict exists $enables $inst]} {
        fail "[$inst getName]/SCE is not on scan_en"
    }
}

# chains from scan_in to scan_out, one clock each, never ending on a synchronizer's first stage
set stitched {}
for {set index 0} {$index <= 8} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$index\] is missing or open"
        continue
    }
    set net [$port getNet]
    set flops {}
    set clocks {}
    set ended 0
    while {!$ended} {
        set next {}
        foreach load [chain_loads $net] {
            if {[string match *BTerm* $load]} {
                if {[$load getName] eq "scan_out\[$index\]"} {
                    set ended 1
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                lappend next [$load getInst]
            }
        }
        if {[llength $next] > 1} {
            fail "chain $index forks after [llength $flops] flops"
            break
        }
        if {!$ended && ![llength $next]} {
            fail "chain $index stops after [llength $flops] flops short of scan_out\[$index\]"
            break
        }
        if {$ended && [llength $next]} {
            fail "chain $index reaches scan_out\[$index\] and goes on"
            break
        }
        if {$ended} break
        set inst [lindex $next 0]
        if {[dict exists $stitched $inst]} {
            fail "[$inst getName] is in two chains or twice in chain $index"
            break
        }
        dict set stitched $inst $index
        lappend flops $inst
        if {[info exists domain($inst)]} {
            dict set clocks $domain($inst) 1
        }
        set net [[$inst findITerm Q] getNet]
    }
    set expected [expr {$index == 8 ? "clk_ring" : "clk"}]
    if {[dict keys $clocks] ne $expected} {
        fail "chain $index is clocked by [dict keys $clocks], planned $expected"
    }
    if {[llength $flops] && [regexp {\.(first|middle)\$_} [[lindex $flops end] getName]]} {
        fail "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    puts "scan chain $index: [llength $flops] flops on [dict keys $clocks]"
}
set unstitched [lmap inst $scan_flops {expr {[dict exists $stitched $inst] ? [continue] : [$inst getName]}}]
if {[llength $unstitched]} {
    fail "[llength $unstitched] scan flops are in no chain, among them [lrange $unstitched 0 4]"
}

if {$failures} {
    utl::error FLW 931 "$failures scan checks failed"
}
puts "scan checks passed: [llength $scan_flops] flops in 9 chains"
