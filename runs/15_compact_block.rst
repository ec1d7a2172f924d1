Run 15: a compact counter and compare block, and room behind the entry gates
============================================================================

Run 14 left the ECO revision as a change of metal only 0.613 ns short of setup and 0.493 ns short of ``shot_ready``'s
budget, and the base's routed loop slack 23 ps under R10's 0.5 ns (``runs/14_release.rst``). Run 15 is the fourth
and fifth attempt on both, each a whole base flow in a work folder of its own with the ECO stage on its repaired
base, judged by ``signoff run --only`` on that folder's databases. The figures are slow-corner slacks in ns.

Plan D: the counters and compare in one fixed block
---------------------------------------------------

Commit 21ed83c, work folder ``build/flow_d``. The counters cluster and the compare cluster, 205 cells and their ties,
are laid side by side on legal sites of 21 rows, 60 um wide, and fixed (``FIRM``) before the detailed placement
(``flow/spares.tcl``, ``compact_block``). The block takes the window within 120 um of the issue units' stall and
fresh registers that the global placement filled least, clear of the macros by 12 um: at (1460.2, 830.8) um, where
the global placement had put 2,083 um2 of cells, 75 um from those registers. The detailed placement then moved the
logic around it by 2.2 um on average and 44.9 um at most (plan C: 2.4 and 51.7 um). The wait's root buffer and
repeaters take ``buf_16`` spares where one is free within 100 um. The flow's margins went back to plan B's: 0.5 ns
on the loop registers, the mergers' strobes and seals and the issue units' queue and link tables.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - where
   * - ECO trial on the tree-stage database (``make flow-eco-trial``)
     - -0.745: the wait reaches ``u_issue_b.fresh``'s entry gate 1.86 ns after the counters' clock, then 5.6 ns of
       merger logic to ``u_merger_b.strobe[32]``; through ``reserve_hold`` -0.257; ``shot_ready`` +1.224
     - ``build/flow_d``, log ``eco_trial``
   * - the same trial with stronger spares for every gate of the wait, not only the three nearest it
     - -0.834, worse: the stronger inputs load the gates before them. Not kept.
     - as above
   * - loop slack at global route and routed
     - 0.534 and **0.439, under R10's 0.5**
     - ``scripts/loop_slack.tcl`` on ``5_1_grt.odb`` and on the repaired database with sign-off's extraction
   * - base: ``signoff run --only timing,electrical``
     - setup +0.088, hold +0.028; **capacitance**: the ``buf_1`` ``place25873`` drives a load 445 um away at
       311.3 fF against 300; **port skew** 0.584 ns against 0.5 at ``u_queue_b.write_address_pin[8]``, chain 7's
       first flop, on the SRAM write gate's branch
     - ``build/signoff/d_base_timing``
   * - ECO: ``signoff run --only timing,frozen,equiv``
     - **setup -0.321, 44 endpoints**, ``spare_counters_002_sdfrbpq_2`` to ``u_merger_b.sealed[7]``;
       ``shot_ready`` met (its pending row then failed as empty); hold +0.027; equivalence passes. The frozen check
       there read the base of another folder and is not counted.
     - ``build/signoff/d_eco_timing``

The block did what it was for. On the routed ECO the wait now reaches the entry gate of ``u_issue_b.fresh`` 2.02 ns
after the counters' clock, against about 3.3 ns in run 14: the gates between the counter bit and the wait drive 4 to
28 fF each instead of 50 to 75 fF. The miss that is left is not the compare's. Behind each entry gate the wait arrives 1.5 to 2 ns after the
register that the gate reads, while the base keeps only 0.5 ns on those paths, and a change of metal only cannot
speed up the 5 ns of merger logic behind them. The release 1.0 ECO closed the same paths by resizing base cells.

Plan E: room behind the entry gates
-----------------------------------

Plan D's spares, with two changes of the flow's constraints (mode flow only; sign-off's modes are unchanged), in a
clone of plan D's commit with the changes applied (``/work/e1``, build ``/var/cache/concertina/e1_build``):

- every path through an entry gate to a register or a clock gate is repaired against a period 1 ns shorter
  (``set_max_delay`` through the gates' outputs). The gates exist only after the spare stage, so the constraints are
  read again before the placement's repair (``flow/place_repair.tcl``) and by the tree stage, and the ECO stage reads
  them with the margin at 0, since it times the wait itself;
- the loop registers keep 0.6 ns instead of 0.5, since the routed loop slack came out 0.07 to 0.16 ns below the
  global route's on plans B and C (and 0.095 below on plan D).

The global route's repair took 1242 s instead of 485 s.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - where
   * - loop slack at global route and routed
     - 0.756 and 0.607
     - as for plan D
   * - base: ``signoff run --only timing``
     - **setup -0.047, one endpoint**: ``pass_a_ready`` to the clock gate ``u_merger_a.u_out_gate``, whose enable the
       global route's repair had put behind two buffers in series; hold +0.028; **capacitance** 306.1 fF on the
       ``buf_1`` ``place26143`` (a load 404 um away); every clock check passes, port skew included
     - ``build/signoff/e1_base_timing`` in the clone
   * - ECO: ``signoff run --only timing,frozen,equiv``
     - frozen (placement and base layers) and equivalence pass; setup -0.048 on the base's own path above and nothing
       else; the wait's worst path +0.357 (to ``u_outline_store.first_bank_stall``), ``shot_ready`` +0.638,
       ``u_merger_b.strobe[51]`` +0.464; capacitance as the base, and 301.9 fF on the ``buf_1`` ``place27850`` (a
       load 605 um away); 123 spares used
     - ``build/signoff/e1_eco_timing`` in the clone

Both of the ECO's misses of run 14 are closed. What is left is the base's post-route repair: ``repair_timing`` made
no move on the clock gate's enable (it warned that it could not buffer the nets, RSZ-0075), and ``repair_design`` left
two ``buf_1`` on long nets.

The post-route repair after plan E
----------------------------------

``flow/repair.tcl`` gained four steps, tried on plan E's routed base (work folders ``build/flow_e2`` and
``build/flow_e3``, copies of plan E's flow folder up to the final stage):

- a ``buf_1`` whose load lies over 320 um away becomes a ``buf_2`` (limit 600 fF). A first version turned every
  ``buf_1`` and ``buf_2`` over 200 um into a ``buf_4``, 1,001 cells, and was narrowed;
- after the repair against the flow's margins, the margins go and the constraints stand at sign-off's uncertainty, and
  ``repair_timing`` runs again on what sign-off itself would miss. On plan E it left the same path at -0.049;
- on a path still short, a buffer whose only load is the next buffer of the path is bypassed, by hand since
  ``remove_buffers`` stopped the incremental global route (GRT-0703). On plan E's database this took the clock gate's
  path from -0.041 to +0.094 on sign-off's extraction, before routing (a session of its own, then routed clean in
  another);
- cells on paths still short are sized up one at a time, each kept only if the endpoint gains and the worst slack
  does not fall. Alone, on plan E's database, it took the same path from -0.041 to -0.028 (three cells).

With all four on plan E's routed base (``build/flow_e3``, ``make flow-repair``; 367 ``buf_1`` became ``buf_2``, one
buffer was bypassed and no cell needed sizing), ``signoff run --only timing`` passed every item
(``build/signoff/e3_base_timing``): setup +0.062, hold +0.026, capacitance, slew and every clock check. The routed
loop slack was 0.612.

The clean run of these files is run 16.
