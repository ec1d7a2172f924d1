# The mode files set sdc_mode and read this file. Mode flow times the functional clocks with scan_en and
# test_mode left free, so that the flow repairs shift and test paths too.
if {![info exists sdc_mode] || $sdc_mode ni {func shift flow}} {
    error "sdc_mode must be func, shift or flow"
}

# clocks
if {$sdc_mode eq "shift"} {
    set clk_period 40.0
    set ring_period 40.0
} else {
    set clk_period 7.52
    set ring_period 50.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# fill-shot loop registers
# Every register that the issue units' pick and allocation load: the stall copies and the clip hold, the issue units'
# own state (mask, pick, free list, queue ends, links and empty flags), the queues' write pins, and the mergers'
# drain state, which the ECO's wait also reaches. The flow's loop margin and the loop slack figure both take this list.
set loop_register_pattern {u_(intake\.stall|outline_store\..*(stall|clip_hold)|clipper\.stall|issue_[ab]\..*|queue_[ab]\..*write_(pin|address_pin|data_pin)|merger_[ab]\.(stall|read_queue|committed|strobe|sealed)).*}

# fill-shot loop margin
if {$sdc_mode eq "flow"} {
    # The stall terms and the free list must keep 0.5 ns for the ECO's block counter and compare, so the flow
    # repairs the loop registers against that much more uncertainty. Sign-off times them at the plain figure. A
    # change of metal only cannot resize the paths that the ECO's wait reaches behind the entry gates, so those keep
    # 0.5 ns too.
    set loop_registers [get_cells -regexp $loop_register_pattern]
    # The routed loop slack has come out 0.07 to 0.21 ns below the global route's (plans B and C, runs 12 and 16), so
    # the flow keeps 0.1 ns more than the 0.5 ns that the loop must hold, and from the clock tree on, where the repair
    # at the tree and at global route sets the loop slack that routing starts from, 0.2 ns more: global route must
    # leave at least 0.72 ns (run record 17).
    set loop_margin [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? 0.7 : 0.6}]
    set_clock_uncertainty -setup [expr {0.2 + $loop_margin}] [get_pins -of_objects $loop_registers -filter "name == CLK"]

    # A change of metal only cannot speed up the base's paths behind the entry gates, where the ECO's wait enters
    # about 1.25 ns after the register that each gate reads (run 15's trial of the compact compare), against the
    # 0.5 ns above. So every path through an entry gate to a register or a clock gate keeps 1 ns more for the wait,
    # 0.25 ns of that for the routed wires. The gates exist from the spare stage on (flow/spares.tcl), so the stages
    # before it read no such path. The ECO stage sets entry_margin to 0, since it times the wait itself.
    if {![info exists entry_margin]} {
        set entry_margin 1.0
    }
    set entry_pins [get_pins -quiet {entry_*/X entry_*/Y}]
    if {[llength $entry_pins] && $entry_margin > 0} {
        set clock_gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1"] \
            -filter "name == GATE"]
        set_max_delay [expr {$clk_period - $entry_margin}] -through $entry_pins \
            -to [concat [all_registers -data_pins] $clock_gate_pins]
    }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {$sdc_mode eq "func"} {
    # Functional mode keeps scan off, so every flop captures its functional input.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode keeps the reset synchronizers in the reset paths.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode holds the scan enable high, so every chain shifts and every clock gate stays open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode holds test_mode high, so both resets bypass their synchronizers and stay with the tester.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # test_mode is static in func and shift mode alike, so its own paths, which only this mode sees, are not timed.
    # The reset bypass that it selects stays timed from the reset ports.
    set_false_path -from [get_ports test_mode]
    # scan_en switches between shift and capture at the tester's 40 ns clock, so its paths get half that period,
    # to the ring domain too, in place of a functional cycle or the crossing bound.
    set_max_delay 20.0 -from [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
if {$sdc_mode eq "flow"} {
    # The SRAM outputs allow 64 fF in the typical view, less than in the slow and fast views that the flow loads,
    # so the flow holds them to that.
    set_max_capacitance 0.064 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
        -filter "direction == output"]
}

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival clk_ring]

# port budgets
# In shift mode the tester drives and samples every port, so each one gets half the 40 ns period.
if {$sdc_mode eq "shift"} {
    set shot_budget [expr {$clk_period / 2}]
    set pass_budget [expr {$clk_period / 2}]
} else {
    set shot_budget 3.4
    set pass_budget 4.9
}
set test_budget [expr {$clk_period / 2}]
set ring_budget [expr {$ring_period / 2}]

# clk, shot input on the west edge
set shot_inputs [get_ports {shot_valid shot_data[*]}]
set_input_delay {*}$main -max $shot_budget $shot_inputs
set_input_delay {*}$main -min 0.0 $shot_inputs
set_output_delay {*}$main -max $shot_budget [get_ports shot_ready]
set_output_delay {*}$main -min 0.0 [get_ports shot_ready]
# shot_ready leaves through the intake's entry gate, so the flow gives it the entry margin too (run 20: that gate
# drove 555 um to the port's buffer, and the ECO's wait missed the port by 1.29 ns).
if {$sdc_mode eq "flow" && [llength $entry_pins] && $entry_margin > 0} {
    set_output_delay {*}$main -max [expr {$shot_budget + $entry_margin}] [get_ports shot_ready]
}

# clk, sequencer interface on the east edge
set pass_inputs [get_ports {pass_a_ready pass_a_progress_* pass_b_ready pass_b_progress_*}]
set pass_outputs [get_ports {pass_a_valid pass_a_data[*] pass_b_valid pass_b_data[*]}]
set_input_delay {*}$main -max $pass_budget $pass_inputs
set_input_delay {*}$main -min 0.0 $pass_inputs
set_output_delay {*}$main -max $pass_budget $pass_outputs
set_output_delay {*}$main -min 0.0 $pass_outputs

# clk, test ports and the eight main scan chains on the south edge
set main_test_inputs [get_ports {scan_en test_mode}]
set main_scan_outputs {}
foreach chain {0 1 2 3 4 5 6 7} {
    set main_test_inputs [concat $main_test_inputs [get_ports "scan_in\[$chain\]"]]
    set main_scan_outputs [concat $main_scan_outputs [get_ports "scan_out\[$chain\]"]]
}
set_input_delay {*}$main -max $test_budget $main_test_inputs
set_input_delay {*}$main -min 0.0 $main_test_inputs
set_output_delay {*}$main -max $test_budget $main_scan_outputs
set_output_delay {*}$main -min 0.0 $main_scan_outputs

# clk_ring, configuration ring on the south edge
set_input_delay {*}$ring -max $ring_budget [get_ports {ring_in ring_load}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in ring_load}]
set_output_delay {*}$ring -max $ring_budget [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# clk_ring, the ring domain's scan chain on the south edge
set_input_delay {*}$ring -max $ring_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max $ring_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# crossings between clk and clk_ring
# The clocks are asynchronous. A ring frame crosses as held data that the main end takes only after a synchronized
# toggle, so main to ring paths are bounded to one main clock period instead of being timed.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
# The answer returns to the main end the same way, with the same bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
# Held data between asynchronous clocks has no hold relation, so the hold check is dropped (main to ring).
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
# Held data between asynchronous clocks has no hold relation, so the hold check is dropped (ring to main).
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]

# asynchronous resets
set_input_delay {*}$main 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports rst_ring_n]
# rst_n is asserted asynchronously and released through synchronizers, so its paths are bounded to one main clock
# period instead of being timed against a clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The release of rst_n is synchronized inside the design, so the pin itself has no removal check.
set_false_path -hold -from [get_ports rst_n]
# rst_ring_n is asserted asynchronously and released through synchronizers, with the same bound as rst_n.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_ring_n]
# The release of rst_ring_n is synchronized inside the design, so the pin itself has no removal check.
set_false_path -hold -from [get_ports rst_ring_n]
