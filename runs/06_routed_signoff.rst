Routed database with scan, clock tree and grid, whole sign-off
==============================================================

The flow of commit cbebae5 ran from synthesis to GDS on the RTL of commit 1ebb720 (free-block search in groups of
eight), with nine scan chains, the hub clock tree with its SRAM branch, the grid with Metal5 stripes over the rows, and
8 threads. ``signoff run signoff/cps_splitter.toml -j 8 --out build/signoff/full`` then ran whole on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 06
   * - cells without buffers and macros at synthesis
     - 35,391
     - 36,181
   * - core
     - 2331.8 by 1168.0 um
     - 2334.2 by 1168.0 um
   * - placed WNS, slow corner (flow)
     - -0.14 ns
     - 0.00 ns
   * - global-route overflow
     - 0
     - 0
   * - setup, func, slow
     - -1.683 ns, 316 endpoints
     - -0.531 ns, 200 endpoints
   * - hold, fast
     - -0.122 ns, 72 endpoints
     - -0.051 ns, 3 endpoints
   * - loop slack, routed
     -
     - -0.146 ns
   * - IR drop, VDD and VSS
     - not run
     - 0.11%, 0.10%

Passed: lock, design, size, placement, bench, grid, equiv, antenna, macros, coverage, parasitics, corners, constrained,
clocks, exceptions, sdc, routing, power (50.4 mW), ir, drc (0 markers, 33 minutes), lvs, gatesim (24 runs on both netlists), rtl and mutants (survivors 22
and 104, both shown to change no port behaviour). The tool's own lines for the misses::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.5308 ns (at least 0), u_issue_a.pick[1]$_DFFE_PN0P_/Q to
          u_issue_a.g_queue[8].u_head_gate.u_cell/GATE; 200 of 12629 endpoints miss, by 25.04 ns in all
    FAIL  slack  hold/func/fast_1p32V_m40C: -0.050803 ns, u_intake.i_enable[1]$_DFF_P_/Q to u_intake.c_pass_b$_DFFE_PN0N_/D
    FAIL  electrical  capacitance/func/slow_1p08V_125C: 13 pins over; worst u_clipper.o_x[7]$_DFF_P_/Q 328.7 fF
    FAIL  structure  8 constant outputs not listed ... 20 unread inputs not listed
    FAIL  crossings  92 crossings with no [[crossing]] entry

Structure and crossings needed entries with reasons, not design changes: the output words' low four bits are zero by
format, the shot word's x and y bits above bit 13 never reach the slot, and the ring handshake's toggles, held words
and reset synchronizers are listed by scheme. Both checks pass with them (``--only structure,crossings``, build
``build/signoff/lead_struct``).

The setup miss sits on the issue unit's pick, which drives the head clock gates of sixteen queues and, through the
piece mux, the write registers beside the queue banks at both ends of band 2. The loop itself ends at the outline
banks' stall copies, 1.8 mm from the issue units. Commit 0b5411d already gives each clip lane its own copy of the
boundary gaps, which took 1.1 ns of fan-out off the loop's start, but it is not in this run. The next round moves the
head clock-gate enables and the write data mux behind registered pick copies beside each bank, and places the bank
stall copies' driver in the hub.
