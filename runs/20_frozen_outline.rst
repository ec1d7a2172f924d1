Runs 20 and 21: the frozen outline, and the flow mended for the ECO
===================================================================

Run 19 missed one goal, the die area, because the floorplan sized the core from each netlist. Run 20 holds the core at
the outline frozen with the RTL and showed four more faults of the flow, which run 21 mends (design review rows D7 to
D11). The RTL is that of run 19.

Run 20: the frozen outline
--------------------------

Commit 00281c5 fixes the core at the outline frozen with run 10's RTL (2356.80 by 1179.36 um, ``CORE_WIDTH`` and
``CORE_HEIGHT`` in ``flow/config.mk``) instead of one sized from each netlist at 53%. The floorplan reports 53.1%
utilization on the mended netlist (``FLW-0903``). Sign-off's IR feed points are again those of that outline, and
written again from run 20's final DEF (``scripts/feed_points.py 151.2 40.0 115.6``) they equal the committed ones, all
528 of them. ``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone (``/work/r20``) with an empty build folder.
Synthesis to the post-route repair took 3,942 s and the ECO stage 723 s, and then both sign-offs ran side by side,
followed by the own checks.

::

    FAIL  signoff_base           SIGNOFF FAIL cps_splitter (not signed off): 28 passed; failed: electrical
    FAIL  signoff_eco            SIGNOFF FAIL cps_splitter-eco (not signed off): 28 passed; failed: slack, electrical
    FAIL  loop_slack_eco         loop slack -0.558 ns, at least 0.0 ns
    FAIL  loop_slack_route_base  loop slack 0.331 ns at global route, at least 0.5 ns

The die area is 2,911,836 um2, and the goals check passes on both revisions. Every other own check passes, the routed
loop slack of the base among them (0.678 ns). The misses have three causes:

- Capacitance, on both revisions: ``u_clipper.o_x[21]$_DFF_P_/Q 304.7 fF (at most 300)``. The flop drives 520 um of
  wire to ``u_clipper.p_character_b[45]``. The post-route repair's ``repair_design`` read it at 307 fF on the extraction
  that it repairs against, and left it.
- The ECO's wait: ``u_issue_b.mask_count[0]$_DFFE_PN0P_/Q to u_merger_b.committed[3]$_DFF_PN0_/D`` at -0.558 ns, and
  to ``shot_ready`` at -1.289 ns. Behind the issue unit's entry gate, the first path runs through 31 ``rebuffer``
  cells (``buf_1``) in series, 3.4 ns in all, which the repair at the tree stage had strung while it worked on other
  endpoints. The second leaves through the intake's entry gate, a ``nor2b_1`` that drives 555 um to the port's buffer
  (130 fF, 1.27 ns). The flow's entry margin covered the registers and clock gates behind the entry gates, but not the
  port.
- The loop at global route: the tree stage met its 0.7 ns loop margin exactly on the placement estimate
  (``scripts/loop_slack.tcl`` read 0.700 ns on ``4_cts.odb``), and global route read 0.331 ns
  (``u_outline_store.g_capture[0].capture[59]`` to ``u_merger_a.stall``, where an ``xor2_1`` drives 320 um at 1.02 ns
  of slew).

A trial from run 20's stages through the detailed placement repaired the loop registers at the tree stage against
0.3 ns more margin. Global route then read the loop at 0.584 ns and took 721 s instead of 1,233 s. Its post-route
repair sized one cell and then reported ``FLW-0970 repair changed 55961 cells; wires of 55326 nets removed for
routing``. The sizing step had stored an endpoint's slack in the variable that holds the repair's record of the
placement, so every cell counted as changed, none was locked for the legalisation, and every net lost its wires. The
trial was stopped.

Run 21: the flow mended
-----------------------

Commit 63fc242 holds the tree stage's extra loop margin and mends the other faults:

- ``flow/buffer_chains.tcl`` joins every chain of four or more single-load ``rebuffer`` cells after the tree stage's
  repair and in the post-route repair, and keeps only the chain's last buffer.
- In the flow, ``shot_ready``'s output budget keeps the entry margin (``constraints/cps_splitter.sdc``).
- The post-route repair keeps its record of the placement under its own name, and gives a driver that is still over
  its capacitance limit its next size.

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone (``/work/r21``) with an empty build folder. Synthesis to
the final report took 2,553 s. The tree stage removed three chains (33, 11 and 7 buffers, ``FLW-0919``), and global
route left the loop at 0.552 ns in 727 s. The post-route repair joined one chain that global route had strung (26
buffers), but the output clock gate ``u_merger_b.u_out_gate`` stayed short after sizing:

::

    [INFO FLW-0967] rebuffer31223 sg13g2_buf_1 becomes sg13g2_buf_2: -0.076 to -0.052 ns at u_merger_b.u_out_gate.u_cell/GATE

The gate is enabled from ``pass_b_ready``, whose budget counts from the registers' mean clock arrival, while the gate
takes its edge 1.1 ns ahead of that mean, high in the tree. That invocation was stopped in the ECO stage. Commit
f1909e6 puts two ``buf_1`` ahead of the clock pin of a clock gate whose enable still misses, before the hold repair.
On the extraction the gate's enable went from -0.132 to +0.048 ns, and its 60 registers keep 1.09 ns to ``pass_b_data``.
The same folder ran ``make signoff SIGNOFF_FLAGS=--record`` at f1909e6, with every stage through the final report up to
date, and the repair ran again:

::

    [INFO FLW-0926] u_merger_b.u_out_gate.u_cell: enable slack -0.052 ns, two buffers ahead of its clock pin, now 0.128 ns
    worst slack max 0.073
    [INFO FLW-0970] repair changed 491 cells; wires of 815 nets removed for routing

The base passed in that invocation; its step summary (the ECO lines of that folder were of the ECO stage below and are
left out)::

    pass  signoff_base           SIGNOFF PASS cps_splitter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    pass  scan_shift_base        scan_shift: PASS: build/flow/results/ihp-sg13g2/cps_splitter/repair/6_final.v
    pass  reset_x_base           reset_x_check: PASS
    pass  clock_tree_base        clock tree report passed
    pass  clock_record_base      clock record written to /var/cache/concertina/r21_build/signoff/clock_record_base
    pass  topmetal2_base         TopMetal2 check passed
    pass  utilization_base       floorplan checks passed
    pass  loop_slack_base        loop slack 0.737 ns, at least 0.5 ns
    pass  workload_trace_base    WORKLOAD TRACE PASS: 3704 lines of tests/cases/workload_trace.txt reproduced by build/trace/base/netlist/workload_trace.txt
    pass  views_base             views: 12 views of the base revision in build/views/base
    pass  loop_slack_route_base  loop slack 0.552 ns at global route, at least 0.5 ns

The ECO revision of that invocation failed setup: ``spare_grid3_6_000_sdfrbpq_1/Q to
u_issue_a.g_queue[15].head_position[2]$_DFFE_PP_/D`` at -0.345 ns, and to ``shot_ready`` at -0.867 ns. Two counter
bits had taken grid spares nearer the issue units instead of the counters' block, where their cone gates are. Its
sign-off was stopped, and the ECO stage was run again, with the base's stages copied unchanged, in a clone of each
later commit (``/work/r21eco``):

- Commit bac69fc keeps the counter flops in the counters' block while it holds one of either size (every bit then took
  a spare of the block, ``FLW-0964``). Sign-off then failed ``shot_ready`` alone, at -0.743 ns: the intake's entry
  gate, a ``nor2b_1``, drove 555 um to the port's buffer in 1.18 ns.
- Commit b1bd65e gives an entry gate with a load over 250 um away a spare buffer beside it for its far loads
  (``FLW-0927 entry_u_intake.ready: 1 loads over 250 um away behind spare_entry6_002_buf_16, 79.0 um from the gate``).

With b1bd65e the ECO stage took 992 s: ``FLW-0978 ECO cells: 0 added, 0 removed, 0 moved, 0 resized; 164 rewired, 143
of them spares`` and ``FLW-0979 wires of 115 nets removed for routing``. Its sign-off (``signoff run
signoff/cps_splitter_eco.toml -j 8 --record``) and own checks (``make checks REVISION=eco``)::

    SIGNOFF PASS cps_splitter-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    pass  scan_shift_eco         scan_shift: PASS: build/flow/results/ihp-sg13g2/cps_splitter/eco/6_final.v
    pass  reset_x_eco            reset_x_check: PASS
    pass  clock_tree_eco         clock tree report passed
    pass  clock_record_eco       clock record written to /var/cache/concertina/r21eco_build/signoff/clock_record_eco
    pass  topmetal2_eco          TopMetal2 check passed
    pass  utilization_eco        floorplan checks passed
    pass  loop_slack_eco         loop slack 0.176 ns, at least 0.0 ns
    pass  workload_trace_eco     WORKLOAD TRACE PASS: 3704 lines of tests/cases/workload_trace.txt reproduced by build/trace/eco/netlist/workload_trace.txt
    pass  views_eco              views: 12 views of the eco revision in build/views/eco

The ECO revision's setup slack is +0.014 ns, on the wait to ``shot_ready``, and its hold slack +0.025 ns. Its loop
slack with the counter and compare is +0.176 ns (``u_issue_b.mask_count[0]`` to ``u_merger_b.strobe[103]``). The
``[frozen]`` table passes with no cell added, moved, resized or removed and 301 nets routed again. 157 spares are used.
The mutants give 28 of 30 and 17 of 20 (survivors 20, 23, 100, 102 and 104).

``signoff run --release`` then ran on each revision, each in a run of its own (the base in ``/work/r21``, the ECO in
``/work/r21eco``), against the figures that ``--record`` had written there::

    SIGNOFF PASS cps_splitter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cps_splitter-eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table:: SHA-256 of run 21's final databases and GDS (zero dates)
   :header-rows: 1

   * - file
     - SHA-256
   * - base, ``repair/6_final.odb``
     - ``2191f22bd8a973237388665569f097d227fba0b81127c1c87c0c515259a2f8a3``
   * - base, ``repair/6_final.gds``
     - ``dfd92796ab12b52c180ec4261b475d6484ebbbffb529af663ee1f01cd60961fe``
   * - ECO, ``eco/6_final.odb``
     - ``59e3a3b2bf6baf4ddda913238bbcaceed7ecb1bf5f5d51b779b64b990030e907``
   * - ECO, ``eco/6_final.gds``
     - ``6bcb43fd89d7cb9f40eaacd65111cb3c86318229cfc4e56f8e2e9aa4e64a2de2``

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 21
     - base, run 20
     - base, run 19
   * - setup WNS, func, slow corner
     - +0.076 ns
     - +0.009 ns
     - +0.055 ns
   * - hold WNS, fast corner
     - +0.020 ns
     - +0.023 ns
     - +0.033 ns
   * - loop slack, routed, register to register
     - +0.737 ns (``u_outline_store.g_capture[3].capture[0]`` to ``u_outline_store.g_pins[2].stall``)
     - +0.678 ns
     - +0.547 ns
   * - worst input port into the loop registers (the port's budget)
     - +0.300 ns (``pass_a_ready`` to ``u_merger_a.committed[3]``)
     - +0.328 ns
     - +0.400 ns
   * - loop slack, global route, the flow's wire estimate
     - +0.552 ns
     - +0.331 ns
     - +0.503 ns
   * - global route stage
     - 727 s
     - 1,233 s
     - 2,273 s
   * - capacitance, worst pin against its limit
     - within every limit
     - 304.7 fF against 300 fF
     - within every limit
   * - logic cells, registers, placed cells
     - 38,152, 6,084, 55,900
     - 38,152, 6,084, 55,919
     - 38,152, 6,084, 55,783
   * - cell area, die area
     - 843,411 um2, 2,911,836 um2
     - 843,041 um2, 2,911,836 um2
     - 842,996 um2, 2,925,568 um2
   * - power: total, clock, sequential, macro, combinational
     - 49.36, 8.26, 16.31, 23.18, 1.60 mW
     - 49.33, 8.22, 16.32, 23.18, 1.61 mW
     - 49.63, 8.49, 16.32, 23.18, 1.64 mW
   * - register skew, slow corner; SRAM lead
     - 0.596 ns; 0.720 to 0.767 ns
     - 0.558 ns; 0.737 to 0.755 ns
     - 0.771 ns; 0.743 to 0.810 ns
   * - hold buffers
     - 739 (577 register to register, 130 SRAM inputs, 32 input ports)
     - 733
     - 649
   * - IR drop; DRC markers; router violations
     - 0.101%; 0; 0
     - 0.094%; 0; 0
     - 0.106%; 0; 0
   * - mutants
     - 29 of 30 and 20 of 20 (survivor 20)
     - 29 of 30 and 20 of 20 (survivor 20)
     - 29 of 30 and 20 of 20 (survivor 20)

What was not checked
--------------------

- The stages of run 21 were built in ``/work/r21`` from commit 63fc242; the repair and everything after it ran again
  at f1909e6, and the ECO stage and its sign-off at bac69fc and then b1bd65e in ``/work/r21eco`` on a copy of those
  stages. The stamps are hashes of the inputs' content, and ``make`` found every earlier stage up to date.
- ``make release`` itself was not run, since the two revisions were recorded in different folders. Its two
  ``signoff run --release`` invocations were run one at a time, with the same arguments, each in the folder whose
  ``runs/signoff.csv`` held that revision's figures from ``--record``. The committed ``runs/signoff.csv`` joins the base's
  rows from ``/work/r21`` and the ECO's rows from ``/work/r21eco``.
- Run 20's trial was stopped in its post-route repair and has no sign-off.
