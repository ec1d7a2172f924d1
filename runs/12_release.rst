Run 12: both revisions from one clean make signoff, and the release runs
=======================================================================

Run 12 builds and signs off both revisions from the committed files alone: a fresh clone of main at commit f08a86f,
with ``build/`` a link to an empty folder, and ``make signoff SIGNOFF_FLAGS=--record``. The flow ran at the pinned 6
threads and the two sign-off runs side by side at 7 each. Nothing was copied in from an earlier build. ``make release``
then ran ``signoff run --release`` on both configurations, on the same databases, in the same clone (run R12).

Wall time
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, global and detailed placement
     - 490 s
   * - clock tree
     - 164 s
   * - global route with repair
     - 667 s
   * - detailed route
     - 1151 s
   * - final (fill, report, GDS)
     - 169 s
   * - post-route repair against sign-off's extraction
     - 985 s
   * - ECO synthesis
     - 39 s
   * - ECO stage (edit, route, extraction, repair, GDS)
     - 1630 s
   * - both ``signoff run``\ s side by side (DRC about 29 min in each)
     - about 37 min
   * - own checks and views of both revisions
     - about 17 min
   * - total ``make signoff``
     - 139 min
   * - ``make release``, both revisions side by side
     - 14.5 min

Repeatability
-------------

The base's repaired database (``repair/6_final.odb``) is byte for byte run 11's, and the ECO's database
(``eco/6_final.odb``) is byte for byte that of attempt 4 in the ECO stage's trial folder (R-eco4). ``--record`` left
``runs/signoff.csv`` unchanged, since every recorded figure equals the earlier ones. So the figures of run 11 and
R-eco4 stand for the committed files, and this run is the one that signs them off.

Result
------

Every step of ``make signoff`` passed::

    pass  signoff_base           SIGNOFF PASS cps_splitter: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    pass  signoff_eco            SIGNOFF PASS cps_splitter-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    pass  scan_shift_base        scan_shift: PASS: build/flow/results/ihp-sg13g2/cps_splitter/repair/6_final.v
    pass  reset_x_base           reset_x_check: PASS
    pass  clock_tree_base        clock tree report passed
    pass  topmetal2_base         TopMetal2 check passed
    pass  utilization_base       floorplan checks passed
    pass  loop_slack_base        loop slack 0.547 ns, at least 0.5 ns
    pass  workload_trace_base    WORKLOAD TRACE PASS: 3704 lines of tests/cases/workload_trace.txt reproduced by build/trace/base/netlist/workload_trace.txt
    pass  views_base             views: 12 views of the base revision in build/views/base
    pass  scan_shift_eco         scan_shift: PASS: build/flow/results/ihp-sg13g2/cps_splitter/eco/6_final.v
    pass  reset_x_eco            reset_x_check: PASS
    pass  clock_tree_eco         clock tree report passed
    pass  topmetal2_eco          TopMetal2 check passed
    pass  utilization_eco        floorplan checks passed
    pass  loop_slack_eco         loop slack 0.333 ns, at least 0.0 ns
    pass  workload_trace_eco     WORKLOAD TRACE PASS: 3704 lines of tests/cases/workload_trace.txt reproduced by build/trace/eco/netlist/workload_trace.txt
    pass  views_eco              views: 12 views of the eco revision in build/views/eco

The clone lay in a folder without the locked limits beside it, so sign-off's lock check had nothing to compare and
reported it not applicable. A first ``make release`` there gave ``SIGNOFF PASS`` on both with lock not applicable
(29 and 30 passed). The clone was then moved next to the locked limits, where ``signoff lock`` passed, and ``make
release`` ran again on the same databases (R12):

::

    pass  release_base           SIGNOFF PASS cps_splitter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    pass  release_eco            SIGNOFF PASS cps_splitter-eco: 31 passed; not applicable: rebuilt, levels, faults

Both reports carry ``release: true``. The release runs took 14.5 minutes side by side at 6 threads each.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup WNS, func, slow
     - +0.054 ns
     - +0.084 ns
   * - hold WNS, fast
     - +0.010 ns
     - +0.013 ns
   * - loop slack, slow, routed
     - +0.547 ns
     - +0.333 ns
   * - cell area
     - 881,241 um2
     - 884,398 um2
   * - power on the workload, typical
     - 61.1 mW
     - 61.3 mW
   * - cells added or moved by the ECO (goal at most 300)
     -
     - 168
   * - mutants caught
     - 30 of 30, 20 of 20
     - 29 of 30, 17 of 20

The ECO's survivors are mutants 22, 100, 102 and 104, as in R-eco4. None of them changes what the ports show: mutant
100 is proved so by ``make prove-eco`` (commit 5b108d8, which changes no file that sign-off reads), and the other
three rest on the claim that a block of each pass always stays free, which the same target proves (Verification, ECO
revision).
