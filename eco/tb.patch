--- a/tb/cps_splitter_bench.sv
+++ b/tb/cps_splitter_bench.sv
@@ -20,6 +20,9 @@
   localparam int FREE = 2;
 
   localparam int WATCHDOG_IDLE_CYCLES = 5000;
+
+  // ECO revision: blocks that the fill shots of earlier shots may hold when a crossing character is accepted
+  localparam int ECO_CONTRACT_BLOCKS = 57;
   localparam int HISTORY = 256;
 
   localparam int ACTION_START = 0;
@@ -174,6 +177,8 @@
 
     // run state
     string test_name = "";
+    bit eco = 0;
+    realtime start_time = 0;
     real clock_period = 7.52;
     real ring_period = 50.0;
     int errors = 0;
@@ -238,6 +243,8 @@
     bit hold_pending[2] = '{0, 0};
     bit [63:0] hold_word[2];
     longint output_edge[int];
+    longint character_edge[2][int];
+    longint fill_edges[2][16][$];
     int latency_max = 0;
     int latency_count = 0;
 
@@ -608,16 +615,26 @@
       crossing_any = part[0].crossing || part[1].crossing;
       for (int pass = 0; pass < 2; pass++) begin
         character_info_t info;
+        int earlier;
         if (!part[pass].enabled)
           continue;
+        earlier = blocks_by_rule(pass);
         mark_pending(pass, part[pass].slot, key_of(part[pass].index_x, part[pass].index_y), 0);
         for (int i = 0; i < part[pass].fills; i++) begin
           mark_pending(pass, part[pass].fill_slot[i], key_of(part[pass].fill_index_x[i], part[pass].fill_index_y[i]),
                        1);
           occupancy[pass][part[pass].fill_slot[i]]++;
         end
-        // within the rule the free list never runs empty, so the stall bit stays clear
-        if (blocks_by_rule(pass) > 63) begin
+        // within the rule the free list never runs empty and no character waits, so the stall bit stays clear
+        if (eco) begin
+          if (part[pass].crossing && earlier > ECO_CONTRACT_BLOCKS) begin
+            if (!beyond_contract)
+              fail($sformatf("stimulus breaks the ECO block rule in pass %s: %0d blocks from earlier shots",
+                             pass_name(pass), earlier));
+            if (status_expect[1 + pass] == 0)
+              status_expect[1 + pass] = FREE;
+          end
+        end else if (blocks_by_rule(pass) > 63) begin
           if (!beyond_contract)
             fail($sformatf("stimulus breaks the capacity rule in pass %s: %0d blocks", pass_name(pass),
                            blocks_by_rule(pass)));
@@ -661,6 +678,7 @@
       end
       if (word[63:62] == 2'd2) begin
         fills_seen[pass]++;
+        fill_edges[pass][word[61:58]].push_back(at_edge);
         if (occupancy[pass][word[61:58]] > 0)
           occupancy[pass][word[61:58]]--;
         if (model.expect_fill[pass].size() == 0) begin
@@ -691,6 +709,7 @@
         longint latency = first_offer_edge[pass] - a - 1;
         bit eligible = latency <= 200 && previous_transfer_edge[pass] <= a + 6;
         output_edge[info.tag] = at_edge;
+        character_edge[pass][info.tag] = at_edge;
         for (longint e = a + 1; e <= a + 4 && eligible; e++)
           eligible = ready_history[e % HISTORY];
         if (eligible) begin
--- a/tb/cps_splitter_tb.sv
+++ b/tb/cps_splitter_tb.sv
@@ -6,6 +6,7 @@
   import cps_splitter_bench::*;
 
   splitter_bench b = new();
+  bit more_tests = 0;
 
   // ports
   logic clk;
@@ -138,7 +139,7 @@
     last_edge = 0;
     forever begin
       #(1000.0);
-      if ($time > limit_ns) begin
+      if ($realtime - b.start_time > limit_ns) begin
         $display("ERROR %s: watchdog, simulation passed %0d ns", b.test_name, limit_ns);
         $display("BENCH FAIL %s: watchdog", b.test_name);
         $finish;
@@ -335,10 +336,15 @@
                b.latency_count, b.latency_max);
     if (b.errors != 0) begin
       $display("BENCH FAIL %s: %0d errors", b.test_name, b.errors);
+      $finish;
+      #(1.0);
+    end else if (more_tests) begin
+      $display("NOTE %s: passed", b.test_name);
     end else begin
       $display("BENCH PASS");
+      $finish;
+      #(1.0);
     end
-    $finish;
   endtask
 
   // back-to-back shots whose intake holds the specification fixes
@@ -682,6 +688,11 @@
   task automatic dose_shots(int index, int pass);
     int doses[$] = '{0, 1, 2, 63, 64, 65, 127, 128, 129, 255, 256, 1000, 8191, 8192, 12000, 16382, 16383};
     foreach (doses[i]) begin
+      // the ECO revision's block rule allows 57 blocks, so its run drains the first half before the second
+      if (b.eco && i == doses.size() / 2) begin
+        settle();
+        index = b.fresh_region();
+      end
       void'(b.post_shot(b.shot_in(pass, 8'h14, index, b.row_of(index), b.size() - 10, b.size() - 10, doses[i], 3)));
       void'(b.post_shot(b.shot_in(pass, 8'h11, index, b.row_of(index), 40 + 20 * i, 100, doses[i], 3)));
     end
@@ -1789,34 +1800,805 @@
     finish_run();
   endtask
 
+  // ECO revision
+
+  task automatic eco_start(int codes[$]);
+    if (!b.eco) begin
+      $display("BENCH FAIL %s: the test needs the ECO revision (define CPS_ECO)", b.test_name);
+      $finish;
+    end
+    start_run(0, codes);
+  endtask
+
+  // One queue of `big` blocks east of the region's first row and `singles` queues of one fill shot east of the rows
+  // above it, each queue ending one entry into its last block, so that the blocks in use are known exactly.
+  task automatic hold_blocks(int pass, int index, int row, int big, int singles);
+    if (big > 0)
+      file_east(pass, index, row, 4 * big - 3);
+    for (int i = 0; i < singles; i++)
+      file_east(pass, index, row + 1 + i, 1);
+    wait_quiet();
+    if (b.model.blocks_in_use(pass) != big + singles)
+      b.fail($sformatf("pass %s holds %0d blocks, expected %0d", b.pass_name(pass), b.model.blocks_in_use(pass),
+                       big + singles));
+  endtask
+
+  // a character with one fill shot east in one pass, and four non-crossing shots behind it
+  function automatic bit [71:0] one_east(int pass, int index, int row, int dose);
+    return b.shot_in(pass, 8'h11, index, row, b.size() - 8, 300, dose, 1 << pass);
+  endfunction
+
+  // Seven rectangles 33 units from the boundaries: the last five cross, so five fill shots go east, or five to each
+  // of the three neighbours at the corner, two blocks for each queue.
+  function automatic bit [71:0] five_deep(int pass, int index, int row, bit corner, int dose);
+    return b.shot_in(pass, 8'h17, index, row, b.size() - 33, corner ? b.size() - 33 : 300, dose, 1 << pass);
+  endfunction
+
+  function automatic bit [71:0] corner_21(int pass, int index, int row, int dose, int enables);
+    return b.shot_in(pass, 8'h17, index, row, b.size() - 15, b.size() - 15, dose, enables);
+  endfunction
+
+  task automatic post_behind(int index, int row, int dose, output int tags[4], input int enables = 3);
+    for (int i = 0; i < 4; i++)
+      tags[i] = b.post_shot(b.shot_in(0, 8'h11, index, row, 100 + 20 * i, 100, dose + i, enables));
+  endtask
+
+  // the shots behind a waiting character: three taken, the fourth held from the character's first F cycle
+  task automatic check_waiting(string name, int pass, int tag, int behind[4]);
+    longint a = b.accept_edge[tag];
+    for (int i = 0; i < 3; i++)
+      if (!b.accept_edge.exists(behind[i]) || b.accept_edge[behind[i]] != a + 1 + i)
+        b.fail($sformatf("%s: shot %0d behind the waiting character not taken at edge %0d", name, i + 1, a + 1 + i));
+    if (b.accept_edge.exists(behind[3]))
+      b.fail($sformatf("%s: the intake took a shot at edge %0d while the character waits (taken at edge %0d)", name,
+                       b.accept_edge[behind[3]], a));
+    if (b.character_edge[pass].exists(tag))
+      b.fail($sformatf("%s: pass %s sent the waiting character at edge %0d", name, b.pass_name(pass),
+                       b.character_edge[pass][tag]));
+  endtask
+
+  function automatic longint last_fill_edge(int pass, int slot);
+    if (b.fill_edges[pass][slot].size() == 0)
+      return -1;
+    return b.fill_edges[pass][slot][b.fill_edges[pass][slot].size() - 1];
+  endfunction
+
+  function automatic longint fill_edge(int pass, int slot, int position);
+    if (b.fill_edges[pass][slot].size() <= position)
+      return -1;
+    return b.fill_edges[pass][slot][position];
+  endfunction
+
+  task automatic forget_fill_edges();
+    for (int pass = 0; pass < 2; pass++)
+      for (int i = 0; i < 16; i++)
+        b.fill_edges[pass][i].delete();
+  endtask
+
+  // Reference without a wait: the character's fill shot is filed at its first F edge, where the fourth shot behind
+  // it is taken, and read at the next edge by the drain of its strobe, already waiting. The edges from that first F
+  // edge to the fill shot's transfer are the read decision's distance from the port plus one.
+  task automatic eco_reference(int pass, output longint delta);
+    int index = b.fresh_region();
+    int row = b.row_of(index);
+    bit [71:0] shot = one_east(pass, index + 2, row, 7000);
+    int slot = b.first_fill_slot(shot, pass, 0);
+    int tag;
+    int behind[4];
+    wait_quiet();
+    forget_fill_edges();
+    tag = b.post_shot(shot);
+    post_behind(index + 2, row, 7010, behind);
+    b.post_strobe(pass, slot, tag, 1, 0, 1);
+    settle();
+    if (b.accept_edge[behind[3]] != b.accept_edge[tag] + 4)
+      b.fail("reference: the fourth shot behind a one-fill character is not taken at its first F edge");
+    delta = last_fill_edge(pass, slot) - b.accept_edge[behind[3]];
+    $display("NOTE %s: pass %s, fill shot sent %0d edges after the first F edge of its character", b.test_name,
+             b.pass_name(pass), delta);
+  endtask
+
+  // A block returns at the edge after the read decision of its last entry, and the cycle after that edge is the
+  // waiting character's first F cycle, so the first F edge falls two edges after that read decision. A drain alone
+  // reads one entry per cycle, and its first fill shot leaves unhindered, so the reference places the read of entry
+  // k at k - 1 edges after the first fill shot's read decision, which lies delta - 1 edges before its transfer.
+  function automatic longint release_edge(longint first_transfer, int entries, longint delta);
+    return first_transfer - (delta - 1) + (entries - 1) + 2;
+  endfunction
+
+  task automatic check_release(string name, longint taken, longint first_transfer, int entries, longint delta);
+    if (first_transfer < 0)
+      b.fail($sformatf("%s: the drain that returns the block sent nothing", name));
+    else if (taken != release_edge(first_transfer, entries, delta))
+      b.fail($sformatf("%s: the first F edge of the released character at edge %0d, expected %0d, %s %0d", name, taken,
+                       release_edge(first_transfer, entries, delta), "two edges after the read of entry", entries));
+  endtask
+
+  // With 58 blocks in use the drain of a one-entry queue returns one block and releases the character. With 59 the
+  // drain of a queue of five fill shots returns its first block after the fourth read and leaves the character
+  // waiting at 58, and releases it with the second block after the fifth.
+  task automatic eco_wait_case(int pass, int in_use, longint delta);
+    int index = b.fresh_region();
+    int row = b.row_of(index);
+    bit [71:0] shot = one_east(pass, index + 2, row, 7100 + in_use);
+    int slot = b.first_fill_slot(shot, pass, 0);
+    int release_slot;
+    string name = $sformatf("pass %s, %0d blocks in use", b.pass_name(pass), in_use);
+    int tag;
+    int behind[4];
+    longint taken;
+    wait_quiet();
+    if (in_use == 58) begin
+      hold_blocks(pass, index, row, 57, 1);
+      release_slot = slot_of(index + 1, row + 1);
+    end else begin
+      bit [71:0] five = five_deep(pass, index, row + 2, 0, 7150);
+      hold_blocks(pass, index, row, 56, 1);
+      if (b.fills_of(five, pass) != 5)
+        b.fail($sformatf("%s: stimulus gives %0d fill shots, expected 5", name, b.fills_of(five, pass)));
+      void'(b.post_shot(five));
+      wait_quiet();
+      release_slot = b.first_fill_slot(five, pass, 0);
+    end
+    if (b.model.blocks_in_use(pass) != in_use)
+      b.fail($sformatf("%s: the setup holds %0d blocks", name, b.model.blocks_in_use(pass)));
+    if (!b.model.waits(shot, pass, b.model.blocks_in_use(pass)))
+      b.fail($sformatf("%s: the model does not make the character wait", name));
+    forget_fill_edges();
+    b.beyond_contract = 1;
+
+    tag = b.post_shot(shot);
+    post_behind(index + 2, row, 7110, behind);
+    wait_accepted(tag);
+    wait_edges(200);
+    check_waiting(name, pass, tag, behind);
+    b.post_strobe(pass, release_slot);
+    b.post_strobe(pass, slot);
+    wait_accepted(behind[3]);
+    wait_quiet();
+    taken = b.accept_edge[behind[3]];
+    check_release(name, taken, fill_edge(pass, release_slot, 0), in_use == 58 ? 1 : 5, delta);
+    if (last_fill_edge(pass, slot) < 0)
+      b.fail($sformatf("%s: the released character's fill shot was not sent", name));
+    $display("NOTE %s: %s, the character waited %0d cycles", b.test_name, name, taken - b.accept_edge[tag] - 4);
+    settle();
+    b.beyond_contract = 0;
+  endtask
+
+  task automatic status_check(int pass, int expect_bit);
+    int id;
+    b.status_expect[1 + pass] = expect_bit;
+    id = b.status_read(FREE);
+    ring_wait(id);
+    id = b.ring_write(ADDRESS_STATUS, 2 << pass);
+    ring_wait(id);
+  endtask
+
+  task automatic run_eco_wait();
+    int codes[$] = '{8'h11, 8'h12, 8'h13, 8'h14, 8'h17};
+    eco_start(codes);
+    case_begin("ECO: a character with 58 and with 59 blocks in use waits from its first F cycle, released at 57");
+    for (int pass = 0; pass < 2; pass++) begin
+      longint delta;
+      eco_reference(pass, delta);
+      eco_wait_case(pass, 58, delta);
+      status_check(pass, 1);
+      eco_wait_case(pass, 59, delta);
+      status_check(pass, 1);
+    end
+    finish_run();
+  endtask
+
+  // Seven free blocks: no crossing character waits, and the worst case of 21 fill shots takes six blocks, the sixth
+  // at its fifteenth fill shot, and files its last six into the tails with one block still free.
+  task automatic run_eco_seven_free();
+    int codes[$] = '{8'h11, 8'h12, 8'h13, 8'h14, 8'h17};
+    eco_start(codes);
+    case_begin("ECO: 57 blocks in use, a crossing character does not wait, up to the six blocks of 21 fill shots");
+    for (int pass = 0; pass < 2; pass++)
+      for (int variant = 0; variant < 4; variant++) begin
+        int index = b.fresh_region();
+        int row = b.row_of(index);
+        bit [71:0] shots[$];
+        bit [71:0] shot;
+        int enables = variant == 3 ? 3 : 1 << pass;
+        case (variant)
+          0: shot = one_east(pass, index + 2, row, 7200);
+          1: shot = b.shot_in(pass, 8'h13, index + 2, row, b.size() - 10, 200, 7201, enables);
+          default: shot = corner_21(pass, index + 2, row, 7202, enables);
+        endcase
+        wait_quiet();
+        hold_blocks(pass, index, row, 56, 1);
+        if (b.model.waits(shot, pass, b.model.blocks_in_use(pass)))
+          b.fail("the model makes a character wait with seven free blocks");
+        shots.push_back(shot);
+        b.pad(shots, index + 2, row, 4);
+        burst($sformatf("pass %s, seven free blocks, %0d fill shots, enables %0d", b.pass_name(pass),
+                        b.fills_of(shot, pass), enables), shots, b.holds_of(shots));
+
+        // 63 blocks in use after the worst case, and shots without a fill shot still pass unheld
+        if (variant >= 2) begin
+          wait_quiet();
+          if (b.model.blocks_in_use(pass) != 63)
+            b.fail($sformatf("pass %s holds %0d blocks after 21 fill shots, expected 63", b.pass_name(pass),
+                             b.model.blocks_in_use(pass)));
+          shots.delete();
+          for (int i = 0; i < 12; i++)
+            shots.push_back(b.shot_in(pass, 8'h11, index + 2, row, 100 + 20 * i, 400, 7210 + i, 3));
+          burst("non-crossing shots with 63 blocks in use", shots, 0);
+        end
+        settle();
+      end
+    status_check(0, 0);
+    status_check(1, 0);
+    finish_run();
+  endtask
+
+  // A character with 58 blocks in use waits, a drain in the other pass returns blocks of that pass only, and a long
+  // drain in its own pass releases it with its first returned block, after the fourth read.
+  task automatic eco_drain_release(int pass);
+    int other = 1 - pass;
+    int index = b.fresh_region();
+    int row = b.row_of(index);
+    bit [71:0] shot = one_east(pass, index + 2, row, 7300);
+    bit [71:0] other_fills = b.shot_in(other, 8'h17, index + 4, row, b.size() - 15, 300, 7301, 1 << other);
+    int other_slot = b.first_fill_slot(other_fills, other, 0);
+    int big_slot = slot_of(index + 1, row);
+    string name = $sformatf("pass %s, a drain of 57 blocks", b.pass_name(pass));
+    int tag;
+    int behind[4];
+    longint delta;
+    eco_reference(pass, delta);
+    wait_quiet();
+    void'(b.post_shot(other_fills));
+    hold_blocks(pass, index, row, 57, 1);
+    forget_fill_edges();
+    b.beyond_contract = 1;
+    tag = b.post_shot(shot);
+    post_behind(index + 2, row, 7310, behind);
+    wait_accepted(tag);
+    wait_edges(20);
+
+    b.post_strobe(other, other_slot);
+    while (last_fill_edge(other, other_slot) < 0)
+      wait_edges(1);
+    wait_edges(200);
+    check_waiting($sformatf("pass %s, a drain in pass %s", b.pass_name(pass), b.pass_name(other)), pass, tag, behind);
+
+    b.post_strobe(pass, big_slot);
+    b.post_strobe(pass, b.first_fill_slot(shot, pass, 0));
+    wait_accepted(behind[3]);
+    wait_quiet();
+    check_release(name, b.accept_edge[behind[3]], fill_edge(pass, big_slot, 0), 4, delta);
+    $display("NOTE %s: %s released %0d edges after the drain's first fill shot, %0d before its last", b.test_name,
+             name, b.accept_edge[behind[3]] - fill_edge(pass, big_slot, 0),
+             last_fill_edge(pass, big_slot) - b.accept_edge[behind[3]]);
+    settle();
+    b.beyond_contract = 0;
+    status_check(pass, 1);
+    status_check(other, 0);
+  endtask
+
+  // The same release with the pass's port not ready: the drain fills the output buffer as far as the room rule
+  // allows while the merger keeps room for the waiting character, and no word is lost or repeated.
+  task automatic eco_drain_full_buffer(int pass);
+    int index = b.fresh_region();
+    int row = b.row_of(index);
+    bit [71:0] shot = one_east(pass, index + 2, row, 7350);
+    int big_slot = slot_of(index + 1, row);
+    int tag;
+    int behind[4];
+    int seen;
+    wait_quiet();
+    hold_blocks(pass, index, row, 57, 1);
+    b.beyond_contract = 1;
+    tag = b.post_shot(shot);
+    post_behind(index + 2, row, 7360, behind, 1 << pass);
+    wait_accepted(tag);
+    wait_edges(20);
+    b.ready_mode[pass] = 2;
+    b.ready_forced[pass] = 0;
+    seen = b.fills_seen[pass];
+    b.post_strobe(pass, big_slot);
+    b.post_strobe(pass, b.first_fill_slot(shot, pass, 0));
+    wait_edges(200);
+    if (b.fills_seen[pass] != seen)
+      b.fail($sformatf("pass %s sent %0d words while not ready", b.pass_name(pass), b.fills_seen[pass] - seen));
+    b.ready_forced[pass] = 1;
+    b.ready_mode[pass] = 0;
+    wait_accepted(behind[3]);
+    settle();
+    b.beyond_contract = 0;
+    status_check(pass, 1);
+  endtask
+
+  task automatic run_eco_drain();
+    int codes[$] = '{8'h11, 8'h12, 8'h13, 8'h14, 8'h17};
+    eco_start(codes);
+    case_begin("ECO: a long drain releases a waiting character at its first returned block, the other pass's does not");
+    for (int pass = 0; pass < 2; pass++)
+      eco_drain_release(pass);
+    case_begin("ECO: the release while the port is not ready, the output buffer filled by the drain");
+    for (int pass = 0; pass < 2; pass++)
+      eco_drain_full_buffer(pass);
+    finish_run();
+  endtask
+
+  // The issue pipeline model's case at full size: fill shots for a subfield E that the sequencer has not reached, a
+  // crossing character with fill shots for a subfield M, then the strobes of M and of E.
+  task automatic limit_case(int pass, int blocks, bit corner, output int tag, output int behind[4]);
+    int index = b.fresh_region();
+    int row = b.row_of(index);
+    bit [71:0] shot = corner ? corner_21(pass, index + 2, row, 7400, 1 << pass) : one_east(pass, index + 2, row, 7400);
+    wait_quiet();
+    file_east(pass, index, row, 4 * blocks - 3);
+    wait_quiet();
+    if (b.model.blocks_in_use(pass) != blocks || b.blocks_by_rule(pass) != blocks)
+      b.fail($sformatf("limit stimulus holds %0d blocks, %0d by the rule, expected %0d", b.model.blocks_in_use(pass),
+                       b.blocks_by_rule(pass), blocks));
+    tag = b.post_shot(shot);
+    post_behind(index + 2, row, 7410, behind);
+    b.post_strobe(pass, b.first_fill_slot(shot, pass, 0), tag, 1, 0, 1);
+    b.post_strobe(pass, slot_of(index + 1, row), tag, 2, 0, 1);
+  endtask
+
+  // The pipeline model's second case at full size: the drain of subfield A reads A's one fill shot after four fill
+  // shots for A', the next subfield of its slot, were filed behind it, so A' holds two blocks, one of them partly
+  // read, which whole blocks count as one. A queue for a subfield E not yet reached then takes `big` blocks, and a
+  // crossing character with a fill shot for M follows, then the strobes of M, E and A'.
+  task automatic whole_block_case(int pass, int big, output int tag, output int behind[4]);
+    int index = b.fresh_region();
+    int row = b.row_of(index);
+    int enables = 1 << pass;
+    bit [71:0] first = one_east(pass, index, row, 7700);
+    bit [71:0] next = b.shot_in(pass, 8'h14, index + 5, row - 1, 300, b.size() - 10, 7701, enables);
+    bit [71:0] shot = one_east(pass, index + 2, row + 1, 7702);
+    int slot = b.first_fill_slot(first, pass, 0);
+    longint start;
+    if (b.first_fill_slot(next, pass, 1) != slot || b.fills_of(next, pass) != 4)
+      b.fail("whole block stimulus does not file four fill shots into A's queue");
+    wait_quiet();
+    void'(b.post_shot(first));
+    file_east(pass, index, row + 2, 8);
+    wait_quiet();
+
+    // A's drain waits behind a drain of eight while A' files
+    start = b.edge_count + 5;
+    b.post_strobe(pass, slot_of(index + 1, row + 2), -1, 1, start, 1);
+    b.post_strobe(pass, slot, -1, 1, start, 1);
+    void'(b.post_shot(next, 0, start + 3));
+    wait_quiet();
+    file_east(pass, index + 2, row + 2, 4 * big - 3);
+    wait_quiet();
+    if (b.blocks_by_rule(pass) != big + 2)
+      b.fail($sformatf("whole block stimulus counts %0d blocks by the rule, expected %0d", b.blocks_by_rule(pass),
+                       big + 2));
+    tag = b.post_shot(shot);
+    post_behind(index + 2, row + 1, 7710, behind);
+    b.post_strobe(pass, b.first_fill_slot(shot, pass, 0), tag, 1, 0, 1);
+    b.post_strobe(pass, slot_of(index + 3, row + 2), tag, 2, 0, 1);
+    b.post_strobe(pass, slot, tag, 3, 0, 1);
+  endtask
+
+  task automatic check_no_wait(string name, int tag, int behind[4], int fills);
+    wait_accepted(behind[3]);
+    if (b.accept_edge[behind[3]] - b.accept_edge[tag] != 4 + fills - 1)
+      b.fail($sformatf("%s: the fourth shot behind a character of %0d fill shots taken %0d edges after it, %s", name,
+                       fills, b.accept_edge[behind[3]] - b.accept_edge[tag], "expected no wait"));
+  endtask
+
+  task automatic run_eco_limit();
+    int codes[$] = '{8'h11, 8'h12, 8'h13, 8'h14, 8'h17};
+    eco_start(codes);
+    case_begin("ECO: 57 blocks for a subfield not yet reached, a crossing character, the strobe of its fill subfield");
+    for (int pass = 0; pass < 2; pass++)
+      for (int corner = 0; corner < 2; corner++) begin
+        int tag;
+        int behind[4];
+        limit_case(pass, 57, corner, tag, behind);
+        check_no_wait($sformatf("pass %s, 57 blocks", b.pass_name(pass)), tag, behind, corner ? 21 : 1);
+        settle();
+      end
+    case_begin("ECO: 57 blocks by the block rule with a partly read head block, no wait");
+    for (int pass = 0; pass < 2; pass++) begin
+      int tag;
+      int behind[4];
+      whole_block_case(pass, 55, tag, behind);
+      check_no_wait($sformatf("pass %s, 57 blocks with a partly read head block", b.pass_name(pass)), tag, behind, 1);
+      settle();
+    end
+    status_check(0, 0);
+    status_check(1, 0);
+    finish_run();
+  endtask
+
+  // The specified hang, checked as such: with 58 blocks held for E the character waits, the drain of M waits for it,
+  // and E's drain, which would return blocks, waits behind M's. Only rst_n ends it. The second case holds 57 blocks
+  // counted in whole blocks, and 58 in use.
+  task automatic run_eco_hang();
+    int codes[$] = '{8'h11, 8'h12, 8'h13, 8'h14, 8'h17};
+    int first_tag;
+    int last_tag;
+    eco_start(codes);
+    for (int pass = 0; pass < 2; pass++)
+      for (int kind = 0; kind < 2; kind++) begin
+        string name = $sformatf("pass %s, 58 blocks for E", b.pass_name(pass));
+        int tag;
+        int behind[4];
+        int fills;
+        int id;
+        longint start;
+        if (kind == 1)
+          name = $sformatf("pass %s, 57 blocks for E and A' in whole blocks, 58 by the block rule", b.pass_name(pass));
+        case_begin($sformatf("ECO: %s, a crossing character and its strobe: the specified hang", name));
+        b.beyond_contract = 1;
+        if (kind == 0)
+          limit_case(pass, 58, 0, tag, behind);
+        else
+          whole_block_case(pass, 56, tag, behind);
+        wait_accepted(tag);
+        start = b.edge_count;
+        fills = b.fills_seen[pass];
+        wait_edges(2000);
+        check_waiting($sformatf("%s, hang", name), pass, tag, behind);
+        if (b.fills_seen[pass] != fills)
+          b.fail($sformatf("%s: %0d fill shots sent during the hang", name, b.fills_seen[pass] - fills));
+        if (b.strobe_queue[pass].size() != 0)
+          b.fail("bench error: a strobe of the hang case was not sent");
+        b.status_expect[1 + pass] = 1;
+        id = b.status_read(FREE);
+        ring_wait(id);
+        $display("NOTE %s: %s, hung as specified for %0d cycles, ended by rst_n", b.test_name, name,
+                 b.edge_count - start);
+
+        case_begin($sformatf("rst_n ends the hang of pass %s, then traffic with crossings and drains",
+                             b.pass_name(pass)));
+        main_reset_assert();
+        #(4.0 * b.ring_period);
+        main_reset_release();
+        wait_edges(20);
+        b.beyond_contract = 0;
+        set_enable(1);
+        b.mixed_stream(4 + 4 * (2 * pass + kind), 1, 16, 400, codes, first_tag, last_tag);
+        settle();
+        status_check(pass, 0);
+      end
+    finish_run();
+  endtask
+
+  // S3: while one pass waits it files nothing and keeps its character, and the other pass files its own fill shots
+  // and hands its character over at the first F edge. A character that crosses only in the other pass never waits.
+  // A piece filed during the wait would take a block, and the release by one returned block would not come.
+  task automatic eco_one_waits(int pass);
+    int other = 1 - pass;
+    int index = b.fresh_region();
+    int row = b.row_of(index);
+    bit [71:0] both = b.shot_in(pass, 8'h11, index + 2, row, b.size() - 8, b.size() / 2 - 6, 7500, 3);
+    bit [71:0] only_other = b.shot_in(pass, 8'h13, index + 2, row, b.size() / 2 - 10, 200, 7501, 3);
+    bit [71:0] shots[$];
+    int tag;
+    int behind[4];
+    int other_slot = b.first_fill_slot(both, other, 1);
+    string name = $sformatf("pass %s waits", b.pass_name(pass));
+    longint delta;
+    if (b.fills_of(both, pass) != 1 || b.first_fill_slot(both, pass, 0) < 0 || b.fills_of(both, other) != 1 ||
+        other_slot < 0 || b.fills_of(only_other, pass) != 0 || b.fills_of(only_other, other) != 3)
+      b.fail("other pass stimulus does not give the planned fill shots");
+    eco_reference(pass, delta);
+    wait_quiet();
+    hold_blocks(pass, index, row, 57, 1);
+    b.beyond_contract = 1;
+
+    shots.push_back(only_other);
+    b.pad(shots, index + 2, row, 4);
+    burst($sformatf("pass %s at 58 blocks, a character crossing only in pass %s", b.pass_name(pass),
+                    b.pass_name(other)), shots, b.holds_of(shots));
+    wait_quiet();
+
+    forget_fill_edges();
+    tag = b.post_shot(both);
+    post_behind(index + 2, row, 7510, behind, 1 << pass);
+    b.post_strobe(other, other_slot, tag, 1, 0, 1);
+    wait_accepted(tag);
+    wait_edges(300);
+    check_waiting(name, pass, tag, behind);
+    if (!b.character_edge[other].exists(tag) || b.character_edge[other][tag] != b.accept_edge[tag] + 7)
+      b.fail($sformatf("pass %s did not send its character 6 cycles after acceptance while pass %s waits",
+                       b.pass_name(other), b.pass_name(pass)));
+    if (last_fill_edge(other, other_slot) < 0)
+      b.fail($sformatf("pass %s did not file and drain its fill shot while pass %s waits", b.pass_name(other),
+                       b.pass_name(pass)));
+    for (int i = 0; i < 16; i++)
+      if (b.fill_edges[pass][i].size() != 0)
+        b.fail($sformatf("pass %s sent a fill shot while it waits", b.pass_name(pass)));
+
+    b.post_strobe(pass, slot_of(index + 1, row + 1));
+    b.post_strobe(pass, b.first_fill_slot(both, pass, 0));
+    wait_accepted(behind[3]);
+    wait_quiet();
+    check_release(name, b.accept_edge[behind[3]], fill_edge(pass, slot_of(index + 1, row + 1), 0), 1, delta);
+    settle();
+    b.beyond_contract = 0;
+    status_check(pass, 1);
+    status_check(other, 0);
+  endtask
+
+  // Both passes wait for one character. Pass A's returned block releases pass A, which files its fill shot and sends
+  // its character at its first F edge while pass B still waits, and pass B's returned block then releases the
+  // intake.
+  task automatic eco_both_wait();
+    int index = b.fresh_region();
+    int row = b.row_of(index);
+    bit [71:0] both = b.shot_in(0, 8'h11, index + 2, row, b.size() - 8, b.size() / 2 - 6, 7550, 3);
+    int single_slot[2];
+    int tag;
+    int behind[4];
+    longint delta[2];
+    longint released;
+    if (b.fills_of(both, 0) != 1 || b.fills_of(both, 1) != 1)
+      b.fail("both-pass stimulus does not give one fill shot in each pass");
+    for (int pass = 0; pass < 2; pass++)
+      eco_reference(pass, delta[pass]);
+    wait_quiet();
+
+    // pass B's blocks are filed in its own frame, at the same subfields as pass A's
+    hold_blocks(0, index, row, 57, 1);
+    hold_blocks(1, index, row, 57, 1);
+    for (int pass = 0; pass < 2; pass++)
+      single_slot[pass] = b.first_fill_slot(b.shot_in(pass, 8'h11, index, row + 1, b.size() - 8, 300, 0, 1 << pass),
+                                            pass, 0);
+    b.beyond_contract = 1;
+    forget_fill_edges();
+    tag = b.post_shot(both);
+    post_behind(index + 2, row, 7560, behind, 1);
+    wait_accepted(tag);
+    wait_edges(200);
+    check_waiting("both passes wait, pass A", 0, tag, behind);
+    check_waiting("both passes wait, pass B", 1, tag, behind);
+
+    b.post_strobe(0, single_slot[0]);
+    b.post_strobe(0, b.first_fill_slot(both, 0, 0));
+    while (!b.character_edge[0].exists(tag) && b.edge_count < b.accept_edge[tag] + 600)
+      wait_edges(1);
+    wait_edges(100);
+    released = release_edge(fill_edge(0, single_slot[0], 0), 1, delta[0]);
+    if (!b.character_edge[0].exists(tag) || b.character_edge[0][tag] != released + 3)
+      b.fail($sformatf("both passes wait: pass A's character not sent at edge %0d, three edges after its first F edge",
+                       released + 3));
+    check_waiting("both passes wait, pass B after pass A's release", 1, tag, behind);
+
+    b.post_strobe(1, single_slot[1]);
+    b.post_strobe(1, b.first_fill_slot(both, 1, 0));
+    wait_accepted(behind[3]);
+    wait_quiet();
+    check_release("both passes wait, pass B", b.accept_edge[behind[3]], fill_edge(1, single_slot[1], 0), 1, delta[1]);
+    settle();
+    b.beyond_contract = 0;
+    status_check(0, 1);
+    status_check(1, 1);
+  endtask
+
+  task automatic run_eco_other_pass();
+    int codes[$] = '{8'h11, 8'h12, 8'h13, 8'h14, 8'h17};
+    eco_start(codes);
+    case_begin("ECO: one pass waits, the other files its own pieces and sends its character on time");
+    for (int pass = 0; pass < 2; pass++)
+      eco_one_waits(pass);
+    case_begin("ECO: both passes wait for one character and are released one after the other");
+    eco_both_wait();
+    finish_run();
+  endtask
+
+  // The stall bit of a pass is set in every cycle of a wait: cleared during a wait it reads set again.
+  task automatic run_eco_status();
+    int codes[$] = '{8'h11, 8'h12, 8'h13, 8'h14, 8'h17};
+    eco_start(codes);
+    case_begin("ECO: the free-list stall bit is set by a wait, in every cycle of it, and not without one");
+    for (int pass = 0; pass < 2; pass++) begin
+      int other = 1 - pass;
+      int index = b.fresh_region();
+      int row = b.row_of(index);
+      bit [71:0] shot = one_east(pass, index + 2, row, 7600);
+      bit [71:0] shots[$];
+      int tag;
+      int behind[4];
+      int id;
+      wait_quiet();
+      hold_blocks(pass, index, row, 56, 1);
+      shots.push_back(shot);
+      b.pad(shots, index + 2, row, 4);
+      burst($sformatf("pass %s, 57 blocks in use", b.pass_name(pass)), shots, b.holds_of(shots));
+      settle();
+      status_check(pass, 0);
+
+      index = b.fresh_region();
+      row = b.row_of(index);
+      shot = one_east(pass, index + 2, row, 7610);
+      wait_quiet();
+      hold_blocks(pass, index, row, 57, 1);
+      b.beyond_contract = 1;
+      tag = b.post_shot(shot);
+      post_behind(index + 2, row, 7620, behind);
+      wait_accepted(tag);
+      wait_edges(20);
+      b.status_expect[1 + pass] = 1;
+      b.status_expect[1 + other] = 0;
+      id = b.status_read(FREE);
+      ring_wait(id);
+      id = b.ring_write(ADDRESS_STATUS, 2 << pass);
+      b.ring_command[id].check_value = 1;
+      b.ring_command[id].expect_mask = 0;
+      ring_wait(id);
+      b.status_expect[1 + pass] = 1;
+      id = b.status_read(FREE);
+      ring_wait(id);
+      check_waiting($sformatf("pass %s, status read during the wait", b.pass_name(pass)), pass, tag, behind);
+
+      b.post_strobe(pass, slot_of(index + 1, row + 1));
+      b.post_strobe(pass, b.first_fill_slot(shot, pass, 0));
+      settle();
+      b.beyond_contract = 0;
+      id = b.status_read(FREE);
+      ring_wait(id);
+      id = b.ring_write(ADDRESS_STATUS, 2 << pass);
+      ring_wait(id);
+      status_check(pass, 0);
+    end
+    finish_run();
+  endtask
+
+  // Queues filled in turn, one block each, so that each block links to the block two or three places on, then
+  // drained through those links. Corner characters of four rectangles fill three queues, and characters of four fill
+  // shots east and north by turns fill two.
+  task automatic linked_queues(int pass, int stride);
+    int index = b.fresh_region();
+    int row = b.row_of(index);
+    bit [71:0] corner = b.shot_in(pass, 8'h14, index, row, b.size() - 10, b.size() - 10, 6800 + stride, 1 << pass);
+    bit [71:0] east = b.shot_in(pass, 8'h14, index, row, b.size() - 10, 300, 6810, 1 << pass);
+    bit [71:0] north = b.shot_in(pass, 8'h14, index, row, 300, b.size() - 10, 6820, 1 << pass);
+    if (b.fills_of(corner, pass) != 12 || b.fills_of(east, pass) != 4 || b.fills_of(north, pass) != 4)
+      b.fail("linked queue stimulus does not give the planned fill shots");
+    wait_quiet();
+    if (stride == 3) begin
+      for (int i = 0; i < 16; i++)
+        void'(b.post_shot(corner));
+    end else begin
+      for (int i = 0; i < 27; i++) begin
+        void'(b.post_shot(east));
+        void'(b.post_shot(north));
+      end
+    end
+    wait_quiet();
+    if (b.model.blocks_in_use(pass) != (stride == 3 ? 48 : 54))
+      b.fail($sformatf("pass %s, queues linked %0d apart hold %0d blocks", b.pass_name(pass), stride,
+                       b.model.blocks_in_use(pass)));
+    settle();
+  endtask
+
+  // 57 blocks in use with blocks first to first + 5 and block 63 free: queues take blocks 0 to first - 1, first to
+  // first + 5 and first + 6 to 56, a character of 15 fill shots takes 57 to 62, and the middle queue is drained. A
+  // character of 21 fill shots then takes the six without a wait, leaving a neighbouring pair beside block 63 after its
+  // fourth block and block 63 alone after its sixth. Block 63 is never taken, since a character starts with at most 57
+  // blocks in use and takes at most six.
+  task automatic free_run(int pass, int first);
+    int index = b.fresh_region();
+    int row = b.row_of(index);
+    bit [71:0] upper = five_deep(pass, index + 2, row + 3, 1, 6900 + first);
+    bit [71:0] worst = corner_21(pass, index + 2, row + 1, 6950 + first, 1 << pass);
+    bit [71:0] shots[$];
+    if (b.fills_of(upper, pass) != 15 || b.fills_of(worst, pass) != 21)
+      b.fail("free run stimulus does not give the planned fill shots");
+    wait_quiet();
+    if (first > 0)
+      file_east(pass, index, row, 4 * first - 3);
+    file_east(pass, index, row + 1, 21);
+    if (first < 51)
+      file_east(pass, index, row + 2, 4 * (51 - first) - 3);
+    wait_quiet();
+    void'(b.post_shot(upper));
+    wait_quiet();
+    if (b.model.blocks_in_use(pass) != 63)
+      b.fail($sformatf("free run stimulus holds %0d blocks, expected 63", b.model.blocks_in_use(pass)));
+    b.post_strobe(pass, slot_of(index + 1, row + 1));
+    wait_quiet();
+
+    shots.push_back(worst);
+    b.pad(shots, index + 2, row + 1, 4);
+    burst($sformatf("pass %s, blocks %0d to %0d and 63 free", b.pass_name(pass), first, first + 5), shots,
+          b.holds_of(shots));
+    settle();
+  endtask
+
+  task automatic run_eco_free_map();
+    int codes[$] = '{8'h11, 8'h12, 8'h13, 8'h14, 8'h17};
+    eco_start(codes);
+    case_begin("ECO: queues linked two and three blocks apart, drained through their links, both passes");
+    for (int pass = 0; pass < 2; pass++) begin
+      linked_queues(pass, 3);
+      linked_queues(pass, 2);
+    end
+    case_begin("ECO: six free blocks at each place below 57 and block 63, taken by 21 fill shots without a wait");
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int first = 0; first <= 51; first += first < 48 ? 6 : 3)
+        free_run(pass, first);
+      status_check(pass, 0);
+    end
+    finish_run();
+  endtask
+
+  // A run may name several tests, separated by commas. Each later test gets a bench of its own, which carries the
+  // edge counts on, and starts with its own resets.
+  task automatic next_bench();
+    splitter_bench fresh = new();
+    fresh.edge_count = b.edge_count;
+    fresh.ring_edge = b.ring_edge;
+    fresh.clock_period = b.clock_period;
+    fresh.ring_period = b.ring_period;
+    fresh.random_state = b.random_state;
+    fresh.trace = b.trace;
+    fresh.eco = b.eco;
+    fresh.model.eco = b.model.eco;
+    fresh.start_time = $realtime;
+    b = fresh;
+  endtask
+
   initial begin : sequencer
     int seed = 1;
+    string names;
+    string name = "";
+    string tests[$];
     rst_n = 1'b1;
     rst_ring_n = 1'b1;
     if ($value$plusargs("seed=%d", seed))
       b.random_state = 64'h2545f4914f6cdd1d ^ longint'(seed) * 64'h9e3779b97f4a7c15;
-    if (!$value$plusargs("test=%s", b.test_name))
-      b.test_name = "workload";
-    b.trace = $test$plusargs("trace");
-    $display("RUN %s: clock %0.2f ns, ring clock %0.2f ns", b.test_name, b.clock_period, b.ring_period);
-    case (b.test_name)
-      "workload": run_workload();
-      "drain_priority": run_drain_priority();
-      "crossing": run_crossing();
-      "outlines": run_outlines();
-      "dose": run_dose();
-      "backpressure": run_backpressure();
-      "progress": run_progress();
-      "freelist": run_freelist();
-      "ring": run_ring();
-      "reset_main": run_reset_main();
-      "reset_ring": run_reset_ring();
-      "reset_both": run_reset_both();
-      default: begin
-        $display("BENCH FAIL: unknown test %s", b.test_name);
-        $finish;
+    if (!$value$plusargs("test=%s", names))
+      names = "workload";
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == ",") begin
+        tests.push_back(name);
+        name = "";
+      end else begin
+        name = {name, names.substr(i, i)};
       end
-    endcase
+    b.trace = $test$plusargs("trace");
+`ifdef CPS_ECO
+    b.eco = 1;
+    b.model.eco = 1;
+`endif
+    foreach (tests[i]) begin
+      if (i > 0)
+        next_bench();
+      b.test_name = tests[i];
+      more_tests = i + 1 < tests.size();
+      $display("RUN %s: clock %0.2f ns, ring clock %0.2f ns%s", b.test_name, b.clock_period, b.ring_period,
+               b.eco ? ", ECO revision" : "");
+      case (b.test_name)
+        "workload": run_workload();
+        "drain_priority": run_drain_priority();
+        "crossing": run_crossing();
+        "outlines": run_outlines();
+        "dose": run_dose();
+        "backpressure": run_backpressure();
+        "progress": run_progress();
+        "freelist": run_freelist();
+        "ring": run_ring();
+        "reset_main": run_reset_main();
+        "reset_ring": run_reset_ring();
+        "reset_both": run_reset_both();
+        "eco_wait": run_eco_wait();
+        "eco_seven_free": run_eco_seven_free();
+        "eco_drain": run_eco_drain();
+        "eco_limit": run_eco_limit();
+        "eco_hang": run_eco_hang();
+        "eco_other_pass": run_eco_other_pass();
+        "eco_status": run_eco_status();
+        "eco_free_map": run_eco_free_map();
+        default: begin
+          $display("BENCH FAIL: unknown test %s", b.test_name);
+          $finish;
+        end
+      endcase
+    end
   end
 
 endmodule
--- a/model/cps_model.sv
+++ b/model/cps_model.sv
@@ -5,6 +5,11 @@
   localparam int RECTANGLES = 7;
   localparam int MAX_FILLS = 21;
 
+  localparam int BLOCK_SLOTS = 4;
+
+  // ECO revision: a crossing character waits in front of its first fill shot while this many blocks are in use
+  localparam int ECO_WAIT_BLOCKS = 58;
+
   localparam int DIRECTION_EAST = 0;
   localparam int DIRECTION_NORTH = 1;
   localparam int DIRECTION_NORTH_EAST = 2;
@@ -62,6 +67,9 @@
     // fill shots filed and not yet released, per pass and slot, in filing order
     bit [63:0] queue_word[PASSES][SLOTS][$];
 
+    // ECO revision selected
+    bit eco = 0;
+
     // words each pass stream still owes, characters and fill shots apart
     bit [63:0] expect_character[PASSES][$];
     bit [63:0] expect_fill[PASSES][$];
@@ -232,6 +240,21 @@
       return count;
     endfunction
 
+    // Blocks in use once every filing and drain has completed. It holds only where each queue began in a block of its
+    // own, that is where no fill shot was filed into a queue while a drain of it was still reading.
+    function int blocks_in_use(int pass);
+      int count = 0;
+      for (int slot = 0; slot < SLOTS; slot++)
+        count += (queue_word[pass][slot].size() + BLOCK_SLOTS - 1) / BLOCK_SLOTS;
+      return count;
+    endfunction
+
+    // the ECO rule for a shot about to reach its first F cycle, with the blocks then in use
+    function bit waits(bit [71:0] shot, int pass, int in_use);
+      shot_split part = split(shot, pass);
+      return eco && part.enabled && part.crossing && in_use >= ECO_WAIT_BLOCKS;
+    endfunction
+
     function int pending(int pass);
       int count = 0;
       for (int slot = 0; slot < SLOTS; slot++)
