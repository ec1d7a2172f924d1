Run 22: diodes at the SRAMs' edges
==================================

A strict reading of the kit's antenna rule on run 21's GDS found two SRAM address nets over the limit:
``u_queue_b.u_low.u_macro/A_ADDR[7]`` at 237 on Metal3 and ``u_queue_a.u_high.u_macro/A_ADDR[6]`` at 226 on Metal4,
against 200 (design review row D12). The rule counts a driver or a diode only from the metal layer that joins it to
the gate, and the SRAM's own wire behind an input pin takes up to 41% of the limit (``ANTENNAMAXAREACAR`` 82.4 on the
two-port macro's ``A_ADDR[7]`` in the kit's LEF). ``check_antennas``, in the flow and in sign-off's antenna check,
passed both nets. The RTL, the constraints and every stage up to the clock tree are those of run 21.

The mend
--------

- ``flow/block_diodes.tcl``: each SRAM signal input, and each cell input that an SRAM output drives, has a diffusion
  on its net within 35 um: the net's driver when it stands that near (the tie cells of the BIST and delay pins, and
  buffers beside the pins), a diode already there, or a new ``sg13g2_antennanp``. A new diode starts outside the
  SRAM's halo at its pin and is legalized with every other cell held. Global routing takes the procedure as its
  ``PRE_GLOBAL_ROUTE_TCL`` (``flow/global_route_pre.tcl``, set by ``flow/flow.mk`` for that stage alone) and fails on a
  pin left without a diffusion; the post-route repair adds a diode where its own changes left a pin without one, and
  the ECO stages, which add no cell, fail on such a pin.
- ``scripts/antenna_strict.sh``: the kit's KLayout antenna deck, edited at run time so that a diffusion protects a gate
  only from the layer that joins it and no diode waives the cumulative ratio, run on each revision's GDS (with the
  SRAMs' layouts merged in) beside the sign-off runs of ``make signoff``, and in ``make checks``. ``make selftest`` runs
  it on three generated layouts (``tests/cases/antenna_cases.py``): a bare gate under 600 um of Metal2 (ratio 240.7)
  and one whose diode only Metal3 joins (242.0) must fail at Metal2, and one with the diode on Metal1 must pass. The
  kit's deck unedited passes the second and fails the first.
- The ECO stage (``flow/eco_spares.tcl``, ``flow/eco_hold.tcl``), for the reasons below.

Run 22
------

``/work/r22`` is a clean clone of commit 290f366 whose build folder ran ``make flow-cts``; the clone was then brought
to commit 0f335e7 and ran ``make signoff SIGNOFF_FLAGS=--record`` in that folder. No input of the stages through the
tree differs between the two commits (every stage through ``cts`` was up to date), and the stamps are hashes of the
inputs' content. From global route on, the stages ran at 0f335e7:

::

    [INFO FLW-0992] 2736 SRAM pins and SRAM-driven inputs: 1619 with their driver and 0 with a diode within 35.0 um, 1117 with neither
    [INFO FLW-0994] 1117 diodes block_diode added beside SRAM pins and SRAM-driven inputs
    [INFO FLW-0992] 2736 SRAM pins and SRAM-driven inputs: 1592 with their driver and 1144 with a diode within 35.0 um, 0 with neither
    flow: global-route took 1351 s
    flow: detail-route took 1618 s
    [INFO FLW-0994] 36 diodes repair_diode added beside SRAM pins and SRAM-driven inputs
    [INFO FLW-0992] 2736 SRAM pins and SRAM-driven inputs: 1748 with their driver and 988 with a diode within 35.0 um, 0 with neither
    flow: repair took 1270 s

Global route took 1,351 s against run 21's 727 s, most of it in ``repair_design`` (447 s, 107 buffers in 83 nets)
and ``repair_timing`` (662 s). The 2,736 pins are 764 SRAM inputs driven by logic, 1,596 tied SRAM inputs (BIST
ports, delay selects and the unused port halves) and 376 cell inputs that the SRAMs' read ports drive; most tied
inputs have their tie cell within reach (a probe script on the tree stage's database, before the diodes). The strict antenna check found no marker on either revision's GDS
(16 min 41 s for the base's GDS at two threads before the repair, and again in the steps below)::

    pass  signoff_base           SIGNOFF PASS cps_splitter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  signoff_eco            SIGNOFF FAIL cps_splitter-eco (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record
    pass  antenna_base           PASS antenna-strict: no marker in 31 antenna rules
    pass  antenna_eco            PASS antenna-strict: no marker in 31 antenna rules
    pass  scan_shift_base        scan_shift: PASS: build/flow/results/ihp-sg13g2/cps_splitter/repair/6_final.v
    pass  reset_x_base           reset_x_check: PASS
    pass  clock_tree_base        clock tree report passed
    pass  clock_record_base      clock record written to /var/cache/concertina/r22_build/signoff/clock_record_base
    pass  topmetal2_base         TopMetal2 check passed
    pass  utilization_base       floorplan checks passed
    pass  loop_slack_base        loop slack 0.768 ns, at least 0.5 ns
    pass  workload_trace_base    WORKLOAD TRACE PASS: 3704 lines of tests/cases/workload_trace.txt reproduced by build/trace/base/netlist/workload_trace.txt
    pass  views_base             views: 12 views of the base revision in build/views/base
    FAIL  loop_slack_eco         loop slack -0.104 ns, at least 0.0 ns
    pass  loop_slack_route_base  loop slack 0.588 ns at global route, at least 0.5 ns

(The ECO revision's other own checks passed; they judged the ECO that follows.)

The ECO revision
----------------

The ECO stage of 0f335e7, on this base, missed setup at sign-off: ``shot_ready`` at -0.412 ns and
``u_merger_b.sealed[5]`` at -0.104 ns, 29 endpoints in all. Four gates of issue unit B's wait had asked for
``inv_4``, ``nand2_2`` and ``nor2_2`` and taken the counters' ``inv_1``, ``nand2_1`` and ``nor2_1`` 40 um nearer
(FLW-0959), while later cells of the cones took the stronger sizes; ``spare_counters_072_inv_1`` drove
``u_issue_b.reserve_wait`` with 67.6 fF in 0.39 ns. On sign-off's extraction of that ECO, the four stronger sizes in
place of the weaker (``replace_cell``, on the same wires) turned ``shot_ready`` into +0.040 ns and the worst endpoint
into +0.023 ns. Three forms were tried, each as a whole ECO stage on a copy of run 22's base stages, and read on the
ECO stage's own extraction:

.. list-table::
   :header-rows: 1

   * - form
     - worst setup on the extraction
     - where
   * - the stronger size at assignment, counted 2,000 um before a weaker (commits cfa5a2e, ea47fc6)
     - -0.170 ns
     - a counter's next state (``u_issue_b.pick[4]`` to ``spare_counters_018``); the wait now began at a counter flop
       driving 81 fF
   * - the same for every gate of the wait, not only the three nearest it
     - -0.393 ns
     -
   * - the assignment of 0f335e7, then each gate of the wait that took a weaker size takes the nearest stronger spare
       of the block by exchange (FLW-0998)
     - -0.047 ns
     - two counter bits' next state; the wait met (``shot_ready`` +0.087 ns)

The third form moves only the four gates and the four cone cells they exchange with. Its two misses ran through
``spare_counters_092_o21ai_1`` (55 fF, a 0.85 ns edge) and ``spare_counters_095_o21ai_1`` (0.48 ns edge), small gates
on long wires inside the block. ``flow/eco_hold.tcl`` now also mends setup against the same extraction: an ECO cell on
a path within 0.05 ns of setup whose output edge is slower than 0.35 ns and 1.5 times its input's hands its loads to the
nearest free spare buffer within 80 um (FLW-0943). Run on that ECO, it gave three cells a buffer, and the extraction of
the result read +0.024 ns worst and ``shot_ready`` +0.162 ns. A first form without the input condition buffered five
cells, two of them slow only from their input, and one endpoint then missed by 0.048 ns.

Commit dcd45a3 holds the exchange and the setup mend. ``/work/r22eco_c``, a clean clone of dcd45a3 with a copy of run
22's build folder, ran ``make flow-eco`` (every base stage up to date; the ECO stage took 1,511 s), then ``signoff run
signoff/cps_splitter_eco.toml -j 8 --record`` and ``make checks REVISION=eco``::

    [INFO FLW-0978] ECO cells: 0 added, 0 removed, 0 moved, 0 resized; 167 rewired, 144 of them spares
    [INFO FLW-0944] 3 slow ECO drivers on paths within 0.05 ns of setup, 3 given a spare buffer
    [INFO FLW-0960] 0 endpoints below 0.02 ns of hold, 83 free spare delay cells
    SIGNOFF PASS cps_splitter-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO revision's setup slack is +0.024 ns (``u_issue_b.pick[4]`` to ``spare_counters_005_sdfrbpq_2/D``, a counter's
next state), ``shot_ready`` keeps +0.162 ns, and hold is +0.028 ns. The ``[frozen]`` table passes with no cell added,
moved, resized or removed and 277 nets routed again. 147 spares are used (144 by the ECO stage, three buffers by its
setup mend). The mutants give 28 of 30 and 17 of 20 (survivors 20, 23, 100, 102 and 104, as in run 21).
Every step of ``make checks REVISION=eco`` passed: antenna (no marker), scan shift, four-state reset, clock tree and
its record, TopMetal2, utilization, loop slack (0.213 ns, at least 0.0 ns), the workload trace (3704 lines) and views.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 22
     - base, run 21
   * - setup WNS, func, slow corner
     - +0.074 ns
     - +0.076 ns
   * - hold WNS, fast corner
     - +0.028 ns
     - +0.020 ns
   * - setup and hold, typical corner
     - +0.941 ns and +0.071 ns
     - +0.946 ns and +0.065 ns
   * - loop slack, routed, register to register
     - +0.768 ns
     - +0.737 ns
   * - worst input port into the loop registers (the port's budget)
     - +0.362 ns (``pass_a_ready`` to ``u_merger_a.committed[3]``)
     - +0.300 ns
   * - loop slack, global route, the flow's wire estimate
     - +0.588 ns
     - +0.552 ns
   * - strict antenna check of the GDS
     - no marker
     - two nets over 200 (not run in run 21; the finding of row D12)
   * - diodes beside SRAM pins and SRAM-driven inputs
     - 1,153 (1,117 before global route, 36 in the post-route repair)
     - none
   * - placed cells; cell area; routed utilization
     - 57,159; 850,730 um2; 57.9%
     - 55,900; 843,411 um2; 57.6%
   * - power: total, clock, sequential, macro, combinational
     - 49.36, 8.25, 16.31, 23.18, 1.62 mW
     - 49.36, 8.26, 16.31, 23.18, 1.60 mW
   * - register skew, slow corner (fast); SRAM lead, slow corner (fast)
     - 0.576 ns (0.326 ns); 0.760 to 0.797 ns (0.293 to 0.318 ns)
     - 0.596 ns (0.315 ns); 0.720 to 0.767 ns (0.259 to 0.295 ns)
   * - clock pins over 150 um from their driver
     - 9: the 8 two-port SRAM clock pins at 210 to 215 um, ``u_intake.i_y[0]`` at 152 um
     - the same nine
   * - hold buffers
     - 758 (668 register to register, 55 SRAM inputs, 35 input ports)
     - 739
   * - IR drop; DRC markers; router violations
     - 0.096%; 0; 0
     - 0.101%; 0; 0
   * - mutants
     - 29 of 30 and 20 of 20 (survivor 20)
     - 29 of 30 and 20 of 20 (survivor 20)

The base's post-route repair joined one chain of 26 buffers, bypassed one buffer, sized one cell on a short path,
put two buffers ahead of ``u_merger_b.u_out_gate`` (enable -0.022 to +0.158 ns), buffered 121 SRAM outputs at the pin
and turned 325 ``buf_1`` on far loads into ``buf_2``. Its log also gives
``[WARNING FLW-0923] u_outline_store.u_bank_3.u_macro/A_DOUT[16] is over its capacitance limit and is not found``:
the repair holds SRAM outputs to 50 fF, that pin stays over it, and the repair's lookup of the pin by name fails on
its brackets. An SRAM pin is not sized in any case; sign-off's electrical check, at the kit's 64 fF, passes.

.. list-table:: SHA-256 of run 22's final databases and GDS (zero dates)
   :header-rows: 1

   * - file
     - SHA-256
   * - base, ``repair/6_final.odb``
     - ``d92604b8f3433ee55f473c80a7854cfd71eec51442679353bb7a5d43f58267c9``
   * - base, ``repair/6_final.gds``
     - ``da1c15af758e49243b09df4213ffc11aa3a522e97462a85b08c5b3ebd0ada6cc``
   * - ECO, ``eco/6_final.odb``
     - ``bf140392b74db78917b03b48d37b439728e9b49b6f27a40aff55e6f5f8207b65``
   * - ECO, ``eco/6_final.gds``
     - ``95f0dd70827ac8fc63676151f8056479684660bce839254feb40a61b9fac1514``

What was not checked
--------------------

- The stages through the clock tree were built in ``/work/r22`` at 290f366, and everything after them at 0f335e7 in
  the same folder; the ECO stage ran again in a clean clone of the final ECO commit on a copy of that folder. The stamps
  are hashes of the inputs' content, and ``make`` found every earlier stage up to date.
- The ECO forms were judged on the ECO stage's own extraction (``signoff run --only parasitics``) with
  ``scripts/loop_slack.tcl``'s way of loading the design, not by whole sign-off runs; only the first and the last form
  had one.
- ``signoff run --release`` gave ``SIGNOFF PASS cps_splitter: 30 passed; not applicable: frozen, rebuilt, levels,
  faults`` on the base in ``/work/r22`` (run R22). It was not run on the ECO revision: its sign-off ended at 10:20,
  and the session had to land before a release run of the ECO, whose DRC alone takes 51 minutes, could end. ``make
  release`` was not run.
- The strict antenna check reads antennas only; it is not the kit's full DRC, which sign-off runs.
- The diodes' reach of 35 um is a placement rule. What protects a gate is the layer at which its diffusion joins
  it, which only the strict check on the GDS judges.
