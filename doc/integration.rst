Integration notes
=================

Concertina-CPS is delivered as one hardened block, ``cps_splitter``, in two revisions: the base and the ECO revision,
which the specification's chapter "ECO revision" describes. Each comes with a LEF abstract, Liberty views for the slow,
typical and fast corners, the routed netlist, parasitics, the GDS and its constraints by mode. This chapter gives what
the chip needs to place, connect and time either of them.

Placement and pins
------------------

The block is a rectangle of 2392.32 by 1217.16 um with its long side east-west. The shot input faces the proximity-dose
block on the west edge. The two pass streams and the progress strobes leave on the east edge, pass A above pass B,
toward the deflection sequencer at the far corner beside the DAC drivers. The ring, clocks, resets and scan ports are on
the south edge, in the hub's span. Pin layers are Metal2 to Metal5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - ``shot_*``
     - 74
   * - east, upper half
     - ``pass_a_*``
     - 71
   * - east, lower half
     - ``pass_b_*``
     - 71
   * - south
     - ``clk``, ``clk_ring``, ``rst_n``, ``rst_ring_n``, ``ring_*``, ``scan_*``, ``test_mode``
     - 27

The chip must not draw over the block on Metal1 to TopMetal1, which the abstract obstructs, and may use TopMetal2 only
for its supply straps, as the section on feed points gives them. Rule TM2.bR then holds between the chip's straps.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``shot_*``
     - ``clk``
     - 3.4 ns
     - 3.4 ns
   * - ``pass_a_*``, ``pass_b_*``
     - ``clk``
     - 4.9 ns
     - 4.9 ns
   * - ``ring_*``
     - ``clk_ring``
     - 25 ns
     - 25 ns
   * - ``scan_*``, ``test_mode``
     - both, shift mode
     - 20 ns
     - 20 ns

Budgets count from the mean clock arrival at the block's port registers. Every input is timed with an ``sg13g2_buf_4``
driving it, and every output with 10 fF of load. ``clk`` and ``clk_ring`` are asynchronous, and the chip must not
time paths between them. ``rst_n`` and ``rst_ring_n`` are asynchronous, each held low for at least 200 ns, and are
released through the block's own synchronizers, so the release takes effect only with the clock running. The other
domain also samples each reset through its own synchronizer. ``clk_ring`` may stop between a command's answer and the
next ``ring_load``, and runs during each reset and for four ring cycles after it.

Power
-----

The block's supply pins are its vertical TopMetal1 stripes, ``VDD`` and ``VSS``. The chip feeds them from TopMetal2
straps above, which the block leaves empty. The SRAMs' array supply is tied to ``VDD`` inside the block. The static drop
inside the block stays within 3% of the supply at the workload's power, with the stripes fed at their crossings with the
chip's TopMetal2 straps, so the chip's own share of the drop budget comes on top.

Supply feed points
------------------

The block is fed only where the chip's TopMetal2 straps cross its TopMetal1 stripes, through a via array at each
crossing. The kit's I/O cells form a pad ring on the chip's edge, far from the block, so no pad gives a feed point of
its own. The static drop inside the block is judged for a sparse chip grid of east-west TopMetal2 straps, 10 um wide
and alternately ``VDD`` and ``VSS`` every 75.6 um, which gives each rail a strap every 151.2 um. That is twice the pitch
of the stock TopMetal2 grid of the flow's IHP platform, and the 65.6 um between neighbouring straps keeps the 5 um
spacing that rule TM2.bR requires between lines wider than 5 um. The chip must connect each rail at least this densely.
A sparser grid needs the drop judged again with its own feed points.

The feed points are the crossings in the table, in block coordinates, and ``scripts/feed_points.py`` writes them into
the sign-off configuration from the final DEF's pins. The x positions are the stripe centres, the
outer two of each rail being the core ring's TopMetal1 sides, and the y positions are the strap centres.

.. list-table::
   :header-rows: 1

   * - Rail
     - Layer
     - Stripes, x in um
     - Straps, y in um
     - Feed points
   * - ``VDD``
     - TopMetal1
     - 3.76, 69.16 + 75.6 k for k = 0 to 30, 2388.56
     - 40.0 + 151.2 j for j = 0 to 7
     - 264
   * - ``VSS``
     - TopMetal1
     - 10.76, 31.36 + 75.6 k for k = 0 to 30, 2381.56
     - 115.6 + 151.2 j for j = 0 to 7
     - 264

Hand-off views
--------------

``make views`` writes the views of each revision into ``build/views/base`` and ``build/views/eco`` from its final
database and fails when any of them is missing or
empty. It takes the parasitics of the last whole sign-off run, and stops unless that run judged the same database.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - Layout
     - ``cps_splitter.gds``
     - the flow's final GDS, with the SRAM layouts merged in
   * - Abstract
     - ``cps_splitter.lef``
     - the outline, the signal pins on Metal2 to Metal5, ``VDD`` and ``VSS`` on their TopMetal1 stripes, and an
       obstruction over the block on every layer that it uses
   * - Timing
     - ``cps_splitter_slow_1p08V_125C.lib``, ``cps_splitter_typ_1p20V_25C.lib``, ``cps_splitter_fast_1p32V_m40C.lib``
     - models of functional mode, with the clock tree as built and each corner's extracted parasitics
   * - Netlist
     - ``cps_splitter.v``, ``cps_splitter_power.v``
     - the routed netlist without fill cells, the second with the supply connections
   * - Parasitics
     - ``cps_splitter_slow_1p08V_125C.spef``, ``cps_splitter_typ_1p20V_25C.spef``, ``cps_splitter_fast_1p32V_m40C.spef``
     - the sign-off extraction of the routed layout, at maximum RC for slow and minimum RC for fast
   * - Constraints
     - ``cps_splitter_func.sdc``, ``cps_splitter_shift.sdc``
     - each mode's constraints as read against the built clock tree, with the port budgets' reference registers
       resolved

The abstract carries no antenna values (no ``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA`` on its pins), so the chip's
``check_antennas`` cannot judge a net that crosses the block's edge, and the kit's rule counts a driver only from the
metal that joins it. The chip should put a diode beside each of the block's input pins and beside each gate that a
block output drives, as the block does at its own SRAMs, and judge its GDS with the block's layout merged in. The
block's GDS itself, with the SRAMs' layouts, passes the kit's antenna deck made strict (``scripts/antenna_strict.sh``,
run 22).

Each timing model is written in an OpenROAD session that holds only its own corner, so that every model keeps its own
corner's clock-to-output. The models are written without a driving cell on ``clk`` and
``clk_ring``, since the model would otherwise count that cell into every arc. The chip times its own clock driver
against the clock pins' capacitance in the model. write_timing_model leaves out the constraints' 5% derates, so the
chip's own derates apply to the block's arcs. Scan shift has no timing model and is timed from the shift constraints
on the netlist and parasitics.

Test
----

Nine scan chains run from ``scan_in[n]`` to ``scan_out[n]``, chains 0 to 7 on ``clk`` and chain 8 on ``clk_ring``.
``scan_en`` high shifts every chain and opens every clock gate. ``test_mode`` high bypasses the reset synchronizers so
that the tester controls both resets. In shift mode both clocks run at 40 ns.

The SRAMs' BIST ports are tied inactive. Their content is tested through the ring's OUTLINE access (outline banks) and
through the queues in operation.

Spare cells
-----------

Release 1.1 carries spare cells, so that the ECO revision and any fix found after the base masks are cut change metal
alone, and both revisions share every base layer. ``flow/spares.tcl`` adds them once the cells have their global
placement and before the first repair. The core is therefore still sized from the synthesized logic at 53%, and the
repairs, the clock tree and the router see every spare.

The plan is sized from the cells that the release 1.0 ECO ended with in its fourth attempt: 85 gates of eleven types
for the counters and the compare, 14 flops (four of them upsized), 44 buffers for the wait's long nets, 13 diodes, and
the upsized gates of the wait (``nor3_2``, ``nor2b_2``, ``nand2_2``, ``inv_4``, ``nor2_2``, ``or2_2``). Its paths ran
from the counters beside the issue units to the stall copies, to the mergers and to the intake's ``shot_ready``, about
1.4 mm west, whose path must end about 4.1 ns after the launching clock.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place
     - Cells
   * - compare
     - the first rows of one fixed block of 21 rows, 60 um wide, with its lower left corner at (1460.2, 830.8) um:
       the window within 120 um of the issue units' stall copies and ``fresh`` registers, where the wait enters the
       loop, that the global placement had filled least
     - 42 strong gates for the wait: ``nor3_2``, ``nor2_2``, ``nand2_2``, ``nor2b_2``, ``a21oi_2``, ``inv_4``,
       ``or2_2``, ``nand3_1``, ``o21ai_1`` and buffers
   * - counters
     - the same block's next rows, its flops beside the compare
     - 163 cells: 22 scan flops (6 of them ``sdfrbpq_2``), the counters' adder and compare types about twice over,
       buffers, delay cells and diodes
   * - entry (9)
     - beside each place where entry gates stand, points within 100 um sharing one
     - 11 cells each: two ``buf_8``, a ``buf_16``, an ``or2_1``, a ``nor2b_1``, an inverter, a ``nand2_1``, two
       delay cells and two diodes
   * - way (16)
     - every 250 um on the line from the counters to each entry point further than that
     - 5 cells each: two ``buf_8``, a ``buf_16``, a delay cell and a diode
   * - grid (42)
     - a 10 by 6 grid over the core, off the SRAMs, for fixes not yet known
     - 12 cells each: a scan flop, the common gates, a ``mux2_1``, ``buf_4``, ``buf_8``, a delay cell and a diode

The plan holds 888 spare cells, 2.3% of the base's 38,057 logic cells, with 284 tie cells for their inputs, and 19
entry gates with a tie cell each (run 16; run 21 places 894 spares with 285 tie cells on its new netlist). The figure follows from the 1.0 ECO's 175 cells: the clusters near the loop hold each
of its types about twice over, so that a second fix of the same kind still finds cells there, and the grid adds one of
each common type about every 240 um for fixes not yet known. The types and counts:

.. list-table::
   :header-rows: 1

   * - Type
     - Count
     - Type
     - Count
   * - ``sdfrbpq_1``, ``sdfrbpq_2``
     - 58, 6
     - ``buf_4``, ``buf_8``, ``buf_16``
     - 48, 100, 27
   * - ``inv_1``, ``inv_4``
     - 65, 6
     - ``dlygate4sd3_1`` (hold)
     - 82
   * - ``nand2_1``, ``nand2_2``, ``nand2b_1``, ``nand3_1``
     - 65, 4, 5, 8
     - ``antennanp`` (diode)
     - 82
   * - ``nor2_1``, ``nor2_2``, ``nor2b_1``, ``nor2b_2``
     - 52, 4, 15, 4
     - ``xor2_1``, ``xnor2_1``
     - 60, 16
   * - ``nor3_1``, ``nor3_2``
     - 4, 4
     - ``o21ai_1``, ``a21oi_1``, ``a21oi_2``
     - 58, 52, 2
   * - ``or2_1``, ``or2_2``, ``and2_1``
     - 13, 2, 4
     - ``mux2_1``
     - 42

The counters and the compare stand in one block beside the loop's logic, 75 um from the registers where the wait
enters, rather than among the issue units' allocation logic. Its cells sit side by side on legal sites and are fixed
before the detailed placement, which moves the logic around the block (2.2 um on average, 45 um at most), so that the
compare's gates stand a few microns apart. Spread among the logic, as in run 14, they had stood up to 100 um apart and
the compare took 3.3 ns. The other clusters are laid in rows of about 40 um and legalised among the logic. Every
spare gate has its inputs tied low, through tie cells of at most six loads each, and its output open; diodes have their
pin open. The gates and ties are ``dont_touch``, so no repair sizes, moves or removes them.

The spare flops are scan flops with an asynchronous reset, on the ungated ``clk`` and the synchronized main reset, like
the issue units' own registers, with D tied low. They are stitched into the main scan chains between the two flops
whose detour they lengthen least, and they are sinks of the register tree, so the ECO adds no clock sink and no chain.
From release 1.2 the 22 flops of the counters' block have leaves of their own, hung one stage nearer the clock hub
than the other registers (``flow/clock_tree.tcl``), since they launch the ECO's wait and a change of metal cannot move
their clock afterwards.

Entry gates
~~~~~~~~~~~

Where the ECO's wait enters existing paths, the base reads the register through a gate whose other input is tied low,
so that the gate passes the register unchanged. The ECO moves that input from its tie to the wait, a change of metal.
Each tie cell carries the name of its wait as the property ``entry_control``.

.. list-table::
   :header-rows: 1

   * - Register
     - Gate
     - Wait
     - Reason
   * - the ten stall copies
     - ``or2`` after the register
     - ``reserve_hold``
     - the stall holds every stage while either pass waits
   * - ``u_merger_a.stall``, ``u_merger_b.stall``
     - a second ``nor2b`` after the ``or2``
     - ``u_issue_a.reserve_wait``, ``u_issue_b.reserve_wait``
     - a merger keeps the room of a character that waits in P, so its copy is released while its own pass waits
   * - ``u_intake.ready``
     - ``nor2b``
     - ``reserve_hold``
     - the intake takes no shot while a pass waits
   * - ``u_issue_a.fresh``, ``u_issue_b.fresh``
     - ``nor2b``, and an ``or2`` on the register's D
     - the pass's ``reserve_wait``
     - the character goes to the merger only after the wait, and ``fresh`` stays set through it
   * - ``u_issue_a.free_any``, ``u_issue_b.free_any``
     - ``or2`` (the register stores the complement)
     - the pass's ``reserve_wait``
     - nothing is filed while the pass waits

A change of metal cannot resize the base's paths behind the entry gates, where the wait arrives 1.5 to 2 ns after the
register that each gate reads, so the flow repairs every path through an entry gate against a period 1 ns shorter, and
the loop's registers against 0.6 ns of margin, 0.7 ns from the clock tree on (``constraints/cps_splitter.sdc``, mode
flow). The loop's registers are listed once, in the constraints, as every register that the pick and the allocation
load: the stall copies, the issue units' state, the queues' write pins and the mergers' drain state, which the wait also
reaches. The loop slack figure takes the same list. Sign-off times the base at its own uncertainty.

Spares used by the ECO
~~~~~~~~~~~~~~~~~~~~~~

In run 21 the ECO revision uses 157 of the 894 spares (``scripts/spare_report.tcl`` on the ECO's database; 156 by
the ECO stage's log, FLW-0984, and one delay cell of its hold step). The 14 counter bits take the six ``sdfrbpq_2``
and eight of the 16 ``sdfrbpq_1`` of the counters in the fixed block. The resynthesized cones need 96 gates, which
become 104 spare gates in the block: three ``xnor2`` are built from an ``xor2`` and an inverter, two ``nand4`` from two
``nand2`` and an ``or2``, and a ``nand3b`` from a ``nand2`` and an ``or2``, since the base holds 16 ``xnor2`` and no
``nand4`` or ``nand3b`` spares, and where the block has no spare of a gate's size left, another size of its function or,
for four inverters, a ``nand2`` with joined inputs stands in (FLW-0958, FLW-0959). The gates nearest the wait take the
compare's stronger spares. Twenty-five buffers carry the wait to the far entry gates, the far base signals into the
block, and the far loads of two entry gates (FLW-0927). Thirteen spare diodes mend antennas, and one spare delay cell
mends hold.

.. list-table:: Spares by cluster after run 21's ECO (``scripts/spare_report.tcl`` on the ECO's database)
   :header-rows: 1

   * - Cluster
     - Used
     - Free
     - Free flops, gates, buffers, delay cells, diodes
   * - compare
     - 15
     - 27
     - 0, 21, 6, 0, 0
   * - counters
     - 105
     - 58
     - 8, 30, 8, 6, 6
   * - entry (9)
     - 16
     - 94
     - 0, 40, 18, 20, 16
   * - way (16)
     - 6
     - 69
     - 0, 0, 39, 15, 15
   * - grid (42)
     - 15
     - 489
     - 42, 294, 79, 41, 33

The picture marks the spares that the ECO uses in red, the free spares in blue and the entry gates in green, with the
SRAMs and the outline in grey (``scripts/spare_picture.py`` on run 16's ECO database, with the usage given in its first
line):

.. image:: images/spares.png

Revisions
---------

The ECO revision has the ports, pins, outline, power grid, clock tree and every cell of the base, fill included, so it
shares every base layer with the base and differs only in metal. The chip takes either one without change.

* Behaviour: a crossing character waits in front of its first fill shot while fewer than seven blocks are free in a
  pass, and the data preparation keeps the fill shots pending from earlier shots within 57 blocks (the base: 63). The
  status bit of a pass's free-list stall is also set by a wait.
* Registers: each issue unit adds a seven-bit count of blocks in use, ``u_issue_a.used_blocks`` and
  ``u_issue_b.used_blocks``. These 14 registers are spare scan flops of the base, which keep their spare names in the
  layout. Equivalence matches them to the RTL's registers by function.
* Scan: the spare flops are in the base's chains already, so both revisions have the same nine chains: 758, 753, 752,
  751, 771, 755, 750 and 749 flops on ``clk``, and 109 on ``clk_ring`` (runs 21 and 22).
* Timing: each revision has its own views in ``build/views/base`` and ``build/views/eco``. Release 1.2's views
  replace release 1.1's, since the rebuilt clock tree changes every clock arrival (mean register arrival 1.95 ns at
  the slow corner in run 18, against 2.70 ns in run 16) and the clock pins' load on ``clk``. Run 21's views (mean
  arrival 1.89 ns) replace them again, since the mend changes the netlist, and run 22's (mean arrival 1.89 ns) replace
  those, since the diodes at the SRAMs change their nets.

