--- a/rtl/cps_clipper.sv
+++ b/rtl/cps_clipper.sv
@@ -7,6 +7,7 @@
   input  logic                          rst_n,
   input  logic                          scan_en,
   input  logic                          stall_next,
+  input  logic                          reserve_hold,
   input  logic                          clip_hold,
   input  logic                          c_valid,
   input  logic                          c_pass_a,
@@ -42,6 +43,7 @@
 
   // stall copy
   logic stall;
+  logic stall_held;
   logic advance;
 
   (* keep *)
@@ -53,7 +55,8 @@
     end
   end
 
-  assign advance = !stall && !clip_hold;
+  assign stall_held = stall || reserve_hold;
+  assign advance = !stall_held && !clip_hold;
 
   // stage O, shot fields beside the lanes
   logic o_valid;
@@ -107,7 +110,7 @@
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         phase <= 1'b0;
-      end else if (!stall) begin
+      end else if (!stall_held) begin
         phase <= clip_hold;
       end
     end
@@ -209,14 +212,14 @@
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         valid <= 1'b0;
-      end else if (!stall) begin
+      end else if (!stall_held) begin
         valid <= o_pass[pass] && !clip_hold;
       end
     end
 
     cps_clock_gate u_first_gate (
       .clk(clk),
-      .enable(!stall && !phase && o_pass[pass]),
+      .enable(!stall_held && !phase && o_pass[pass]),
       .test_enable(scan_en),
       .gated_clk(first_clk)
     );
@@ -224,7 +227,7 @@
     if (SECOND_CYCLE != 0) begin : g_second_gate
       cps_clock_gate u_second_gate (
         .clk(clk),
-        .enable(!stall && phase && o_pass[pass]),
+        .enable(!stall_held && phase && o_pass[pass]),
         .test_enable(scan_en),
         .gated_clk(second_clk)
       );
--- a/rtl/cps_fill_issue.sv
+++ b/rtl/cps_fill_issue.sv
@@ -5,6 +5,9 @@
   input  logic                                 rst_n,
   input  logic                                 stall_next,
 
+  // either pass waits for free blocks (combinational)
+  input  logic                                 reserve_hold,
+
   // stage P of this pass
   input  logic                                 p_valid,
   input  piece_t [PIECES-1:0]                  p_pieces,
@@ -15,6 +18,10 @@
   output logic                                 stall_pieces,
   output logic                                 stall_blocks,
 
+  // this pass waits for free blocks in front of a character's first fill shot (from registers)
+  (* keep *)
+  output logic                                 reserve_wait,
+
   // high in the first F cycle of a shot of this pass, the character then goes to the merger
   output logic                                 character_valid,
 
@@ -132,6 +139,8 @@
   // stall copy
   logic stall;
   logic fresh;
+  logic stall_held;
+  logic fresh_held;
 
   (* keep *)
   always_ff @(posedge clk or negedge rst_n) begin
@@ -140,11 +149,13 @@
       fresh <= 1'b0;
     end else begin
       stall <= stall_next;
-      fresh <= !stall;
+      fresh <= !stall_held || reserve_wait;
     end
   end
 
-  assign character_valid = p_valid && fresh;
+  assign stall_held = stall || reserve_hold;
+  assign fresh_held = fresh && !reserve_wait;
+  assign character_valid = p_valid && fresh_held;
 
   // queue tables
   logic [QUEUES-1:0] empty;
@@ -165,6 +176,7 @@
   logic [BLOCKS-1:0] first_free;
   logic free_any;
   logic free_one;
+  logic free_ready;
 
   assign first_free = BLOCKS'(1) << free_block;
 
@@ -286,7 +298,8 @@
     end
   end
 
-  assign written = mask_any && free_any;
+  assign free_ready = free_any && !reserve_wait;
+  assign written = mask_any && free_ready;
   assign allocate = written && needs_block;
 
   assign write_valid = written;
@@ -299,7 +312,7 @@
       mask <= '0;
       pick <= '0;
       mask_count <= '0;
-    end else if (!stall) begin
+    end else if (!stall_held) begin
       mask <= load_pieces;
       pick <= lowest_piece(load_pieces);
       mask_count <= load_count;
@@ -315,13 +328,13 @@
   logic hold_any;
   logic free_next_empty;
 
-  assign hold_two = free_any ? (mask_count == 2'd3) : !mask_one && mask_any;
-  assign hold_any = free_any ? !mask_one && mask_any : mask_any;
-  assign free_next_empty = !return_valid && (!free_any || (free_one && allocate));
+  assign hold_two = free_ready ? (mask_count == 2'd3) : !mask_one && mask_any;
+  assign hold_any = free_ready ? !mask_one && mask_any : mask_any;
+  assign free_next_empty = !return_valid && (!free_ready || (free_one && allocate));
 
   // load_pieces comes late from the clip lanes, so it enters at the last gates
-  assign stall_pieces = stall ? hold_two : load_two;
-  assign stall_blocks = (stall ? hold_any : load_any) && free_next_empty;
+  assign stall_pieces = stall_held ? hold_two : load_two;
+  assign stall_blocks = (stall_held ? hold_any : load_any) && free_next_empty;
 
   // drain read of the merger
   logic [POSITION_WIDTH-1:0] read_head;
@@ -452,8 +465,8 @@
       free_list_stall <= 1'b0;
     end else begin
       appended <= written;
-      shot_left <= p_valid && ((fresh && !mask_any) || (mask_one && free_any));
-      free_list_stall <= mask_any && !free_any;
+      shot_left <= p_valid && ((fresh_held && !mask_any) || (mask_one && free_ready));
+      free_list_stall <= mask_any && !free_ready;
     end
   end
 
@@ -461,6 +474,19 @@
     appended_queue <= write_queue;
   end
 
+  // blocks in use, and the wait for seven free blocks
+  logic [6:0] used_blocks;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      used_blocks <= '0;
+    end else begin
+      used_blocks <= used_blocks + 7'(allocate) - 7'(return_valid);
+    end
+  end
+
+  assign reserve_wait = fresh && mask_any && (used_blocks >= 7'd58);
+
   // invariants
   property pick_is_lowest_piece;
     @(posedge clk) disable iff (!rst_n) pick == lowest_piece(mask) && mask_count == count_to_three(32'(mask));
@@ -472,7 +498,7 @@
   endproperty
 
   property advance_files_last_piece;
-    @(posedge clk) disable iff (!rst_n) !stall && mask_any |-> mask_one && free_any;
+    @(posedge clk) disable iff (!rst_n) !stall_held && mask_any |-> mask_one && free_ready;
   endproperty
 
   property allocation_takes_free_block;
@@ -501,6 +527,18 @@
     @(posedge clk) disable iff (!rst_n) written |-> piece.slot == write_queue;
   endproperty
 
+  property used_blocks_match_map;
+    @(posedge clk) disable iff (!rst_n) used_blocks == 7'(BLOCKS - $countones(free));
+  endproperty
+
+  property wait_holds_pipeline;
+    @(posedge clk) disable iff (!rst_n) reserve_wait |-> stall_held;
+  endproperty
+
+  property wait_files_nothing;
+    @(posedge clk) disable iff (!rst_n) reserve_wait |-> !written && !character_valid;
+  endproperty
+
   assert property (pick_is_lowest_piece);
   assert property (block_needed_matches_tail);
   assert property (advance_files_last_piece);
@@ -510,5 +548,8 @@
   assert property (returned_block_is_held);
   assert property (read_only_filled_queue);
   assert property (piece_targets_its_queue);
+  assert property (used_blocks_match_map);
+  assert property (wait_holds_pipeline);
+  assert property (wait_files_nothing);
 
 endmodule
--- a/rtl/cps_intake.sv
+++ b/rtl/cps_intake.sv
@@ -5,6 +5,7 @@
   input  logic                   rst_n,
   input  logic                   scan_en,
   input  logic                   stall_next,
+  input  logic                   reserve_hold,
   input  logic                   clip_hold,
   input  logic                   enable,
   input  logic [3:0]             sf_log2,
@@ -35,6 +36,8 @@
   // stall copy and ready
   logic stall;
   logic ready;
+  logic stall_held;
+  logic ready_held;
   logic hold;
 
   (* keep *)
@@ -48,8 +51,10 @@
     end
   end
 
-  assign hold = stall || clip_hold;
-  assign shot_ready = ready && !clip_hold;
+  assign stall_held = stall || reserve_hold;
+  assign ready_held = ready && !reserve_hold;
+  assign hold = stall_held || clip_hold;
+  assign shot_ready = ready_held && !clip_hold;
   assign shot_accept = shot_valid && shot_ready;
 
   // stage I
--- a/rtl/cps_merger.sv
+++ b/rtl/cps_merger.sv
@@ -5,6 +5,8 @@
   input  logic                                 rst_n,
   input  logic                                 test_enable,
   input  logic                                 stall_next,
+  input  logic                                 reserve_hold,
+  input  logic                                 reserve_wait,
 
   // configuration, static while the splitter is busy
   input  logic [7:0]                           weight,
@@ -71,6 +73,7 @@
 
   // stall copy
   logic stall;
+  logic stall_held;
 
   (* keep *)
   always_ff @(posedge clk or negedge rst_n) begin
@@ -81,6 +84,8 @@
     end
   end
 
+  assign stall_held = stall || reserve_hold;
+
   // progress strobe, registered at the port
   logic strobe_in;
   logic [SLOT_WIDTH-1:0] strobe_in_slot;
@@ -119,7 +124,8 @@
   logic [3:0] committed_kept;
   logic [3:0] committed_popped;
 
-  assign reserved = committed + 4'(character_valid) + 4'(!stall);
+  // a character that waits in P for free blocks keeps the room taken when P loaded it
+  assign reserved = committed + 4'(character_valid) + 4'(!stall_held || reserve_wait);
   assign read_room = reserved <= 4'(ENTRIES - 1);
   assign stall_room = reserved >= 4'(ENTRIES - 1);
 
--- a/rtl/cps_outline_store.sv
+++ b/rtl/cps_outline_store.sv
@@ -7,6 +7,7 @@
   input  logic                    rst_n,
   input  logic                    scan_en,
   input  logic                    stall_next,
+  input  logic                    reserve_hold,
   input  logic                    shot_accept,
   input  logic [7:0]              shot_code,
   input  logic                    c_active,
@@ -37,6 +38,7 @@
 
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_pins
     logic stall;
+    logic stall_held;
     logic write;
     logic write_high;
     logic [7:0] address;
@@ -71,12 +73,14 @@
       end
     end
 
+    assign stall_held = stall || reserve_hold;
+
     // a held edge does not read, so the outputs keep the outline of the shot in C
     if (bank == 0) begin : g_first
-      assign first_bank_stall = stall;
+      assign first_bank_stall = stall_held;
     end
 
-    assign bank_read[bank] = !(stall || clip_hold);
+    assign bank_read[bank] = !(stall_held || clip_hold);
     assign bank_enable[bank] = bank_read[bank] || write;
     assign bank_write[bank] = write;
     assign bank_address[bank] = address;
--- a/rtl/cps_splitter.sv
+++ b/rtl/cps_splitter.sv
@@ -86,6 +86,14 @@
 
   assign stall_next = stall_pieces_a || stall_blocks_a || stall_room_a || stall_pieces_b || stall_blocks_b || stall_room_b;
 
+  // a pass waiting for free blocks holds every unit beside its stall copy
+  logic reserve_wait_a;
+  logic reserve_wait_b;
+  (* keep *)
+  logic reserve_hold;
+
+  assign reserve_hold = reserve_wait_a || reserve_wait_b;
+
   // configuration ring
   logic enable;
   logic [3:0] sf_log2;
@@ -159,6 +167,7 @@
     .rst_n(main_rst_n),
     .scan_en(scan_en),
     .stall_next(stall_next),
+    .reserve_hold(reserve_hold),
     .clip_hold(clip_hold),
     .enable(enable),
     .sf_log2(sf_log2),
@@ -196,6 +205,7 @@
     .rst_n(main_rst_n),
     .scan_en(scan_en),
     .stall_next(stall_next),
+    .reserve_hold(reserve_hold),
     .shot_accept(shot_accept),
     .shot_code(shot_data[SHOT_CODE_MSB:SHOT_CODE_LSB]),
     .c_active(c_pass_a || c_pass_b),
@@ -230,6 +240,7 @@
     .rst_n(main_rst_n),
     .scan_en(scan_en),
     .stall_next(stall_next),
+    .reserve_hold(reserve_hold),
     .clip_hold(clip_hold),
     .c_valid(c_valid),
     .c_pass_a(c_pass_a),
@@ -282,12 +293,14 @@
     .clk(clk),
     .rst_n(main_rst_n),
     .stall_next(stall_next),
+    .reserve_hold(reserve_hold),
     .p_valid(p_valid_a),
     .p_pieces(p_pieces_a),
     .p_dose(p_dose_a),
     .load_pieces(load_pieces_a),
     .stall_pieces(stall_pieces_a),
     .stall_blocks(stall_blocks_a),
+    .reserve_wait(reserve_wait_a),
     .character_valid(character_valid_a),
     .write_valid(write_valid_a),
     .write_address(write_address_a),
@@ -321,6 +334,8 @@
     .rst_n(main_rst_n),
     .test_enable(scan_en),
     .stall_next(stall_next),
+    .reserve_hold(reserve_hold),
+    .reserve_wait(reserve_wait_a),
     .weight(weight_a),
     .fill_factor(fill_factor),
     .shot_accepted(accepted_a),
@@ -369,12 +384,14 @@
     .clk(clk),
     .rst_n(main_rst_n),
     .stall_next(stall_next),
+    .reserve_hold(reserve_hold),
     .p_valid(p_valid_b),
     .p_pieces(p_pieces_b),
     .p_dose(p_dose_b),
     .load_pieces(load_pieces_b),
     .stall_pieces(stall_pieces_b),
     .stall_blocks(stall_blocks_b),
+    .reserve_wait(reserve_wait_b),
     .character_valid(character_valid_b),
     .write_valid(write_valid_b),
     .write_address(write_address_b),
@@ -408,6 +425,8 @@
     .rst_n(main_rst_n),
     .test_enable(scan_en),
     .stall_next(stall_next),
+    .reserve_hold(reserve_hold),
+    .reserve_wait(reserve_wait_b),
     .weight(weight_b),
     .fill_factor(fill_factor),
     .shot_accepted(accepted_b),
