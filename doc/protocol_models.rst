Protocol models
===============

The boundary queues of a pass are shared by two units. The issue unit files fill shots, allocates blocks and links
them, and the merger drains a queue on each progress strobe and frees the blocks that it has read. Both read and write
the queue tables (heads, tails, empty flags, links and the free map) in the same cycle, and the merger decides where a
drain ends from the shots that are still in the issue unit. This protocol is checked with two Murphi models at the
smallest size at which requests meet on one queue, one block and one strobe list.

``formal/murphi/run.sh`` builds every check with Rumur (``--threads 2 --deadlock-detection stuck``), compiles the
generated verifier with ``cc -O2 -mcx16`` and runs it for at most 300 s. A check either passes or must find a named
counterexample, and the script fails on any other outcome, including a missing tool, a time-out or a cover that is
never hit. The logs are kept in ``build/murphi/``. Given a patch from ``tests/cases/murphi/``, the script applies it to
copies of the models and runs only the checks of the models that it changes. Each of those patches plants a fault
(a drain that ends when its queue runs empty, a block freed before its last read), so that run must fail.

Message model
-------------

``formal/murphi/queue_messages.m`` models one pass as five agents whose steps interleave freely. A step that reads and
writes the queue tables is atomic, because the tables are flops that both units use in one cycle.

.. list-table::
   :header-rows: 1

   * - Agent
     - Steps
   * - data preparation
     - offers shots in home-subfield order, each with up to two fill shots for the next two subfields of the
       schedule, within the rules of the Interface chapter (Pass streams) and the block contract set by ``CONTRACT``
   * - intake
     - accepts a shot and counts it in the merger in the same step
   * - issue unit
     - takes one shot at a time and sends its character, files one fill shot per step (lowest free block, link from
       the old tail, write registers), completes the write in a later step, and returns freed blocks to the free map.
       With ``WRITE_RULE`` 0 it files nothing while the free list is empty, with 1 it still files a fill shot that
       needs no new block
   * - merger
     - keeps the strobes in arrival order with a count of the shots ahead of each one and its end, reads one completed
       entry per step, frees a block after its last read (the partly filled tail of an emptied queue included), and
       passes characters and fill shots on
   * - sequencer
     - reaches the subfields in schedule order, each only after it has received the characters of every earlier
       subfield, and takes the output words

A message that the receiving state does not expect is an error. The errors are a free of a block that is free or
still linked, a read of an entry whose write has not completed (an undefined value), a fill shot that is drained twice,
for a shot accepted after the strobe, into another subfield or ahead of an earlier one of its queue, a drain that ends
while a fill shot of a shot ahead of its strobe is outstanding, a character out of order, a fill shot out of strobe
order, and a shot that leaves the issue unit without having been counted. The model also requires that every block is
free, in the return path or in exactly one queue, and that the workload can always complete (a Rumur liveness
property and deadlock detection).

.. list-table:: Size of the message model
   :header-rows: 1

   * - Item
     - Size
   * - queues
     - 2, so subfields 1 and 3 of the schedule share a queue
   * - blocks
     - 2 of 2 slots
   * - shots
     - 3, each with up to 2 fill shots
   * - subfields in the schedule
     - 5
   * - strobe list
     - 3
   * - merger input and output
     - 1 word each, with 1 shot between the intake and the issue unit

Pipeline model
--------------

``formal/murphi/issue_pipeline.m`` models one pass cycle by cycle. One firing of its rule is one rising edge of
``clk``, and the offered shot, a progress strobe and two back-pressure inputs are chosen at every edge. ``hold`` stands
for the room term or a stall of the other pass. ``pause`` stops the merger's read for that edge and is only chosen with
``hold``, since the output buffer fills only after the room term has held the pipeline.

The model holds the I, C, O and P registers and the registered stall copy, the remaining-piece mask and the flag of a
character that has not yet gone to the merger, the heads, tails, empty flags, links and free map, the queue write
registers and the queue memory, the merger's count of shots in flight, the strobe list with a count and an end marker
for each strobe, and the sticky status bit.

Only the stalls and bypasses of the specification are modelled. The stall copy is the OR of the pieces, blocks and room
terms on the state after the edge, with the waiting term of the ECO when ``ECO`` is 1. The mask loads when P advances
and loses a bit only when that fill shot is written. A write completes at the edge after the write registers load, and
the entry can be read from the following edge. A block freed at an edge can be allocated from the next cycle. The one
bypass is the one that the specification states: a read that empties a queue at the edge of an append to it makes the
append start the queue anew.

.. list-table:: Size of the pipeline model
   :header-rows: 1

   * - Item
     - Size
   * - queues
     - 2
   * - blocks
     - 3 of 2 slots (2 in the two checks without a sufficient contract)
   * - shots
     - 3, each with up to 2 fill shots
   * - subfields in the schedule
     - 4
   * - strobe list
     - 2
   * - reserve of the ECO's waiting rule
     - 2 blocks, the worst case of one character at this size (7 at full size, one more than the worst case)

.. list-table:: Properties of the pipeline model
   :header-rows: 1

   * - Property
     - Form
   * - a block is free or owned by exactly one queue, and every block is free at the end
     - invariants over the link chains
   * - every piece is filed exactly once (design review R5) and drained exactly once, into the drain of its strobe
     - assertions at each write, at each P advance (no bit left in the mask) and at each read, invariant at the end
   * - filing order within a queue, strobe order between drains
     - assertions at each read
   * - a read never meets the write of the same entry at one edge
     - assertion at each read
   * - a drain does not end while a shot ahead of its strobe still has a piece or a pending write for its queue (R2)
     - assertion at each drain end
   * - every free-list stall sets the status bit (R3)
     - invariant
   * - within the contract the free list never runs empty
     - invariant, with ``CONTRACT`` 3
   * - under the waiting rule and its contract no free-list stall occurs
     - invariant, with ``ECO`` 1 and ``ECO_CONTRACT`` 2
   * - once the data preparation and the sequencer have finished, the pipeline does not stop before the workload
       completes, and completes within 16 edges
     - assertions, with no back-pressure after the last strobe
   * - a strobe arrives while a shot with a fill shot for that subfield is in I, as it is one edge after its
       acceptance
     - cover, the drain-end assertion then shows that the fill shot leaves in that drain
   * - a read empties a queue at the edge of an append to it
     - cover
   * - a free-list stall occurs and a fill shot is filed after it
     - covers, with ``CONTRACT`` 2 and the tail write rule

The model's waiting rule reserves as many blocks as one character can take, which is enough at its size, since a
character's second fill shot, which takes its last block, is also its last. At full size a character of 21 fill shots
takes its sixth block at its fifteenth fill shot, and with only six blocks free its last six fill shots wait on the
empty free list, so the ECO revision reserves seven (design review S5). The model cannot reach that case, and the
ECO's bench covers it (``test=eco_seven_free``).

Results
-------

Each line below is one check of ``formal/murphi/run.sh``, with the states explored and the run time of one run on two
threads. The run time of a check that finds a counterexample varies between runs, because the threads reach the error
in a different order.

.. list-table::
   :header-rows: 1

   * - Check
     - Settings
     - Expected outcome
     - States
     - Time (s)
   * - ``queue_messages.main``
     - ``WRITE_RULE`` 1, ``CONTRACT`` 2
     - pass
     - 4,675,731
     - 76
   * - ``queue_messages.no_contract``
     - ``CONTRACT`` 0
     - deadlock
     - 1,425,343
     - 10
   * - ``queue_messages.whole_block_contract``
     - ``CONTRACT`` 1
     - deadlock
     - 1,933,291
     - 14
   * - ``queue_messages.nothing_filed_on_empty_free_list``
     - ``WRITE_RULE`` 0
     - deadlock
     - 668,480
     - 5
   * - ``queue_messages.end_when_active``
     - ``END_RULE`` 0
     - a fill shot of a shot accepted after the strobe is drained
     - 5,631
     - 0
   * - ``queue_messages.end_by_position``
     - ``END_RULE`` 1
     - deadlock
     - 349,490
     - 2
   * - ``issue_pipeline.main``
     - ``WRITE_RULE`` 0, ``CONTRACT`` 3
     - pass
     - 1,963,671
     - 67
   * - ``issue_pipeline.tail_write_rule``
     - ``WRITE_RULE`` 1, ``CONTRACT`` 2
     - pass
     - 4,580,130
     - 161
   * - ``issue_pipeline.waiting_rule``
     - ``ECO`` 1, ``ECO_CONTRACT`` 2, ``CONTRACT`` 0
     - pass
     - 2,141,921
     - 74
   * - ``issue_pipeline.no_contract``
     - ``CONTRACT`` 0, ``BLOCKS`` 2
     - the pipeline stops before the workload completes
     - 384,647
     - 7
   * - ``issue_pipeline.whole_block_contract``
     - ``CONTRACT`` 1, ``BLOCKS`` 2
     - the pipeline stops before the workload completes
     - 304,850
     - 6
   * - ``issue_pipeline.end_when_active``
     - ``END_RULE`` 0
     - a fill shot of a shot accepted after the strobe is drained
     - 106,286
     - 2
   * - ``issue_pipeline.waiting_rule_base_contract``
     - ``ECO`` 1, ``CONTRACT`` 2
     - the pipeline stops before the workload completes
     - 935,702
     - 23
   * - ``issue_pipeline.waiting_rule_whole_blocks``
     - ``ECO`` 1, ``ECO_CONTRACT`` 1, ``CONTRACT`` 0
     - the pipeline stops before the workload completes
     - 2,467,023
     - 76

All fourteen checks gave the expected outcome, in 9 min 27 s of wall time for the whole script. The settings not
named keep the values in the model files (``WRITE_RULE`` 1 and ``CONTRACT`` 2 in the message model, ``WRITE_RULE`` 0
and ``CONTRACT`` 3 in the pipeline model, ``END_RULE`` 2 and ``ECO`` 0 in both). With
``tests/cases/murphi/drain_ends_on_empty_queue.patch`` every pipeline check fails at the drain-end assertion, and with
``tests/cases/murphi/block_freed_before_last_read.patch`` the message checks fail at the ownership invariant, so the
script exits with status 1 in both runs.

Counterexamples
---------------

Each counterexample below was found by the check named, and each is turned into a bench case at full size (see
Bench cases).

``queue_messages.no_contract`` and ``issue_pipeline.no_contract``
   Beyond the block contract the free-list stall can hang the pipeline, in two ways. Which one a run reports depends
   on the order in which the threads reach it. In the first, the issue unit holds a fill shot for subfield 1 with no
   free block, the blocks hold fill shots for subfields 1 and 2, and a shot homed in subfield 0 waits behind the
   stall. The sequencer does not reach subfield 1, whose drain would free a block, before it has that shot's
   character. This is the hang that the Interface describes. In the second, the sequencer has reached subfield 2 after
   the held shot was accepted, and subfield 2's queue is empty. Its drain cannot end while the held shot is in the
   issue unit, and the drain of subfield 3, which would free the blocks, waits behind it in the strobe list. No strobe
   is held back, so the Interface's explanation covers only part of the hang.

``queue_messages.whole_block_contract``
   The Interface's contract, with the fill shots of each queue counted in whole blocks, is not enough. A drain can end
   in the middle of a block whose later slots already hold fill shots of the next subfield of that slot (filed after
   the strobe), and that block stays allocated until they are read. In the trace the last fill shot of one subfield
   lies in slot 0 of a block and the first fill shot of the next subfield of that slot in slot 1. The pending fill
   shots count as two blocks but occupy both blocks and need a third, and the character that holds a fill shot for an
   empty queue stalls as above.

``queue_messages.nothing_filed_on_empty_free_list`` and ``issue_pipeline.whole_block_contract``
   The specification's rule that nothing is filed while the free list is empty costs a block. In the traces the last
   fill shot of a character would fit in the tail block of its queue, but the free list is empty, so it is not filed,
   and the drain ahead of the one that would free a block waits for that character. The message model finds this
   with the contract corrected for partly read head blocks (rule 4 below) over all the blocks, the pipeline model with
   the Interface's count.

``queue_messages.end_when_active`` and ``issue_pipeline.end_when_active``
   The end of a drain must be recorded when its own count reaches zero. In the traces a strobe arrives with no shot in
   flight while an earlier drain is still active, and a character accepted after it files a fill shot for the next
   subfield of the same slot. Recorded only when the drain becomes active, the end includes that fill shot, and it
   leaves in the wrong drain.

``queue_messages.end_by_position``
   An end recorded as a tail position can point at an entry that an earlier drain reads. In the trace the strobes of
   two subfields of one slot are outstanding. The later one has no fill shots, so its end is recorded as the tail,
   which is the last fill shot of the earlier subfield. The earlier drain reads that entry and ends, and the later drain
   waits for an entry that has gone and never ends. With a later fill shot in the queue it would send that one
   instead. The pipeline model's strobe list of two cannot hold two strobes of one slot, so only the message model
   shows this.

``issue_pipeline.waiting_rule_base_contract``
   The ECO's waiting rule can hang within the 64-block contract. In the trace two of the three blocks hold fill shots
   for subfield 3 (58 of 64 at full size), and a crossing character with more fill shots for subfield 3 waits in
   front of its first fill shot because only one block is free, fewer than the reserve of two (seven at full size).
   The sequencer reaches subfield 2 after that character was accepted. The drain of subfield 2 cannot end while the
   character is in the issue unit, and the drain of subfield 3 that would free blocks waits behind it.

``issue_pipeline.waiting_rule_whole_blocks``
   The waiting rule's own contract must use the same corrected count. Counted in whole blocks, a partly read head block
   again leaves fewer free blocks than the count promises, and the hang above follows.

Bench cases
-----------

Each counterexample and each cover above becomes a run of the testbench on pass A at full size. A subfield's next
subfield of the same slot lies four subfields further on in x. Where a case must hold a drain back, ``pass_a_ready``
is held low.

.. list-table::
   :header-rows: 1

   * - From
     - Stimulus
     - Expected
   * - ``no_contract``
     - more than 64 blocks of pending fill shots for a subfield E that the sequencer has not reached, then a character
       with a fill shot for a subfield M before E, the strobe of M and then of E
     - the free-list status bit is set and ``shot_ready`` stays low, no word is lost or repeated before the stall,
       and ``rst_n`` recovers the splitter
   * - ``whole_block_contract``
     - one fill shot for subfield A, its drain held back, the strobe of A, a fill shot for the next subfield A' of A's
       slot, then the drain released, then fill shots up to the corrected contract of 63 blocks
     - A's drain ends after one fill shot, A' shares its block, no free-list stall, every fill shot in its own drain
   * - ``nothing_filed_on_empty_free_list``
     - the corrected contract held at its limit through a long random workload with tails partly filled
     - the free-list status bit stays clear
   * - ``end_when_active``
     - a drain held back, the strobe of subfield Q with no shot in flight, then a character with a fill shot for Q',
       the next subfield of Q's slot, then the drain released and the strobe of Q'
     - the fill shot for Q' leaves in the drain of Q', not of Q
   * - ``end_by_position``
     - one fill shot for subfield A, its drain held back, the strobes of A, of the next three subfields and of A'
       (same slot, no fill shot), then the drain released, then a fill shot for A'' and its strobe
     - A's fill shot leaves in A's drain, A' sends nothing, A'' gets its own, and the splitter stays live
   * - ``waiting_rule_base_contract`` (ECO)
     - 58 blocks of fill shots for a subfield E not yet reached, a crossing character, then the strobe of a subfield M
       before E
     - the character waits and the drain of M does not end (the documented hang, ``test=eco_hang``), and with 57
       blocks the character files every fill shot without a wait (``test=eco_limit``)
   * - ``waiting_rule_whole_blocks`` (ECO)
     - A's drain reads A's one fill shot after four for A' were filed behind it, then 56 blocks for E, so that E
       and A' count 57 blocks in whole blocks and hold 58
     - the hang (``test=eco_hang``), and none with 55 blocks for E, 57 by the corrected count (``test=eco_limit``)
   * - cover
     - a strobe for subfield E one edge after the acceptance of a character with a fill shot for E
     - that fill shot leaves in the drain of E
   * - cover
     - a queue with one fill shot whose drain reads it at the edge at which the issue unit appends another to that
       queue
     - the append starts a new block, both fill shots leave in their drains, and all 64 blocks are free when idle

Decisions in the models
-----------------------

The writer of the message model had to decide the following.

* The count of a strobe falls, and its end is recorded, in the step in which the shot leaves the issue unit. Were the
  leaving shot a registered message, the next shot's first fill shot could reach the tail before the end is recorded.
* The sequencer reaches a subfield only after it has received the characters of every earlier subfield, and never has
  more strobes outstanding than the list holds. A sequencer that strobes at any time exceeded five minutes at this
  size. The pipeline model's sequencer strobes at any edge.
* Shots arrive in home-subfield order and file only into the next two subfields of the schedule. The Interface's first
  rule is applied to the subfields that receive fill shots.
* A fill shot is pending from the acceptance of its shot until a drain reads it.

The writer of the pipeline model had to decide the following.

* The count recorded with a strobe includes a shot accepted at the edge at which the strobe is sampled, and excludes a
  shot whose last fill shot is written at that edge. The end recorded at an edge is the tail after that edge, so it
  includes that last fill shot.
* A drain reads entries before its end is known. All entries in the queue then belong to shots ahead of its strobe,
  because the issue unit takes shots in order.
* A drain whose end is empty ends one edge after it becomes active.
* The ECO's waiting rule compares the reserve with the free blocks whatever the character needs, and holds the
  character's first fill shot and its block allocation until enough blocks are free. The ECO revision of the
  specification also keeps the character in P and hands it to the merger only in the cycle in which the wait ends.
  The model hands it over at its first F edge, as in the base. Nothing that the model checks depends on that cycle,
  since it leaves out the output buffer and a crossing shot leaves the issue unit only with its last fill shot.
* Progress is checked by assertions rather than by Rumur's liveness property, which exceeded five minutes at this size.
  After the last strobe the model has no inputs left, so an edge at which nothing moves repeats for ever.

Both models leave out the other pass (its stall terms appear as ``hold``), shots without this pass enabled, the enable,
the resets and the configuration ring, the clip term of fewer than seven lanes, the content and weighting of the
output words, the output buffer itself, and dropped strobes. With three shots the pipeline model cannot reach the hang
of the rule that nothing is filed while the free list is empty under the corrected count in all blocks, which needs a
fifth fill shot for one queue, so only the message model shows it.

Rules for the specification
---------------------------

The models pass with the following rules, which the Interface and Specification chapters must state in place of the
ones that the counterexamples break.

#. Each strobe records its queue's tail as its end at the edge at which its own count reaches zero, or at the edge at
   which it is sampled when the count is zero then, whether its drain is active or waiting in the list.
#. When the tail so recorded is the end of an earlier strobe that is still in the list, the drain has nothing to send.
   An implementation can instead record the queue's count of filed fill shots and end the drain when the count of
   read fill shots reaches it (not modelled).
#. The count recorded with a strobe includes a shot accepted at the edge at which the strobe is sampled. The end
   recorded at the edge at which a count reaches zero includes the fill shot written at that edge.
#. The block contract counts each queue with n pending fill shots as n + 3 fill shots in whole blocks, that is
   (n + 6) div 4 blocks, because the head block can hold up to three slots that the previous drain of that slot has
   read. With the specification's rule that nothing is filed while the free list is empty, the sum must be at most
   63 blocks, and the free list then never runs empty within the contract, so the free-list status bit marks a broken
   contract. If a fill shot that needs no new block is filed even while the free list is empty, 64 blocks are enough
   (``issue_pipeline.tail_write_rule``). The models check the scaled form, n + ``SLOTS`` − 1 fill shots in whole
   blocks of ``SLOTS``, in ``BLOCKS`` − 1 or ``BLOCKS`` blocks.
#. Under the ECO's waiting rule, the fill shots pending from earlier shots, counted as in rule 4, fit in 57 blocks
   (64 less the reserve of seven) when each crossing character is accepted. No free-list stall then occurs, and no
   other block contract is needed (``issue_pipeline.waiting_rule``).
#. Beyond the contract the pipeline can hang even when the sequencer has sent every strobe, because the active drain
   waits for a shot that the free-list stall holds while the blocks belong to drains behind it. No strobe ends it.
