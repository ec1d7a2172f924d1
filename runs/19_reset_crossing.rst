Run 19: the reset crossing mended, both revisions again
=======================================================

Run 19 builds and judges both revisions after the mend of the reset crossing between the clock domains (design review
rows D1 to D4) and with the loop slack figure taken over the constraints' one list of loop registers (row D5). The RTL
change comes after the netlist freeze, so every stage of the base and the ECO revision was built again from synthesis.

How it ran
----------

The run took three invocations of ``make``, each stage redone only when the content of its inputs had changed:

#. ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 8a4a634 (``/work/r19``) with ``build/`` a link to
   an empty folder, beside the locked limits and testbench. Synthesis to the post-route repair ran in 6,805 s (synthesis
   62 s, floorplan 47 s, global placement 321 s, detailed placement 869 s, clock tree 244 s, global route 2,273 s,
   detailed route 1,440 s, final 257 s, repair 1,292 s). The ECO stage then stopped: ``[ERROR FLW-0961] no free spare
   sg13g2_inv_2 is left``.
#. Commits dd4422a and da40ced let a cone cell take another size of its function and build the functions of which the
   base holds too few spares from two or three spare gates. ``make flow-eco`` in the same folder then built the ECO
   (1,192 s), and ``make signoff`` ran both sign-offs: of the base's checks that had ended, only the IR check failed, on its feed points (``error drop/VDD:
   power.sources: ['TopMetal1', 2388.56, 40.0] lies on no wire of VDD``), since the core had grown and the east
   stripes had moved, and the ECO revision failed setup at -1.135 ns on its counters' next state
   (``spare_counters_000_sdfrbpq_2/Q to spare_counters_006_sdfrbpq_1/D``), whose path ran through four spares from the
   far grid and entry clusters (a ``nor2_1`` driving 101 fF took 1.14 ns). That sign-off was stopped.
#. Commit f731b68 keeps the cone cells in the counters' and compare's block while it holds a spare of their function in
   any size, builds an inverter from a ``nand2`` with joined inputs where the block has no inverter left, builds
   ``nand3b`` without an inverter, and writes the feed points again from the base's final DEF. The folder was copied
   (``/work/r19eco``, the same content at every stage), ``make flow-eco`` built the ECO again (975 s, every cone cell on
   a spare of the block, ``FLW-0969 104 cone cells and 14 registers on spares``), and ``make signoff
   SIGNOFF_FLAGS=--record`` found every flow stage up to date and ran both sign-offs and the own checks.

The flow ran at the pinned 6 threads and the two sign-off runs side by side at 7 each.

Result
------

::

    FAIL  signoff_base           SIGNOFF FAIL cps_splitter (not signed off): 28 passed; failed: goals
    FAIL  signoff_eco            SIGNOFF FAIL cps_splitter-eco (not signed off): 29 passed; failed: goals
          fail die_area_um2: 2.9256e+06 (at most 2.92e+06)

Every other check of sign-off passes on both revisions, lock included. The die area is 2,925,568 um2 against the
locked 2,920,000 um2 (0.19% over): the floorplan sizes the core from the synthesized cell area at 53% utilization
(52.9% measured at the floorplan), and the mend added 50 flops, the ring end's 48-bit command copy and a third stage in
each toggle synchronizer, so the core grew from 2356.80 by 1179.36 um to 2360.64 by 1183.14 um. The outline was frozen
with the RTL, so the floorplan should have held it; the next full run fixes the core at the frozen outline (about 53.1%
utilization, inside the floorplan check's 1.5 points). The miss stands in ``signoff/pending``.

With that row, both configurations were run once more in full, without ``--record``, at commit 90339b1 (out
``build/signoff/full_open`` and ``eco_open``)::

    SIGNOFF FAIL cps_splitter (not signed off): 28 passed; failed: record; open: goals
    SIGNOFF FAIL cps_splitter-eco (not signed off): 29 passed; failed: record; open: goals
          fail excepted_endpoints: 2190, recorded as 2242 (within 0.02)

The goals check is open on the row alone. The record check failed because that checkout's ``runs/signoff.csv`` still
held run 18's figures (run 19's ``--record`` output had not been committed there); the committed file now holds run
19's, with 2190 excepted endpoints for both revisions, but no run has compared against it.

The own checks of both revisions all pass (``make signoff``'s step summary; ``make`` then exits with an error because
the two sign-off steps fail)::

    pass  scan_shift_base        scan_shift: PASS: build/flow/results/ihp-sg13g2/cps_splitter/repair/6_final.v
    pass  reset_x_base           reset_x_check: PASS
    pass  clock_tree_base        clock tree report passed
    pass  clock_record_base      clock record written to /var/cache/concertina/r19eco_build/signoff/clock_record_base
    pass  topmetal2_base         TopMetal2 check passed
    pass  utilization_base       floorplan checks passed
    pass  loop_slack_base        loop slack 0.547 ns, at least 0.5 ns
    pass  workload_trace_base    WORKLOAD TRACE PASS: 3704 lines of tests/cases/workload_trace.txt reproduced by build/trace/base/netlist/workload_trace.txt
    pass  views_base             views: 12 views of the base revision in build/views/base
    pass  scan_shift_eco         scan_shift: PASS: build/flow/results/ihp-sg13g2/cps_splitter/eco/6_final.v
    pass  reset_x_eco            reset_x_check: PASS
    pass  clock_tree_eco         clock tree report passed
    pass  clock_record_eco       clock record written to /var/cache/concertina/r19eco_build/signoff/clock_record_eco
    pass  topmetal2_eco          TopMetal2 check passed
    pass  utilization_eco        floorplan checks passed
    pass  loop_slack_eco         loop slack 0.208 ns, at least 0.0 ns
    pass  workload_trace_eco     WORKLOAD TRACE PASS: 3704 lines of tests/cases/workload_trace.txt reproduced by build/trace/eco/netlist/workload_trace.txt
    pass  views_eco              views: 12 views of the eco revision in build/views/eco
    pass  loop_slack_route_base  loop slack 0.503 ns at global route, at least 0.5 ns

The third invocation took 67 min (both sign-offs side by side, then the own checks and views). ``--record`` wrote the
figures of both revisions to ``runs/signoff.csv``.

.. list-table:: SHA-256 of the final databases and GDS (zero dates)
   :header-rows: 1

   * - file
     - SHA-256
   * - base, ``repair/6_final.odb``
     - ``b065ed4cc47c6345e6570b502652336a4b0754869cf8dcee7d3bd67c3085a1fe``
   * - base, ``repair/6_final.gds``
     - ``b9875ab1875d1615a01ca30d8ee1eef69b186d65466b97881b72ab190fe31d7e``
   * - ECO, ``eco/6_final.odb``
     - ``8427d82573f4f09389e24ce93cdd1ba72b38508eca1c378779f3622d3c1c7ebd``
   * - ECO, ``eco/6_final.gds``
     - ``9089d0f69fade1e40d11574f59d664ce2a3ad87b2e26a306c62e163fee00d35b``

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 19
     - base, run 18
   * - setup WNS, func, slow corner
     - +0.055 ns
     - +0.102 ns
   * - hold WNS, fast corner
     - +0.033 ns
     - +0.023 ns
   * - loop slack, routed, register to register into the loop registers
     - +0.547 ns (``u_merger_b.read_queue[0]`` to ``u_merger_b.sealed[1]``)
     - +0.766 ns on the older, shorter list
   * - worst input port into the loop registers (the port's budget)
     - +0.400 ns (``pass_a_progress_subfield[1]`` to ``u_merger_a.strobe_in_slot[1]``)
     - not printed
   * - loop slack, global route, the flow's wire estimate
     - +0.503 ns
     - +0.759 ns (shorter list, the platform's estimate)
   * - flow WNS and TNS at global route, with the loop and entry margins
     - -0.474 ns, -111.7 ns
     - -0.394 ns, -8.07 ns
   * - loop registers
     - 2,102
     - (the older list)
   * - logic cells, registers, placed cells
     - 38,152, 6,084, 55,783
     - 38,057, 6,036, 55,687
   * - cell area, die area
     - 842,996 um2, 2,925,568 um2
     - 838,536 um2, 2,911,836 um2
   * - power: total, clock, sequential, macro, combinational
     - 49.63, 8.49, 16.32, 23.18, 1.64 mW
     - 49.50, 8.45, 16.30, 23.18, 1.57 mW
   * - register skew, slow corner; SRAM lead
     - 0.771 ns; 0.743 to 0.810 ns
     - 0.707 ns; 0.707 to 0.748 ns
   * - hold buffers
     - 649 (458 register to register, 139 SRAM inputs, 52 input ports)
     - 744
   * - IR drop; DRC markers; router violations
     - 0.106%; 0; 0
     - 0.105%; 0; 0
   * - mutants
     - 29 of 30 and 20 of 20 (survivor 20, the capture enable of ``command_frame``)
     - 30 of 30 and 20 of 20

The ECO revision: setup +0.056 ns, ``shot_ready`` +0.730 ns, hold +0.032 ns, ``[frozen]`` with placement and base
layers passes with 0 cells added, moved, resized or removed and 265 nets routed again, 142 spares used, equivalence
with the resynthesized ECO RTL proved, mutants 28 of 30 and 17 of 20 (survivors 20, 23, 100, 102 and 104; 23 is the
earlier run's mutant 22 under a new number). Its loop slack with the counter and compare is +0.208 ns (``spare_counters_005_sdfrbpq_2`` to
``u_merger_b.strobe[66]``, the wait through an entry gate) against run 18's +0.500 ns on the shorter list, and the
latest counter flop arrives 0.167 ns before the registers behind the entry gates.

The loop
--------

The global route stage's repair worked against the loop margin on the 2,102 registers of the one list (the queues'
write pins, the empty flags and the rest of the issue units' state joined the list) and left the flow's TNS at
-111.7 ns against run 18's -8.07 ns, in 2,273 s against 1,528 s. The routed database read 0.322 ns of loop
slack before the post-route repair (``u_outline_store.g_capture[3].capture[16]`` to ``u_outline_store.g_pins[3].stall``,
most cells still at size 1), and the repair's first pass against the flow's margins on the extracted wires raised the
flow WNS from -0.378 to -0.065 ns with 31 cells sized up, after which the loop keeps 0.547 ns. At the tree stage the
worst path into the loop registers came from ``pass_a_ready`` into ``u_merger_a.committed[3]`` (0.393 ns on the placement
estimate); such a path is not part of the loop, whose figure is now taken from register to register, and the worst one
is printed beside it.

What was not checked
--------------------

- The release bars (``make release``) were not run on run 19, since it is not signed off.
- The base's stages were built in ``/work/r19`` and copied to ``/work/r19eco`` for the last ECO stage and the sign-off;
  the stages' stamps are hashes of their inputs' content, and ``make`` found each one up to date there.
