Specification
=============

Concertina-CPS is the character-projection shot splitter of the pattern data path chip. It takes one stream of character
shots from the proximity-dose block and produces two pass streams for the deflection sequencer. The writer exposes every
shot twice, on grids staggered by half a subfield. Where a character crosses a subfield boundary in a pass, the splitter
sends a partial character clipped to its home subfield and files VSB fill shots for the neighbouring subfields. The fill
shots wait in boundary queues until the sequencer reaches their subfield, and then join the pass stream. What is seen at
the ports and registers is given in the Interface chapter.

The block is one level, ``cps_splitter``, on IHP SG13G2, clocked at 133 MHz (7.52 ns) with eight kit SRAMs. It is flat
because the fill-shot issue loop reaches every intake, outline and clipper register.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Function
   * - intake classifier
     - ``cps_intake``
     - ``u_intake``
     - accepts shots, finds each pass's slot and local position
   * - outline store
     - ``cps_outline_store``
     - ``u_outline_store``
     - four 256x64 single-port banks addressed by character code, with address registers and capture registers at the
       pins, and the ring's access path
   * - clipper array
     - ``cps_clipper``, ``cps_clip_lane``
     - ``u_clipper``
     - per pass, ``CLIP_LANES`` lanes cut the rectangles at the pass's boundaries into the P registers
   * - fill-shot issue
     - ``cps_fill_issue``
     - ``u_issue_a``, ``u_issue_b``
     - files one fill shot per cycle into its queue, and keeps heads, tails, links and the free list in flops
   * - boundary queues
     - ``cps_boundary_queue``
     - ``u_queue_a``, ``u_queue_b``
     - two 256x32 two-port banks (``u_low``, ``u_high``) holding 64 blocks of four 64-bit shots
   * - merger
     - ``cps_merger``
     - ``u_merger_a``, ``u_merger_b``
     - drains queues on progress strobes, weights every word, output buffer and east output register
   * - configuration ring
     - ``cps_config_ring``
     - ``u_config_ring``
     - ring segment, frame handshake into the main domain, configuration and status registers
   * - wrappers
     - ``cps_sram_sp256x64``, ``cps_sram_tp256x32``, ``cps_clock_gate``, ``cps_synchronizer``
     -
     - kit cells behind project modules

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Registers loaded
   * - 0
     - I
     - the shot in the intake register, and its code in the address register beside each outline bank
   * - 1
     - C
     - each pass's slot and local position, and the banks latch the code
   * - 2
     - O
     - the outline (count and seven rectangles, 256 bits) in the capture registers at the bank pins
   * - 3
     - P
     - each pass's character and its 21 possible fill shots (pieces), in the piece registers beside the issue units
   * - 4
     - F
     - the first fill shot in the queue write registers, the character in the merger's input register
   * - 5
     - M
     - the weighted word in the output buffer
   * - 6
     - X
     - the word on ``pass_x_data``

A piece is numbered 3r + d, with r the rectangle (0 to 6 for items 1 to 7) and d the direction (0 east, 1 north,
2 north-east). Each pass has one remaining-piece mask of 21 bits in its issue unit. The mask loads from the clipper when
P advances. In every cycle the issue unit picks the lowest set bit, muxes that piece out of the 21 piece registers,
looks up the target queue's tail, takes a block from the free list when the tail block is full or the queue is empty,
loads the queue write registers, and clears the bit. The bit is cleared only when the write is made, and no write is
made while the pass's free list is empty. The home pieces of the 28 that seven rectangles can give are exposed by the
character itself, so the mask and the piece mux have 21 entries.

Stall
-----

One stall signal holds every I, C, O and P register. It is computed in the cycle before the edge that it holds, from the
next state of the units, and registered in copies beside the registers it holds: at the intake (which also drives
``shot_ready``), at each outline bank (which also drives the bank's read enable), at the clipper, in each issue unit and
in each merger. The held registers therefore see a register output. The next-state terms are:

.. list-table::
   :header-rows: 1

   * - Term
     - Source
     - Condition on the state after the edge
   * - pieces
     - each issue unit
     - its mask has two or more bits set
   * - blocks
     - each issue unit
     - its mask is not zero and its free list is empty, a block returned at the edge counting as free
   * - room
     - each merger
     - C + V + A is 7 or more, with C, V and A as below
   * - clip
     - outline store, only with fewer than seven lanes
     - registered beside bank 0 from the rectangle count at the bank output, see below

On a held edge the outline banks do not read (A_REN low from each bank's own stall copy), so their outputs keep the
outline of the shot in C. The mask is not held. It clears its picked bit in every cycle in which the write is made,
stalled or not. The character shot goes to the merger in the first cycle after P loads (its first F cycle), and the
room term guarantees that the merger can take it.

The room term bounds the merger's output buffer of eight words. C counts the words that the buffer holds or will hold: a
character from the edge at which it enters the merger's input register, a fill shot from the edge at which its read is
issued, each until the edge at which it moves to the east output register. V is one while a character waits in P for its
first F edge, and A is one while the merger's stall copy is low, because P may then load a character at the coming edge.
The merger issues a drain read only while C + V + A is at most 7, so a drain takes room ahead of the characters and C + V
never exceeds eight. A word that the sequencer takes in the same cycle is not counted as gone, since
``pass_x_ready`` arrives too late for the stall. With the sequencer ready, a stream of characters keeps C + V + A at 4
and never stalls, and a drain alone reads one entry per cycle.

The loop from the mask through the pick, the piece mux, the tail lookup, the allocation, the next mask and the stall
terms to the stall copies is one cycle by architecture and has no added stage. The register structure keeps it short.
The mask, its lowest set bit (the pick) and its number of set bits saturated at three are registers, each loaded with the
value for the mask after the edge, so the loop starts at a one-hot pick. Every piece of one direction goes to the same
queue, so the tail and the block decision are looked up for the three directions beside the pick. Each queue has a
register that is set while its next entry needs a block (the queue is empty or its tail slot is 3), and the lowest free
block and whether none or only one block is free are registers beside the free map, found for both outcomes of the
allocation. The allocate signal then follows from the pick's direction, and the blocks term from the allocate signal and
those registers. ``load_pieces``, which comes from the clip lanes, enters the pieces and blocks terms at their last
gates. The clip lanes and the piece registers sit in the lower band beside the issue units, the issue units and mergers
sit in the hub, and the outline data crosses the passage between the bands once.

Unit boundaries
---------------

The issue units, queues and mergers meet the front end (intake, outline store and clipper) at the P registers. Per pass
the clipper gives:

.. list-table::
   :header-rows: 1

   * - Signal
     - Type
     - Meaning
   * - ``p_valid``
     - logic
     - P holds a shot with this pass enabled (registered)
   * - ``p_character``
     - ``character_t``
     - its character, dose unweighted (registered)
   * - ``p_pieces``
     - ``piece_t [21]``
     - its pieces (registered)
   * - ``p_dose``
     - 14 bits
     - its unweighted dose (registered)
   * - ``load_pieces``
     - 21 bits
     - the piece valid bits that P takes at the coming edge, zero when O holds no shot for this pass (combinational)

``stall_next`` is the OR of the terms, formed in ``cps_splitter``. Every unit that holds registers registers its own copy
of it (reset low), marked to be kept so that synthesis does not merge the copies. P and the mask load at an edge where
that copy is low. ``shot_accepted`` is the intake handshake of a shot with the pass enabled, registered by the intake, so
it is a pulse in the cycle after the accepting edge. Each merger counts these for the drain rule below.

The intake also finds each pass's distance from the shot's origin to the east and north boundaries, saturated at 511, so
the clip lanes decide each piece with nine-bit sums.

With fewer than seven lanes, an outline of more rectangles than lanes takes a second clip cycle. The rectangle count is
known only at the bank output, too late for ``stall_next``, so a register beside bank 0 (``clip_hold``) takes it from
the bank output and holds I, C, O and the bank reads at the next edge. P then takes a bubble (``p_valid`` low and
``load_pieces`` zero) while the first rectangles' pieces are kept, and loads one edge later. Every shot behind such an
outline is delayed by one edge, a held edge that the latency limit does not count, but a stream of such outlines is
accepted only every other cycle, below the peak rate of one shot per cycle. ``CLIP_LANES`` is 7 for that reason, at a
cost of about 2,000 cells against four lanes (see the run record of the first synthesis).

Boundary queues and drains
--------------------------

Each pass has 16 queues over 64 blocks of four entries. A queue address is {block, slot}. ``u_low`` holds bits 31:0 of
the queue word and ``u_high`` bits 63:32, and each bank has its own write, read and capture registers beside its pins.
Port A writes and port B reads. The queue word is the fill shot's output word with its dose not yet weighted.

The issue unit keeps for each queue its head and tail {block, slot}, whether it is empty and whether its next entry
needs a block, a next-block link for every block, and the free list as a 64-bit map. A new block is the lowest free one.
A fill shot is loaded into the queue write registers at the edge at which its mask bit clears, and the bank writes it at
the next edge.

The merger reads the head entry of the active drain's queue. The read registers load at the edge of the read decision,
the bank reads at the next edge, and the capture registers take the word one edge later. A drain reads only entries whose
write registers were loaded at an earlier edge, so a write and a read never meet on one address in one bank cycle. The
head moves on at the edge of the read decision. A block returns to the free map at the edge after the read of its last
slot, or after the read that empties its queue, which frees the partly filled tail block.

A drain and an append on one queue in one edge are both carried out. The append goes to the tail and the read takes the
head. If the read takes the only entry, the appended entry becomes the head. It stays in the same block unless that
block is full, in which case it starts a new block and the read block is freed.

The merger registers ``pass_x_progress_valid`` and ``pass_x_progress_subfield`` at the port and keeps the strobes in a
first-in, first-out list of eight. A strobe sampled at edge S is dropped, and STATUS records it, when eight strobes are
still outstanding after edge S. Each strobe holds a count of the shots of its pass that were accepted up to edge S and
have not yet left the issue unit. A shot leaves the issue unit at the edge at which its last fill shot is filed, or at its
first F edge when it has none. ``shot_accepted`` and ``shot_left`` are pulses in the cycle after the edge of the event, as
registered by the intake and the issue unit.

Every strobe, active or not, records its end at the edge at which its count reaches zero. A strobe whose count is zero
when it enters the list, at edge S + 1, records its end at edge S + 2, which is early enough because a shot accepted
after edge S files nothing before edge S + 5. It records the tail of its queue, or that it has nothing to send when the
queue is empty, when the active drain reads the tail entry at that edge, or when the tail is already the end of an
earlier outstanding strobe of the same slot. The last case arises when two strobes of one slot are outstanding and
nothing was filed into the queue between their ends. A flag per queue tracks it, set when a strobe records the tail and
cleared when an entry is appended.

The active drain is the oldest strobe. It reads one entry per cycle while its queue is not empty and the room rule above
allows, before its end is known as well as after, since every entry in the queue up to that point belongs to it. It ends
at the edge at which it reads its end entry, or at the edge after its end is known to be empty. Fill shots filed after
its end belong to a later drain of that slot. A strobe at the head of the list whose queue is empty and whose shots have
all left ends at edge S + 3.

A drain waits for every shot that its strobe counts, including one held in the issue unit by a free-list stall. If such
a drain has nothing left to read while the blocks are held by queues that only later drains read, the pass cannot go on.
The data preparation's limit of 63 blocks therefore holds for every fill shot that is filed and not yet sent, counted per
queue as the Interface's block rule counts them, and with it the free list never runs empty.

The merger weights every word as the Output word section states. A character is weighted on its way from P into the
input register. A fill shot is weighted in two stages after the capture registers, the pass weight in the first and the
fill dose factor with the rounding and saturation in the second. The output buffer takes up to two words an edge, a fill
shot ahead of the character, and the east output register takes the oldest word whenever it is empty or its word is
taken. ``pass_x_valid`` and ``pass_x_data`` come from that register. A character loaded into P at edge 3 enters the
input register at edge 4, the buffer at edge 5 and the east output register at edge 6.

Configuration
-------------

The ring segment and the ring end of the handshake run on ``clk_ring``. A command crosses into the main domain as held
data qualified by a toggle that passes a three-stage synchronizer, and the answer returns the same way. The held command
is a copy of the segment that the ring end takes at the edge at which it changes the request toggle. No reset clears
the copy, so a ring reset at the main end's capture edge cannot tear the command, and the answer words in the main
domain are likewise never reset. The registers sit in
the main domain, beside the units that read them. Their values are static while any unit reads them, because only
CONTROL and STATUS change while the splitter is enabled or busy.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Registers
   * - ``clk``
     - 7.52 ns
     - 40 ns
     - everything but the ring segment
   * - ``clk_ring``
     - 50 ns
     - 40 ns
     - the ring segment and the ring end of the handshake

The two clocks are asynchronous. The only paths between them are the handshake's toggles, each into a three-stage
synchronizer, each reset into the other domain's two-stage synchronizer, and the held command and answer words, which
are stable for at least two cycles of the receiving clock before they are sampled. The constraints bound these paths
with a maximum delay of one period of the faster clock.

Each reset is asserted asynchronously in its own domain and released through a synchronizer there. The other domain
samples it as data through a two-stage synchronizer of its own, on assertion and release alike, and clears its end of
the handshake at its own edges for as long as that synchronizer shows the reset. The ring end sees an assertion of
``rst_n`` within three ring edges and the main end one of ``rst_ring_n`` within four ``clk`` edges, so the minimum reset
length of four ring periods clears the other end before the reset domain is released. A toggle that a reset turns back
passes one synchronizer stage more than that reset, so the clear always comes first.

Registers that hold on the stall or an enable are clock-gated through ``cps_clock_gate`` (``sg13g2_slgcp_1``) where
the group is large, with ``scan_en`` on the gate's test enable. The issue units' queue positions and links, six to
eight flops each, hold by an enable instead, because a gate sits early on the clock tree and its enable from the pick
would lose that lead. Full scan uses nine chains, eight in the main domain and
one in the ring domain, ordered by placement. ``test_mode`` bypasses the reset synchronizers.

The SRAM clock pins are clocked ahead of the registers around them, on a branch of their own off the trunk. The lead is
chosen between 0.5 and 1 ns from two figures of the kit's Liberty. The input hold of a bank is 1.04 to 1.38 ns at the
slow corner and about 0.4 ns at the fast corner, and the lead adds to the margin of every address and data input. The
read access is 5.15 ns at a sharp clock and about 5.24 ns (5.35 ns for the two-port banks) at 0.2 ns of clock slew, and
the lead takes that much off the read path's 7.52 ns less uncertainty and capture setup. Port budgets count from the mean
clock arrival at the port registers, so the lead does not change them.

Floorplan
---------

Macros block Metal1 to Metal4 and leave Metal5 free for east-west wires, so the layout is built from two horizontal logic
bands and a full-height hub in the middle.

.. code-block:: none

    north  | bank_0 (R0)            hub            bank_1 (R0)            |
           | band 1: intake at the west end, outline capture at the banks  |
    west > | shot_* pins                                                    |
           | bank_2 (MX)            hub            bank_3 (MX)            |
           | u_queue_a.u_low (R0)   passage        u_queue_a.u_high (R0)  |
           | band 2: clip lanes, issue units and mergers in the hub  > east |
           |                                          pass_a_*, pass_b_*    |
    south  | u_queue_b.u_low (MX)   ring, clk, scan  u_queue_b.u_high (MX) |

Each macro row holds one macro flush with the west edge of the core and one flush with the east edge. The two middle
rows stand back to back. The banks' pins are on their bottom edges, so banks 0 and 1 face band 1 from above, and banks 2
and 3, mirrored, face band 1 from below. Queue A faces band 2 from above and queue B, mirrored, faces it from below.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - single-port bank
     - 784.48 by 118.78 um
     - kit datasheet
   * - two-port bank
     - 702.83 by 136.97 um
     - kit datasheet
   * - macro area
     - 0.758 mm2
     - four of each
   * - cell area, planned
     - 0.58 mm2
     - about 5,200 scan flops at 63.5 um2 and 25,000 other cells near 10.5 um2, replaced by the first synthesis
   * - core
     - 2356.80 by 1179.36 um
     - (macros + cells) / 0.53 at 2:1 on the netlist of the RTL freeze (run 10), then held at that outline
   * - hub width
     - about 680 um (outline rows), 840 um (queue rows)
     - core width less two macros
   * - band height
     - about 305 um each
     - core height less 511 um of macro rows, halved

The intake sits at the west end of band 1 beside the shot pins. The outline data (256 bits) and the classification cross
the passage between the bands once, on Metal2 and Metal4, the only layers that run north-south there, and travel at most
about 1.8 mm from a bank pin to the lanes in one register-to-register cycle. The east output registers sit at the east
end of band 2, pass A above pass B. The regions beside the issue units stay below about 60% density to leave room for
the ECO.

Power grid
----------

The grid uses Metal1 followpins, horizontal Metal5 stripes and vertical TopMetal1 stripes, with a core ring on Metal5
and TopMetal1. The block's supply pins are its TopMetal1 stripes, which the chip reaches from TopMetal2. The block leaves
TopMetal2 empty. Metal5 stripes cross every SRAM to reach its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. Signals
use Metal2 to Metal5. The static IR drop stays within 3% on each rail.

ECO revision
------------

The ECO revision makes a crossing character wait in front of its first fill shot while fewer than seven free blocks
remain in a pass, so that its fill shots never meet an empty free list. A character takes at most six new blocks in one
pass (two for each of its three directions), and the seventh is needed because the issue unit files nothing while its
free list is empty, even a fill shot that needs no new block. With six free blocks, a character of 21 fill shots takes
the last free block at its fifteenth fill shot and its last six fill shots wait for a drain. The revision adds a
free-block counter per pass and a compare, and is applied to the routed base database by a script. Its ports are
those of the base.

Each issue unit counts the blocks in use in its pass. The count starts at zero after reset, rises by one for each block
that is allocated and falls by one for each block that returns, so that it equals 64 less the free blocks in every
cycle. A pass waits in a cycle when the first F cycle of a character is due in it (its mask was just loaded, or it
waited in the cycle before), the mask holds a piece, and 58 or more blocks are in use.

While either pass waits, every unit holds as it does for the stall, the intake is not ready, and the P stage keeps the
character. The waiting pass keeps its mask, its pick and its free list, and neither files a piece nor hands the
character to its merger. Its merger keeps room for the waiting character, as it does for a character that P has just
loaded. The other pass goes on filing the pieces that it holds and hands the character over in its first F cycle as in
the base. Only a returned block lowers the count while a pass waits, and the wait ends in the first cycle in which 57
or fewer blocks are in use. That cycle is then the character's first F cycle, exactly as in the base. A character
whose pieces all lie in one pass never waits for the other pass's count.

Three rules bind the revision.

* The compare holds the character's first pick, its block allocation and its character transfer to the merger, not
  only the stall copies, because the issue unit otherwise goes on filing while the front end waits.
* The status bit of a pass's free-list stall is also set in every cycle in which that pass waits, since a wait, like a
  free-list stall, means that the data preparation's block rule was exceeded.
* The data preparation keeps the fill shots pending from earlier shots within 57 blocks, counted as the Interface's
  block rule counts them, when each crossing character is accepted. With 58 blocks held by other queues a waiting
  character stops the drain of its own queue, which in turn waits for that character, and both passes hang. The issue
  pipeline model checks this rule at its own size, and the ECO's bench repeats the case at full size.
