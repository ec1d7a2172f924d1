# The repairs can string single-load buffers in series on a side path while they work on another endpoint (run 20:
# 31 rebuffer buf_1, 3.4 ns, behind the issue unit's entry gate, where the ECO's wait then missed
# u_merger_b.committed[3] by 0.56 ns). In every such chain of four or more, the last buffer is fed from the net that
# feeds the first, and the others go. The joined nets are left in ::joined_nets.
set chain_block [ord::get_db_block]
set next_buffer [dict create]
set fed [dict create]
foreach inst [$chain_block getInsts] {
    if {![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
        dict set next_buffer [$inst getName] [[lindex $loads 0] getName]
        dict set fed [[lindex $loads 0] getName] 1
    }
}

set ::joined_nets {}
dict for {first second} $next_buffer {
    if {[dict exists $fed $first]} continue
    set chain [list $first]
    while {[dict exists $next_buffer [lindex $chain end]]} {
        lappend chain [dict get $next_buffer [lindex $chain end]]
    }
    if {[llength $chain] < 4} continue
    set input [[[$chain_block findInst $first] findITerm A] getNet]
    set last [$chain_block findInst [lindex $chain end]]
    [$last findITerm A] disconnect
    [$last findITerm A] connect $input
    foreach name [lrange $chain 0 end-1] {
        set inst [$chain_block findInst $name]
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    lappend ::joined_nets [$input getName]
    utl::info FLW 919 "[expr {[llength $chain] - 1}] of a chain of [llength $chain] buffers from $first are removed"
}
utl::info FLW 922 "[llength $::joined_nets] buffer chains removed"
