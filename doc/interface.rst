Interface
=========

Concertina-CPS takes one stream of character shots on its west edge and produces two pass streams for the deflection
sequencer on its east edge. Configuration and outlines arrive on the configuration ring on the south edge. This chapter
states everything that can be seen at the ports and in the registers, and is the reference for the testbench and the
reference model.

Every timing statement counts rising edges of ``clk``. A transfer on a valid/ready port takes place at an edge where both
signals are sampled high. Edge 0 of a shot is the edge at which it is accepted.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 133 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - main-domain reset, active low
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 20 MHz, asynchronous to ``clk``
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring-domain reset, active low
   * - ``shot_valid``
     - in
     - 1
     - ``clk``
     - a shot is offered
   * - ``shot_data``
     - in
     - 72
     - ``clk``
     - the shot word
   * - ``shot_ready``
     - out
     - 1
     - ``clk``
     - the splitter accepts a shot at the next edge
   * - ``pass_a_valid``
     - out
     - 1
     - ``clk``
     - an output word for pass A is offered
   * - ``pass_a_data``
     - out
     - 64
     - ``clk``
     - the pass A output word
   * - ``pass_a_ready``
     - in
     - 1
     - ``clk``
     - the sequencer takes the pass A word
   * - ``pass_a_progress_valid``
     - in
     - 1
     - ``clk``
     - one-cycle strobe, the sequencer has reached a pass A subfield
   * - ``pass_a_progress_subfield``
     - in
     - 4
     - ``clk``
     - the slot of that subfield
   * - ``pass_b_*``
     -
     -
     - ``clk``
     - as pass A, for pass B
   * - ``ring_in``
     - in
     - 1
     - ``clk_ring``
     - serial frame data from the previous ring member
   * - ``ring_load``
     - in
     - 1
     - ``clk_ring``
     - frame strobe
   * - ``ring_out``
     - out
     - 1
     - ``clk_ring``
     - serial frame data to the next ring member
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers for scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     -
     - scan chains, eight in the main domain (0 to 7) and one in the ring domain (8)

In functional operation ``scan_en`` and ``test_mode`` are low. ``scan_out`` is low until the chains are stitched.

Shot word
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 71:64
     - code
     - stencil character, 0 to 255
   * - 63:40
     - x
     - origin x in address units, unsigned
   * - 39:16
     - y
     - origin y in address units, unsigned
   * - 15:2
     - dose
     - dose, unsigned
   * - 1
     - enable B
     - the shot is written in pass B
   * - 0
     - enable A
     - the shot is written in pass A

A shot with both enables low is accepted, travels the pipeline and produces nothing.

Subfields
---------

The subfield size is S = 2^``sf_log2``, with ``sf_log2`` of 10, 11 or 12 from the GEOMETRY register. Pass A's grid starts
at 0. Pass B's grid is offset by S/2 in both axes, so pass B works on the coordinates x + S/2 and y + S/2, computed modulo
2^24. In each pass the shot's coordinates split into a subfield index (x div S, y div S) and a local position
(lx = x mod S, ly = y mod S). The slot of a subfield is four bits, {y index bits 1:0, x index bits 1:0}, so the east
neighbour of slot {sy, sx} is {sy, sx + 1} and the north neighbour is {sy + 1, sx}, each two-bit sum taken modulo 4.

Outlines
--------

The outline of a character is eight 32-bit items in the outline store. Item 0 holds the rectangle count in bits 2:0
(0 to 7) and the bounding box, width in bits 15:8 and height in bits 23:16. The splitter reads only the count. Items 1
to 7 are the rectangles, of which the first ``count`` are used:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - x0, offset from the origin
   * - 23:16
     - y0, offset from the origin
   * - 15:8
     - w, width
   * - 7:0
     - h, height

A rectangle covers [lx + x0, lx + x0 + w) by [ly + y0, ly + y0 + h) in home-subfield coordinates. A rectangle with w or h
of 0 covers nothing. Because S is at least 1024 and a rectangle ends at most 510 units from the origin, a rectangle
crosses at most one boundary in each axis.

Pieces and fill shots
---------------------

In each enabled pass the rectangles are cut at the home subfield's east boundary (x = S) and north boundary (y = S).
With rx = lx + x0, ex = rx + w, ry = ly + y0 and ey = ry + h, the x range splits into a home part [rx, min(ex, S)) and an
east part [max(rx, S), ex), and the y range likewise into [ry, min(ey, S)) and [max(ry, S), ey). Each non-empty
combination is a piece. The home piece is exposed by the character itself. The east, north and north-east pieces become
fill shots:

.. list-table::
   :header-rows: 1

   * - Piece
     - Slot
     - Local x
     - Local y
     - Width
     - Height
   * - east
     - {sy, sx + 1}
     - max(rx, S) − S
     - ry
     - ex − max(rx, S)
     - min(ey, S) − ry
   * - north
     - {sy + 1, sx}
     - rx
     - max(ry, S) − S
     - min(ex, S) − rx
   * - north-east
     - {sy + 1, sx + 1}
     - max(rx, S) − S
     - max(ry, S) − S
     - ex − max(rx, S)
     - ey − max(ry, S)

A character is crossing in a pass when it has at least one fill shot there. Its fill shots are filed in the boundary queue
of their slot. Within one queue, the fill shots of one character are filed in rectangle order. The order in which a
character's fill shots for different queues are filed is free.

Output word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Character shot
     - Fill shot
   * - 63:62
     - kind, 0 whole character or 1 partial character
     - kind, 2
   * - 61:58
     - home slot
     - slot of the neighbour
   * - 57:46
     - lx
     - local x of the piece
   * - 45:34
     - ly
     - local y of the piece
   * - 33:20
     - weighted dose
     - weighted dose
   * - 19:12
     - code
     - width
   * - 11:4
     - bit 11 clipped at the east boundary, bit 10 clipped at the north boundary, bits 9:4 zero
     - height
   * - 3:0
     - zero
     - zero

A character is whole when it is not crossing in that pass, and partial otherwise. Its east flag is set when it has an east
or north-east piece, its north flag when it has a north or north-east piece. Kind 3 is never sent.

The weighted dose of a character is min(16383, (dose × Wp + 64) >> 7). That of a fill shot is
min(16383, (dose × Wp × F + 8192) >> 14). Wp is the pass weight and F the fill dose factor, both 8-bit numbers in units
of 1/128 from the WEIGHT and FILL_FACTOR registers. Weights and factor are read when the word is weighted, which is
never while they can change (see Configuration).

Pass streams
------------

Each pass stream holds the character shots of the shots with that pass enabled, in acceptance order, and the fill shots
that the progress strobes release. Every accepted shot with a pass enabled produces exactly one character shot in that
pass.

``pass_x_progress_valid`` is a one-cycle strobe naming a slot in ``pass_x_progress_subfield``. Strobes are kept in
arrival order, up to eight per pass that have not yet ended, and each starts one drain. A drain of slot q sends exactly
the fill shots of queue q that were filed for shots accepted at or before the edge at which its strobe was sampled and
that no earlier drain has sent, in filing order. A drain ends at the edge at which it reads its last such fill shot from
its queue, at least six edges before that fill shot is offered on ``pass_x_data``, and that edge can come after the
strobe by as long as those shots take to be filed. A drain with nothing to send ends at the latest of edge S + 3, where
S is the edge at which its strobe was sampled, two edges after the last shot of its pass accepted at or before edge S
leaves the issue unit, and one edge after the previous drain of its pass ends. A shot leaves the issue unit at the edge
at which its last fill shot of that pass is filed, or, with none, at the edge at which its character shot goes to the
merger (edge 4 after its acceptance when no stall holds it). A strobe stops counting toward the eight at the edge at
which its drain ends. Fill shots filed for shots accepted after the strobe wait for a later strobe of that slot. The
next strobe's drain starts when the previous one has ended, so the fill shots of one pass leave in strobe order. A
strobe that arrives while eight strobes of its pass are outstanding is dropped, and the status register records it.

Characters and fill shots share the pass stream. Their interleaving is set by the pipeline timing and is reproduced
exactly by every revision of the design, but the reference model does not predict it. Within one edge the merger puts a
fill shot ahead of a character.

The data preparation must keep to these rules, which the design relies on and does not check:

* no two pending subfields of one pass share a slot, where a subfield is pending from the acceptance of its first shot
  until its strobe;
* every shot that files into a subfield is accepted no later than that subfield's strobe;
* the fill shots of one pass that are pending fit in 63 blocks, where a queue with n pending fill shots counts as
  (n + 6) div 4 blocks, and an empty queue as none. A fill shot is pending from the acceptance of its shot until it is
  sent, whether or not its strobe has been sent, because a drain waits for every shot that its strobe counted. The
  count allows for a queue whose oldest entry sits in the last slot of a block that an earlier drain has partly read,
  and the 64th block is kept because nothing is filed while the free list is empty. This is the base revision's rule.
  In the ECO revision the fill shots pending from earlier shots fit in 57 blocks, counted the same way, when each
  crossing character is accepted.

Throughput and latency
----------------------

Without back-pressure, with both passes' free lists non-empty and no drain sending:

* a shot is accepted in every cycle in which ``shot_valid`` is high and no character ahead of it is crossing;
* a character with n fill shots in its busier pass holds the intake for max(0, n − 1) cycles, because its issue unit
  files one fill shot per cycle and per pass, the first in the cycle in which the character shot goes to the merger;
* the character shot of a shot accepted at edge 0 is offered on ``pass_x_data`` from edge 6 plus one edge for each edge
  at which the pipeline is held after its acceptance, when the pass's output buffer is empty, so a shot that no stall
  holds takes 6 cycles against the limit of 8.

While a drain sends, its fill shots and the characters share the pass's one word per cycle, fill shots first, and the
intake is held as the output buffer requires.

``shot_ready`` is low while the splitter is in reset or disabled, and in every cycle in which the pipeline is held. The
pipeline is held when any of these holds at the next edge:

* an issue unit holds more than one fill shot of its character;
* an issue unit holds a fill shot and its pass has no free block;
* an output buffer would not have room for the words already on their way to it;
* (only with fewer than seven clip lanes) rectangles of the outline remain to be clipped.

While a pass's free list is empty, its issue unit files nothing, and the status register records the stall. The sticky
bit is set in every cycle in which that pass's issue unit holds a fill shot and has no free block. With the data
preparation's rules kept, the free list never runs empty. Without them, the pipeline can hang in two ways. It can wait
for a strobe that the sequencer sends only after shots that are held behind the stall, and with every strobe sent, the
active drain can wait for the stalled shot while the blocks belong to drains behind it. Only ``rst_n`` ends such a
hang.

A block returns to the free list after the drain has read its last fill shot, including a partly filled block at the end
of a queue. A drain reads only fill shots whose write has completed, so the filing of a fill shot and its drain never
meet in one cycle on one address.

Back-pressure
-------------

When ``pass_x_ready`` is low, the pass's output buffer fills, and the pipeline is held before it overflows. Both passes
then wait, since the intake, outline and clipper stages are shared. No word is lost or repeated on either pass. A word
offered with ``pass_x_valid`` high stays on ``pass_x_data`` unchanged until it is taken.

Configuration ring
------------------

The ring segment is a 48-bit shift register clocked by ``clk_ring``. At every ring edge at which ``ring_load`` is low and
the segment is not busy, the segment shifts by one bit toward its most significant end, taking ``ring_in`` into bit 0.
``ring_out`` is bit 47 of the segment. A frame is therefore shifted in most significant bit first, in 48 ring cycles.

At a ring edge at which ``ring_load`` is high, the segment takes its content as a command frame and becomes busy. It does
not shift while busy. The command crosses into the main domain, is executed there, and the answer frame is loaded into
the segment at the fifth ring edge after the ``ring_load`` edge, which ends the busy state. The ring master waits six
ring cycles after ``ring_load`` and then shifts the answer out while it shifts the next frame in.

.. list-table:: Command frame
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - operation, 0 none, 1 read, 2 write, 3 none
   * - 45:32
     - register address
   * - 31:0
     - write data

.. list-table:: Answer frame
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - outcome, 0 no operation, 1 done, 2 refused, 3 lost in a reset
   * - 45:32
     - register address of the command
   * - 31:0
     - the register's value after the operation when done, otherwise 0

A frame with operation 0 or 3 is answered in the ring domain with outcome 0 and changes nothing, also while the main
domain is in reset.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - CONTROL
     - read and write at any time
     - 0
     - bit 0 enable
   * - 0x0001
     - STATUS
     - read at any time, a write clears the sticky bits written as 1
     - 0
     - bit 0 idle (read only), bit 1 pass A free-list stall, bit 2 pass B free-list stall, bit 3 refused command,
       bit 4 ring reset, bit 5 pass A strobe dropped, bit 6 pass B strobe dropped
   * - 0x0002
     - GEOMETRY
     - read at any time, write while disabled and idle
     - 10
     - bits 3:0 ``sf_log2``, 10, 11 or 12, bits 31:4 ignored
   * - 0x0003
     - WEIGHT
     - read at any time, write while disabled and idle
     - 0x8080
     - bits 7:0 pass A weight, bits 15:8 pass B weight
   * - 0x0004
     - FILL_FACTOR
     - read at any time, write while disabled and idle
     - 0x80
     - bits 7:0 fill dose factor
   * - 0x2000 + 8 × code + item
     - OUTLINE
     - read and write while disabled and idle
     - not reset
     - the 32-bit outline item

Unused register bits read 0 and ignore writes. A command is refused, with STATUS bit 3 set, when it accesses an address
that is not in the table, writes a GEOMETRY value whose bits 3:0 are not 10, 11 or 12, or needs the splitter disabled and idle while
it is not. The splitter is idle when no shot is in the pipeline, every issue unit, merger and output buffer is empty,
every boundary queue is empty and no strobe is outstanding. Clearing the enable stops the intake at once. Shots already
accepted finish, and drains go on, so the splitter becomes idle once the sequencer has drained every queue.

Outline writes and the pipeline's outline reads never meet on a bank, because outline access needs the splitter
disabled and idle.

Resets
------

Each reset is asserted asynchronously in its own domain and released through a two-stage synchronizer there. Each must
be held low for at least four ring periods (200 ns) with both clocks running, which covers the synchronizers of both
domains and the handshake between them. ``test_mode`` bypasses the release synchronizers. ``clk_ring`` may stop between
a command's answer and the next ``ring_load``, and runs during each reset and for four ring cycles after it.

``rst_n`` alone clears the whole main domain: the pipeline, the issue units and their free lists, the boundary queues'
heads and tails, the mergers and their strobes, and the CONTROL, STATUS, GEOMETRY, WEIGHT and FILL_FACTOR registers.
Words in flight and pending fill shots are lost. The outline store keeps its content. ``shot_ready`` and
``pass_x_valid`` are low from the assertion until the enable is written again, and progress strobes are ignored during
the reset. A ring command in flight, or one loaded while the main domain is in reset, is answered with outcome 3. Such a
command is not executed, unless the main domain had executed it just before the reset. The reset clears every register
that it could have written, so only an OUTLINE write can outlive the reset in this way. Counting ring edges from the
edge that takes ``ring_load`` as edge 0, the answer is loaded at edge 5. An assertion of ``rst_n`` before edge 3 gives
outcome 3. The main domain answers every command before edge 2, so an assertion after edge 3 leaves the command's own
answer, and one inside the setup and hold window of edge 3 gives either.

``rst_ring_n`` alone clears the ring segment (``ring_out`` low) and the ring end of the handshake. The main domain goes
on with traffic and keeps its registers, and STATUS bit 4 is set. When both resets are asserted together, STATUS bit 4
can read either value afterwards, depending on which release the main domain sees last. The main end of the handshake is
cleared at the third or fourth ``clk`` edge after the assertion. A command that the main end executes at or before that
edge completes whole, an OUTLINE write included, but its answer is lost. A command not executed by then is dropped.

Each end of the handshake samples the other domain's reset through a two-stage synchronizer of its own domain, on
assertion and on release alike, and is cleared at its own clock edges for as long as that synchronizer shows the reset.
Neither end therefore changes between its own edges when the other domain is reset, and after any reset the two ends
start together. The toggles between the ends pass three-stage synchronizers, one stage more than the other domain's
reset, so a toggle that a reset turns back is never taken for a command or an answer. The main end takes the command
from a copy that the ring end makes when it sends the request and that no reset clears. No command is executed twice,
and the answer after a reset belongs to the command that preceded it. The first command loaded after both resets have
been released for four ring cycles is executed normally.
