ABC speed script against the area script
========================================

The free-list search behind the allocate signal (run 04) came out of synthesis as a chain of 15 alternating NAND and
NOR gates, although the RTL writes it as a log-depth prefix. The ABC area script (``strash; dch; map``) had mapped it
for area. The same RTL (commit 6ee327a plus kept search outputs) was synthesized with ``ABC_AREA=0`` in a scratch work
folder and taken through the clock tree with the project's scripts and settings, 4 threads.

.. list-table::
   :header-rows: 1

   * - Script
     - Cells at synthesis
     - Register paths, no wires
     - Clock tree, slow corner, WNS
     - Violating endpoints
     - Loop slack
   * - area (``ABC_AREA=1``)
     - 43,656
     - -0.334 ns, 9 endpoints
     - -0.018 ns
     - 1
     - 0.017 ns
   * - speed (``ABC_AREA=0``)
     - 39,591
     - +0.619 ns
     - -1.097 ns
     - 37
     - 0.001 ns

Without wires the speed script cleared the loop by 1.2 ns. With placement and the tree it lost that gain to wire load,
and its mergers' weighting multipliers became the worst paths (``u_merger_b.weight_copy`` to ``partial_product``,
-1.10 ns). The area script stays. The loop's margin has to come from the RTL, by taking the search for the next free
block out of the cycle of the allocate signal.

The free-list search was then written as a search in groups of eight with a balanced count of free blocks, and the two
outcomes of the allocation kept apart in synthesis. ``scripts/prove_equal.sh cps_fill_issue 6ee327a`` proves the new
issue unit equal to the old one register by register. With the area script and no wires the loop's slack went from
-0.334 ns to +1.698 ns, and the worst loop path moved to the clipper (``u_clipper.o_gap_x`` to ``u_clipper.stall``).
