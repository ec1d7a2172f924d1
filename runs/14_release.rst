Run 14: release 1.1 from one clean make signoff
===============================================

Run 14 is the release run of 1.1. It builds and judges both revisions from the committed files alone: a fresh clone of main at
commit 09428e8, in a folder beside the locked limits so that sign-off's lock check applies, with ``build/`` a link to
an empty folder, and ``make signoff SIGNOFF_FLAGS=--record``. The flow ran at the pinned 6 threads and the two sign-off
runs side by side at 7 each. Nothing was copied in from an earlier build.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, global and detailed placement (spares added after the global placement)
     - 537 s
   * - clock tree
     - 295 s
   * - global route with repair
     - 589 s
   * - detailed route
     - 1315 s
   * - final (fill, report, GDS)
     - 209 s
   * - post-route repair against sign-off's extraction
     - 1219 s
   * - ECO synthesis
     - 47 s
   * - ECO stage (cones on spares, routing, extraction, hold on spare delay cells, GDS)
     - 1199 s
   * - both ``signoff run``\ s side by side (DRC about 32 min in each)
     - about 36 min
   * - own checks and views of both revisions
     - about 26 min
   * - total ``make signoff``
     - 8913 s (149 min)

Databases
---------

The SHA-256 of each revision's final database and GDS, so that a later rebuild can be compared with this one without
the build folder:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - base, ``repair/6_final.odb``
     - ``7b211dffb3901394557e873b3a4ffb329ea627ba43d147564a163db4d8a55c6e``
   * - base, ``repair/6_final.gds``
     - ``c7e8931041b15551aeab725d5ff52b693d6fceca184c9a264a23d88e22d06d6d``
   * - ECO, ``eco/6_final.odb``
     - ``2fde347f1d5f5b4cb11459e07ad3a8869ea5e1170953dbaa150fd1f7273229a7``
   * - ECO, ``eco/6_final.gds``
     - ``0699c7798abef6892e204896de7e206d911acdd43376294d3691a1ada2904524``

The base's database is byte for byte the ``repair2`` database of plan C's trial folder (``runs/13_spares.rst``), on
which the whole sign-off had run before.

Result
------

::

    pass  signoff_base           SIGNOFF PASS cps_splitter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  signoff_eco            SIGNOFF OPEN cps_splitter-eco (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record
    pass  scan_shift_base        scan_shift: PASS: build/flow/results/ihp-sg13g2/cps_splitter/repair/6_final.v
    pass  reset_x_base           reset_x_check: PASS
    pass  clock_tree_base        clock tree report passed
    pass  topmetal2_base         TopMetal2 check passed
    pass  utilization_base       floorplan checks passed
    FAIL  loop_slack_base        loop slack 0.477 ns, at least 0.5 ns
    pass  workload_trace_base    WORKLOAD TRACE PASS: 3704 lines of tests/cases/workload_trace.txt reproduced by build/trace/base/netlist/workload_trace.txt
    pass  views_base             views: 12 views of the base revision in build/views/base
    pass  scan_shift_eco         scan_shift: PASS: build/flow/results/ihp-sg13g2/cps_splitter/eco/6_final.v
    pass  reset_x_eco            reset_x_check: PASS
    pass  clock_tree_eco         clock tree report passed
    pass  topmetal2_eco          TopMetal2 check passed
    pass  utilization_eco        floorplan checks passed
    FAIL  loop_slack_eco         loop slack -0.474 ns, at least 0.0 ns
    pass  workload_trace_eco     WORKLOAD TRACE PASS: 3704 lines of tests/cases/workload_trace.txt reproduced by build/trace/eco/netlist/workload_trace.txt
    pass  views_eco              views: 12 views of the eco revision in build/views/eco
    pass  loop_slack_route_base  loop slack 0.637 ns at global route, at least 0.5 ns

``make signoff`` exits with a failure, for three steps: the ECO revision's sign-off is open, and both revisions miss
the loop slack that their own check asks.

- Base: ``SIGNOFF PASS`` with the lock check applied. Setup +0.027 ns and hold +0.008 ns, register skew 0.736 ns, power
  62.5 mW on the workload, cell area 902,245 um2, 888 spare cells. Every own check passes but the routed loop slack,
  0.477 ns against R10's 0.5 ns; at global route it is 0.637 ns.
- ECO revision: ``SIGNOFF OPEN``. The ``[frozen]`` table with ``placement`` and ``base_layers`` passes, with 0 cells
  added, moved, resized or removed and 325 nets rerouted; 124 spares are used. Setup misses by 0.613 ns at the slow
  corner (454 endpoints) and ``shot_ready`` by 0.493 ns, both listed in ``signoff/pending``. Hold is +0.017 ns, the
  mutants 29 of 30 and 17 of 20, and its loop slack -0.474 ns.

``--record`` wrote the new figures of both revisions to ``runs/signoff.csv``. The release bars then ran on the same
databases in the same clone, ``signoff run --release`` for each configuration as ``make release`` runs them (out
``build/signoff/release_base`` and ``release_eco``)::

    SIGNOFF PASS cps_splitter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL cps_splitter-eco (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, faults

The release bars refuse the ECO revision's open items, so release 1.1 is not declared.
