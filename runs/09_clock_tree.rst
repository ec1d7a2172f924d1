Clock tree skew, read by subtree
================================

Run 10 left 0.598 ns of skew at the registers at the slow corner and 10 ps of hold slack at the fast corner.
``scripts/clock_arrivals.tcl`` traces every register and SRAM clock pin of ``clk`` back to the port and groups it by the
first clock gate on its path, or as the SRAM branch or an ungated leaf. On run 10's repaired database with sign-off's
extraction it gives the recorded skew (0.598 ns) and SRAM lead (0.873 ns) exactly.

The tree as built
-----------------

Slow corner, sign-off's extraction, run 10 (ns). The root buffer's input sees the clock at 0.215 ns and eleven delay
buffers stand ahead of the register root, whose input is reached at 1.497 ns.

.. list-table::
   :header-rows: 1

   * - subtree
     - sinks
     - min / mean / max
     - mean against the register mean
   * - SRAM branch
     - 12
     - 1.783 / 1.807 / 1.843
     - lead 0.873
   * - ungated leaves
     - 2396
     - 2.619 / 2.745 / 2.963
     - +0.065
   * - ``u_merger_b.u_fill_gate`` (earliest gate)
     - 60
     - 2.365 / 2.392 / 2.468
     - -0.287
   * - ``u_queue_a.g_half[1].u_capture_gate``
     - 32
     - 2.392 / 2.400 / 2.413
     - -0.280
   * - ``u_outline_store.g_capture[3].u_capture_gate``
     - 64
     - 2.866 / 2.877 / 2.896
     - +0.198
   * - ``u_queue_a.g_half[0].u_write_gate`` (latest gate)
     - 36
     - 2.926 / 2.930 / 2.935
     - +0.250

Cause
-----

The tree builder balances with the flow's placement estimate, whose clock wire resistance is the platform's
2.49 ohm/um, about five times what the routed wires give. It therefore matched gated branches carried by long leaf
wires (up to 770 um, with no or two delay buffers) against branches carried by stacked delay buffers. Routed, the
wire-heavy subtrees lose 0.40 to 0.51 ns of their estimated delay and the buffer-heavy ones only 0.26 to 0.30 ns, so the
former arrive up to 0.29 ns early. The outline capture subtrees of the east banks (``g_capture[1]`` and ``[3]``) arrive
about 0.15 ns later once routed than any placement estimate shows, most likely because their wires detour around the
macro rows through the hub. The ungated leaves spread 0.34 ns among themselves. The trim of the register root in
``flow/post_cts.tcl`` left the gated and ungated means 0.04 ns apart and is not a cause.

The register 430 um from its leaf buffer, which the post-route repair gave a buffer of its own, was not moved after
the tree: ``u_clipper.p_character_b[45]`` lies at the same place in the placed, clock tree and global-route databases.
The tree builder hung it on that leaf, and 207 register and gate clock pins lie more than 200 um from their leaf
driver, up to 787 um. The repair script's comment was corrected accordingly.

Attempt: the clock wire estimate at 0.5 ohm/um
----------------------------------------------

``flow/clock_hub.tcl`` set the clock wire resistance to 0.5 ohm/um at both corners before the tree was built, the value
that puts run 10's mean arrival within 26 ps of sign-off's extraction. The tree builder then used 65 delay buffers
instead of 78. Both columns below were run from run 10's placed database at 6 threads, and the unchanged scripts
repeated run 10 exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - 0.5 ohm/um
   * - clock tree: register skew, placement estimate (flow's wires / 0.5 ohm/um)
     - 0.442 / 0.581 ns
     - 0.408 / 0.374 ns
   * - clock tree: SRAM lead
     - 0.824 to 0.858 ns
     - 0.841 to 0.874 ns
   * - clock tree: hold buffers
     - 946
     - 666
   * - clock tree: setup WNS / TNS (flow's wires)
     - -0.045 / -0.04 ns
     - -0.161 / -0.86 ns
   * - clock tree: loop slack
     - +0.742 ns
     - +0.627 ns
   * - global route: register skew
     - 0.582 ns
     - 0.544 ns
   * - global route: hold buffers
     - 316
     - 252
   * - global route: setup WNS / TNS
     - -0.12 / -0.75 ns
     - -0.07 / -0.38 ns
   * - global route: hold WNS
     - +0.017 ns
     - +0.026 ns
   * - global route: loop slack (``scripts/loop_slack.tcl``)
     - +0.860 ns
     - +0.762 ns

Skew at global route fell only 38 ps, because the east outline capture subtrees came out later still (+0.23 and
+0.27 ns against the register mean). Those registers launch the worst loop path into
``u_outline_store.first_bank_stall``, so the loop slack fell by 0.1 ns at both stages. The change was dropped under
the rule that setup and the loop slack must be no worse, and the tree scripts are those of run 10.

Open
----

A fix would have to balance the gated subtrees against routed or global-route arrivals, where the detour of the east
capture clocks shows, while keeping the capture-to-stall skew in the loop's favour. It needs the global-route stage in
the tree's loop and was not tried. The skew of 0.6 ns and the 10 ps of hold stay as run 10 left them and are listed
in the README.
