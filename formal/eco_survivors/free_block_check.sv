module cps_free_block_check
  import cps_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 stall_held,
  input  logic                                 fresh,
  input  logic                                 reserve_wait,
  input  piece_t [PIECES-1:0]                  p_pieces,
  input  logic [PIECES-1:0]                    mask,
  input  logic [PIECES-1:0]                    pick,
  input  logic [1:0]                           mask_count,
  input  logic [QUEUES-1:0]                    empty,
  input  logic [QUEUES-1:0]                    block_needed,
  input  logic [QUEUES-1:0][BLOCK_WIDTH+1:0]   head,
  input  logic [QUEUES-1:0][BLOCK_WIDTH+1:0]   tail,
  input  logic [BLOCKS-1:0][BLOCK_WIDTH-1:0]   link,
  input  logic [BLOCKS-1:0]                    free,
  input  logic [BLOCK_WIDTH-1:0]               free_block,
  input  logic                                 free_any,
  input  logic                                 free_one,
  input  logic [6:0]                           used_blocks,
  input  logic                                 return_valid,
  input  logic [BLOCK_WIDTH-1:0]               return_block,
  input  logic                                 allocate,
  input  logic                                 written,
  input  logic [SLOT_WIDTH-1:0]                write_queue,
  input  logic [BLOCK_WIDTH+1:0]               write_position,
  input  logic                                 read_valid,
  input  logic [SLOT_WIDTH-1:0]                read_queue,
  input  logic                                 read_frees,
  input  logic                                 read_single,
  input  logic                                 read_append,

  // environment, proved on the whole splitter
  (* keep *) output logic                      env_targets_held,
  (* keep *) output logic                      env_targets_apart,
  (* keep *) output logic                      env_read_filled,

  // claim
  (* keep *) output logic                      free_list_kept,
  (* keep *) output logic                      top_block_kept,
  (* keep *) output logic                      used_bound,

  // invariants
  (* keep *) output logic                      pick_matches_mask,
  (* keep *) output logic                      need_matches_tail,
  (* keep *) output logic                      summary_matches_map,
  (* keep *) output logic                      groups_match_map,
  (* keep *) output logic                      used_matches_groups,
  (* keep *) output logic                      used_matches_map,
  (* keep *) output logic                      owners_match_map,
  (* keep *) output logic                      queues_own_ends,
  (* keep *) output logic                      blocks_chain,
  (* keep *) output logic                      distances_apart,
  (* keep *) output logic                      counts_match_used,
  (* keep *) output logic                      structure_before,
  (* keep *) output logic                      watched_queue_ends,
  (* keep *) output logic                      watched_block_order,
  (* keep *) output logic                      watched_block_head,
  (* keep *) output logic                      watched_block_link,
  (* keep *) output logic                      watched_pair_apart,
  (* keep *) output logic                      watched_queue_length,
  (* keep *) output logic                      tails_counted,
  (* keep *) output logic                      empty_queues_counted,
  (* keep *) output logic                      watched_block_tail,
  (* keep *) output logic                      watched_queue_empty,
  (* keep *) output logic                      queue_groups_match_counts,
  (* keep *) output logic                      queue_groups_match_used,
  (* keep *) output logic                      watched_queue_group,
  (* keep *) output logic                      watched_queue_bounded,
  (* keep *) output logic                      counts_bounded,
  (* keep *) output logic                      reserve_covers_character,
  (* keep *) output logic                      empty_target_deep,
  (* keep *) output logic                      single_block_target_deep,
  (* keep *) output logic                      return_leaves_reserve
);

  localparam logic [4:0] OWNER_FREE = 5'd16;
  localparam logic [4:0] OWNER_RETURNING = 5'd17;

  // pieces left per direction and the blocks that they can still take
  logic [DIRECTIONS-1:0][SLOT_WIDTH-1:0] target;
  logic [DIRECTIONS-1:0][3:0] remaining;
  logic [DIRECTIONS-1:0][1:0] need;
  logic [DIRECTIONS-1:0][1:0] tail_slot;
  logic [3:0] reserve;
  logic [7:0] held;
  logic [7:0] balance;
  logic active;

  always_comb begin
    reserve = '0;
    for (int direction = 0; direction < DIRECTIONS; direction++) begin
      logic [3:0] filled;
      target[direction] = p_pieces[direction].slot;
      remaining[direction] = '0;
      for (int rectangle = 0; rectangle < RECTANGLES; rectangle++) begin
        remaining[direction] = remaining[direction] + 4'(mask[DIRECTIONS * rectangle + direction]);
      end
      tail_slot[direction] = tail[target[direction]][1:0];
      filled = remaining[direction] + (block_needed[target[direction]] ? 4'd3 : 4'(tail_slot[direction]));
      need[direction] = filled[3:2];
      reserve = reserve + 4'(need[direction]);
    end
    active = (mask != '0) && !reserve_wait;
    held = 8'(used_blocks) - 8'(return_valid);
    balance = held + 8'(reserve);
  end

  // targets stay put between mask loads, and the three neighbours of a character are different slots
  logic held_before;
  logic [DIRECTIONS-1:0][SLOT_WIDTH-1:0] target_before;
  logic checked;

  always_ff @(posedge clk) begin
    held_before <= stall_held;
    target_before <= target;
    checked <= rst_n;
  end

  assign env_targets_held = !checked || !rst_n || !held_before || (target == target_before);
  // the top case claims that no piece ever reaches the mask, and it must fail
`ifdef TOP_CASE
  assign env_targets_apart = mask == '0;
`else
  assign env_targets_apart = (mask == '0) || ((target[0] != target[1]) && (target[0] != target[2])
                                              && (target[1] != target[2]));
`endif
  assign env_read_filled = !read_valid || !empty[read_queue];

  // owner and distance from the head block of every block
  logic [BLOCKS-1:0][4:0] owner;
  logic [BLOCKS-1:0][6:0] distance;
  logic [BLOCKS-1:0][4:0] owner_next;
  logic [BLOCKS-1:0][6:0] distance_next;
  logic [BLOCK_WIDTH-1:0] read_block;
  logic head_moves;

  assign read_block = head[read_queue][BLOCK_WIDTH+1:2];
  assign head_moves = read_frees && !(read_single && !read_append);

  always_comb begin
    owner_next = owner;
    distance_next = distance;
    if (return_valid) begin
      owner_next[return_block] = OWNER_FREE;
    end
    if (allocate) begin
      owner_next[free_block] = 5'(write_queue);
      distance_next[free_block] = empty[write_queue] ? 7'd0 : distance[tail[write_queue][BLOCK_WIDTH+1:2]] + 7'd1;
    end
    if (read_frees) begin
      owner_next[read_block] = OWNER_RETURNING;
    end
    if (head_moves) begin
      for (int block = 0; block < BLOCKS; block++) begin
        if (owner_next[block] == 5'(read_queue)) begin
          distance_next[block] = distance_next[block] - 7'd1;
        end
      end
    end
  end

  // blocks held by each queue
  logic [QUEUES-1:0][6:0] count;
  logic [QUEUES-1:0][6:0] count_next;

  always_comb begin
    count_next = count;
    if (allocate) begin
      count_next[write_queue] = count_next[write_queue] + 7'd1;
    end
    if (read_frees) begin
      count_next[read_queue] = count_next[read_queue] - 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= {BLOCKS{OWNER_FREE}};
      distance <= '0;
      count <= '0;
    end else begin
      owner <= owner_next;
      distance <= distance_next;
      count <= count_next;
    end
  end

  // free blocks per group of eight, counted beside the map
  localparam int GROUPS = BLOCKS / 8;

  logic [GROUPS-1:0][3:0] group_free;
  logic [GROUPS-1:0][3:0] group_free_next;
  logic [GROUPS-1:0][3:0] group_count;
  logic [7:0] group_total;
  logic [6:0] free_count;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_free_next[group] = group_free[group]
                               - 4'(allocate && (free_block[BLOCK_WIDTH-1:3] == 3'(group)))
                               + 4'(return_valid && (return_block[BLOCK_WIDTH-1:3] == 3'(group)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_free <= {GROUPS{4'd8}};
    end else begin
      group_free <= group_free_next;
    end
  end

  // The map is counted per group and the groups are added, so that an induction step relates eight small counts
  // instead of two 64-bit sums.
  always_comb begin
    groups_match_map = 1'b1;
    group_total = '0;
    free_count = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_count[group] = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        group_count[group] = group_count[group] + 4'(free[8 * group + bit_index]);
      end
      if (group_free[group] != group_count[group]) begin
        groups_match_map = 1'b0;
      end
      group_total = group_total + 8'(group_free[group]);
      free_count = free_count + 7'(group_count[group]);
    end
    groups_match_map = groups_match_map || !rst_n;
  end

  assign used_matches_groups = !rst_n || (8'(used_blocks) + group_total == 8'd64);

  // free list structure
  logic [BLOCKS-1:0] first_free;

  assign first_free = BLOCKS'(1) << free_block;

  assign summary_matches_map = !rst_n || ((free_any == (free != '0)) && (free_one == (free_count <= 7'd1))
                                          && (!free_any || free[free_block])
                                          && ((free & (first_free - BLOCKS'(1))) == '0));
  assign used_matches_map = !rst_n || (used_blocks == 7'd64 - free_count);

  // Two blocks and a queue, picked afresh in every cycle by the solver, carry copies of the structure checks. Proving
  // a copy covers every block or queue, and it gives the solver a single place to look.
  (* keep *) logic [BLOCK_WIDTH-1:0] watched_block;
  (* keep *) logic [BLOCK_WIDTH-1:0] watched_other;
  (* keep *) logic [SLOT_WIDTH-1:0] watched_queue;
  logic [BLOCKS-1:0] order_ok;
  logic [BLOCKS-1:0] head_ok;
  logic [BLOCKS-1:0] link_ok;
  logic [BLOCKS-1:0] chain_ok;
  logic [BLOCKS-1:0] apart_ok;
  logic [QUEUES-1:0] ends_ok;

  always_comb begin
    owners_match_map = 1'b1;
    order_ok = '1;
    head_ok = '1;
    link_ok = '1;
    for (int block = 0; block < BLOCKS; block++) begin
      logic [SLOT_WIDTH-1:0] queue;
      logic [BLOCK_WIDTH-1:0] last_block;
      logic [BLOCK_WIDTH-1:0] next_block;
      queue = owner[block][SLOT_WIDTH-1:0];
      last_block = tail[queue][BLOCK_WIDTH+1:2];
      next_block = link[block];
      if (free[block] != (owner[block] == OWNER_FREE)) begin
        owners_match_map = 1'b0;
      end
      if ((owner[block] == OWNER_RETURNING) != (return_valid && (return_block == BLOCK_WIDTH'(block)))) begin
        owners_match_map = 1'b0;
      end
      if (owner[block] <= 5'd15) begin
        if (distance[block] >= count[queue]) begin
          order_ok[block] = 1'b0;
        end
        if ((distance[block] == 7'd0) && (head[queue][BLOCK_WIDTH+1:2] != BLOCK_WIDTH'(block))) begin
          head_ok[block] = 1'b0;
        end
        if ((BLOCK_WIDTH'(block) != last_block)
            && ((owner[next_block] != owner[block]) || (distance[next_block] != distance[block] + 7'd1))) begin
          link_ok[block] = 1'b0;
        end
      end
    end
    owners_match_map = owners_match_map || !rst_n;
  end

  assign chain_ok = order_ok & head_ok & link_ok;
  assign watched_block_order = order_ok[watched_block] || !rst_n;
  assign watched_block_head = head_ok[watched_block] || !rst_n;
  // the step case claims that no queue ever holds a second block, and it must fail
`ifdef STEP_CASE
  assign watched_block_link = !rst_n || (owner[watched_block] > 5'd15) || (distance[watched_block] == 7'd0);
`else
  assign watched_block_link = link_ok[watched_block] || !rst_n;
`endif

  assign blocks_chain = (chain_ok == '1) || !rst_n;

  // no two blocks of one queue at the same distance
  always_comb begin
    apart_ok = '1;
    for (int first = 0; first < BLOCKS; first++) begin
      for (int second = first + 1; second < BLOCKS; second++) begin
        if ((owner[first] <= 5'd15) && (owner[first] == owner[second]) && (distance[first] == distance[second])) begin
          apart_ok[first] = 1'b0;
        end
      end
    end
  end

  assign distances_apart = (apart_ok == '1) || !rst_n;
  assign watched_pair_apart = !rst_n || (watched_block == watched_other) || (owner[watched_block] > 5'd15)
                              || (owner[watched_block] != owner[watched_other])
                              || (distance[watched_block] != distance[watched_other]);

  // blocks held by each group of four queues, counted beside the queues
  localparam int QUEUE_GROUPS = QUEUES / 4;

  logic [QUEUE_GROUPS-1:0][8:0] queue_group_held;
  logic [QUEUE_GROUPS-1:0][8:0] queue_group_held_next;

  always_comb begin
    for (int group = 0; group < QUEUE_GROUPS; group++) begin
      queue_group_held_next[group] = queue_group_held[group]
                                     + 9'(allocate && (write_queue[SLOT_WIDTH-1:2] == 2'(group)))
                                     - 9'(read_frees && (read_queue[SLOT_WIDTH-1:2] == 2'(group)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_group_held <= '0;
    end else begin
      queue_group_held <= queue_group_held_next;
    end
  end

  // the sums are wide enough for any count, so that they bound every queue by the blocks in use
  logic [QUEUES-1:0] count_ok;
  logic [10:0] queue_group_total;
  logic [QUEUE_GROUPS-1:0] queue_group_ok;

  always_comb begin
    queue_group_total = 11'(return_valid);
    queue_group_ok = '1;
    count_ok = '1;
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (empty[queue] ? (count[queue] != 7'd0)
                       : (count[queue] != distance[tail[queue][BLOCK_WIDTH+1:2]] + 7'd1)) begin
        count_ok[queue] = 1'b0;
      end
    end
    for (int group = 0; group < QUEUE_GROUPS; group++) begin
      if (queue_group_held[group] != 9'(count[4 * group]) + 9'(count[4 * group + 1]) + 9'(count[4 * group + 2])
                                     + 9'(count[4 * group + 3])) begin
        queue_group_ok[group] = 1'b0;
      end
      queue_group_total = queue_group_total + 11'(queue_group_held[group]);
    end
  end

  assign queue_groups_match_counts = (queue_group_ok == '1) || !rst_n;
  assign watched_queue_group = queue_group_ok[watched_queue[SLOT_WIDTH-1:2]] || !rst_n;

  assign queue_groups_match_used = (queue_group_total == 11'(used_blocks)) || !rst_n;

  assign counts_match_used = ((count_ok == '1) && queue_groups_match_counts && queue_groups_match_used) || !rst_n;
  assign watched_queue_length = count_ok[watched_queue] || !rst_n;

  // the length of a queue, seen from its tail block and from an empty queue
  logic [BLOCKS-1:0] tail_ok;
  logic [QUEUES-1:0] empty_ok;

  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      logic [SLOT_WIDTH-1:0] queue;
      queue = owner[block][SLOT_WIDTH-1:0];
      tail_ok[block] = (owner[block] > 5'd15) || (tail[queue][BLOCK_WIDTH+1:2] != BLOCK_WIDTH'(block))
                       || (count[queue] == distance[block] + 7'd1);
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      empty_ok[queue] = !empty[queue] || (count[queue] == 7'd0);
    end
  end

  assign tails_counted = (tail_ok == '1) || !rst_n;
  assign empty_queues_counted = (empty_ok == '1) || !rst_n;
  assign watched_block_tail = tail_ok[watched_block] || !rst_n;
  assign watched_queue_empty = empty_ok[watched_queue] || !rst_n;
  assign watched_queue_bounded = (count[watched_queue] <= 7'd64) || !rst_n;

  always_comb begin
    counts_bounded = 1'b1;
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (count[queue] > 7'd64) begin
        counts_bounded = 1'b0;
      end
    end
    counts_bounded = counts_bounded || !rst_n;
  end

  always_comb begin
    ends_ok = '1;
    need_matches_tail = 1'b1;
    for (int queue = 0; queue < QUEUES; queue++) begin
      logic [BLOCK_WIDTH-1:0] first_block;
      logic [BLOCK_WIDTH-1:0] last_block;
      first_block = head[queue][BLOCK_WIDTH+1:2];
      last_block = tail[queue][BLOCK_WIDTH+1:2];
      if (!empty[queue]) begin
        if ((owner[first_block] != 5'(queue)) || (owner[last_block] != 5'(queue)) || (distance[first_block] != 7'd0)) begin
          ends_ok[queue] = 1'b0;
        end
        if ((first_block == last_block) && (head[queue][1:0] > tail[queue][1:0])) begin
          ends_ok[queue] = 1'b0;
        end
      end
      if (block_needed[queue] != (empty[queue] || (tail[queue][1:0] == 2'd3))) begin
        need_matches_tail = 1'b0;
      end
    end
    need_matches_tail = need_matches_tail || !rst_n;
  end

  assign queues_own_ends = (ends_ok == '1) || !rst_n;
  assign watched_queue_ends = ends_ok[watched_queue] || !rst_n;

  // all structure invariants one cycle back, for the checks that take them one property at a time
  always_ff @(posedge clk) begin
    structure_before <= groups_match_map && used_matches_groups && used_matches_map && owners_match_map
                        && queues_own_ends && blocks_chain && distances_apart && counts_match_used && counts_bounded;
  end

  // mask registers
  logic [1:0] mask_ones;
  logic [4:0] mask_total;

  always_comb begin
    mask_total = '0;
    for (int index = 0; index < PIECES; index++) begin
      mask_total = mask_total + 5'(mask[index]);
    end
    mask_ones = (mask_total > 5'd3) ? 2'd3 : mask_total[1:0];
  end

  assign pick_matches_mask = !rst_n || ((pick == (mask & ~(mask - PIECES'(1)))) && (mask_count == mask_ones));

  // reserve of the character being filed
  assign reserve_covers_character = !rst_n || !active || (balance <= 8'd63);
  assign used_bound = !rst_n || (used_blocks <= 7'd63);

  // While the balance is at its limit no block has returned since the character started, so a target that a drain
  // empties with pieces left can only be one whose pieces still fill two blocks.
  always_comb begin
    empty_target_deep = 1'b1;
    single_block_target_deep = 1'b1;
    for (int direction = 0; direction < DIRECTIONS; direction++) begin
      logic [SLOT_WIDTH-1:0] queue;
      queue = target[direction];
      if (active && (balance == 8'd63) && (remaining[direction] != '0)) begin
        if (empty[queue] && (remaining[direction] < 4'd5)) begin
          empty_target_deep = 1'b0;
        end
        if (!empty[queue] && !block_needed[queue] && (head[queue][BLOCK_WIDTH+1:2] == tail[queue][BLOCK_WIDTH+1:2])
            && (remaining[direction] + 4'(tail_slot[direction]) < 4'd4)) begin
          single_block_target_deep = 1'b0;
        end
      end
    end
    empty_target_deep = empty_target_deep || !rst_n;
    single_block_target_deep = single_block_target_deep || !rst_n;
  end

  assign return_leaves_reserve = !rst_n || !active || !return_valid || (balance != 8'd63) || (reserve >= 4'd2);

  // the claim: a block of the pass stays free, and block 63 is never taken
  // the full case claims that all 64 blocks stay free, and it must fail
`ifdef FULL_CASE
  assign free_list_kept = !rst_n || (free == '1);
`else
  assign free_list_kept = !rst_n || (free != '0);
`endif
  assign top_block_kept = !rst_n || free[BLOCKS-1];

endmodule

bind cps_fill_issue cps_free_block_check u_free_block_check (
  .clk(clk),
  .rst_n(rst_n),
  .stall_held(stall_held),
  .fresh(fresh),
  .reserve_wait(reserve_wait),
  .p_pieces(p_pieces),
  .mask(mask),
  .pick(pick),
  .mask_count(mask_count),
  .empty(empty),
  .block_needed(block_needed),
  .head(head),
  .tail(tail),
  .link(link),
  .free(free),
  .free_block(free_block),
  .free_any(free_any),
  .free_one(free_one),
  .used_blocks(used_blocks),
  .return_valid(return_valid),
  .return_block(return_block),
  .allocate(allocate),
  .written(written),
  .write_queue(write_queue),
  .write_position(write_position),
  .read_valid(read_valid),
  .read_queue(read_queue),
  .read_frees(read_frees),
  .read_single(read_single),
  .read_append(read_append),
  .env_targets_held(),
  .env_targets_apart(),
  .env_read_filled(),
  .free_list_kept(),
  .top_block_kept(),
  .used_bound(),
  .pick_matches_mask(),
  .need_matches_tail(),
  .summary_matches_map(),
  .groups_match_map(),
  .used_matches_groups(),
  .used_matches_map(),
  .owners_match_map(),
  .queues_own_ends(),
  .blocks_chain(),
  .distances_apart(),
  .counts_match_used(),
  .structure_before(),
  .watched_queue_ends(),
  .watched_block_order(),
  .watched_block_head(),
  .watched_block_link(),
  .watched_pair_apart(),
  .watched_queue_length(),
  .tails_counted(),
  .empty_queues_counted(),
  .watched_block_tail(),
  .watched_queue_empty(),
  .queue_groups_match_counts(),
  .queue_groups_match_used(),
  .watched_queue_group(),
  .watched_queue_bounded(),
  .counts_bounded(),
  .reserve_covers_character(),
  .empty_target_deep(),
  .single_block_target_deep(),
  .return_leaves_reserve()
);
