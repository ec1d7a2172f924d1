Run 11: the signed-off base rebuilt from a clean checkout
=========================================================

Run 10's base was routed in another work folder and its stamps were written again after their format changed. Run 11
rebuilds it from the committed files alone: a fresh clone of main at commit f618e2f, with ``build/`` a link to an
empty folder, ``make flow-repair`` and then ``make signoff SIGNOFF_FLAGS=--record``, at the pinned 6 threads for the
flow and 8 for sign-off. Nothing was copied in from an earlier build. The clone took commit f618e2f between the final
stage and the repair; that commit changed only a comment in ``flow/repair.tcl`` and added a script, and every stage
before the repair has the same input content at both commits.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 42 s
   * - floorplan
     - 51 s
   * - global placement
     - 215 s
   * - detailed placement
     - 148 s
   * - clock tree
     - 158 s
   * - global route with repair
     - 711 s
   * - detailed route
     - 1277 s
   * - final (fill, report, GDS)
     - 188 s
   * - post-route repair against sign-off's extraction
     - 999 s
   * - the whole ``signoff run`` (DRC 1643 s, mutants 672 s, RTL proof 613 s)
     - about 28 min
   * - own checks and views
     - about 11 min
   * - total
     - 102 min

Repeatability
-------------

The flow repeated run 10 exactly. Synthesis's netlist and the floorplan, placed, clock tree, routed (``5_route.odb``)
and repaired (``repair/6_final.odb``) databases are byte for byte those of run 10, and so are the final netlists. The
global-route database and the GDS differ in their bytes only: the former records the paths of its work folder, and the
GDS carries its date. The global-route log differs from run 10's in paths and run times alone. So the flow repeats at a
fixed thread count, and run 10's figures stand for the committed files.

Figures
-------

``signoff run`` gave ``SIGNOFF PASS cps_splitter: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record``, and every own check passed::

    pass  signoff         SIGNOFF PASS cps_splitter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    pass  scan_shift      scan_shift: PASS: build/flow/results/ihp-sg13g2/cps_splitter/repair/6_final.v
    pass  reset_x         reset_x_check: PASS
    pass  clock_tree      clock tree report passed
    pass  topmetal2       TopMetal2 check passed
    pass  utilization     floorplan checks passed
    pass  loop_slack      loop slack 0.547 ns, at least 0.5 ns
    pass  workload_trace  WORKLOAD TRACE PASS: 3704 lines of tests/cases/workload_trace.txt reproduced by ...
    pass  views           views: 12 views in build/views

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - setup WNS, func, slow
     - +0.054 ns
     - +0.054 ns
   * - hold WNS, func and shift, fast
     - +0.010 ns
     - +0.010 ns
   * - loop slack, slow, routed
     - +0.547 ns
     - +0.547 ns
   * - die area (goal at most 2,920,000 um2)
     - 2,911,836 um2
     - 2,911,836 um2
   * - logic cells, registers
     - 38,057, 6,036
     - 38,057, 6,036
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - IR drop, VDD
     - 0.113%
     - 0.113%
   * - power on the workload, typical
     - 61.1 mW
     - 61.1 mW
   * - clock skew at the registers, slow
     - 0.598 ns
     - 0.598 ns
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

``--record`` left ``runs/signoff.csv`` unchanged, since every recorded figure equals run 10's.

Not covered by this run
-----------------------

Run 11 used the bench of commit f618e2f, so its mutant run still reports mutant 22 as surviving. The freelist case
that catches it landed afterwards and was judged by sign-off's mutant run alone (30 of 30), not in a whole run of this
database. The base database, and the netlist frozen on it, do not depend on the bench.
