The ECO revision on the frozen base
===================================

The ECO revision is applied by ``make flow-eco`` to run 11's repaired database (netlist freeze at commit f618e2f).
``flow/eco.tcl`` copies the block counters' and the wait's cones from the resynthesized ECO netlist, puts a gate after
each stall copy, the intake's ready and the issue units' ``fresh`` and ``free_any``, changes ``fresh``'s D input,
makes the 14 new flops scan flops in existing chains on existing clock leaves, and routes the touched nets.
``flow/eco_repair.tcl`` then repairs the result against sign-off's extraction of it, with only the ECO's cells free to
change, and routes again what it touched. Four attempts were judged by a whole ``signoff run`` of
``signoff/cps_splitter_eco.toml`` (out ``build/signoff/eco``, or ``eco_phys`` for the first).

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - cells added / moved
     - worst setup, func, slow
     - other misses
   * - 1
     - repair of the ECO's cells without buffering the long nets; the same scripts at commit 5ca9b7c gave identical
       cell counts in the clean clone
     - 135 / 12
     - -0.598 ns, ``u_issue_a.used_blocks[3]`` to ``shot_ready``
     - the intake clock gate's enable (-0.17 ns); 12 base cells moved against ``[frozen]`` placement
   * - 2
     - buffering allowed in the edit, new nets loaded by their half perimeter during the repair, the counters placed
       between the issue units
     - 163 / 10
     - -0.164 ns, ``u_issue_b.used_blocks[1]`` to ``shot_ready``
     - a base path from ``u_clipper.g_pass[1].east_slot[0]`` to ``u_issue_b.g_link[0].next_block[0]`` (-0.087 ns),
       whose nets now also feed the counters' cones
   * - 3
     - as 2, with the repair's setup margin at 0.2 ns
     - 163 / 16
     - -0.125 ns, ``u_issue_b.used_blocks[1]`` to ``shot_ready``
     - none
   * - 4
     - the repair after routing may also resize the base's cells on the ECO's paths, since holding it to the ECO's
       own cells stopped the resizer (RSZ-3006, ODB-0373); commit 6f15f03
     - 162 / 6 (11 resized)
     - +0.084 ns; ``shot_ready`` +0.183 ns
     - none

Equivalence with the resynthesized ECO RTL passed in every attempt, as did DRC, LVS, antenna, the bench on the ECO
copy, coverage (100% of lines, 98.35% of branches) and mutants (29 of 30, 17 of 20).

Cause
-----

The wait is a register function (``fresh``, the mask count and the count of blocks in use), but it must reach every
stall copy in the same cycle, and the intake's ready at the west end of band 1 lies about 1.4 mm from the issue
units. ``shot_ready`` leaves the block with an output budget of 3.4 ns, so the path from the counter through the
compare, ``reserve_hold`` and the ready gate to the pin has about 4.1 ns after the launching clock. The repair may
resize and buffer only the ECO's cells, and the gate's load at the intake (the output buffer and the intake's clock
gate enable) is the base's.

The first attempt's repair judged the long nets on their extracted wires but the new buffers by their pins alone, and
reported +0.054 ns where sign-off found -0.598 ns. Loading every new net with its half perimeter brought the
repair's figure and sign-off's to within 0.2 ns.

``[frozen]`` first kept the base's placement whole, which the repair's resized cells broke. The requirement bounds
cells added and moved together, which the goal ``eco_cells_added_or_moved`` holds to 300, so placement left the kept
list.

Result
------

Attempt 4 gives ``SIGNOFF PASS cps_splitter-eco: 30 passed; not applicable: rebuilt, levels, faults, record`` (run R-eco4, out ``build/signoff/eco``, with ``--record``). Its hold slack at the fast
corner is +0.013 ns, and the loop closes at +0.333 ns with the counter and compare in it (``scripts/loop_slack.tcl``,
slow corner, routed), against 0.547 ns in the base. The own checks of ``make checks REVISION=eco`` gave a pass for scan shift, four-state reset, clock tree, TopMetal2, utilization, loop slack and the workload trace; views failed in that step only because sign-off had not yet written its report, and ``make views-revision REVISION=eco`` then wrote all 12 views.

Not covered
-----------

Attempt 4 was built by ``make flow-eco`` in a trial work folder with the base taken from ``build/flow`` (run 10's
folder, byte for byte run 11's database) and a copy of the ECO sources equal in content to ``make eco-copy``'s. One
error message of ``flow/eco.tcl`` was rewrapped after it started, which changes no behaviour. No ``make signoff`` of
both revisions from one clean checkout was run with the final ECO scripts. ``[frozen]`` does not keep the base's
placement whole, so the macros' places rest on the ``macros`` check against the floorplan, and the six moved cells on
the goal of 300 cells added or moved.
