Integration notes
=================

Concertina-CPS is delivered as one hardened block, ``cps_splitter``, with a LEF abstract, Liberty views for the slow and
fast corners, the routed netlist, parasitics, the GDS and its constraints by mode. This chapter gives what the chip needs
to place, connect and time it.

Placement and pins
------------------

The block is a rectangle of about 2,280 by 1,160 um with its long side east-west. The shot input faces the proximity-dose
block on the west edge. The two pass streams and the progress strobes leave on the east edge, pass A above pass B,
toward the deflection sequencer at the far corner beside the DAC drivers. The ring, clocks, resets and scan ports are on
the south edge, in the hub's span. Pin layers are Metal2 to Metal5.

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
time paths between them. ``rst_n`` and ``rst_ring_n`` are asynchronous, each held low for at least 200 ns.

Power
-----

The block's supply pins are its vertical TopMetal1 stripes, ``VDD`` and ``VSS``. The chip feeds them from TopMetal2
straps above, which the block leaves empty. The SRAMs' array supply is tied to ``VDD`` inside the block. The static drop
inside the block stays within 3% of the supply at the workload's power, with the stripes fed at their crossings with the
chip's TopMetal2 straps, so the chip's own share of the drop budget comes on top.

Test
----

Nine scan chains run from ``scan_in[n]`` to ``scan_out[n]``, chains 0 to 7 on ``clk`` and chain 8 on ``clk_ring``.
``scan_en`` high shifts every chain and opens every clock gate. ``test_mode`` high bypasses the reset synchronizers so
that the tester controls both resets. In shift mode both clocks run at 40 ns.

The SRAMs' BIST ports are tied inactive. Their content is tested through the ring's OUTLINE access (outline banks) and
through the queues in operation.
