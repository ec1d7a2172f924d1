source [file join [file dirname [info script]] clock_sram.tcl]

# The tree builder leaves a short tree's root driving every leaf buffer (16 on the ring clock), above the kit's
# fanout limit of 8. Such loads are split into groups of eight by position, each behind a copy of the driver.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 8} continue
    set placed [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]]
    set groups [expr {([llength $placed] + 7) / 8}]
    set size [expr {([llength $placed] + $groups - 1) / $groups}]
    for {set part 0} {$part < $groups} {incr part} {
        set members [lrange $placed [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set buffer [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split_$part"]
        set split_net [odb::dbNet_create $block "[$net getName]_split_$part"]
        $split_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $split_net
        set x 0
        set y 0
        foreach member $members {
            [lindex $member 0] connect $split_net
            incr x [lindex $member 1]
            incr y [lindex $member 2]
        }
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
    }
    utl::info FLW 964 "clock buffer [$inst getName] drove [llength $loads] pins, now $groups copies"
}
global_connect
detailed_placement

# Port budgets count from the mean clock arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

# SRAM clock lead at the slow corner: the registers' mean arrival less each SRAM clock pin's arrival
proc sram_clock_leads {} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name registers means
    set mean [dict get $means slow]
    set leads {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clk_sram_band_* [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} continue
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
            lappend leads [expr {($mean - $arrival) * 1e9}]
        }
    }
    utl::info FLW 963 [format "registers' mean clock arrival %.3f ns at the slow corner, SRAM clock lead %.3f to %.3f ns" \
        [expr {$mean * 1e9}] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    return $leads
}

# The lead is brought to 0.95 ns or just below by delay cells ahead of the branch's root. The banks' input hold of
# 1.04 to 1.38 ns at the slow corner asks for the largest lead within 1 ns, and the read path gains what the lead
# takes from the inputs' setup, which has slack to spare.
set lead_limit 0.95
set block [ord::get_db_block]
set root [$block findInst clk_sram_root]
set delays 0
while {[set excess [expr {[tcl::mathfunc::max {*}[sram_clock_leads]] - $lead_limit}]] > 0} {
    if {$excess > 0.6} {
        set master sg13g2_dlygate4sd3_1
    } elseif {$excess > 0.3} {
        set master sg13g2_dlygate4sd2_1
    } elseif {$excess > 0.12} {
        set master sg13g2_dlygate4sd1_1
    } else {
        set master sg13g2_buf_1
    }
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_sram_delay_$delays]
    set net [odb::dbNet_create $block clk_sram_delayed_$delays]
    $net setSigType CLOCK
    set input [$root findITerm A]
    [$delay findITerm A] connect [$input getNet]
    [$delay findITerm X] connect $net
    $input connect $net
    $delay setLocation {*}[$root getLocation]
    $delay setPlacementStatus PLACED
    incr delays
}
global_connect
detailed_placement
estimate_parasitics -placement

# The lower bound of the architecture's lead: the macro inputs' hold rests on it, and no delay cell can raise it.
set leads [sram_clock_leads]
if {[tcl::mathfunc::min {*}$leads] < 0.5} {
    utl::error FLW 967 [format "SRAM clock lead %.3f ns at the slow corner, below the architecture's 0.5 ns" \
        [tcl::mathfunc::min {*}$leads]]
}

# The repair here meets the loop margin and no more, on the placement estimate, and global route has read the loop
# 0.37 ns lower (run 20: 0.700 ns here, 0.331 ns there). So the tree stage repairs the loop registers against 0.3 ns
# more, and the constraints are read again for the stages that follow.
set_clock_uncertainty -setup 1.2 [get_pins -of_objects [get_cells -regexp $::loop_register_pattern] -filter "name == CLK"]

# setup and hold at both corners, then legal placement
repair_timing_helper
source [file join [file dirname [info script]] buffer_chains.tcl]
detailed_placement
read_sdc $::env(PROJECT_SDC)
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
