Verification
============

The design is checked against the Interface chapter by a self-checking testbench and a reference model, both written
from the specification without reference to the RTL's internals. The queue protocol is checked by the two Murphi models
of the Protocol models chapter. Sign-off's own checks (bench, coverage, mutants, gate-level simulation, equivalence and
the rest) are run by ``signoff``, configured in ``signoff/cps_splitter.toml``.

Testbench
---------

``tb/cps_splitter_tb.sv`` drives the ports cycle by cycle, and ``tb/cps_splitter_bench.sv`` keeps the checking state.
``model/cps_model.sv`` predicts each pass's character words in acceptance order and, for each strobe, exactly the fill
words of that drain, with the weighting, rounding and saturation of the Output word section. The scoreboard checks each
pass's character stream and fill stream in order, and that nothing is missing or extra at the end of each run. It does
not predict how characters and fill shots interleave. Every run starts with both resets held for four ring periods from
a random state and loads over the ring the outlines that it uses, because the outline store is not reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Review findings
   * - ``test=workload``
     - back-to-back non-crossing shots for the peak rate, then a mixed workload with crossings, drains and light
       back-pressure; prints the peak rate, the sustained rate, the latency and the cycle count
     -
   * - ``test=crossing``
     - every direction in each pass, the crossing penalty for 0 to 12 fill shots alone and chained
     - R1, R5
   * - ``test=outlines``
     - one to seven rectangles with the crossing one last, 21 fill shots, zero-size, boundary-touching, single-unit
       and large-offset rectangles
     - R4
   * - ``test=dose``
     - weights, fill factors and subfield sizes at their extremes, doses 0 to 16383 with saturation
     - R6
   * - ``test=backpressure``
     - each pass alone, both, and stalls of 300 cycles
     -
   * - ``test=drain_priority``
     - 20 fill shots drained while a character arrives in every cycle
     - S4
   * - ``test=progress``
     - strobes back to back, for empty queues and during drains, the R2 window swept over 15 cycles, a drain and an
       append on one queue in one edge, two strobes of one slot, a strobe at the edge after acceptance, the ninth strobe
       dropped
     - R2, S1
   * - ``test=freelist``
     - queues filled to the block rule, then beyond it, with the sticky status bit read over the ring, two blocks freed
       at each place of a full pass, and exactly two neighbouring blocks left free after a drain and after an
       allocation at every place
     - R3, S3
   * - ``test=ring``
     - reset values, outline and configuration loads and read-back, refused values and addresses, disabling a running
       splitter and refused writes while enabled or busy
     - R8
   * - ``test=reset_main``, ``test=reset_ring``, ``test=reset_both``
     - each reset alone and both together in mid-traffic and in each cycle of a ring transfer, with a shot, a strobe
       or a ring frame in the first cycle after release
     - R7

Sign-off's mutant of ``two[2 * i] || two[2 * i + 1]`` stuck at 0 (number 22 up to run 18) sits in the node of
``u_issue_a.summary_allocated`` that covers blocks 28 to 31. It changes the free-block summary only when the blocks
left free by an allocation are a neighbouring pair inside that node and nothing else. The earlier free-map case freed
two blocks of a pass that held 63, so block 63 stayed free beside the pair, the top of the summary saw two free blocks
either way, and the mutant survived sign-off's run. The case that leaves exactly one neighbouring pair free, after a
drain and again after an allocation, at every place in both passes, catches it.

Sign-off's mutant 20 of the base (the capture enable of ``u_config_ring.command_frame`` inverted) survives: the mutated
register loads the ring end's copy of the command in every cycle but the one it should, and the copy holds the command
from the edge that sends its request until the next ``ring_load``, which the ring end takes only after the answer, so
the register holds the same command whenever the main end reads it. No test can show the difference at the ports. The
argument is from the RTL and is not proved.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Shown to fail on
   * - four-state reset simulation (Icarus, kit cell and SRAM models) in which no control output is unknown after reset
     - ``make reset-x``
     - the bench's ``SKIP_MAIN_RESET`` and ``SKIP_RING_RESET`` defines
   * - a restructured module proved equal to an earlier revision, register by register (Yosys ``equiv``)
     - ``scripts/prove_equal.sh MODULE REVISION``
     - ``tests/cases/prove_equal_wrong_search.patch`` applied to a copy
   * - the placed design against the floorplan and scan targets
     - ``make flow-ci``, ``make flow-cases``
     - the eight ``tests/cases/floorplan_*`` inputs
   * - the queue protocol models
     - ``make model``
     - the two patches in ``tests/cases/murphi``
   * - each end of the ring handshake unchanged between its own edges when the other domain's reset is asserted:
       ``rst_ring_n`` between ``clk`` edges while the main end holds a command, and ``rst_n`` between ring edges before
       the answer edge, then a command after each reset (Icarus, kit cell and SRAM models)
     - ``make reset-crossing`` (``tb/cps_reset_crossing_tb.sv``, in CI)
     - ``tests/cases/reset_crossing_async_clear.patch`` applied to a copy, whose main end takes the ring reset straight
       from its port
   * - the loop's worst register-to-register slack at the slow corner into the constraints' list of loop registers
       (``loop_register_pattern``), with the built tree and sign-off's extraction, and at global route on the flow's
       own wire estimate; the worst path from an input port into those registers is printed beside it, since it
       belongs to the port's budget
     - ``scripts/loop_slack.tcl`` in ``openroad``, run by ``make signoff`` against 0.5 ns (base) and 0 (ECO)
     - it stops when it finds fewer than 20 loop registers or no timed path
   * - the frozen RTL's workload trace reproduced cycle for cycle by the RTL and by the routed netlist
     - ``scripts/workload_trace.sh check-rtl`` (``make trace``, in CI) and ``check-netlist`` (``make signoff``)
     - four faults made from the trace by ``tests/cases/workload_trace_faults.awk``
   * - scan shift through all nine chains of the routed netlist, each at the length that the stitching reported
     - ``scripts/scan_shift.sh``, run by ``make signoff``
     - ``tests/cases/scan_broken_chain.sed``, ``scan_unknown_input.sed`` and ``scan_skipped_flop.py``
   * - insertion delay, skew and SRAM lead of each clock, mode and corner, and the slew at every pin of the tree
       against any ``-clock_path`` limit of the constraints
     - ``scripts/clock_tree_report.sh``, run by ``make signoff``
     - ``tests/cases/clock_slew_limit_tight.sdc``
   * - TopMetal2 spacing (rule TM2.bR) and no TopMetal2 drawn by the block
     - ``scripts/topmetal2_check.py``, run by ``make signoff``
     - two wide lines 3 um apart written by ``tests/cases/topmetal2_case.py``
   * - every held edge of the ECO revision followed by a busy cycle without ``u_clipper.o_valid`` (SBY, abc pdr)
     - ``make prove-eco``
     - its task ``release_case``, which claims that the main reset is never released
   * - a block of each pass always free and block 63 never allocated in the ECO revision (SBY, smtbmc z3 and abc pdr
       with aigsmt z3)
     - ``make prove-eco``
     - its tasks ``full_case`` and ``step_case``, which claim that all 64 blocks stay free and that no queue takes a
       second block, and ``top_case``, which claims that no piece reaches the mask
   * - utilization at the floorplan within 1.5 points of 53%
     - ``scripts/check_floorplan.tcl``, in CI and in ``make signoff``
     - ``tests/cases/floorplan_*``

``make selftest`` runs each of these checks on its bad inputs. The reset crossing test runs without delays, so it shows
where a reset reaches a register between that register's edges, and leaves metastability and the order in which two
synchronizers resolve to the stage counts. The Icarus simulation runs on the RTL as Yosys elaborates it with its
assertions left out, because Icarus does not parse the concurrent assertions in ``cps_fill_issue`` and ``cps_merger``.

The trace holds every output word with the cycle of its transfer and of its first offer, every accepted shot and every
ring answer of the workload run, counted from the release of the main reset. Both netlist runs add an output delay to every
flop of a copy of the netlist (50 ps with the macro read ports for the trace, 0.1 ns for the scan shift), because the
kit's models otherwise let a flop behind more tree buffers take the new value in the same time step. The trace's
netlist run is two-state and starts from zero. They check function
only. Setup and hold are sign-off's. The scan shift simulation holds ``test_mode`` and ``scan_en`` high and shifts a
pattern longer than any chain, so it sees neither capture nor a missing lockup latch inside the main domain.

ECO revision
------------

The ECO revision's RTL and testbench changes are the patches in ``eco/``, which ``make eco-copy`` applies to copies of
``rtl/``, ``tb/`` and ``model/`` in ``build/eco``. ``eco/design.json`` names that copy and defines ``CPS_ECO``, which
alone selects the bench's ECO behaviour. The model then makes a crossing character wait while 58 or more blocks of its
pass are in use, and the bench holds the stimulus to the ECO's data preparation rule of 57 blocks from earlier shots,
counted by the Interface's block rule at each crossing character's acceptance. Without the define the patched bench
runs the base and passes every base run on the base RTL. A run may name several tests, separated by commas, so that
the ECO's configuration keeps to twelve runs. Each test of such a run starts with its own resets.

Waits and releases are checked to the edge. While a character waits, the three shots behind it are taken and the
fourth is not, and the character does not reach its pass. A block returns at the edge after the read decision of its
last entry, and the cycle after that edge is the character's first F cycle, so the fourth shot is taken two edges after
that read decision. The bench measures the read decision's distance from the port with a character whose fill shot is
drained at once, and counts on from the first fill shot of the drain that returns the block, since a drain alone reads
one entry per cycle.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Review findings
   * - ``test=eco_wait,eco_drain``
     - a character with 58 and with 59 blocks in use, waiting from its first F cycle and released in the first cycle
       with 57, by one returned block and by the second of two, a drain of 57 blocks that releases it with its first
       block while a drain in the other pass releases nothing, and the same release with the port not ready and the
       output buffer filled by the drain
     - S5
   * - ``test=eco_seven_free``
     - characters of 1, 3 and 21 fill shots with 57 blocks in use, in one pass and in both, holding the intake exactly
       as in the base, the 21 fill shots taking six blocks and leaving one free, and non-crossing shots then unheld
     - S5
   * - ``test=eco_free_map``
     - queues linked two and three blocks apart and drained through their links, and six blocks beside block 63 left
       free at places from 0 to 56 and taken by 21 fill shots without a wait
     -
   * - ``test=eco_limit``
     - no wait with 57 blocks for a subfield not yet reached, then a character of 1 or 21 fill shots and the strobe of
       its fill subfield, and none with 57 blocks by the block rule that include a partly read head block
     - S2
   * - ``test=eco_hang``
     - the specified hang with 58 blocks for that subfield, and with 57 in whole blocks and 58 in use, ended by
       ``rst_n``
     - S2
   * - ``test=eco_other_pass``
     - one pass waits while the other files its fill shot and sends its character at the first F edge, a character
       crossing only in the other pass does not wait, and both passes wait and are released one after the other
     - S3
   * - ``test=eco_status``
     - the free-list status bit is set by a wait and set again while the wait lasts, and stays clear at 57 blocks
     -

``test=eco_hang`` passes when it sees the hang that the ECO revision states: the character waits for 2,000 cycles, no
fill shot of its pass leaves and the status bit is set. Only ``rst_n`` ends it, and traffic then goes on. The base run
``test=freelist`` is not one of the ECO's runs, because its cases go beyond the ECO's block rule, and
``test=eco_free_map`` takes its place.

The issue pipeline model checks the waiting rule at its own size, where a character takes its last block with its last
fill shot. It cannot show that six free blocks are not enough, which ``test=eco_seven_free`` shows at full size.

Sign-off's mutant run on the ECO copy catches 28 of 30 mutants and 17 of 20 in control logic (runs 21 and 22), against bars of
26 and 14. ``test=eco_free_map`` catches mutant 30, a stuck bit of the link of block 37 in pass A, which needs block 37
linked to a block whose bit 3 is set. Mutant 20 is the base's survivor, the capture enable of
``u_config_ring.command_frame`` (above). The other four that stay change nothing that the ports or the status register
can show in the ECO revision, for the reasons below, so no run can catch them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why it stays
   * - 23
     - ``two[2 * i] || two[2 * i + 1]`` stuck at 0 in the node of ``u_issue_a.summary_allocated`` for blocks 28 to 31
     - A block of each pass always stays free in the ECO revision. A character starts only while 57 or fewer blocks
       are in use, and it holds at most two blocks of each of its three queues at once, also while a drain empties
       one of them. At most 63 blocks are then in use, and the lowest free block is never block 63. Whenever an
       allocation loads the summary, block 63 is free beside any pair in blocks 28 to 31, and the top of the summary
       sees two free blocks either way.
   * - 104
     - the same term inverted in ``u_issue_a.summary``
     - It changes only the flag for one free block, and only while block 63 alone is free. The flag is read only
       together with an allocation, and with 63 blocks in use the ECO revision allocates nothing until a block
       returns. ``test=eco_free_map`` and ``test=eco_seven_free`` reach that state.
   * - 100
     - ``u_clipper.o_valid`` stuck at 1 in ``end else if (advance) begin``
     - Equivalent. ``o_valid`` is read only by the idle bit (STATUS bit 0 and the refusal of configuration writes).
       The mutant sets it only in the cycle after a held edge, and after a held edge P still holds a shot or a
       merger has at least three words committed to its output buffer, so the splitter is busy in that cycle in
       both designs.
   * - 102
     - ``u_issue_a.hold_any`` inverted
     - Equivalent in the ECO revision. ``hold_any`` reaches the stall only through the term for an empty free list,
       which is high only while the pass waits or takes its last free block. With a block always free, as for
       mutant 23, it is high only in a cycle in which pass A waits and no block returns, so the wait also holds every
       unit at the next edge. Every unit reads its stall copy only together with the wait, and so does the intake's
       ready register, so the changed copies are never seen.

``make prove-eco`` proves with SBY (abc pdr) on the ECO copy, from both resets and with scan off, that every held edge
is followed by a cycle in which the intake, P or a merger is busy, which makes mutant 100 equivalent. The SRAM read
data are free inputs in the proof.

The same target proves the claim that a block of each pass always stays free, on which mutants 23, 104 and 102 rest,
with the tasks of ``formal/eco_survivors/free_blocks.sby``. They run on one issue unit with free inputs and prove by
induction of depth 1 with smtbmc z3, each task in an sby of its own. The whole ``make prove-eco`` took 1,538 s at six
jobs on the current RTL, and the longest task, ``ends``, 24 min of it. A checker bound into ``cps_fill_issue`` follows the owner of every block, its distance from the head of its queue and the length
of every queue. It counts free blocks in eight groups of eight and queued blocks in four groups of four queues, so that
no induction step compares two 64-bit sums. The proof shows that ``used_blocks`` matches the free map, that every queue
is a chain of blocks that it alone owns, that at most 63 blocks are in use and that block 63 never leaves the free map.
Each structure invariant is proved from all of them in the cycle before, one at a time and for a block, a pair of blocks
or a queue that the solver picks, and four of them follow from the others in the same cycle. The unit proof assumes that
the targets of a character hold while its pass stalls, that its three directions go to different queues and that the
merger reads only a queue that is not empty. The task ``top`` proves these three facts with abc pdr on the whole
splitter for both passes, with its traces replayed on z3. The tasks ``full_case`` and ``step_case`` must fail, and they
do. ``top_case`` claims that no piece ever reaches a mask, and it must fail to show that ``top`` reaches states where
pieces arrive. Its clocks, resets, ring frame and shot valid are driven along one run (``TOP_CASE`` in
``eco_survivors.sv``), in which the ring handshake with its three-stage synchronizers takes the first pieces to a mask
at step 129. A bounded check with abc bmc3 finds that trace in about a second, and sby replays it on z3 before it
reports the failure (10 min in all). smtbmc with z3 alone did not finish step 129 within 1,800 s.
