First placement on the planned floorplan
========================================

The flow ran from synthesis to detailed placement on the RTL of commit d5cd9f9 with ``make flow-place`` (6 threads,
7 minutes). The floorplan script sized the core from the synthesized area at 52.9% utilization, 2241.6 by 1122.7 um,
placed the eight SRAMs in their four rows, and gave band 1 two fifths of the free height (234 um) and band 2 the rest
(354 um), since band 2 holds the clip lanes, issue units, mergers and queue logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after placement
     - 45,471, of which 5,956 placement buffers
   * - flops, clock gates
     - 5,743, 239
   * - tie cells
     - 6,522
   * - cell area
     - 625,816 um2
   * - utilization
     - 55.0%
   * - slow corner, clk
     - WNS -0.14 ns, TNS -0.58 ns
   * - fast corner, clk
     - +1.36 ns

The worst slow-corner paths ran from the outline capture registers through the clip lanes to the piece registers
(``u_clipper.o_y[1]`` to ``home_height``, -0.14 ns) and through the lanes to the stall copies at the banks and the
intake. A scratch global route on this placement had no overflow. Between 408 and 568 nets crossed the passage between
the bands, using 35 to 46% of the Metal2 tracks there and 9 to 11% of Metal4, with the busiest Metal2 cells at
capacity. The 6,522 tie cells come from flops without a reset, which the kit's flops all have a pin for, and from the
tied SRAM pins.

The power grid of this run lacked the Metal5 stripes over the cell rows (pdngen stopped with PDN-0179), which the next
run put right.
