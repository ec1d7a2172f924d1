Run 16: release 1.1 from one clean make signoff
===============================================

Run 16 is the release run of 1.1. It builds and judges both revisions from the committed files alone: a fresh clone
of main at commit dec1edc (``/work/r15``), in a folder beside the locked limits so that sign-off's lock check applies,
with ``build/`` a link to an empty folder, and ``make signoff SIGNOFF_FLAGS=--record``. The flow ran at the pinned 6
threads and the two sign-off runs side by side at 7 each. Nothing was copied in from an earlier build.

The spare plan is plan E of ``runs/15_compact_block.rst``: the counters and compare in one fixed block, 1 ns more on
every path through an entry gate and 0.6 ns on the loop in the flow's constraints, and the post-route repair that
drops those margins and mends what sign-off would still miss.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, global and detailed placement (spares added after the global placement)
     - 875 s
   * - clock tree
     - 217 s
   * - global route with repair
     - 1198 s
   * - detailed route
     - 1214 s
   * - final (fill, report, GDS)
     - 195 s
   * - post-route repair against sign-off's extraction
     - 1076 s
   * - ECO synthesis
     - 37 s
   * - ECO stage (cones on spares, routing, extraction, hold on spare delay cells, GDS)
     - 975 s
   * - both ``signoff run``\ s side by side, then own checks and views of both revisions
     - about 75 min
   * - total ``make signoff``
     - 8946 s (149 min)

Databases
---------

The SHA-256 of each revision's final database and GDS, so that a later rebuild can be compared with this one without
the build folder:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - base, ``repair/6_final.odb``
     - ``0f1e2f6630b88ce1b80659b565a92962c8af8d35b6182df8dffdefe0d32b8493``
   * - base, ``repair/6_final.gds``
     - ``0c31891788f25e44d5e11d0a680fb514186b64a399be00cd097a1e86ee053863``
   * - ECO, ``eco/6_final.odb``
     - ``0f261a7acc6c50508cd229f75f92d2f4b54f1fe053fdb8ea053fb65c895daff6``
   * - ECO, ``eco/6_final.gds``
     - ``38af7f1112451524536fe3feee1804fe6e64e6df5e0862f62008462d95b176cd``

Both databases equal byte for byte those of the trial folder ``build/flow_e3`` (run record 15), whose base up to the
final stage was plan E's. The two GDS files' hashes differ from that folder's; they were not compared further.

Result
------

::

    pass  signoff_base           SIGNOFF PASS cps_splitter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    pass  signoff_eco            SIGNOFF PASS cps_splitter-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    pass  scan_shift_base        scan_shift: PASS: build/flow/results/ihp-sg13g2/cps_splitter/repair/6_final.v
    pass  reset_x_base           reset_x_check: PASS
    pass  clock_tree_base        clock tree report passed
    pass  topmetal2_base         TopMetal2 check passed
    pass  utilization_base       floorplan checks passed
    pass  loop_slack_base        loop slack 0.612 ns, at least 0.5 ns
    pass  workload_trace_base    WORKLOAD TRACE PASS: 3704 lines of tests/cases/workload_trace.txt reproduced by build/trace/base/netlist/workload_trace.txt
    pass  views_base             views: 12 views of the base revision in build/views/base
    pass  scan_shift_eco         scan_shift: PASS: build/flow/results/ihp-sg13g2/cps_splitter/eco/6_final.v
    pass  reset_x_eco            reset_x_check: PASS
    pass  clock_tree_eco         clock tree report passed
    pass  topmetal2_eco          TopMetal2 check passed
    pass  utilization_eco        floorplan checks passed
    pass  loop_slack_eco         loop slack 0.151 ns, at least 0.0 ns
    pass  workload_trace_eco     WORKLOAD TRACE PASS: 3704 lines of tests/cases/workload_trace.txt reproduced by build/trace/eco/netlist/workload_trace.txt
    pass  views_eco              views: 12 views of the eco revision in build/views/eco
    pass  loop_slack_route_base  loop slack 0.756 ns at global route, at least 0.5 ns

``make signoff`` passed every step, in 8946 s (149 min).

- Base: ``SIGNOFF PASS`` with the lock check applied. Setup +0.062 ns and hold +0.026 ns, register skew 0.655 ns,
  power 62.3 mW on the workload, cell area 900,764 um2, 888 spare cells. The routed loop slack is 0.612 ns against
  R10's 0.5 ns, and 0.756 ns at global route.
- ECO revision: ``SIGNOFF PASS``. The ``[frozen]`` table with ``placement`` and ``base_layers`` passes, with 0 cells
  added, moved, resized or removed and 347 nets routed again; 126 spares are used. Setup +0.062 ns (the base's own
  worst path), ``shot_ready`` +0.668 ns, hold +0.026 ns, the mutants 29 of 30 and 17 of 20, and its loop slack with
  the counter and compare +0.151 ns.

``--record`` wrote the new figures of both revisions to ``runs/signoff.csv``.

The release bars then ran on the same databases in the same clone, ``make release SIGNOFF_CORES=6`` (``signoff run
--release`` for each configuration, out ``build/signoff/release_base`` and ``release_eco``), in 870 s::

    pass  release_base           SIGNOFF PASS cps_splitter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    pass  release_eco            SIGNOFF PASS cps_splitter-eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1 is therefore commit dec1edc. Later commits add records and documents and the figures that ``--record``
wrote; the files that build the layouts are unchanged.
