First routed database and sign-off run
======================================

The first routed database came from the flow with scan chains, the hub clock tree with its SRAM branch, global and
detailed routing and fill, on the RTL of commit d5cd9f9. ``signoff run`` ran whole on it.

Layout checks passed: placement, macros, grid, routing (0 router violations), antenna, DRC (0 markers) and LVS. The
logic checks that read the final netlist did not run, because Yosys refused the netlist::

    ERROR: Cannot add cell `\clk_sram_band_1_east' because a signal with the same name was already created

The SRAM clock branch's buffers had the names of their own nets, so the flow's naming of those buffers was changed.
The same five nets also lacked parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - setup, func, slow
     - -1.683 ns, 316 endpoints
     - ``u_issue_a.pick`` through the piece mux to the queue write data registers beside the far bank pins
   * - hold, func, fast
     - -0.122 ns, 72 endpoints
     - outline capture to the bank write data registers' scan inputs
   * - clock slew at typical
     - 193.7 ps on one pin, limit 150
     - one piece register's leaf
   * - fanout
     - 16 on ``clkbuf_0_clk_ring``, limit 8
     - the ring clock's root buffer
   * - slew and capacitance
     - 28 and 54 pins
     - long nets to the queue banks

The loop measured with ``scripts/loop_slack.tcl`` on the clock tree database of this run had 0.005 ns of slack. Its path
ran from an outline capture register through a 2 ns ripple chain in a clip lane to a bank's stall copy. Commit 6ee327a
rebuilt those carries as a carry-save layer and a parallel prefix, and the next tree database gave 0.017 ns, now on the
issue unit's free-list search behind the allocate signal.
