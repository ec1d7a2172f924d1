First synthesis and clip lanes
==============================

The first synthesis of the full design ran the flow's Yosys script (ABC area script at 7520 ps) with ``CLIP_LANES`` at
7, at commit d5cd9f9. It was then repeated at 4, 5 and 6 lanes on copies of the RTL with only the parameter's default
changed, with ``make flow-synth FLOW_WORK=build/lanes_N/flow FLOW_DESIGN_JSON=build/lanes_N/design.json``.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Buffers
     - Cells without buffers and macros
     - Flops
     - Area with macros (um2)
   * - 4
     - 41,124
     - 7,684
     - 33,432
     - 5,846
     - 1,359,983
   * - 5
     - 42,063
     - 7,898
     - 34,157
     - 5,852
     - 1,367,888
   * - 6
     - 42,999
     - 8,084
     - 34,907
     - 5,858
     - 1,377,525
   * - 7
     - 43,656
     - 8,257
     - 35,391
     - 5,820
     - 1,379,290

Macro area is 757,789 um2 in every case. The flow removes ABC's buffers at the floorplan and sizes the core from the
rest, which at 7 lanes gave a core of 2241.6 by 1122.7 um at 52.9% utilization.

Every lane count lies above the planned 30,000 cells, and 4 lanes comes nearest, 2,000 cells (5.6%) below 7 lanes.
``CLIP_LANES`` stays at 7 all the same. Below 7 lanes every outline of more rectangles than lanes holds I, C and O for a
second clip cycle, and every shot behind it is one edge later. Three such outlines ahead of a non-crossing shot put it on
``pass_x_data`` 9 cycles after acceptance, against the limit of 8, and the front-end simulation at 4 lanes saw exactly
that. The latency limit is a requirement and the cell count an estimate, so the lanes stay at 7 and the 2,000 cells are
spent. The flops (5,820) are near the planned 5,200 scan flops plus the clock gates' registers, and the excess over the
plan's 30,000 cells comes from the two mergers (about 8,000 cells each), which keep eight strobes with their end markers
and a two-write output buffer.
