Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked from the requirements and the
plan alone. A second review of the plan followed, and row S5 came from a run of the ECO revision's testbench. Rows T1 to
T4 come from the plan of release 1.1, spare cells in the base and the ECO as a change of metal only, which was read for
faults before it was filed, and row T5 from the runs of that plan (run records 14 and 15). Rows C1 to C5 come from the
plan of release 1.2, the main clock tree rebuilt, which was read for faults before it was filed, and rows C6 to C8 from
the review of release 1.1 that came with it. Rows D1 to D6 come from findings against release 1.2: the reset crossing
between the clock domains and the loop slack figure. Rows D7 to D11 come from runs 19 to 21, which built the mend, and
row D12 from a strict antenna check of run 21's GDS. Each row gives the failing case, its severity, the fix now in the
specification and the bench run or flow run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stall held the bank address but the bank kept reading. With shots A to D back to back and A filing three fill
       shots, the held edge read D's code and C was clipped with D's outline.
     - high
     - On a held edge the banks do not read. Each bank's read enable comes from its own stall copy, so its output keeps
       the outline of the shot in C.
     - ``test=crossing``
   * - R2
     - A character's own shot leaves at its first F cycle while its later fill shots are still being filed. A strobe for
       the east neighbour in that window ended the drain early and fill shots waited for the slot's next visit.
     - high
     - A drain sends exactly the fill shots of the shots accepted at or before its strobe, and ends only after the last
       of them has been filed and read.
     - ``test=progress``, issue pipeline model
   * - R3
     - Only a later drain can end a free-list stall. Forty seven-rectangle characters on one north edge filled all 64
       blocks and the characters behind the stall reached the sequencer late or never.
     - high
     - The data preparation keeps the pending fill shots within 63 blocks, counted per queue as the Interface's block
       rule counts them (the message model showed that whole blocks and 64 are not enough). Beyond that the base design
       still stalls, and a sticky status bit records every free-list stall.
     - ``test=freelist``, message model
   * - R4
     - With fewer than seven lanes nothing stalled for the second clip cycle, so a crossing fifth rectangle was lost.
     - medium
     - A clip stall term holds O for one edge while the remaining rectangles are clipped, and F starts one edge later.
     - ``test=outlines``
   * - R5
     - The mask sat in P, which the stall holds, so the same piece was filed in every cycle.
     - low
     - The mask belongs to the issue unit, loads when P advances and clears the picked bit when its write is made.
     - ``test=crossing``, issue pipeline model
   * - R6
     - A 10-bit output dose could not hold a weighted 14-bit dose.
     - low
     - The output word keeps a 14-bit weighted dose, rounded and saturated. A character carries clip flags in place of
       clip sizes.
     - ``test=dose``
   * - R7
     - After a reset of one domain the ring handshake replayed the last command or captured changing data.
     - high
     - Either reset holds both ends of the handshake through a synchronizer in each domain. A command in flight is
       answered as lost or dropped and recorded in the status. Each reset lasts at least four ring periods.
     - ``test=reset_main``, ``test=reset_ring``, ``test=reset_both``
   * - R8
     - Configuration writes ran only while disabled, so the write that clears the enable could never run.
     - medium
     - CONTROL writes and status reads run at any time. Other writes need the splitter disabled and idle and are
       otherwise refused with a status flag.
     - ``test=ring``
   * - R9
     - A cell area of 0.5 mm2 was too low for 5,200 scan flops and 25,000 other cells.
     - medium
     - The core is sized from the first synthesis at 53% utilization.
     - first synthesis and floorplan run record
   * - R10
     - A loop reserve of 0.2 ns could not hold the ECO's counter update and compare.
     - medium
     - The base design keeps at least 0.5 ns of slack on the allocate signal and the stall terms.
     - loop slack column of the run table
   * - R11
     - With the clipper in band 1 and its piece registers in band 2, 2,000 to 2,700 piece nets crossed the passage.
     - medium
     - The clip lanes sit in band 2 beside the issue units, so only the outline and the classification cross.
     - congestion map of the passage in the first placement record
   * - R12
     - The SRAM figures were table minima. At 0.2 ns of clock slew the read takes 5.24 and 5.35 ns, and input hold
       reaches 1.38 ns at the slow corner.
     - low
     - The SRAM clock lead is chosen between 0.5 and 1 ns from these figures, and the area allows a hold buffer on every
       SRAM input.
     - hold and setup report on the SRAM pins after the clock tree
   * - S1
     - Queue q is empty. A character with one fill shot for q is accepted at edge 0 and q is strobed at edge 1, before
       the mask loads. The drain ended at once and the fill shot was exposed in the slot's next subfield.
     - high
     - Covered by the drain rule of R2, which counts the shots accepted before the strobe rather than the pieces in the
       issue unit.
     - ``test=progress``, issue pipeline model
   * - S2
     - Under the ECO rule, with 58 blocks held by other queues and 6 free, a crossing character waits for seven blocks,
       the drain of its own queue cannot end while it holds a piece for that queue, and both passes hang.
     - high
     - The ECO revision's data preparation rule is that the fill shots pending from earlier shots fit in 57 blocks,
       counted as the Interface's block rule counts them, when each crossing character is accepted. Counted in whole
       blocks, the rule still hangs. Both are in the issue pipeline model.
     - issue pipeline model (waiting rule), ``test=eco_limit``, ``test=eco_hang``
   * - S3
     - The stall did not hold the issue unit, so a piece picked with no free block was cleared without a write and lost.
       Under the ECO the issue unit kept filing past the compare.
     - high
     - A mask bit is cleared only when its write is made, and nothing is written while the free list is empty. The ECO's
       compare also holds the first pick, the allocation and the character transfer.
     - ``test=freelist``, issue pipeline model, ``test=eco_other_pass``
   * - S4
     - During a full-rate stream no stall term gave a drain access to the merger, so fill shots waited for a gap in the
       input or a character was lost.
     - medium
     - The output buffer takes a drained fill shot and a character in one edge, fill shot first, and the room term holds
       the pipeline before it overflows.
     - ``test=drain_priority``
   * - S5
     - The plan's ECO rule made a crossing character wait only while fewer than six blocks were free. With six free,
       a character of 21 fill shots takes the last free block at its fifteenth fill shot, and its last six fill
       shots, which need no new block, wait on the empty free list, because the issue unit files nothing while its
       free list is empty.
     - high
     - A crossing character waits while fewer than seven blocks are free (58 or more in use) and is released in the
       first cycle with 57 or fewer in use. The data preparation rule becomes 57 blocks. The issue pipeline model
       cannot show the case, because at its size a character takes its last block with its last fill shot.
     - ``test=eco_seven_free``, ``test=eco_wait,eco_drain``
   * - T1
     - The release 1.0 ECO met ``shot_ready``'s budget only by sizing its own cells and eleven base cells and by adding
       buffers where they were needed. With spares of fixed size and place, the wait's 1.4 mm path to the intake and
       its compare could miss the budget.
     - high
     - Strong gates for the wait in a compare cluster, laid with the counters in one fixed block so that its gates
       stand microns apart, buffers every 250 um on the way to each far entry point (``buf_16`` for the trunk), the
       wait's buffer tree laid farthest first, and a trial of the ECO on the globally routed base before the plan was
       settled.
     - ECO trials (run records 13 and 15), ``shot_ready`` and setup slack in the ECO sign-off
   * - T2
     - A spare flop on a gated clock, or with its reset tied, could never hold the issue units' counters, which run on
       the ungated clock with the main reset.
     - medium
     - Spare flops are scan flops on the ungated ``clk`` and the synchronized main reset, with D tied low, stitched into
       the main chains.
     - scan shift of both revisions through the chains with the spare flops, the ECO bench and equivalence on the used
       flops
   * - T3
     - Spares written in the RTL would enter the core's sizing against the die-area goal, lose their cells to synthesis
       and add mutants that change no output.
     - medium
     - The flow adds the spares after the global placement (``flow/spares.tcl``), with the core sized from the
       synthesized logic at 53%.
     - ``die_area_um2`` and utilization in both sign-offs
   * - T4
     - Spare clusters inside the loop's logic would lengthen its wires and eat the 0.5 ns that the base keeps for the
       ECO.
     - medium
     - The clusters stand beside the registers where the wait enters; the counters and compare in one fixed block in
       the least filled window near them (run record 15). The flow keeps 0.6 ns on the loop, 0.1 ns over R10 for
       what routing takes, and the loop slack is checked at global route as well as routed.
     - own checks ``loop_slack_route_base`` and ``loop_slack_base``
   * - T5
     - Found by run 14 and plan D (run record 15), after the plan was filed: behind each entry gate the wait arrives
       1.5 to 2 ns after the register that the gate reads, and a change of metal only cannot speed up the 5 ns of
       merger logic behind it, which the base had repaired against 0.5 ns of margin alone.
     - high
     - The flow repairs every path through an entry gate against a period 1 ns shorter (mode flow only), and the ECO
       stage times the wait without that margin.
     - setup slack of the ECO sign-off; plan E's trial in run record 15
   * - C1
     - Register skew counted over the clock gates' pins as well as the registers' would include the gates, which lead
       their registers by a gate and a buffer level by design, and would hide or inflate the registers' own skew.
     - medium
     - Skew is counted over register clock pins only, gated and ungated, as sign-off counts it
       (``scripts/clock_arrivals.tcl``); each gate is judged by its gating setup and hold checks, and the record gives
       how far each gate's clock pin leads its registers.
     - the clock record of each revision in ``make signoff`` (``scripts/clock_record.sh``); sign-off's gating checks;
       run records 17 and 18
   * - C2
     - The ECO's counter flops are spares: no base path times them, and a change of metal cannot move their clock
       later, so a tree that clocks them late leaves the ECO's wait short with no way to mend it.
     - high
     - The counter flops get leaves of their own, hung one stage nearer the hub (``flow/clock_tree.tcl``), and their
       arrival is read against the mean of the registers behind the entry gates on every kept tree.
     - the counters line of the clock record; ``make flow-eco-trial`` on every kept tree (run record 17); the ECO
       sign-off of run 18
   * - C3
     - Taking out the delay ahead of the register tree's root also takes the SRAM branch's lead, which carries the
       macro inputs' hold and the read paths, and the tree builder's balance gave it for free.
     - high
     - The SRAM branch is fed ahead of the hub buffer, the flow trims the lead to 0.95 ns at most and stops below
       0.5 ns at any SRAM pin (``flow/clock_sram.tcl``, ``flow/post_cts.tcl``), and hold buffers are counted by cause.
     - the SRAM lines of the clock record (each pin's lead at both corners, with its read and input slacks); hold
       buffers by cause in the census
   * - C4
     - Judging a trial tree against release 1.1's routed figures mixes the tree's change with what routing and the
       post-route repair change, and has favoured trees that later lost the loop.
     - medium
     - Trials are compared with run 16's tree read at the same stage and with the same estimate, and a tree is kept
       only with 0.72 ns of loop slack at global route, routing having taken 0.14 to 0.21 ns after it.
     - run record 17's trial table; own check ``loop_slack_route_base``
   * - C5
     - A power saving read from an estimate, or against a baseline other than sign-off's own figure, can claim what
       sign-off does not see.
     - medium
     - The baseline is sign-off's ``clock_power_mw`` of run 16 (21.1 mW), and the result is sign-off's figure on the
       release run; the project's estimate (``scripts/clock_power.tcl``, 21.00 mW on run 16) only ranks trials.
     - sign-off's power check of runs 16 and 18; the power split of the clock record
   * - C6
     - ``flow/spares.tcl`` sized seven base cells by their synthesized names and only warned when a name was
       missing, so a change upstream of the spare stage would silently build another base.
     - medium
     - A missing name, or a cell of another function than the size it is to take, stopped the flow (FLW-912,
       FLW-918). Row D6 removed the named sizes.
     - the global placement stage run with a name changed and with a function changed (run record 17)
   * - C7
     - Each GDS carried the time it was written, so no rebuild could repeat the release record's SHA-256 of a GDS.
     - low
     - The flow writes each revision's GDS with zero dates (``scripts/gds_fixed_dates.py``, after each stream-out),
       and the record's GDS hashes are of those files.
     - ``make selftest`` (gds_dates); the SHA-256 in run record 18
   * - C8
     - The README's power row gave one total, so the clock network's share and its change could not be read.
     - low
     - The README gives sign-off's clock, sequential, macro and combinational figures for run 16 and the release run.
     - README, Targets and results
   * - D1
     - ``rst_ring_n`` falling inside the setup window of the edge at which the outline banks' pin registers take an
       OUTLINE write cleared ``outline_request`` between two ``clk`` edges, since the main end took the ring reset
       straight from the port. The 42 pin registers could take the write enable with a stale address or data, and the
       bank wrote a mixed word into another item. A CONTROL, GEOMETRY, WEIGHT or FILL_FACTOR write or a STATUS clear
       could tear the same way.
     - high
     - Each end of the handshake samples the other domain's reset as data through a two-stage synchronizer of its own
       domain and is cleared at its own edges. A command executed at or before the clearing edge completes whole.
     - ``make reset-crossing`` (``tb/cps_reset_crossing_tb.sv``), which fails on the earlier design; ``test=reset_ring``
   * - D2
     - ``rst_n`` at a command's answer edge cleared the ring end's answer synchronizer and ``answer_seen`` between two
       ring edges while the segment loaded the answer, so the outcome and value bits could take different sides.
     - high
     - As D1 for the ring end. The answer edge gives outcome 3 while the ring end's synchronizer shows the main reset.
     - ``make reset-crossing``; ``test=reset_main``
   * - D3
     - With the other domain's reset taken through a synchronizer, a toggle that one domain's own reset turns back
       could cross one edge before that reset did: the main end would execute the last command again, or the ring end
       would answer with the previous command's outcome.
     - high
     - The toggles pass three-stage synchronizers, one stage more than the resets, so the clear is seen no later than
       the toggle.
     - sign-off's crossing check of the three stages; the ordering rests on the stage count and is not simulated
   * - D4
     - The main end took the command from the segment, which ``rst_ring_n`` clears at once, and with the ring reset
       now seen two or three edges later it would execute a frame torn at the capture edge.
     - high
     - The ring end copies the command into a register that no reset clears at the edge at which it sends the
       request, and the main end takes it from there.
     - sign-off's crossing check (qualified crossing); ``make reset-crossing`` for the command after each reset
   * - D5
     - The loop slack figure took its endpoints from a list of its own that left out the issue units' queue ends,
       links and empty flags, which the flow's loop margin named, and its global-route figure used the platform's wire
       estimate instead of the flow's.
     - medium
     - One list in the constraints holds every register that the pick and the allocation load, and both the loop
       margin and the figure take it. The global-route figure uses ``flow/parasitics.tcl``.
     - own checks ``loop_slack_base``, ``loop_slack_route_base`` and ``loop_slack_eco`` of run 19
   * - D6
     - The mend of D1 to D4 changes synthesis's names, and none of the seven cells that ``flow/spares.tcl`` sized by
       name has a counterpart of the same function, inputs and loads in the new netlist.
     - low
     - The named sizes are removed. The flow's margins on the entry gates' paths size the wait's paths of the new
       netlist.
     - the ECO revision's sign-off of run 19
   * - D7
     - The floorplan sized the core from each netlist at 53% utilization, so the mend's 50 flops grew the die to
       2,925,568 um2, over the 2,920,000 um2 that the limits hold from the outline frozen with the RTL.
     - medium
     - The core is that outline, 2356.80 by 1179.36 um (``flow/config.mk``). The floorplan reports the utilization
       (53.1% on the mended netlist).
     - the goals check of both revisions' sign-off; ``scripts/check_floorplan.tcl``
   * - D8
     - The repairs strung single-load buffers in series on side paths while they worked on other endpoints. A chain of
       31 ``buf_1`` (3.4 ns) behind an issue unit's entry gate took the room that the base keeps for the ECO's wait,
       which then missed ``u_merger_b.committed[3]`` by 0.56 ns (run 20).
     - high
     - Every chain of four or more is joined at the tree stage and in the post-route repair
       (``flow/buffer_chains.tcl``), and only its last buffer stays.
     - the ECO revision's sign-off; the FLW-0919 lines of the tree stage and the repair
   * - D9
     - The flow's entry margin covered the registers and clock gates behind the entry gates but not ``shot_ready``,
       which leaves through the intake's entry gate. That gate drove 555 um to the port's buffer, and the ECO's wait
       missed the port by 1.29 ns (run 20).
     - high
     - In the flow, ``shot_ready``'s output budget keeps the entry margin as well.
     - the ECO revision's sign-off (``shot_ready``)
   * - D10
     - The tree stage met its loop margin exactly on the placement estimate, and global route then read the loop
       0.37 ns lower (0.331 ns against the 0.5 ns of R10, run 20).
     - medium
     - The tree stage repairs the loop registers against 0.3 ns more margin, and the constraints are read again after
       it.
     - own check ``loop_slack_route_base``
   * - D11
     - The post-route repair's sizing step overwrote its record of the placement, so one size-up freed every cell and
       rerouted every net. Its ``repair_design`` left a flop at 307 fF against 300 fF on the extraction. An output gate's
       enable from ``pass_b_ready`` stayed 0.052 ns short, since the gate takes its edge 1.1 ns ahead of the registers'
       mean.
     - medium
     - The record keeps its own name. A driver still over its capacitance limit takes its next size. A clock gate
       whose enable still misses gets two buffers ahead of its clock pin before the hold repair.
     - the repair's log (FLW-0970, FLW-0925, FLW-0926); the electrical and slack checks of both revisions
   * - D12
     - Two SRAM address nets broke the kit's antenna rule in the GDS: ``u_queue_b.u_low.u_macro/A_ADDR[7]`` at 237 on
       Metal3 and ``u_queue_a.u_high.u_macro/A_ADDR[6]`` at 226 on Metal4, against 200. The rule counts a driver or
       diode only from the metal that joins it, and the SRAM's own wire behind an input pin takes up to 41% of the
       limit (82.4 on the two-port macro's ``A_ADDR[7]``, the kit's LEF). ``check_antennas``, in the flow and in
       sign-off's antenna check, passed both nets.
     - high
     - Before global routing each SRAM input, and each cell input that an SRAM output drives, gets a diode within
       35 um unless its net's driver already stands that near (``flow/block_diodes.tcl``); the post-route repair
       adds one where its changes left a pin without, and the ECO stages fail on such a pin.
     - own checks ``antenna_base`` and ``antenna_eco`` (``scripts/antenna_strict.sh``, the kit's deck made strict, on
       each revision's GDS); the FLW-0992 lines of global route and the repair
