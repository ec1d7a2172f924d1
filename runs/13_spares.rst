Run 13: spare cells in the base and the ECO as a change of metal only
====================================================================

Release 1.1 puts spare cells and the ECO's entry gates into the base (``flow/spares.tcl``, after the global placement)
and builds the ECO revision from those spares alone (``flow/eco_spares.tcl``). Before the plan was settled, the ECO was
tried on the globally routed base, as ``make flow-eco-trial``: the stage's edits on the database of global route, a
fresh global route, and timing on the router's estimates with the flow's constraints at sign-off's plain uncertainty.
Each trial below is one such run. The figures are slow-corner setup slack in ns.

Plans
-----

.. list-table::
   :header-rows: 1

   * - plan
     - base work folder
     - spares
     - other base changes
   * - A
     - ``build/flow`` (first base 1.1)
     - 866 spares: one counters cluster of 183 cells with four ``inv_4``, two ``nand2_2`` and two ``nor2_2`` as the
       only strong gates, 9 entry clusters, 16 way clusters, 42 grid sites; 62 spare flops
     - entry gates
   * - B
     - ``build/flow_b``
     - 888 spares: a compare cluster of 42 strong gates (the upsized types of the release 1.0 ECO) and a counters
       cluster of 163 cells with six ``sdfrbpq_2``, the same entry, way and grid clusters; 64 spare flops
     - entry gates; the seven base cells that the 1.0 ECO's repair resized carry those sizes; the flow's 0.5 ns loop
       margin also covers the mergers' strobes, seals, read queues and commits and the issue units' queue and link
       tables
   * - C
     - ``build/flow_c``
     - as plan B
     - as plan B, but the mergers' strobes and seals and the issue units' queue tables are repaired against 1.0 ns
       of margin, and the post-route repair turns delay cells used as buffers into buffers

Plan A's trials showed the wait computed by single-drive gates 2.6 to 2.9 ns after the counters' clock, against about
1.45 ns in the release 1.0 ECO, whose repair had sized those gates up. The endpoints that missed were the mergers'
strobes and seals and the issue units' queue and link tables, which the flow's loop margin did not cover, behind
base paths of 5 ns and more after the entry gates. Plan B answers both: strong spares where the wait is computed, and
the loop margin on those endpoints.

Trials at global route
----------------------

.. list-table::
   :header-rows: 1

   * - trial
     - plan, database
     - mapping of the cones onto spares
     - WNS
     - ``shot_ready``
   * - 1
     - A, tree stage
     - nearest spare of the same type; one buffer chain per far group
     - -2.054
     - -0.722
   * - 2
     - A, global route
     - a root buffer and a shared tree for the wait
     - -1.654
     - -0.448
   * - 3
     - A, global route
     - stronger spares for the gates that compute the wait
     - -1.434
     - -0.352
   * - 4
     - A, global route
     - the wait's tree laid farthest first, so that far groups share one trunk
     - -1.523
     - -0.059
   * - 5
     - B, global route
     - as trial 4, with the compare cluster
     - -1.389
     - -0.438
   * - 6
     - B, global route
     - gates of the wait mapped from the wait back to the counters, strong spares for the three gates nearest it
     - -1.369
     - -0.482
   * - 7
     - B, global route
     - cone gates kept in the counters and compare clusters; base nets read from afar buffered beside their drivers
     - -0.875
     - +0.133
   * - 8
     - B, global route
     - the six counter bits read by most cone gates on the ``sdfrbpq_2`` spares
     - -0.855
     - +0.218

The worst path of trial 8 runs from a counter bit through the compare (``nand3_1``, ``o21ai_1``, ``nand3_1``,
``inv_4``) to the entry gate of ``u_issue_b.fresh`` and on through 5.2 ns of the base's merger logic to
``u_merger_b.strobe[5]``. The wait reaches the entry gate 2.35 ns after the counters' clock.

Routed trials on plan B
-----------------------

Plan B's base was routed and repaired as ``make flow-repair`` gives it, and its whole sign-off (``signoff run``,
``build/signoff/b12_base``) passed every check but two. Electrical: one delay cell that the placement's repair had
used as a buffer, ``place27850`` (``dlygate4sd2_1``), drove 335 fF against its limit of 300 fF at the slow corner, which
the post-route repair now turns into a ``buf_4`` (plan C). Record: the cell area, the excepted endpoints and the power
differ from release 1.0's recorded figures, as a new base must. Setup slack was +0.075 ns and hold +0.0008 ns, and the
loop slack at global route 0.630 ns (``scripts/loop_slack.tcl`` with ``LOOP_GLOBAL_ROUTE``).

The ECO stage then ran on that base and was judged by ``signoff run --only logic,timing,layout``:

.. list-table::
   :header-rows: 1

   * - run
     - mapping
     - result
   * - ECO B (``build/signoff/b12_eco``)
     - as trial 4 (plan B)
     - frozen (with ``placement`` and ``base_layers``), equivalence, structure and routing pass. Setup misses by
       0.455 ns at ``u_merger_b.sealed[0]`` (102 endpoints), hold by 2 ps at ``u_merger_a.strobe[75]/SCD``, and one
       antenna violation on a base net that the router had ripped up
   * - ECO B3 (``build/signoff/b12_eco3``)
     - as trial 8, with spare diodes for every pin that ``check_antennas`` names
     - antenna passes. Setup misses by 0.652 ns on the same path (147 endpoints), hold by 2 ps as before

In both, the compare chain from the counter bit to the entry gate of ``u_issue_b.fresh`` takes 2.4 ns after the
counters' clock, against 1.45 ns in release 1.0, because its gates (``nand3_1``, ``o21ai_1``, ``nand3_1``, ``inv_4``)
sit 100 to 200 um apart in the spread clusters and drive 15 to 32 fF each. The global router's estimate of trial 8 had
put the same mapping 0.9 ns better than the extraction does. The missing endpoints are the mergers' strobes and seals
and ``u_issue_a.g_queue``, behind 5 ns of merger logic after the entry gates, which plan C repairs against 1.0 ns of
margin.

The hold misses are mended by ``flow/eco_hold.tcl``, which reads sign-off's extraction of the routed ECO and puts the
nearest free spare delay cell in front of each endpoint within 20 ps of hold, in sign-off's functional mode.

Plan C
------

Plan C's base came out of ``make flow-repair`` with two sign-off misses of its own (``signoff run --only timing``,
``build/signoff/b13_base_timing``): hold by 0.8 ps at ``u_merger_a.strobe[94]/SCD``, a path that the repair had left at
+0.051 ns before it rerouted the touched nets, and the slew at ``u_outline_store.u_bank_0.u_macro/A_DIN[27]``, 0.736 ns
against 0.595 ns, driven over 800 um by a ``dlygate4sd3_1`` that the repair itself had chosen as a fanout buffer. The
post-route repair now keeps delay cells for hold alone and repairs hold against 0.08 ns. Run again on the same routed
base (variant ``repair2``), it passes every timing and electrical check (``build/signoff/b13_base_timing2``): setup
+0.027 ns, hold +0.008 ns, register skew 0.736 ns.

The ECO stage on plan C's first base (``build/flow_c_eco``), with ``flow/eco_hold.tcl`` after sign-off's extraction,
was judged by ``signoff run --only logic,timing,layout`` (``build/signoff/b13_eco``):

- frozen (placement and base layers kept), equivalence, structure, crossings, antenna, routing and hold pass; the hold
  stage put five spare delay cells in front of the endpoints within 20 ps, among them the 1 ps miss of
  ``u_merger_a.strobe[94]/SCD``
- setup misses by 0.384 ns at ``u_merger_b.sealed[8]`` (213 endpoints), 0.27 ns better than on plan B's base
- ``shot_ready`` misses its output budget by 0.262 ns: the wait reaches the intake's entry gate through five spare
  ``buf_8`` repeaters and the entry cluster's buffer
- the slew miss of the first base's SRAM input, which the repaired base no longer has

These two setup misses stand in ``signoff/pending`` for the release. A fourth attempt needs a better-placed spare plan,
not another mapping: the compare's gates must stand within a few microns of each other, which a cluster spread by the
detailed placement among the logic cannot give. The plan for it is a compact compare cluster laid on legal sites and
fixed before the detailed placement, beside (not inside) the loop's logic, and ``buf_16`` repeaters on the way west.

Release run
-----------

Run 14 (``runs/14_release.rst``) is the clean ``make signoff`` of plan C with the new post-route repair. Its base is
byte for byte the ``repair2`` database above, and its ECO revision misses setup by 0.613 ns and ``shot_ready`` by
0.493 ns, worse than on plan C's first base, whose post-route repair differed. Its compare chain drives 50 to 75 fF a
gate, the counter bit's inverter alone 76 fF.
Plan C's base keeps 0.477 ns of routed loop slack, against 0.565 ns on plan B's: the 1.0 ns margin on the mergers'
registers took repair effort from the loop. The next attempt therefore goes back to plan B's margins and changes the
spare plan instead, as the last section of plan C says.
