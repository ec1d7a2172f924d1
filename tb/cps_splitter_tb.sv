`timescale 1ns/1ps

module cps_splitter_tb;

  import cps_model::*;
  import cps_splitter_bench::*;

  splitter_bench b = new();

  // ports
  logic clk;
  logic rst_n;
  logic clk_ring;
  logic rst_ring_n;
  logic shot_valid;
  logic [71:0] shot_data;
  logic shot_ready;
  logic pass_a_valid;
  logic [63:0] pass_a_data;
  logic pass_b_valid;
  logic [63:0] pass_b_data;
  logic [1:0] pass_ready;
  logic [1:0] progress_valid;
  logic [1:0][3:0] progress_slot;
  logic ring_in;
  logic ring_load;
  logic ring_out;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  cps_splitter dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .shot_valid(shot_valid),
    .shot_data(shot_data),
    .shot_ready(shot_ready),
    .pass_a_valid(pass_a_valid),
    .pass_a_data(pass_a_data),
    .pass_a_ready(pass_ready[0]),
    .pass_a_progress_valid(progress_valid[0]),
    .pass_a_progress_subfield(progress_slot[0]),
    .pass_b_valid(pass_b_valid),
    .pass_b_data(pass_b_data),
    .pass_b_ready(pass_ready[1]),
    .pass_b_progress_valid(progress_valid[1]),
    .pass_b_progress_subfield(progress_slot[1]),
    .ring_in(ring_in),
    .ring_load(ring_load),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", b.clock_period))
      ;
    forever #(b.clock_period / 2.0) clk = ~clk;
  end

  initial begin
    clk_ring = 1'b0;
    if ($value$plusargs("ring_period_ns=%f", b.ring_period))
      ;
    #(3.1);
    forever #(b.ring_period / 2.0) clk_ring = ~clk_ring;
  end

  // main-domain driver 1 ns after each edge, sampler at the falling edge
  initial begin : main_loop
    shot_valid = 1'b0;
    shot_data = '0;
    pass_ready = 2'b11;
    progress_valid = 2'b00;
    progress_slot = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    forever begin
      @(posedge clk);
      b.edge_count++;
      #(1.0);
      b.drive_main(shot_ready === 1'b1);
      shot_valid = b.drive_shot_valid;
      shot_data = b.drive_shot_data;
      progress_valid = b.drive_progress_valid;
      progress_slot = b.drive_progress_slot;
      pass_ready = b.drive_ready;
      @(negedge clk);
      b.sample_main(rst_n, shot_ready, {pass_b_valid, pass_a_valid}, pass_a_data, pass_b_data);
    end
  end

  task automatic ring_wait(int id);
    while (!b.ring_finished[id])
      @(posedge clk);
    #(0.2);
  endtask

  task automatic ring_drain();
    while (b.ring_action_kind.size() != 0 || b.capture_ids.size() != 0 ||
           (b.ring_next_id > 0 && !b.ring_finished[b.ring_next_id - 1]))
      @(posedge clk);
    #(0.2);
  endtask

  // ring master
  // A frame takes 48 shifts, the load and five idle edges, and its answer is read while the next frame shifts in.
  initial begin : ring_loop
    ring_in = 1'b0;
    ring_load = 1'b0;
    forever begin
      @(posedge clk_ring);
      b.ring_edge++;
      #(1.0);
      b.drive_ring(rst_ring_n);
      ring_in = b.drive_ring_in;
      ring_load = b.drive_ring_load;
      @(negedge clk_ring);
      b.sample_ring(ring_out, rst_ring_n, rst_n);
    end
  end

  initial begin : watchdog
    longint limit_ns = 1500000;
    longint last_progress;
    longint last_edge;
    if ($value$plusargs("watchdog_ns=%d", limit_ns))
      ;
    last_progress = 0;
    last_edge = 0;
    forever begin
      #(1000.0);
      if ($time > limit_ns) begin
        $display("ERROR %s: watchdog, simulation passed %0d ns", b.test_name, limit_ns);
        $display("BENCH FAIL %s: watchdog", b.test_name);
        $finish;
      end
      if (b.last_activity_edge != last_progress) begin
        last_progress = b.last_activity_edge;
        last_edge = b.edge_count;
      end else if (b.edge_count - last_edge > WATCHDOG_IDLE_CYCLES &&
                   (b.model.owed(0) != 0 || b.model.owed(1) != 0)) begin
        $display("ERROR %s: watchdog, no word for %0d cycles while %0d words are owed on A and %0d on B", b.test_name,
                 WATCHDOG_IDLE_CYCLES, b.model.owed(0), b.model.owed(1));
        $display("BENCH FAIL %s: watchdog", b.test_name);
        $finish;
      end
    end
  end

  // sequencing
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
    #(0.2);
  endtask

  task automatic case_begin(string name);
    $display("CASE %s: %s", b.test_name, name);
  endtask

  task automatic wait_quiet();
    while (!b.traffic_quiet())
      wait_edges(1);
  endtask

  task automatic wait_accepted(int tag);
    while (!b.accept_edge.exists(tag))
      wait_edges(1);
  endtask

  task automatic wait_offers_done();
    while (b.shot_queue.size() != 0 || b.offer_active)
      wait_edges(1);
  endtask

  task automatic strobe_pending_all();
    wait_offers_done();
    for (int pass = 0; pass < 2; pass++)
      for (int slot = 0; slot < 16; slot++)
        if (b.pending_key[pass][slot] >= 0 || b.model.queue_word[pass][slot].size() != 0)
          b.post_strobe(pass, slot);
  endtask

  task automatic settle();
    strobe_pending_all();
    wait_quiet();
  endtask

  task automatic set_enable(bit on);
    int id = b.ring_write(ADDRESS_CONTROL, on);
    ring_wait(id);
  endtask

  task automatic load_outlines(int codes[$]);
    foreach (codes[i]) begin
      void'(b.ring_post(WRITE, outline_address(codes[i], 0), outline_header(codes[i]), -1, FREE, 0, 1));
      for (int r = 0; r < outline_count(codes[i]); r++)
        void'(b.ring_post(WRITE, outline_address(codes[i], r + 1), outline_rectangle(codes[i], r), -1, FREE, 0, 1));
    end
    ring_drain();
  endtask

  task automatic configure(int sf_log2, int weights, int factor);
    int id;
    if (sf_log2 != b.model.sf_log2)
      void'(b.ring_write(ADDRESS_GEOMETRY, sf_log2));
    if (weights != {b.model.weight[1][7:0], b.model.weight[0][7:0]})
      void'(b.ring_write(ADDRESS_WEIGHT, weights));
    if (factor != b.model.fill_factor)
      void'(b.ring_write(ADDRESS_FILL_FACTOR, factor));
    ring_drain();
    void'(b.ring_read(ADDRESS_GEOMETRY));
    void'(b.ring_read(ADDRESS_WEIGHT));
    id = b.ring_read(ADDRESS_FILL_FACTOR);
    ring_wait(id);
  endtask

  // resets, asserted asynchronously
  task automatic main_reset_assert();
    rst_n = 1'b0;
    b.main_reset_state(!rst_ring_n);
  endtask

  task automatic main_reset_release();
    rst_n = 1'b1;
    b.main_release_state();
  endtask

  task automatic ring_reset_assert();
    rst_ring_n = 1'b0;
    b.ring_reset_state(rst_n);
  endtask

  task automatic ring_reset_release();
    rst_ring_n = 1'b1;
  endtask

  task automatic wait_until(real at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  task automatic initial_reset(int pattern);
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    #(1.0);
    case (pattern)
      1: begin
        case_begin("main reset alone from a random start, four ring periods, then ring reset alone");
        main_reset_assert();
        #(0.5);
        b.checks_armed = 1;
        #(4.0 * b.ring_period - 0.5);
        main_reset_release();
        #(100.0);
        ring_reset_assert();
        #(4.0 * b.ring_period);
        ring_reset_release();
      end
      2: begin
        case_begin("ring reset alone from a random start, four ring periods, then main reset alone");
        ring_reset_assert();
        #(4.0 * b.ring_period);
        ring_reset_release();
        #(100.0);
        main_reset_assert();
        #(0.5);
        b.checks_armed = 1;
        #(4.0 * b.ring_period - 0.5);
        main_reset_release();
      end
      default: begin
        case_begin("both resets together from a random start, four ring periods");
        main_reset_assert();
        ring_reset_assert();
        #(0.5);
        b.checks_armed = 1;
        #(4.0 * b.ring_period - 0.5);
        main_reset_release();
        ring_reset_release();
      end
    endcase
    #(5.0 * b.ring_period);
    wait_edges(1);
  endtask

  task automatic start_run(int pattern, int codes[$]);
    initial_reset(pattern);
    if (pattern == 1) begin
      int id = b.status_read(1);
      ring_wait(id);
      id = b.ring_write(ADDRESS_STATUS, 32'h10);
      ring_wait(id);
    end
    load_outlines(codes);
    set_enable(1);
  endtask

  task automatic finish_run();
    int id;
    case_begin("end of run: every slot strobed, every owed word seen, nothing more");
    b.ready_mode[0] = 0;
    b.ready_mode[1] = 0;
    if (b.enable_state != 1)
      set_enable(1);
    settle();
    wait_edges(200);
    for (int pass = 0; pass < 2; pass++) begin
      if (b.model.owed(pass) != 0)
        b.fail($sformatf("pass %s still owes %0d words at the end", b.pass_name(pass), b.model.owed(pass)));
      if (b.model.pending(pass) != 0)
        b.fail($sformatf("pass %s still holds %0d unstrobed fill shots at the end", b.pass_name(pass),
                         b.model.pending(pass)));
    end
    id = b.status_read(1);
    ring_wait(id);
    ring_drain();
    $display("FIGURE cycles %0d", b.edge_count);
    if (b.trace)
      $display("TRACE %0d end", b.edge_count - b.main_release_edge);
    $display("NOTE %s: checked %0d characters and %0d fill shots on A, %0d and %0d on B, %0d strobes, %0d %s, %0d %s",
             b.test_name, b.characters_seen[0], b.fills_seen[0], b.characters_seen[1], b.fills_seen[1],
             b.strobes_applied[0] + b.strobes_applied[1], b.accepted_shots, "shots", b.ring_next_id,
             "ring answers");
    if (b.latency_count != 0)
      $display("NOTE %s: %0d characters met the latency conditions, longest non-crossing latency %0d", b.test_name,
               b.latency_count, b.latency_max);
    if (b.errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", b.test_name, b.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // back-to-back shots whose intake holds the specification fixes
  task automatic burst(string name, bit [71:0] shots[$], int expected_holds);
    int tags[$];
    int holds;
    wait_quiet();
    foreach (shots[i])
      tags.push_back(b.post_shot(shots[i]));
    wait_accepted(tags[tags.size() - 1]);
    holds = int'(b.accept_edge[tags[tags.size() - 1]] - b.accept_edge[tags[0]]) - (tags.size() - 1);
    if (holds != expected_holds)
      b.fail($sformatf("%s: %0d shots taken with %0d held cycles, expected %0d (first at edge %0d)", name, tags.size(),
                     holds, expected_holds, b.accept_edge[tags[0]]));
  endtask

  // peak window of back-to-back non-crossing shots, both passes ready
  task automatic peak_window(int count);
    int index = b.fresh_region();
    int tags[$];
    int cycles;
    int permille;
    int codes[$] = '{8'h00, 8'h11, 8'h12, 8'h13, 8'h14};
    case_begin($sformatf("peak rate: %0d back-to-back non-crossing shots, both passes ready", count));
    wait_quiet();
    b.ready_mode[0] = 0;
    b.ready_mode[1] = 0;
    for (int i = 0; i < count; i++) begin
      bit [71:0] shot;
      do
        shot = b.shot_in(0, codes[b.random_range(0, codes.size() - 1)], index, b.row_of(index), b.random_range(0, 440),
                       b.random_range(0, 440), b.random_range(0, 16383), 3);
      while (b.model.busier_fills(shot) != 0);
      tags.push_back(b.post_shot(shot));
    end
    wait_accepted(tags[count - 1]);
    cycles = int'(b.accept_edge[tags[count - 1]] - b.accept_edge[tags[0]]) + 1;
    permille = count * 1000 / cycles;
    $display("FIGURE peak_rate_permille %0d", permille);
    if (permille < 1000)
      b.fail($sformatf("peak rate: %0d shots took %0d cycles, one shot per cycle expected", count, cycles));
    settle();
  endtask

  // tests

  task automatic run_workload();
    int codes[$] = '{8'h00, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h17, 8'hff};
    int first_tag;
    int last_tag;
    int cycles;
    start_run(0, codes);
    peak_window(256);

    case_begin("sustained mixed workload: crossings in every direction, drains, light back-pressure");
    b.ready_mode[0] = 1;
    b.ready_mode[1] = 1;
    b.ready_permille[0] = 970;
    b.ready_permille[1] = 950;
    b.mixed_stream(4, 10, 24, 300, codes, first_tag, last_tag);
    wait_accepted(last_tag);
    cycles = int'(b.accept_edge[last_tag] - b.accept_edge[first_tag]) + 1;
    $display("FIGURE sustained_rate_permille %0d", (last_tag - first_tag + 1) * 1000 / cycles);
    settle();
    $display("FIGURE latency_cycles %0d", b.latency_max);
    if (b.latency_max > 8 || b.latency_max == 0)
      b.fail($sformatf("longest non-crossing latency %0d, limit 8", b.latency_max));
    finish_run();
  endtask

  task automatic directions_case(int pass, int direction, int enables, int code);
    int index = b.fresh_region();
    bit [71:0] shots[$];
    int local_x = direction == 1 || direction == 3 ? b.size() - 12 : 100;
    int local_y = direction == 2 || direction == 3 ? b.size() - 12 : 100;
    bit [71:0] shot = b.shot_in(pass, code, index, b.row_of(index), local_x, local_y, 2000 + 37 * direction, enables);
    shots.push_back(b.shot_in(0, 8'h11, index, b.row_of(index), 300, 300, 500, 3));
    shots.push_back(shot);
    b.pad(shots, index, b.row_of(index), 4);
    burst($sformatf("pass %s direction %0d code %02h", b.pass_name(pass), direction, code), shots, b.holds_of(shots));
    settle();
  endtask

  task automatic run_crossing();
    int codes[$] = '{8'h11, 8'h12, 8'h13, 8'h14, 8'h17};
    start_run(0, codes);

    case_begin("non-crossing and crossing characters east, north and north-east in each pass");
    for (int pass = 0; pass < 2; pass++)
      for (int direction = 0; direction < 4; direction++)
        for (int enables = 1; enables <= 3; enables++)
          if (enables == 3 || enables == 1 << pass) begin
            directions_case(pass, direction, enables, 8'h13);
            directions_case(pass, direction, enables, 8'h14);
          end

    case_begin("crossing penalty: one to twelve fill shots in the busier pass, alone and back to back");
    begin
      bit seen[13];
      for (int step = 0; step < 25; step++) begin
        int index = b.fresh_region();
        bit [71:0] shots[$];
        bit [71:0] shot = b.shot_in(0, 8'h14, index, b.row_of(index), b.size() - 19 - 2 * (step % 5),
                                    b.size() - 19 - 2 * (step / 5), 4000,
                                  step % 2 == 0 ? 3 : 1);
        seen[b.model.busier_fills(shot)] = 1;
        shots.push_back(shot);
        b.pad(shots, index, b.row_of(index), 4);
        burst($sformatf("penalty step %0d, %0d fill shots", step, b.model.busier_fills(shot)), shots,
              b.holds_of(shots));
        settle();
      end
      for (int n = 0; n <= 12; n++)
        if (!seen[n])
          $display("NOTE %s: no penalty step with %0d fill shots", b.test_name, n);
    end
    for (int chain = 2; chain <= 4; chain++) begin
      int index = b.fresh_region();
      bit [71:0] shots[$];
      for (int i = 0; i < chain; i++)
        shots.push_back(b.shot_in(0, 8'h14, index, b.row_of(index), b.size() - 3 - 5 * i,
                                  i % 2 == 0 ? 200 : b.size() - 4, 3000 + i, 3));
      b.pad(shots, index, b.row_of(index), 4);
      burst($sformatf("chain of %0d crossing characters", chain), shots, b.holds_of(shots));
      settle();
    end
    begin
      int index = b.fresh_region();
      bit [71:0] shots[$];
      shots.push_back(b.shot_in(1, 8'h14, index, b.row_of(index), b.size() - 10, b.size() - 10, 3000, 1));
      b.pad(shots, index, b.row_of(index), 4);
      burst("crossing only in the disabled pass holds nothing", shots, 0);
      settle();
    end

    case_begin("R5: three fill shots in one pass");
    for (int pass = 0; pass < 2; pass++) begin
      int index = b.fresh_region();
      bit [71:0] shots[$];
      bit [71:0] shot = b.shot_in(pass, 8'h13, index, b.row_of(index), b.size() - 10, 200, 5000, 3);
      if (b.fills_of(shot, pass) != 3)
        b.fail("R5 stimulus does not give three fill shots");
      shots.push_back(shot);
      b.pad(shots, index, b.row_of(index), 4);
      burst($sformatf("R5 pass %s", b.pass_name(pass)), shots, 2);
      settle();
    end

    case_begin("R1: crossing character of two or more fill shots, then back-to-back shots of different codes");
    for (int variant = 0; variant < 6; variant++) begin
      int index = b.fresh_region();
      bit [71:0] shots[$];
      int pass = variant % 2;
      int code = variant < 2 ? 8'h12 : variant < 4 ? 8'h13 : 8'h17;
      int followers[$] = code == 8'h17 ? '{8'h11, 8'h12, 8'h14, 8'h13, 8'h17, 8'h11}
                                       : '{8'h11, 8'h12, 8'h14, 8'h13, 8'h11};
      bit [71:0] lead;
      if (code == 8'h12)
        lead = b.shot_in(pass, code, index, b.row_of(index), b.size() - 5, 300, 1234, 3);
      else
        lead = b.shot_in(pass, code, index, b.row_of(index), b.size() - 10, 300, 1234, 3);
      if (b.fills_of(lead, pass) < 2)
        b.fail($sformatf("R1 stimulus gives %0d fill shots", b.fills_of(lead, pass)));
      shots.push_back(lead);
      // each follower touches the boundaries with its own outline and crosses with its successor's
      foreach (followers[i])
        shots.push_back(b.shot_in(pass, followers[i], index, b.row_of(index),
                                  b.size() - outline_header(followers[i])[15:8],
                                b.size() - outline_header(followers[i])[23:16], 100 * (i + 1), 3));
      b.pad(shots, index, b.row_of(index), 4);
      if (code != 8'h17)
        burst($sformatf("R1 variant %0d", variant), shots, b.holds_of(shots));
      else
        foreach (shots[i])
          void'(b.post_shot(shots[i]));
      settle();
    end
    finish_run();
  endtask

  task automatic run_outlines();
    int codes[$] = '{8'h00, 8'h11, 8'h17, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27, 8'h30, 8'h50, 8'h51,
                     8'h52, 8'h53, 8'h54, 8'h55, 8'h56, 8'h57, 8'h58, 8'h60, 8'h61, 8'h62, 8'h63, 8'h64, 8'h65, 8'h66,
                     8'h67, 8'h68, 8'h69, 8'hff};
    int lanes = 7;
    int named_lanes = 0;
    int extra[8];
    start_run(0, codes);

    case_begin("R4: outlines of one to seven rectangles, the crossing rectangle last, east");
    for (int count = 1; count <= 7; count++) begin
      int index = b.fresh_region();
      bit [71:0] shots[$];
      int tags[$];
      int position = b.size() - 30 * count - 5;
      bit [71:0] shot = b.shot_in(0, 8'h20 + count, index, b.row_of(index), position, 100, 3000 + count, 3);
      int holds;
      if (b.fills_of(shot, 0) != 1)
        b.fail($sformatf("R4 stimulus with %0d rectangles gives %0d fill shots", count, b.fills_of(shot, 0)));
      shots.push_back(shot);
      b.pad(shots, index, b.row_of(index), 4);
      wait_quiet();
      foreach (shots[i])
        tags.push_back(b.post_shot(shots[i]));
      wait_accepted(tags[tags.size() - 1]);
      holds = int'(b.accept_edge[tags[tags.size() - 1]] - b.accept_edge[tags[0]]) - (tags.size() - 1);
      extra[count] = holds;
      settle();
    end
    for (int count = 1; count <= 7; count++)
      if (extra[count] != 0) begin
        lanes = count - 1;
        break;
      end
    $display("NOTE %s: second clip cycle from %0d rectangles, so %0d clip lanes", b.test_name, lanes + 1, lanes);
    if ($value$plusargs("clip_lanes=%d", named_lanes) && named_lanes != lanes)
      b.fail($sformatf("%0d clip lanes should give a second clip cycle from %0d rectangles, seen from %0d",
                     named_lanes, named_lanes + 1, lanes + 1));
    if (lanes < 4)
      b.fail($sformatf("a second clip cycle for %0d rectangles, below the four lanes accepted", lanes + 1));
    for (int count = 1; count <= 7; count++)
      if (extra[count] != (count > lanes ? 1 : 0))
        b.fail($sformatf("outline of %0d rectangles held the intake %0d cycles, expected %0d with %0d lanes", count,
                       extra[count], count > lanes ? 1 : 0, lanes));

    case_begin("R4: the crossing rectangle last, north and north-east, both passes");
    for (int direction = 1; direction <= 2; direction++)
      for (int pass = 0; pass < 2; pass++)
        for (int count = 1; count <= 7; count++) begin
          int index = b.fresh_region();
          bit [71:0] shots[$];
          int position = b.size() - 30 * count - 5;
          bit [71:0] shot = b.shot_in(pass, 8'h20 + count, index, b.row_of(index), direction == 1 ? 100 : position,
                                      position,
                                    3100 + count, 3);
          int fills = b.model.busier_fills(shot);
          shots.push_back(shot);
          b.pad(shots, index, b.row_of(index), 4);
          burst($sformatf("R4 direction %0d pass %s count %0d", direction, b.pass_name(pass), count), shots,
                (fills > 1 ? fills - 1 : 0) + (count > lanes ? 1 : 0));
          settle();
        end

    case_begin("seven rectangles crossing at the corner: 21 fill shots in one pass");
    for (int pass = 0; pass < 2; pass++) begin
      int index = b.fresh_region();
      bit [71:0] shots[$];
      bit [71:0] shot = b.shot_in(pass, 8'h17, index, b.row_of(index), b.size() - 15, b.size() - 15, 9000, 3);
      if (b.fills_of(shot, pass) != 21)
        b.fail("corner stimulus does not give 21 fill shots");
      shots.push_back(shot);
      b.pad(shots, index, b.row_of(index), 4);
      burst($sformatf("21 fill shots pass %s", b.pass_name(pass)), shots, 20 + (7 > lanes ? 1 : 0));
      settle();
    end

    case_begin("outlines back to back, each crossing, the second clip cycle meeting fill shots");
    for (int pass = 0; pass < 2; pass++) begin
      int index = b.fresh_region();
      for (int count = 7; count >= 1; count--) begin
        int position = b.size() - 30 * count - 5;
        void'(b.post_shot(b.shot_in(pass, 8'h20 + count, index, b.row_of(index), position,
                                    count % 2 == 0 ? position : 50 + count, 700 + count, 3)));
      end
      void'(b.post_shot(b.shot_in(pass, 8'h17, index, b.row_of(index), b.size() - 15, b.size() - 15, 800, 3)));
      void'(b.post_shot(b.shot_in(pass, 8'h27, index, b.row_of(index), b.size() - 215, 100, 801, 3)));
      settle();
    end

    case_begin("rectangles of single-bit width and height in every lane, east, north and north-east, both passes");
    for (int pass = 0; pass < 2; pass++)
      for (int code = 8'h50; code <= 8'h57; code++) begin
        int index = b.fresh_region();
        int row = b.row_of(index);
        void'(b.post_shot(b.shot_in(pass, code, index, row, b.size() - 1, 100, 5000 + code, 3)));
        void'(b.post_shot(b.shot_in(pass, code, index, row, 300, b.size() - 1, 5100 + code, 3)));
        void'(b.post_shot(b.shot_in(pass, code, index, row, b.size() - 1, b.size() - 1, 5200 + code, 3)));
        settle();
      end

    case_begin("large offsets in every lane, at 200 to 600 units from the boundaries, both passes");
    for (int pass = 0; pass < 2; pass++) begin
      int distances[$] = '{200, 250, 255, 256, 257, 300, 383, 384, 450, 510, 511, 512, 600};
      foreach (distances[i]) begin
        int index = b.fresh_region();
        int row = b.row_of(index);
        int other = distances[(i + 5) % distances.size()];
        void'(b.post_shot(b.shot_in(pass, 8'h58, index, row, b.size() - distances[i], b.size() - other, 5300 + i, 3)));
        void'(b.post_shot(b.shot_in(pass, 8'h58, index, row, b.size() - other, 20, 5400 + i, 3)));
        settle();
      end
    end

    case_begin("empty outline, rectangles of zero size, rectangles past the boundary, boundary touches");
    for (int pass = 0; pass < 2; pass++) begin
      int index = b.fresh_region();
      void'(b.post_shot(b.shot_in(pass, 8'h00, index, b.row_of(index), b.size() - 1, b.size() - 1, 100, 3)));
      void'(b.post_shot(b.shot_in(pass, 8'hff, index, b.row_of(index), b.size() - 1, b.size() - 1, 16383, 3)));
      void'(b.post_shot(b.shot_in(pass, 8'h30, index, b.row_of(index), b.size() - 100, b.size() - 120, 200, 3)));
      void'(b.post_shot(b.shot_in(pass, 8'h30, index, b.row_of(index), b.size() - 99, b.size() - 119, 201, 3)));
      void'(b.post_shot(b.shot_in(pass, 8'h30, index, b.row_of(index), b.size() - 101, b.size() - 121, 202, 3)));
      void'(b.post_shot(b.shot_in(pass, 8'hff, index, b.row_of(index), b.size() - 511, b.size() - 511, 203, 3)));
      void'(b.post_shot(b.shot_in(pass, 8'hff, index, b.row_of(index), b.size() - 510, 0, 204, 3)));
      void'(b.post_shot(b.shot_in(pass, 8'hff, index, b.row_of(index), 0, b.size() - 256, 205, 3)));
      void'(b.post_shot(b.shot_in(pass, 8'hff, index, b.row_of(index), b.size() - 255, b.size() - 255, 206, 3)));
      settle();
    end

    case_begin("rectangles of zero width or zero height in every lane, reaching past both boundaries, both passes");
    for (int pass = 0; pass < 2; pass++)
      for (int code = 8'h68; code <= 8'h69; code++) begin
        int index = b.fresh_region();
        int row = b.row_of(index);
        bit [71:0] shot = b.shot_in(pass, code, index, row, b.size() - 100, b.size() - 100, 5500, 3);
        if (b.fills_of(shot, 0) != 0 || b.fills_of(shot, 1) != 0)
          b.fail("zero-size stimulus gives fill shots");
        void'(b.post_shot(shot));
        void'(b.post_shot(b.shot_in(pass, code, index, row, b.size() - 100, 300, 5501, 3)));
        void'(b.post_shot(b.shot_in(pass, code, index, row, 300, b.size() - 100, 5502, 3)));
        settle();
      end

    case_begin("offsets and sizes at the bit boundaries of the clip sums in every lane, gaps across the range");
    begin
      int gaps[$] = '{1, 2, 3, 63, 64, 65, 100, 127, 128, 129, 131, 200, 255, 256, 257, 300, 383, 384, 385, 450, 510,
                      511, 600};
      for (int pass = 0; pass < 2; pass++)
        for (int code = 8'h60; code <= 8'h67; code++)
          for (int first = 0; first < gaps.size(); first += 4) begin
            int index = b.fresh_region();
            int row = b.row_of(index);
            for (int k = first; k < first + 4 && k < gaps.size(); k++)
              void'(b.post_shot(b.shot_in(pass, code, index, row, b.size() - gaps[k],
                                          b.size() - gaps[(7 * k + 3 + code) % gaps.size()], 6000 + k, 3)));
            settle();
          end
    end
    finish_run();
  endtask

  task automatic dose_shots(int index, int pass);
    int doses[$] = '{0, 1, 2, 63, 64, 65, 127, 128, 129, 255, 256, 1000, 8191, 8192, 12000, 16382, 16383};
    foreach (doses[i]) begin
      void'(b.post_shot(b.shot_in(pass, 8'h14, index, b.row_of(index), b.size() - 10, b.size() - 10, doses[i], 3)));
      void'(b.post_shot(b.shot_in(pass, 8'h11, index, b.row_of(index), 40 + 20 * i, 100, doses[i], 3)));
    end
    for (int i = 0; i < 8; i++)
      void'(b.post_shot(b.shot_in(pass, 8'h13, index, b.row_of(index), b.size() - 10, 300 + 40 * i,
                                  b.random_range(0, 16383), 3)));
  endtask

  task automatic run_dose();
    int codes[$] = '{8'h11, 8'h13, 8'h14};
    int settings[$] = '{10, 32'h8080, 8'h80, 10, 32'hff00, 8'hff, 11, 32'h00ff, 8'h01, 12, 32'h4001, 8'h00,
                        10, 32'h7f81, 8'hfe, 11, 32'hffff, 8'hff, 12, 32'h0101, 8'h80, 10, 32'h8040, 8'h3f};
    start_run(0, codes);
    case_begin("R6: dose, weight and fill factor extremes with rounding and saturation, and each subfield size");
    for (int i = 0; i < settings.size(); i += 3) begin
      $display("CASE %s: geometry %0d weight %04h fill factor %02h", b.test_name, settings[i], settings[i + 1],
               settings[i + 2]);
      set_enable(0);
      wait_quiet();
      configure(settings[i], settings[i + 1], settings[i + 2]);
      set_enable(1);
      for (int pass = 0; pass < 2; pass++) begin
        dose_shots(b.fresh_region(), pass);
        settle();
      end
    end
    finish_run();
  endtask

  task automatic run_backpressure();
    int codes[$] = '{8'h11, 8'h12, 8'h13, 8'h14, 8'h17};
    int first_tag;
    int last_tag;
    start_run(0, codes);

    case_begin("back-pressure on pass A alone");
    b.ready_mode[0] = 1;
    b.ready_permille[0] = 450;
    b.mixed_stream(4, 2, 16, 400, codes, first_tag, last_tag);
    settle();
    b.ready_mode[0] = 0;

    case_begin("back-pressure on pass B alone");
    b.ready_mode[1] = 1;
    b.ready_permille[1] = 350;
    b.mixed_stream(8, 2, 16, 400, codes, first_tag, last_tag);
    settle();
    b.ready_mode[1] = 0;

    case_begin("back-pressure on both passes");
    b.ready_mode[0] = 1;
    b.ready_mode[1] = 1;
    b.ready_permille[0] = 600;
    b.ready_permille[1] = 500;
    b.mixed_stream(12, 2, 16, 400, codes, first_tag, last_tag);
    settle();

    case_begin("long stalls: pass A held low for 300 cycles, then pass B, then both");
    for (int which = 0; which < 3; which++) begin
      b.ready_mode[0] = 2;
      b.ready_mode[1] = 2;
      b.ready_forced[0] = 1;
      b.ready_forced[1] = 1;
      b.mixed_stream(16 + 4 * which, 2, 12, 400, codes, first_tag, last_tag);
      wait_edges(60);
      if (which != 1)
        b.ready_forced[0] = 0;
      if (which != 0)
        b.ready_forced[1] = 0;
      wait_edges(300);
      b.ready_forced[0] = 1;
      b.ready_forced[1] = 1;
      settle();
    end
    b.ready_mode[0] = 0;
    b.ready_mode[1] = 0;

    case_begin("a pass held not ready while a drain and back-to-back characters fill its output buffer together");
    for (int pass = 0; pass < 2; pass++)
      for (int entries = 1; entries <= 7; entries += 6)
        for (int offset = -3; offset <= 14; offset++) begin
          int index = b.fresh_region();
          int row = b.row_of(index);
          bit [71:0] east = b.shot_in(pass, entries == 7 ? 8'h17 : 8'h11, index, row,
                                      b.size() - (entries == 7 ? 15 : 8), 300, 7100 + offset, 1 << pass);
          longint start;
          if (b.fills_of(east, pass) != entries)
            b.fail("back-pressure stimulus does not give the planned fill shots");
          void'(b.post_shot(east));
          wait_quiet();
          b.ready_mode[pass] = 2;
          b.ready_forced[pass] = 0;
          start = b.edge_count + 6;
          b.post_strobe(pass, b.first_fill_slot(east, pass, 0), -1, 1, start + offset);
          for (int i = 0; i < 12; i++)
            void'(b.post_shot(b.shot_in(pass, 8'h11, index, row, 100 + 20 * i, 500, 7200 + i, 1 << pass), 0,
                              i == 0 ? start : 0));
          wait_edges(80);
          b.ready_forced[pass] = 1;
          b.ready_mode[pass] = 0;
          settle();
        end

    finish_run();
  endtask

  task automatic run_drain_priority();
    int codes[$] = '{8'h11, 8'h14};
    start_run(0, codes);

    case_begin("S4 (second review case 4): a queue of 20 fill shots drained while characters flow every cycle");
    for (int pass = 0; pass < 2; pass++) begin
      int index = b.fresh_region();
      int slot;
      int tags[$];
      longint fills_done = -1;
      int fills_start = b.fills_seen[pass];
      bit [71:0] crossing = b.shot_in(pass, 8'h14, index, b.row_of(index), b.size() - 10, 300, 7000, 1 << pass);
      slot = b.first_fill_slot(crossing, pass, 0);
      for (int i = 0; i < 5; i++)
        void'(b.post_shot(crossing));
      wait_quiet();
      if (b.model.queue_word[pass][slot].size() != 20)
        b.fail("case 4 stimulus does not hold 20 fill shots");
      for (int i = 0; i < 64; i++)
        tags.push_back(b.post_shot(b.shot_in(pass, 8'h11, index, b.row_of(index), 50 + 5 * i, 200, 300 + i, 3)));
      b.post_strobe(pass, slot, tags[1], 1);
      while (!b.accept_edge.exists(tags[63]) || b.fills_seen[pass] < fills_start + 20) begin
        wait_edges(1);
        if (fills_done < 0 && b.fills_seen[pass] >= fills_start + 20)
          fills_done = b.edge_count;
      end
      if (fills_done < 0)
        fills_done = b.edge_count;
      wait_quiet();
      if (b.accept_edge[tags[63]] - b.accept_edge[tags[0]] > 63 + 20 + 16)
        b.fail($sformatf("case 4: 64 characters took %0d cycles beside a drain of 20",
                         b.accept_edge[tags[63]] - b.accept_edge[tags[0]] + 1));
      if (!b.output_edge.exists(tags[63]) || fills_done > b.output_edge[tags[63]])
        b.fail("case 4: the drain waited for the characters to stop");
      settle();
    end
    finish_run();
  endtask

  // Subfields of one list case are offsets from a base in the frame of the pass. The corner character at 0,0 files
  // east, north and north-east. The strobed slot is 3,2, with an older subfield at 3,6 filed from 3,5, and the shot
  // that files into 3,2 after the strobe has its home at 2,2. The spare slots take the strobes between.
  localparam int SPARE_SLOTS = 9;
  localparam int SPARE_X[SPARE_SLOTS] = '{2, 3, 2, 0, 1, 0, 1, 2, 3};
  localparam int SPARE_Y[SPARE_SLOTS] = '{0, 0, 1, 2, 2, 3, 3, 3, 3};

  task automatic list_base(int rotation, output int base_x, output int base_y);
    int index = b.fresh_region();
    base_x = index + ((rotation % 4) - index % 4 + 4) % 4;
    base_y = 4 + rotation / 4;
  endtask

  // The strobe at a given depth of the list counts two shots, a character with 21 fill shots and one behind it held at
  // intake. Every strobe ahead of it counts the same two, so none ends first. The shot after them files into the
  // strobed slot at the edge after the last counted shot leaves, one edge after the strobe records its end.
  task automatic list_depth_counted(int pass, int depth, int rotation);
    int base_x;
    int base_y;
    int enables = 1 << pass;
    int slot;
    int corner_tag;
    int plain_tag;
    int next_tag;
    bit [71:0] older;
    bit [71:0] corner;
    bit [71:0] plain;
    bit [71:0] next;
    list_base(rotation, base_x, base_y);
    slot = slot_of(base_x + 3, base_y + 2);
    older = b.shot_in(pass, 8'h11, base_x + 3, base_y + 5, 100, b.size() - 6, 4700 + rotation, enables);
    corner = b.shot_in(pass, 8'h17, base_x, base_y, b.size() - 15, b.size() - 15, 4800 + depth, enables);
    plain = b.shot_in(pass, 8'h11, base_x + 2, base_y + 2, 100, 100, 4900, enables);
    next = b.shot_in(pass, 8'h11, base_x + 2, base_y + 2, b.size() - 8, 100, 5000, enables);
    if (b.first_fill_slot(older, pass, 1) != slot || b.fills_of(corner, pass) != 21 || b.fills_of(plain, pass) != 0 ||
        b.fills_of(next, pass) != 1 || b.first_fill_slot(next, pass, 0) != slot)
      b.fail("list depth stimulus does not give the planned fill shots");
    wait_quiet();
    void'(b.post_shot(older));
    wait_quiet();

    // the plain shot is taken at the last edge before the corner character holds the intake
    corner_tag = b.post_shot(corner);
    plain_tag = b.post_shot(plain, 2);
    next_tag = b.post_shot(next);
    for (int i = 0; i < depth; i++)
      b.post_strobe(pass, slot_of(base_x + SPARE_X[i], base_y + SPARE_Y[i]), plain_tag, i + 1, 0, 1);
    b.post_strobe(pass, slot, plain_tag, depth + 1, 0, 1);

    // a drain with fill shots between the two strobes of the slot
    for (int direction = 0; direction < 3; direction++)
      b.post_strobe(pass, b.first_fill_slot(corner, pass, direction), next_tag, 1);
    b.post_strobe(pass, slot, next_tag, 2);
    settle();
    if (b.accept_edge[plain_tag] - b.accept_edge[corner_tag] != 3 ||
        b.accept_edge[next_tag] - b.accept_edge[corner_tag] != 24)
      b.fail($sformatf("list depth %0d: shots taken %0d and %0d edges after the corner character, expected 3 and 24",
                       depth, b.accept_edge[plain_tag] - b.accept_edge[corner_tag],
                       b.accept_edge[next_tag] - b.accept_edge[corner_tag]));
  endtask

  // The strobe at a given depth counts no shot and records its end at once, while the head drain still reads 28 fill
  // shots. The shot taken after the strobe files into its slot before that drain ends.
  task automatic list_depth_uncounted(int pass, int depth, int rotation);
    int base_x;
    int base_y;
    int enables = 1 << pass;
    int slot;
    int head_slot;
    int next_tag;
    longint start;
    bit [71:0] older;
    bit [71:0] east;
    bit [71:0] north;
    bit [71:0] next;
    list_base(rotation, base_x, base_y);
    slot = slot_of(base_x + 3, base_y + 2);
    older = b.shot_in(pass, 8'h11, base_x + 3, base_y + 5, 100, b.size() - 6, 5100 + rotation, enables);
    east = b.shot_in(pass, 8'h17, base_x, base_y, b.size() - 15, 300, 5200 + depth, enables);
    north = b.shot_in(pass, 8'h11, base_x, base_y, 100, b.size() - 6, 5300, enables);
    next = b.shot_in(pass, 8'h11, base_x + 2, base_y + 2, b.size() - 8, 100, 5400, enables);
    head_slot = b.first_fill_slot(east, pass, 0);
    if (b.first_fill_slot(older, pass, 1) != slot || b.fills_of(east, pass) != 7 || b.fills_of(north, pass) != 1 ||
        b.fills_of(next, pass) != 1 || b.first_fill_slot(next, pass, 0) != slot)
      b.fail("list depth stimulus does not give the planned fill shots");
    wait_quiet();
    for (int i = 0; i < 4; i++)
      void'(b.post_shot(east));
    void'(b.post_shot(north));
    void'(b.post_shot(older));
    wait_quiet();

    start = b.edge_count + 3;
    b.post_strobe(pass, head_slot, -1, 1, start, 1);
    for (int i = 0; i < depth - 1; i++)
      b.post_strobe(pass, slot_of(base_x + SPARE_X[i], base_y + SPARE_Y[i]), -1, 1, start, 1);
    b.post_strobe(pass, slot, -1, 1, start, 1);
    next_tag = b.post_shot(next, 0, start + depth + 1);
    b.post_strobe(pass, b.first_fill_slot(north, pass, 1), next_tag, 1);
    b.post_strobe(pass, slot, next_tag, 2);
    settle();
  endtask

  // Two strobes of one slot with others between. The first counts only the corner character and finds the queue
  // empty when that character leaves, so it ends at the next edge without a read. The shot behind the corner files
  // the slot's only entry at that edge and leaves, so the later strobe records that entry in the same cycle.
  task automatic list_depth_same_slot(int pass, int depth, int rotation);
    int base_x;
    int base_y;
    int enables = 1 << pass;
    int slot;
    int corner_tag;
    int next_tag;
    bit [71:0] corner;
    bit [71:0] next;
    list_base(rotation, base_x, base_y);
    slot = slot_of(base_x + 3, base_y + 2);
    corner = b.shot_in(pass, 8'h17, base_x, base_y, b.size() - 15, b.size() - 15, 5500 + depth, enables);
    next = b.shot_in(pass, 8'h11, base_x + 2, base_y + 2, b.size() - 8, 100, 5600 + rotation, enables);
    if (b.fills_of(corner, pass) != 21 || b.fills_of(next, pass) != 1 || b.first_fill_slot(next, pass, 0) != slot)
      b.fail("same-slot list stimulus does not give the planned fill shots");
    wait_quiet();
    corner_tag = b.post_shot(corner);
    next_tag = b.post_shot(next);
    b.post_strobe(pass, slot, corner_tag, 0, 0, 1);
    for (int i = 0; i < depth - 1; i++)
      b.post_strobe(pass, slot_of(base_x + SPARE_X[i], base_y + SPARE_Y[i]), next_tag, i + 1, 0, 1);
    b.post_strobe(pass, slot, next_tag, depth, 0, 1);
    for (int direction = 0; direction < 3; direction++)
      b.post_strobe(pass, b.first_fill_slot(corner, pass, direction), next_tag, 1);
    settle();
    if (b.accept_edge[next_tag] - b.accept_edge[corner_tag] != 1)
      b.fail($sformatf("same-slot list depth %0d: the shot behind the corner taken %0d edges after it, expected 1",
                       depth, b.accept_edge[next_tag] - b.accept_edge[corner_tag]));
  endtask

  task automatic run_progress();
    int codes[$] = '{8'h11, 8'h14, 8'h17};
    start_run(0, codes);

    case_begin("progress strobes back to back for empty queues, both passes");
    begin
      int index = b.fresh_region();
      wait_quiet();
      for (int i = 0; i < 40; i++)
        void'(b.post_shot(b.shot_in(0, 8'h11, index, b.row_of(index), 100 + 5 * i, 100, 50 + i, 3)));
      for (int i = 0; i < 8; i++) begin
        b.post_strobe(0, (i * 5 + 3) % 16, -1, 1, b.edge_count + 10, 1);
        b.post_strobe(1, (i * 7 + 6) % 16, -1, 1, b.edge_count + 10, 1);
      end
      settle();
    end

    case_begin("progress strobes back to back during drains");
    for (int pass = 0; pass < 2; pass++) begin
      int index = b.fresh_region();
      bit [71:0] corner = b.shot_in(pass, 8'h17, index, b.row_of(index), b.size() - 15, b.size() - 15, 4321, 1 << pass);
      int slots[$];
      int busy[16];
      wait_quiet();
      void'(b.post_shot(corner));
      void'(b.post_shot(b.shot_in(pass, 8'h14, index, b.row_of(index), b.size() - 10, 500, 1234, 1 << pass)));
      wait_quiet();
      for (int s = 0; s < 16; s++)
        busy[s] = b.model.queue_word[pass][s].size() != 0 || b.pending_key[pass][s] >= 0;
      // the filled queues come last, so that a strobe wrongly dropped loses fill shots
      for (int s = 0; s < 16 && slots.size() < 5; s++)
        if (!busy[s])
          slots.push_back(s);
      for (int d = 0; d < 3; d++)
        slots.push_back(b.first_fill_slot(corner, pass, d));
      foreach (slots[i])
        b.post_strobe(pass, slots[i], -1, 1, b.edge_count + 5, 1);
      for (int i = 0; i < 30; i++)
        void'(b.post_shot(b.shot_in(pass, 8'h11, index, b.row_of(index), 100 + 10 * i, 100, 60 + i, 3)));
      settle();
    end

    case_begin("R2: last shot of a subfield files 7 fill shots east, its queue strobed in each cycle of the window");
    for (int pass = 0; pass < 2; pass++)
      for (int delay = 0; delay <= 14; delay++) begin
        int index = b.fresh_region();
        bit [71:0] last;
        int tag;
        wait_quiet();
        void'(b.post_shot(b.shot_in(pass, 8'h11, index, b.row_of(index), 200, 200, 10, 3)));
        void'(b.post_shot(b.shot_in(pass, 8'h11, index, b.row_of(index), 400, 300, 20, 3)));
        last = b.shot_in(pass, 8'h17, index, b.row_of(index), b.size() - 15, 300, 3000 + delay, 3);
        if (b.fills_of(last, pass) != 7 || b.fills_of(last, 1 - pass) != 0)
          b.fail("R2 stimulus does not give seven east fill shots in one pass");
        tag = b.post_shot(last);
        b.post_strobe(pass, b.first_fill_slot(last, pass, 0), tag, delay, 0, 1);
        settle();
      end

    case_begin("a drain and an append meet on one queue, its single entry read as the slot's next subfield files");
    for (int pass = 0; pass < 2; pass++)
      for (int delay = 0; delay <= 3; delay++)
        for (int after = 1; after <= 6; after++) begin
          int index = b.fresh_region();
          int row = b.row_of(index);
          int enables = 1 << pass;
          bit [71:0] other = b.shot_in(pass, 8'h11, index + 3, row, 100, b.size() - 6, 4100, enables);
          bit [71:0] first = b.shot_in(pass, 8'h11, index, row, b.size() - 8, 100, 4200, enables);
          bit [71:0] second = b.shot_in(pass, 8'h11, index + 5, row - 1, 200, b.size() - 6, 4300, enables);
          int slot = b.first_fill_slot(first, pass, 0);
          int first_tag;
          int second_tag;
          wait_quiet();
          if (b.first_fill_slot(second, pass, 1) != slot || b.fills_of(other, pass) != 1)
            b.fail("drain and append stimulus does not meet on one queue");
          void'(b.post_shot(other));
          first_tag = b.post_shot(first);
          second_tag = b.post_shot(second, delay + after - 1);
          b.post_strobe(pass, slot, first_tag, delay, 0, 1);
          b.post_strobe(pass, b.first_fill_slot(other, pass, 1), second_tag, 1, 0, 1);
          b.post_strobe(pass, slot, second_tag, 3, 0, 1);
          settle();
        end

    case_begin("two strobes for one slot a few cycles apart, the first drain reading its single entry");
    for (int pass = 0; pass < 2; pass++)
      for (int kind = 0; kind < 2; kind++)
        for (int delay = 0; delay <= 2; delay++)
          for (int after = 1; after <= 3; after++)
            for (int gap = 0; gap <= 2; gap++) begin
              int index = b.fresh_region();
              int row = b.row_of(index);
              int enables = 1 << pass;
              bit [71:0] first = b.shot_in(pass, 8'h11, index, row, b.size() - 8, 100, 4400, enables);
              bit [71:0] second = kind == 0 ? b.shot_in(pass, 8'h11, index + 5, row - 1, 200, b.size() - 6, 4500,
                                                        enables)
                                            : b.shot_in(pass, 8'h11, index + 5, row, 200, 200, 4600, enables);
              int slot = b.first_fill_slot(first, pass, 0);
              int first_tag;
              int second_tag;
              wait_quiet();
              if ((kind == 0 ? b.first_fill_slot(second, pass, 1) : b.home_slot(second, pass)) != slot)
                b.fail("two-strobe stimulus does not meet on one slot");
              first_tag = b.post_shot(first);
              second_tag = b.post_shot(second, delay + after - 1);
              b.post_strobe(pass, slot, first_tag, delay, 0, 1);
              b.post_strobe(pass, slot, second_tag, gap, 0, 1);
              settle();
            end

    case_begin("S1 (second review case 1): empty queue, one fill shot at edge 0, its strobe at edge 1 (and at edge 0)");
    for (int pass = 0; pass < 2; pass++)
      for (int delay = 0; delay <= 1; delay++) begin
        int index = b.fresh_region();
        bit [71:0] shot = b.shot_in(pass, 8'h11, index, b.row_of(index), b.size() - 8, 100, 900, 3);
        int tag;
        wait_quiet();
        if (b.fills_of(shot, pass) != 1)
          b.fail("case 1 stimulus does not give one fill shot");
        tag = b.post_shot(shot);
        b.post_strobe(pass, b.first_fill_slot(shot, pass, 0), tag, delay, 0, 1);
        settle();
      end

    case_begin("strobe dropped while eight are outstanding, status bits 5 and 6");
    for (int pass = 0; pass < 2; pass++) begin
      int index = b.fresh_region();
      bit [71:0] corner = b.shot_in(pass, 8'h17, index, b.row_of(index), b.size() - 15, b.size() - 15, 2500, 1 << pass);
      int targets[4];
      int spare[$];
      int tag;
      int id;
      wait_quiet();
      targets[0] = b.home_slot(corner, pass);
      for (int d = 0; d < 3; d++)
        targets[d + 1] = b.first_fill_slot(corner, pass, d);
      for (int s = 0; s < 16; s++)
        if (s != targets[0] && s != targets[1] && s != targets[2] && s != targets[3] && b.pending_key[pass][s] < 0)
          spare.push_back(s);
      tag = b.post_shot(corner);

      // seven empty queues and the north-east one are kept, the east one that follows is dropped
      for (int i = 0; i < 7; i++)
        b.post_strobe(pass, spare[i], tag, i, 0, 1);
      b.post_strobe(pass, targets[3], tag, 7, 0, 1);
      b.post_strobe(pass, targets[1], tag, 8, 0, 1, 1);
      wait_quiet();
      b.status_expect[5 + pass] = 1;
      id = b.status_read(0);
      ring_wait(id);
      b.post_strobe(pass, targets[2]);
      b.post_strobe(pass, targets[1]);
      b.post_strobe(pass, targets[0]);
      wait_quiet();
      id = b.ring_write(ADDRESS_STATUS, 32'h60);
      ring_wait(id);
    end

    case_begin("a strobe at each depth of the list records its end as its last counted shot leaves, every slot");
    for (int pass = 0; pass < 2; pass++)
      for (int depth = 0; depth < 8; depth++)
        for (int rotation = 0; rotation < 16; rotation++)
          list_depth_counted(pass, depth, rotation);

    case_begin("a second strobe of the head's slot at each depth, recording as the head ends without a read");
    for (int pass = 0; pass < 2; pass++)
      for (int depth = 1; depth < 8; depth++)
        for (int rotation = 0; rotation < 2; rotation++)
          list_depth_same_slot(pass, depth, rotation * 7 + depth);

    case_begin("a strobe at each depth of the list that counts no shot, the head drain still reading");
    for (int pass = 0; pass < 2; pass++)
      for (int depth = 1; depth < 8; depth++)
        for (int rotation = 0; rotation < 2; rotation++)
          list_depth_uncounted(pass, depth, rotation * 5 + depth);
    finish_run();
  endtask

  // fill shots filed east of one subfield, in shots of seven down to one
  task automatic file_east(int pass, int index_x, int index_y, int count);
    int codes[5] = '{8'h17, 8'h14, 8'h13, 8'h12, 8'h11};
    int sizes[5] = '{7, 4, 3, 2, 1};
    int positions[5] = '{15, 10, 10, 5, 8};
    int left = count;
    for (int k = 0; k < 5; k++)
      while (left >= sizes[k]) begin
        void'(b.post_shot(b.shot_in(pass, codes[k], index_x, index_y, b.size() - positions[k], 300, 6400 + left,
                                    1 << pass)));
        left -= sizes[k];
      end
  endtask

  // Three queues take blocks 0 to first - 1, first and first + 1, and the rest up to 62, each ending one entry into
  // its last block so that the contract counts exactly the blocks in use. The middle queue is drained, and a character
  // then opens two queues in the freed blocks, with a third fill shot to come.
  task automatic freed_pair(int pass, int first);
    int index = b.fresh_region();
    int row = b.row_of(index);
    bit [71:0] opener = b.shot_in(pass, 8'h6a, index + 2, row + 3, b.size() - 10, b.size() - 30, 6500 + first,
                                  1 << pass);
    bit [71:0] shots[$];
    if (b.fills_of(opener, pass) != 3 || b.first_fill_slot(opener, pass, 0) != slot_of(index + 3, row + 3) ||
        b.first_fill_slot(opener, pass, 1) != slot_of(index + 2, row + 4))
      b.fail("freed pair stimulus does not give the planned fill shots");
    wait_quiet();
    if (first > 0)
      file_east(pass, index, row + 1, 4 * first - 3);
    file_east(pass, index, row + 2, 5);
    if (first < 61)
      file_east(pass, index, row, 241 - 4 * first);
    wait_offers_done();
    if (b.blocks_by_rule(pass) != 63)
      b.fail($sformatf("freed pair stimulus counts %0d blocks, expected 63", b.blocks_by_rule(pass)));
    wait_quiet();
    b.post_strobe(pass, slot_of(index + 1, row + 2));
    wait_quiet();

    // the opener's two-entry queue counts a block more than it uses, so the free list still never runs empty
    b.beyond_contract = 1;
    shots.push_back(opener);
    b.pad(shots, index, row, 4);
    burst($sformatf("pass %s, blocks %0d and %0d freed", b.pass_name(pass), first, first + 1), shots,
          b.holds_of(shots));
    settle();
    b.beyond_contract = 0;
  endtask

  // Four queues take blocks 0 to pair - 2, pair - 1, the pair and the rest up to 63, each ending one entry into its
  // last block. The pair's queue is drained, so exactly the pair is free, and a character opens two queues in it.
  // Those queues and the block below the pair are then drained, and a character opens three queues, so that the
  // first allocation leaves exactly the pair free again.
  task automatic free_pair(int pass, int pair);
    int index = b.fresh_region();
    int row = b.row_of(index);
    bit [71:0] two_queues = b.shot_in(pass, 8'h30, index + 2, row, b.size() - 50, b.size() - 60, 6600 + pair,
                                      1 << pass);
    bit [71:0] three_queues = b.shot_in(pass, 8'h11, index + 2, row + 2, b.size() - 8, b.size() - 6, 6700 + pair,
                                        1 << pass);
    bit [71:0] shots[$];
    if (b.fills_of(two_queues, pass) != 2 || b.first_fill_slot(two_queues, pass, 0) != slot_of(index + 3, row) ||
        b.first_fill_slot(two_queues, pass, 1) != slot_of(index + 2, row + 1) || b.fills_of(three_queues, pass) != 3)
      b.fail("free pair stimulus does not give the planned fill shots");
    wait_quiet();

    // all 64 blocks in use with no fill shot waiting, beyond the contract but without a stall
    b.beyond_contract = 1;
    if (pair >= 2) begin
      file_east(pass, index, row + 1, 4 * (pair - 1) - 3);
      file_east(pass, index, row + 3, 1);
    end
    file_east(pass, index, row + 2, 5);
    if (pair < 62)
      file_east(pass, index, row, 4 * (62 - pair) - 3);
    wait_offers_done();
    if (b.blocks_by_rule(pass) != 64)
      b.fail($sformatf("free pair stimulus counts %0d blocks, expected 64", b.blocks_by_rule(pass)));
    wait_quiet();
    b.post_strobe(pass, slot_of(index + 1, row + 2));
    wait_quiet();

    shots.push_back(two_queues);
    b.pad(shots, index, row, 4);
    burst($sformatf("pass %s, blocks %0d and %0d left free", b.pass_name(pass), pair, pair + 1), shots,
          b.holds_of(shots));
    if (pair >= 2) begin
      wait_quiet();
      b.post_strobe(pass, slot_of(index + 3, row));
      b.post_strobe(pass, slot_of(index + 2, row + 1));
      b.post_strobe(pass, slot_of(index + 1, row + 3));
      wait_quiet();
      shots.delete();
      shots.push_back(three_queues);
      b.pad(shots, index, row, 4);
      burst($sformatf("pass %s, blocks %0d to %0d left free", b.pass_name(pass), pair - 1, pair + 1), shots,
            b.holds_of(shots));
    end
    settle();
    b.beyond_contract = 0;
  endtask

  task automatic run_freelist();
    int codes[$] = '{8'h11, 8'h12, 8'h13, 8'h14, 8'h17, 8'h30, 8'h6a};
    start_run(0, codes);

    // with every block free, one queue takes the blocks in order and links each to the next
    case_begin("one queue filled to the capacity contract alone, its blocks linked through the free list, both passes");
    for (int pass = 0; pass < 2; pass++) begin
      int index = b.fresh_region();
      int row = b.row_of(index);
      bit [71:0] east_seven = b.shot_in(pass, 8'h17, index, row, b.size() - 15, 300, 6100, 1 << pass);
      bit [71:0] east_one = b.shot_in(pass, 8'h11, index, row, b.size() - 8, 500, 6101, 1 << pass);
      int tag;
      int id;
      if (b.fills_of(east_seven, pass) != 7 || b.fills_of(east_one, pass) != 1)
        b.fail("single queue stimulus does not give the planned fill shots");
      wait_quiet();
      for (int i = 0; i < 35; i++)
        void'(b.post_shot(east_seven));
      tag = b.post_shot(east_one);
      wait_accepted(tag);
      if (b.blocks_by_rule(pass) != 63)
        b.fail($sformatf("single queue stimulus counts %0d blocks, expected 63", b.blocks_by_rule(pass)));
      wait_quiet();
      id = b.status_read(0);
      ring_wait(id);
      settle();
    end

    case_begin("two blocks freed at each place of a full pass, two queues opened in them, a fill shot to come");
    for (int pass = 0; pass < 2; pass++) begin
      int id;
      for (int first = 0; first <= 61; first += first < 60 ? 2 : 1)
        freed_pair(pass, first);

      // the sticky stall bit shows that the free list never ran empty
      b.status_expect[1 + pass] = 0;
      id = b.status_read(1);
      ring_wait(id);
    end

    case_begin("exactly two neighbouring blocks left free, after a drain and after an allocation, at every place");
    for (int pass = 0; pass < 2; pass++) begin
      int id;
      for (int pair = 0; pair < 64; pair += 2)
        free_pair(pass, pair);
      b.status_expect[1 + pass] = 0;
      id = b.status_read(1);
      ring_wait(id);
    end

    case_begin("R3: queues filled to the capacity contract, the free list never empty and the stall bit clear");
    for (int pass = 0; pass < 2; pass++) begin
      int index = b.fresh_region();
      int row = b.row_of(index);
      bit [71:0] corner = b.shot_in(pass, 8'h14, index, row, b.size() - 10, b.size() - 10, 6000, 1 << pass);
      bit [71:0] single = b.shot_in(pass, 8'h11, index, row, b.size() - 8, b.size() - 6, 6001, 1 << pass);
      bit [71:0] east_three = b.shot_in(pass, 8'h13, index, row, b.size() - 10, 400, 6002, 1 << pass);
      bit [71:0] east_one = b.shot_in(pass, 8'h11, index, row, b.size() - 8, 300, 6003, 1 << pass);
      bit [71:0] shots[$];
      int follow[$];
      int taken = 0;
      int id;
      int north_slot = b.first_fill_slot(corner, pass, 1);
      if (b.fills_of(single, pass) != 3 || b.fills_of(east_three, pass) != 3 || b.fills_of(east_one, pass) != 1)
        b.fail("R3 stimulus does not give the planned fill shots");

      // 81 fill shots in each of three queues count 63 blocks and use 63
      for (int i = 0; i < 20; i++)
        shots.push_back(corner);
      shots.push_back(single);
      b.pad(shots, index, row, 4);
      burst("R3 queues filled to the contract", shots, b.holds_of(shots));
      if (b.blocks_by_rule(pass) != 63)
        b.fail($sformatf("R3 stimulus counts %0d blocks, expected 63", b.blocks_by_rule(pass)));
      id = b.status_read(0);
      ring_wait(id);

      case_begin($sformatf("R3 and S3 beyond the contract in pass %s: %s, %s", b.pass_name(pass),
                           "an empty free list with no fill shot waiting holds nothing",
                           "a waiting fill shot holds the pipeline and sets the stall bit"));
      b.beyond_contract = 1;
      shots.delete();
      shots.push_back(east_three);
      shots.push_back(east_one);
      b.pad(shots, index, row, 4);
      burst("the last free block taken by a character's last fill shot", shots, b.holds_of(shots));
      shots.delete();
      for (int i = 0; i < 24; i++)
        shots.push_back(b.shot_in(pass, 8'h11, index, row, 100 + 10 * i, 600, 20 + i, 1 << pass));
      burst("free list empty with no fill shot waiting", shots, 0);
      b.status_expect[1 + pass] = 0;
      id = b.status_read(0);
      ring_wait(id);

      void'(b.post_shot(east_three));
      for (int i = 0; i < 6; i++)
        follow.push_back(b.post_shot(b.shot_in(pass, 8'h11, index, row, 100 + 20 * i, 100, 10 + i, 1 << pass)));
      wait_edges(200);
      foreach (follow[i])
        taken += b.accept_edge.exists(follow[i]);
      if (taken != 3)
        b.fail($sformatf("free list empty: %0d of the shots behind the blocked character were taken, expected 3",
                         taken));
      b.status_expect[1 + pass] = 1;
      id = b.status_read(0);
      ring_wait(id);
      taken = 0;
      foreach (follow[i])
        taken += b.accept_edge.exists(follow[i]);
      if (taken != 3)
        b.fail("the pipeline moved while the free list was empty");

      // a drain of a full queue frees blocks and the stalled character goes on
      b.post_strobe(pass, north_slot);
      wait_accepted(follow[5]);
      settle();
      b.beyond_contract = 0;
      id = b.status_read(1);
      ring_wait(id);
      id = b.ring_write(ADDRESS_STATUS, 2 << pass);
      ring_wait(id);
      id = b.status_read(1);
      ring_wait(id);
    end

    for (int pass = 0; pass < 2; pass++) begin
      int index = b.fresh_region();
      int row = b.row_of(index);
      bit [71:0] corner = b.shot_in(pass, 8'h14, index, row, b.size() - 10, b.size() - 10, 6300, 1 << pass);
      bit [71:0] single = b.shot_in(pass, 8'h11, index, row, b.size() - 8, b.size() - 6, 6301, 1 << pass);
      bit [71:0] pair = b.shot_in(pass, 8'h12, index + 2, row, b.size() - 5, 300, 6302, 1 << pass);
      bit [71:0] shots[$];
      int follow[$];
      int taken = 0;
      int id;
      case_begin($sformatf("S3 beyond the contract in pass %s: the last free block taken by the first of two %s",
                           b.pass_name(pass), "fill shots holds the pipeline until a drain returns a block"));
      if (b.fills_of(pair, pass) != 2 || b.first_fill_slot(pair, pass, 0) != slot_of(index + 3, row))
        b.fail("S3 stimulus does not give two fill shots into an empty queue");

      // 63 blocks in use, so the pair's first fill shot opens a queue in the last free block
      for (int i = 0; i < 20; i++)
        shots.push_back(corner);
      shots.push_back(single);
      b.pad(shots, index, row, 4);
      burst("S3 queues filled to the contract", shots, b.holds_of(shots));
      if (b.blocks_by_rule(pass) != 63)
        b.fail($sformatf("S3 stimulus counts %0d blocks, expected 63", b.blocks_by_rule(pass)));
      wait_quiet();

      b.beyond_contract = 1;
      void'(b.post_shot(pair));
      for (int i = 0; i < 6; i++)
        follow.push_back(b.post_shot(b.shot_in(pass, 8'h11, index, row, 100 + 20 * i, 100, 30 + i, 1 << pass)));
      wait_edges(200);
      foreach (follow[i])
        taken += b.accept_edge.exists(follow[i]);
      if (taken != 3)
        b.fail($sformatf("free list emptied by a first fill shot: %0d of the shots behind it were taken, expected 3",
                         taken));
      b.status_expect[1 + pass] = 1;
      id = b.status_read(0);
      ring_wait(id);

      b.post_strobe(pass, b.first_fill_slot(corner, pass, 1));
      wait_accepted(follow[5]);
      settle();
      b.beyond_contract = 0;
      id = b.ring_write(ADDRESS_STATUS, 2 << pass);
      ring_wait(id);
      id = b.status_read(1);
      ring_wait(id);
    end
    finish_run();
  endtask

  task automatic run_ring();
    int codes[$] = '{8'h11, 8'h13, 8'h14};
    int id;
    int first_tag;
    int last_tag;
    initial_reset(0);

    case_begin("register reset values and ring answers");
    void'(b.ring_read(ADDRESS_CONTROL));
    void'(b.status_read(1));
    void'(b.ring_read(ADDRESS_GEOMETRY));
    void'(b.ring_read(ADDRESS_WEIGHT));
    void'(b.ring_read(ADDRESS_FILL_FACTOR));
    void'(b.ring_post(0, ADDRESS_STATUS, 32'hffffffff));
    void'(b.ring_post(3, ADDRESS_WEIGHT, 32'h1234));
    void'(b.ring_read(ADDRESS_WEIGHT));
    ring_drain();

    case_begin("outline load and read back");
    load_outlines(codes);
    foreach (codes[i])
      for (int item = 0; item <= outline_count(codes[i]); item++)
        void'(b.ring_read(outline_address(codes[i], item)));
    void'(b.ring_write(outline_address(8'h90, 5), 32'hdeadbeef));
    void'(b.ring_read(outline_address(8'h90, 5)));
    void'(b.ring_write(outline_address(8'hff, 7), 32'h00c0ffee));
    void'(b.ring_read(outline_address(8'hff, 7)));
    ring_drain();

    case_begin("configuration loads, unused bits, refused values and addresses");
    void'(b.ring_write(ADDRESS_GEOMETRY, 11));
    void'(b.ring_read(ADDRESS_GEOMETRY));
    void'(b.ring_write(ADDRESS_GEOMETRY, 9));
    void'(b.ring_write(ADDRESS_GEOMETRY, 13));
    void'(b.ring_write(ADDRESS_GEOMETRY, 12));
    void'(b.ring_read(ADDRESS_GEOMETRY));
    void'(b.ring_write(ADDRESS_GEOMETRY, 32'hfffffff9));
    void'(b.ring_write(ADDRESS_GEOMETRY, 32'h0000001b));
    void'(b.ring_read(ADDRESS_GEOMETRY));
    void'(b.ring_write(ADDRESS_GEOMETRY, 10));
    void'(b.ring_write(ADDRESS_WEIGHT, 32'h12345678));
    void'(b.ring_read(ADDRESS_WEIGHT));
    void'(b.ring_write(ADDRESS_FILL_FACTOR, 32'hffffabcd));
    void'(b.ring_read(ADDRESS_FILL_FACTOR));
    void'(b.ring_write(ADDRESS_CONTROL, 32'hfffffffe));
    void'(b.ring_read(ADDRESS_CONTROL));
    void'(b.ring_read(14'h0005));
    void'(b.ring_write(14'h1fff, 1));
    void'(b.ring_read(14'h2800));
    void'(b.ring_write(14'h3fff, 1));
    ring_drain();
    void'(b.status_read(1));
    id = b.ring_write(ADDRESS_STATUS, 32'h8);
    ring_wait(id);
    void'(b.ring_write(ADDRESS_STATUS, 32'h1));
    void'(b.ring_write(ADDRESS_WEIGHT, 32'h8080));
    void'(b.ring_write(ADDRESS_FILL_FACTOR, 32'h80));
    void'(b.status_read(1));
    ring_drain();

    case_begin("R8: disable a running splitter, refused writes while enabled or busy, the refused flag");
    set_enable(1);
    b.mixed_stream(4, 3, 60, 300, codes, first_tag, last_tag);
    b.strobe_queue[0].delete();
    b.strobe_queue[1].delete();
    wait_edges(100);
    id = b.ring_write(ADDRESS_CONTROL, 0);
    ring_wait(id);
    b.withdraw_offers();
    wait_edges(200);
    if (b.model.pending(0) + b.model.pending(1) == 0)
      b.fail("R8 stimulus left no fill shot pending");
    void'(b.ring_write(ADDRESS_WEIGHT, 32'h4040));
    void'(b.ring_write(outline_address(8'h11, 1), 32'h01020304));
    void'(b.status_read(0));
    ring_drain();
    strobe_pending_all();
    wait_quiet();
    void'(b.status_read(1));
    void'(b.ring_read(outline_address(8'h11, 1)));
    set_enable(1);
    void'(b.ring_write(ADDRESS_GEOMETRY, 11));
    void'(b.ring_write(ADDRESS_WEIGHT, 32'h4040));
    void'(b.ring_write(outline_address(8'h11, 1), 32'h01020304));
    void'(b.ring_read(outline_address(8'h11, 1)));
    void'(b.ring_read(ADDRESS_GEOMETRY));
    void'(b.status_read(1));
    ring_drain();
    id = b.ring_write(ADDRESS_STATUS, 32'h8);
    ring_wait(id);
    id = b.status_read(1);
    ring_wait(id);
    b.mixed_stream(8, 1, 20, 300, codes, first_tag, last_tag);
    settle();

    case_begin("idle reads 0 while shots with both passes disabled travel the pipeline, one every third cycle");
    begin
      int tags[$];
      int reads[$];
      wait_quiet();

      // in every third cycle such a shot is in stage O alone, with the issue units and mergers empty
      for (int i = 0; i < 900; i++)
        tags.push_back(b.post_shot(b.make_shot(8'h11, 1000 + 7 * i, 2000 + 3 * i, i, 0), 2));
      wait_accepted(tags[0]);

      // a frame takes 359 main cycles, so each read falls two cycles later against the shots
      for (int i = 0; i < 6; i++)
        reads.push_back(b.status_read(0));
      ring_wait(reads[reads.size() - 1]);
      if (b.accept_edge.exists(tags[tags.size() - 1]))
        b.fail("bench error: the disabled shots ran out before the last status read");
      b.withdraw_offers();
      wait_quiet();
    end

    case_begin("idle reads 0 while characters of one pass leave every sixth cycle, each pass");
    for (int pass = 0; pass < 2; pass++) begin
      int index = b.fresh_region();
      int tags[$];
      int reads[$];
      wait_quiet();

      // in two cycles of every six a word is on its way to the east register and the front end is empty
      for (int i = 0; i < 600; i++)
        tags.push_back(b.post_shot(b.shot_in(pass, 8'h11, index, b.row_of(index), 100 + 20 * (i % 40),
                                             100 + 20 * (i / 40), i, 1 << pass), 5));
      wait_accepted(tags[0]);
      for (int i = 0; i < 8; i++)
        reads.push_back(b.status_read(0));
      ring_wait(reads[reads.size() - 1]);
      if (b.accept_edge.exists(tags[tags.size() - 1]))
        b.fail("bench error: the characters ran out before the last status read");
      b.withdraw_offers();
      settle();
    end
    finish_run();
  endtask

  // a transfer whose frame loads at a set ring edge, with a reset asserted in one cycle of it
  task automatic reset_in_transfer(int which, int cycle, int op, int address, bit [31:0] data, output int id);
    longint load_at = b.ring_edge + 60;
    real at;
    real release_at;
    longint first_main;
    id = b.ring_post(op, address, data, (1 << OUTCOME_DONE) | (1 << OUTCOME_LOST), FREE, load_at);
    at = b.ring_edge_time(load_at + cycle) + 0.5;
    wait_until(at);
    if (which != 1)
      main_reset_assert();
    if (which != 0)
      ring_reset_assert();
    release_at = at + 4.0 * b.ring_period;
    first_main = b.main_edge_after(release_at);
    void'(b.post_shot(b.shot_in(0, 8'h11, 1, 1, 100, 100, 77, 3), 0, first_main));
    b.post_strobe(0, 5, -1, 1, first_main, 1);
    b.post_strobe(1, 6, -1, 1, first_main, 1);
    wait_until(release_at);
    if (which != 1)
      main_reset_release();
    if (which != 0)
      ring_reset_release();
  endtask

  task automatic run_reset_main();
    int codes[$] = '{8'h11, 8'h12, 8'h13, 8'h14, 8'h17};
    bit [31:0] previous_value;
    int first_tag;
    int last_tag;
    int id;
    int frame;
    real at;
    real release_at;
    longint first_main;
    initial_reset(1);
    id = b.status_read(1);
    ring_wait(id);
    id = b.ring_write(ADDRESS_STATUS, 32'h10);
    ring_wait(id);
    load_outlines(codes);
    void'(b.ring_write(outline_address(8'h11, 7), 32'h11110007));
    void'(b.ring_write(outline_address(8'h12, 6), 32'h12120006));
    ring_drain();
    set_enable(1);

    case_begin("main reset alone in mid-traffic, then a shot, a strobe and a ring frame in the first cycle after it");
    at = (b.edge_count + 250 - 0.5) * b.clock_period + 0.5;
    release_at = at + 4.0 * b.ring_period;
    frame = b.ring_post(WRITE, outline_address(8'h11, 7), 32'h7e57a11, (1 << OUTCOME_DONE) | (1 << OUTCOME_LOST), FREE,
                      b.ring_edge_after(release_at));
    b.mixed_stream(4, 4, 20, 400, codes, first_tag, last_tag);
    wait_until(at);
    main_reset_assert();
    first_main = b.main_edge_after(release_at);
    void'(b.post_shot(b.shot_in(0, 8'h11, 1, 1, 100, 100, 77, 3), 0, first_main));
    b.post_strobe(0, 3, -1, 1, first_main, 1);
    b.post_strobe(1, 9, -1, 1, first_main, 1);
    wait_until(release_at);
    main_reset_release();
    ring_wait(frame);
    $display("NOTE %s: frame loaded in the first ring cycle after the main reset: outcome %0d", b.test_name,
             b.ring_outcome[frame]);
    wait_edges(300);
    b.withdraw_offers();
    void'(b.ring_read(ADDRESS_CONTROL));
    void'(b.ring_read(outline_address(8'h11, 7)));
    void'(b.status_read(1));
    ring_drain();
    set_enable(1);
    b.mixed_stream(8, 2, 16, 400, codes, first_tag, last_tag);
    settle();

    case_begin("R7: main reset alone in each cycle of a ring transfer, then a shot and strobes in the first cycle");
    if (!b.outline_known[8'h12][6])
      b.fail("bench error: the outline item written in the transfers holds no known value");
    set_enable(0);
    wait_quiet();
    for (int cycle = -1; cycle <= 5; cycle++)
      for (int kind = 0; kind < 2; kind++) begin
        ring_drain();
        previous_value = b.model.outline[8'h12][6];
        if (kind == 0)
          reset_in_transfer(0, cycle, WRITE, outline_address(8'h12, 6), 32'h6000 + 16 * cycle, id);
        else
          reset_in_transfer(0, cycle, WRITE, ADDRESS_CONTROL, 1, id);
        ring_wait(id);
        if (cycle < 0 && b.ring_outcome[id] != OUTCOME_LOST)
          b.fail($sformatf("a command loaded while the main domain is in reset was answered with outcome %0d",
                           b.ring_outcome[id]));

        // a write that the main domain executed just before the reset may still be answered as lost
        if (kind == 0 && cycle >= 0 && b.ring_outcome[id] == OUTCOME_LOST) begin
          int read;
          wait_edges(150);
          read = b.ring_read(outline_address(8'h12, 6), 1, 0, 0);
          ring_wait(read);
          if (b.ring_value[read] != previous_value && b.ring_value[read] != 32'h6000 + 16 * cycle)
            b.fail($sformatf("after a main reset in cycle %0d the outline item reads %08h, expected %08h or %08h",
                             cycle,
                             b.ring_value[read], previous_value, 32'h6000 + 16 * cycle));
          b.model.outline[8'h12][6] = b.ring_value[read];
        end
        $display("NOTE %s: main reset in cycle %0d of a %s write: outcome %0d", b.test_name, cycle,
                 kind == 0 ? "outline" : "control", b.ring_outcome[id]);
        wait_edges(150);
        b.withdraw_offers();
        void'(b.ring_read(ADDRESS_CONTROL));
        void'(b.ring_read(outline_address(8'h12, 6)));
        void'(b.status_read(1));
        ring_drain();
      end
    set_enable(1);
    b.mixed_stream(12, 2, 16, 400, codes, first_tag, last_tag);
    settle();
    finish_run();
  endtask

  task automatic ring_reset_transfer_cases(int which);
    int id;
    bit [31:0] previous_value;
    void'(b.ring_write(outline_address(8'h12, 6), 32'h12120006));
    ring_drain();
    for (int cycle = -1; cycle <= 5; cycle++) begin
      bit [31:0] value = 32'h5000 + 16 * cycle + which;
      int read;
      int address = outline_address(8'h12, 6);
      ring_drain();
      if (!b.outline_known[8'h12][6])
        b.fail("bench error: the outline item written in the transfers holds no known value");
      previous_value = b.model.outline[8'h12][6];
      reset_in_transfer(which, cycle, WRITE, address, value, id);
      b.outline_known[8'h12][6] = 0;
      void'(b.ring_load_only(b.ring_edge_after($realtime)));
      ring_wait(id);
      wait_edges(20);
      b.withdraw_offers();
      read = b.ring_read(address);
      ring_wait(read);
      if (b.ring_outcome[read] != OUTCOME_DONE || (b.ring_value[read] != previous_value && b.ring_value[read] != value))
        b.fail($sformatf("after a reset in cycle %0d the outline item reads %08h, expected %08h or %08h", cycle,
                       b.ring_value[read], previous_value, value));
      $display("NOTE %s: reset in cycle %0d of an outline write: %s", b.test_name, cycle,
               b.ring_value[read] == value ? "executed" : "dropped");
      void'(b.ring_write(address, value ^ 32'hffff));
      void'(b.ring_read(address));
      void'(b.status_read(1));
      ring_drain();
      id = b.ring_write(ADDRESS_STATUS, 32'h10);
      ring_wait(id);
    end
  endtask

  task automatic run_reset_ring();
    int codes[$] = '{8'h11, 8'h12, 8'h13, 8'h14, 8'h17};
    int first_tag;
    int last_tag;
    int id;
    real at;
    start_run(2, codes);

    case_begin("ring reset alone in mid-traffic, a ring load, a shot and strobes in the first cycle after it");
    b.mixed_stream(4, 3, 20, 400, codes, first_tag, last_tag);
    wait_edges(250);
    at = b.ring_edge_time(b.ring_edge + 2) + 0.5;
    wait_until(at);
    ring_reset_assert();
    wait_until(at + 4.0 * b.ring_period);
    ring_reset_release();
    id = b.ring_load_only(b.ring_edge_after($realtime));
    void'(b.post_shot(b.shot_in(0, 8'h11, 1, 1, 100, 100, 77, 3), 0, b.main_edge_after($realtime)));
    ring_wait(id);
    settle();
    id = b.status_read(1);
    ring_wait(id);
    id = b.ring_write(ADDRESS_STATUS, 32'h10);
    ring_wait(id);
    id = b.status_read(1);
    ring_wait(id);

    case_begin("R7: ring reset alone in each cycle of a ring transfer, then a ring load in the first cycle");
    set_enable(0);
    wait_quiet();
    ring_reset_transfer_cases(1);
    finish_run();
  endtask

  task automatic run_reset_both();
    int codes[$] = '{8'h11, 8'h12, 8'h13, 8'h14, 8'h17};
    int first_tag;
    int last_tag;
    int id;
    real at;
    longint first_main;
    start_run(0, codes);

    case_begin("both resets together in mid-traffic, then a shot, strobes and a ring load in the first cycle");
    b.mixed_stream(4, 3, 20, 400, codes, first_tag, last_tag);
    wait_edges(250);
    ring_drain();
    @(posedge clk);
    #(0.5);
    at = $realtime;
    main_reset_assert();
    ring_reset_assert();
    first_main = b.main_edge_after(at + 4.0 * b.ring_period);
    void'(b.post_shot(b.shot_in(0, 8'h11, 1, 1, 100, 100, 77, 3), 0, first_main));
    b.post_strobe(0, 1, -1, 1, first_main, 1);
    b.post_strobe(1, 2, -1, 1, first_main, 1);
    id = b.ring_load_only(b.ring_edge_after(at + 4.0 * b.ring_period));
    wait_until(at + 4.0 * b.ring_period);
    main_reset_release();
    ring_reset_release();
    ring_wait(id);
    wait_edges(100);
    b.withdraw_offers();
    void'(b.ring_read(ADDRESS_CONTROL));
    void'(b.status_read(1));
    id = b.ring_write(ADDRESS_STATUS, 32'h10);
    ring_wait(id);
    set_enable(1);
    b.mixed_stream(8, 2, 16, 400, codes, first_tag, last_tag);
    settle();

    case_begin("R7: both resets together in each cycle of a ring transfer");
    set_enable(0);
    wait_quiet();
    ring_reset_transfer_cases(2);
    finish_run();
  endtask

  initial begin : sequencer
    int seed = 1;
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    if ($value$plusargs("seed=%d", seed))
      b.random_state = 64'h2545f4914f6cdd1d ^ longint'(seed) * 64'h9e3779b97f4a7c15;
    if (!$value$plusargs("test=%s", b.test_name))
      b.test_name = "workload";
    b.trace = $test$plusargs("trace");
    $display("RUN %s: clock %0.2f ns, ring clock %0.2f ns", b.test_name, b.clock_period, b.ring_period);
    case (b.test_name)
      "workload": run_workload();
      "drain_priority": run_drain_priority();
      "crossing": run_crossing();
      "outlines": run_outlines();
      "dose": run_dose();
      "backpressure": run_backpressure();
      "progress": run_progress();
      "freelist": run_freelist();
      "ring": run_ring();
      "reset_main": run_reset_main();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      default: begin
        $display("BENCH FAIL: unknown test %s", b.test_name);
        $finish;
      end
    endcase
  end

endmodule
