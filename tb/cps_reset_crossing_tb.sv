`timescale 1ns/1ps

module cps_reset_crossing_tb;

  localparam real CLK_PERIOD = 7.52;
  localparam real RING_PERIOD = 50.0;
  localparam real RESET_LENGTH = 200.0;

  reg clk;
  reg clk_ring;
  reg rst_n;
  reg rst_ring_n;
  reg ring_in;
  reg ring_load;
  wire shot_ready;
  wire pass_a_valid;
  wire [63:0] pass_a_data;
  wire pass_b_valid;
  wire [63:0] pass_b_data;
  wire ring_out;
  wire [8:0] scan_out;

  cps_splitter dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .shot_valid(1'b0),
    .shot_data(72'd0),
    .shot_ready(shot_ready),
    .pass_a_valid(pass_a_valid),
    .pass_a_data(pass_a_data),
    .pass_a_ready(1'b1),
    .pass_a_progress_valid(1'b0),
    .pass_a_progress_subfield(4'd0),
    .pass_b_valid(pass_b_valid),
    .pass_b_data(pass_b_data),
    .pass_b_ready(1'b1),
    .pass_b_progress_valid(1'b0),
    .pass_b_progress_subfield(4'd0),
    .ring_in(ring_in),
    .ring_load(ring_load),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // clocks
  // The ring clock's phase keeps every ring edge apart from every main edge
  // and from every reset assertion, so no result rests on event order.
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    clk_ring = 1'b0;
    #3.1;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  real last_clk_edge;
  real last_ring_edge;

  initial begin
    last_clk_edge = 0.0;
    last_ring_edge = 0.0;
  end

  always @(posedge clk)
    last_clk_edge = $realtime;

  always @(posedge clk_ring)
    last_ring_edge = $realtime;

  // change windows, open from a reset assertion to the receiving end's next edge
  integer failures;
  integer execute_met;
  integer outline_request_met;
  reg main_window;
  reg ring_window;
  real asserted_at;
  string scenario;

  initial begin
    failures = 0;
    execute_met = 0;
    outline_request_met = 0;
    main_window = 1'b0;
    ring_window = 1'b0;
    asserted_at = 0.0;
    scenario = "start";
  end

  task automatic main_changed(input string name);
    if (main_window) begin
      failures = failures + 1;
      $display("FAIL %0s: %0s changed at %0.3f ns, rst_ring_n fell at %0.3f ns, next clk edge at %0.3f ns",
               scenario, name, $realtime, asserted_at, last_clk_edge + CLK_PERIOD);
    end
  endtask

  task automatic ring_changed(input string name);
    if (ring_window) begin
      failures = failures + 1;
      $display("FAIL %0s: %0s changed at %0.3f ns, rst_n fell at %0.3f ns, next clk_ring edge at %0.3f ns",
               scenario, name, $realtime, asserted_at, last_ring_edge + RING_PERIOD);
    end
  endtask

  // main end of the handshake
  always @(dut.\u_config_ring.state ) main_changed("u_config_ring.state");
  always @(dut.\u_config_ring.request_seen ) main_changed("u_config_ring.request_seen");
  always @(dut.\u_config_ring.outline_request ) main_changed("u_config_ring.outline_request");
  always @(dut.\u_config_ring.answer_toggle ) main_changed("u_config_ring.answer_toggle");
  always @(dut.\u_config_ring.u_request_sync.first ) main_changed("u_config_ring.u_request_sync.first");
  always @(dut.\u_config_ring.u_request_sync.q ) main_changed("u_config_ring.u_request_sync.q");
  always @(dut.\u_ring_reset_main_sync.first ) main_changed("u_ring_reset_main_sync.first");
  always @(dut.\u_ring_reset_main_sync.q ) main_changed("u_ring_reset_main_sync.q");
  always @(dut.\u_config_ring.enable ) main_changed("u_config_ring.enable");
  always @(dut.\u_config_ring.sf_log2 ) main_changed("u_config_ring.sf_log2");
  always @(dut.\u_config_ring.weight_a ) main_changed("u_config_ring.weight_a");
  always @(dut.\u_config_ring.weight_b ) main_changed("u_config_ring.weight_b");
  always @(dut.\u_config_ring.fill_factor ) main_changed("u_config_ring.fill_factor");
  always @(dut.\u_config_ring.status ) main_changed("u_config_ring.status");
  always @(dut.\u_outline_store.g_pins[0].write ) main_changed("u_outline_store.g_pins[0].write");
  always @(dut.\u_outline_store.g_pins[0].write_high ) main_changed("u_outline_store.g_pins[0].write_high");
  always @(dut.\u_outline_store.g_pins[0].address ) main_changed("u_outline_store.g_pins[0].address");
  always @(dut.\u_outline_store.g_pins[0].write_data ) main_changed("u_outline_store.g_pins[0].write_data");
  always @(dut.\u_outline_store.g_pins[1].write ) main_changed("u_outline_store.g_pins[1].write");
  always @(dut.\u_outline_store.g_pins[1].write_high ) main_changed("u_outline_store.g_pins[1].write_high");
  always @(dut.\u_outline_store.g_pins[1].address ) main_changed("u_outline_store.g_pins[1].address");
  always @(dut.\u_outline_store.g_pins[1].write_data ) main_changed("u_outline_store.g_pins[1].write_data");
  always @(dut.\u_outline_store.g_pins[2].write ) main_changed("u_outline_store.g_pins[2].write");
  always @(dut.\u_outline_store.g_pins[2].write_high ) main_changed("u_outline_store.g_pins[2].write_high");
  always @(dut.\u_outline_store.g_pins[2].address ) main_changed("u_outline_store.g_pins[2].address");
  always @(dut.\u_outline_store.g_pins[2].write_data ) main_changed("u_outline_store.g_pins[2].write_data");
  always @(dut.\u_outline_store.g_pins[3].write ) main_changed("u_outline_store.g_pins[3].write");
  always @(dut.\u_outline_store.g_pins[3].write_high ) main_changed("u_outline_store.g_pins[3].write_high");
  always @(dut.\u_outline_store.g_pins[3].address ) main_changed("u_outline_store.g_pins[3].address");
  always @(dut.\u_outline_store.g_pins[3].write_data ) main_changed("u_outline_store.g_pins[3].write_data");

  // ring end of the handshake
  always @(dut.\u_config_ring.request_toggle ) ring_changed("u_config_ring.request_toggle");
  always @(dut.\u_config_ring.answer_seen ) ring_changed("u_config_ring.answer_seen");
  always @(dut.\u_config_ring.u_answer_sync.first ) ring_changed("u_config_ring.u_answer_sync.first");
  always @(dut.\u_config_ring.u_answer_sync.q ) ring_changed("u_config_ring.u_answer_sync.q");
  always @(dut.\u_main_reset_ring_sync.first ) ring_changed("u_main_reset_ring_sync.first");
  always @(dut.\u_main_reset_ring_sync.q ) ring_changed("u_main_reset_ring_sync.q");
  always @(dut.\u_config_ring.segment ) ring_changed("u_config_ring.segment");
  always @(dut.\u_config_ring.busy ) ring_changed("u_config_ring.busy");
  always @(dut.\u_config_ring.busy_edges ) ring_changed("u_config_ring.busy_edges");

  // ring master
  // Inputs change and ring_out is read at the falling ring edge, so the frame
  // that shifts in also shifts out the answer of the command before it.
  reg [47:0] shifted_out;
  reg [47:0] expected;
  reg expecting;
  string expected_for;
  real load_time;

  task automatic check_answer;
    if (expecting && shifted_out !== expected) begin
      failures = failures + 1;
      $display("FAIL %0s: answer %012h, expected %012h", expected_for, shifted_out, expected);
    end
    expecting = 1'b0;
  endtask

  task automatic ring_shift(input [47:0] frame);
    integer i;
    for (i = 47; i >= 0; i = i - 1) begin
      @(negedge clk_ring);
      shifted_out[i] = ring_out;
      ring_in = frame[i];
    end
    check_answer();
  endtask

  task automatic ring_command(input [47:0] frame);
    ring_shift(frame);
    @(negedge clk_ring);
    ring_in = 1'b0;
    ring_load = 1'b1;
    @(posedge clk_ring);
    load_time = $realtime;
    ring_load <= #(RING_PERIOD / 2.0) 1'b0;
  endtask

  task automatic wait_answer_edge;
    if ($realtime < load_time + 5.0 * RING_PERIOD) begin
      if ($realtime < load_time + 4.5 * RING_PERIOD)
        #(load_time + 4.5 * RING_PERIOD - $realtime);
      @(posedge clk_ring);
    end
  endtask

  // commands
  localparam logic [1:0] WRITE = 2'd2;
  localparam logic [1:0] DONE = 2'd1;
  localparam logic [13:0] WEIGHT = 14'h0003;

  function automatic [47:0] weight_write(input integer n);
    weight_write = {WRITE, WEIGHT, 16'd0, 8'(8'h40 + n), 8'(8'h10 + n)};
  endfunction

  function automatic [47:0] outline_write(input integer n);
    outline_write = {WRITE, 14'(14'h2000 + 8 * (n % 256) + (n % 8)), 32'(32'hc0de0000 + n)};
  endfunction

  // done, with the written value read back
  function automatic [47:0] done_answer(input [47:0] frame);
    done_answer = {DONE, frame[45:0]};
  endfunction

  // a weight write after each reset must be executed normally
  task automatic check_command(input integer n);
    ring_command(weight_write(n));
    wait_answer_edge();
    expected = done_answer(weight_write(n));
    expected_for = scenario;
    expecting = 1'b1;
  endtask

  task automatic release_after(input real asserted);
    #(asserted + RESET_LENGTH - $realtime);
  endtask

  // ring reset in one clk cycle of a command at the main end, counted from
  // the edge at which the request synchronizer takes the toggle; returns 0
  // once the answer toggle has changed before that cycle
  task automatic ring_reset_case(input integer n, input integer outline, input integer reset_cycle,
                                 input real offset, output integer held);
    reg [47:0] frame;
    reg request_before;
    reg answer_before;
    real edge_time;
    integer edges;
    frame = outline ? outline_write(n) : weight_write(n);
    scenario = $sformatf("ring reset, %0s write, clk cycle %0d, %0.1f ns after the edge",
                         outline ? "outline" : "weight", reset_cycle, offset);
    ring_command(frame);
    request_before = dut.\u_config_ring.u_request_sync.first ;
    answer_before = dut.\u_config_ring.answer_toggle ;

    edges = 0;
    while (dut.\u_config_ring.u_request_sync.first === request_before && edges < 40) begin
      @(posedge clk);
      edge_time = $realtime;
      #0.01;
      edges = edges + 1;
    end
    if (edges == 40) begin
      failures = failures + 1;
      $display("FAIL %0s: the request did not reach the main end", scenario);
    end

    repeat (reset_cycle) begin
      @(posedge clk);
      edge_time = $realtime;
    end
    #(edge_time + offset - $realtime);
    held = dut.\u_config_ring.answer_toggle === answer_before;
    if (!held) begin
      wait_answer_edge();
      expected = done_answer(frame);
      expected_for = scenario;
      expecting = 1'b1;
    end else begin
      if (dut.\u_config_ring.state  === 2'd1)
        execute_met = execute_met + 1;
      if (dut.\u_config_ring.outline_request  === 1'b1)
        outline_request_met = outline_request_met + 1;
      main_window = 1'b1;
      asserted_at = $realtime;
      rst_ring_n = 1'b0;
      @(posedge clk);
      main_window = 1'b0;
      release_after(asserted_at);
      rst_ring_n = 1'b1;
      repeat (4) @(posedge clk_ring);
      scenario = {scenario, ", the command after the reset"};
      check_command(n + 1000);
    end
  endtask

  // main reset in one ring cycle between ring_load and the answer edge
  task automatic main_reset_case(input integer n, input integer outline, input integer reset_cycle, input real offset);
    reg [47:0] frame;
    real edge_time;
    frame = outline ? outline_write(n) : weight_write(n);
    scenario = $sformatf("main reset, %0s write, ring cycle %0d after ring_load, %0.1f ns after the edge",
                         outline ? "outline" : "weight", reset_cycle, offset);
    ring_command(frame);
    edge_time = $realtime;

    repeat (reset_cycle) begin
      @(posedge clk_ring);
      edge_time = $realtime;
    end
    #(edge_time + offset - $realtime);
    if (dut.\u_config_ring.busy  !== 1'b1) begin
      failures = failures + 1;
      $display("FAIL %0s: the ring segment is not busy at the assertion", scenario);
    end
    ring_window = 1'b1;
    asserted_at = $realtime;
    rst_n = 1'b0;
    @(posedge clk_ring);
    ring_window = 1'b0;
    release_after(asserted_at);
    rst_n = 1'b1;
    wait_answer_edge();
    repeat (4) @(posedge clk_ring);
    scenario = {scenario, ", the command after the reset"};
    check_command(n + 1000);
  endtask

  real ring_offsets[0:2];
  real main_offsets[0:3];
  integer assertions;
  integer command;
  integer outline;
  integer reset_cycle;
  integer index;
  integer held;

  initial begin
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    ring_in = 1'b0;
    ring_load = 1'b0;
    expecting = 1'b0;
    load_time = 0.0;
    assertions = 0;
    command = 0;
    ring_offsets[0] = 1.0;
    ring_offsets[1] = 3.5;
    ring_offsets[2] = 6.0;
    main_offsets[0] = 1.0;
    main_offsets[1] = 13.7;
    main_offsets[2] = 31.0;
    main_offsets[3] = 48.0;

    // power-up resets, released apart
    #1.0;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_LENGTH + 10.0);
    rst_ring_n = 1'b1;
    #37.0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    scenario = "first command after power-up";
    check_command(0);

    // ring reset against the main end
    for (outline = 1; outline >= 0; outline = outline - 1) begin
      held = 1;
      for (reset_cycle = 0; held && reset_cycle < 16; reset_cycle = reset_cycle + 1) begin
        for (index = 0; held && index < 3; index = index + 1) begin
          command = command + 1;
          ring_reset_case(command, outline, reset_cycle, ring_offsets[index], held);
          if (held)
            assertions = assertions + 1;
        end
      end
    end
    $display("ring reset: %0d assertions of rst_ring_n while the main end held a command", assertions);
    $display("ring reset: %0d in state EXECUTE, %0d with outline_request high", execute_met, outline_request_met);
    if (execute_met == 0 || outline_request_met == 0) begin
      failures = failures + 1;
      $display("FAIL ring reset: no assertion met state EXECUTE or outline_request high");
    end


    // main reset against the ring end
    assertions = 0;
    for (reset_cycle = 0; reset_cycle < 5; reset_cycle = reset_cycle + 1) begin
      for (index = 0; index < 4; index = index + 1) begin
        command = command + 1;
        main_reset_case(command, index % 2, reset_cycle, main_offsets[index]);
        assertions = assertions + 1;
      end
    end
    $display("main reset: %0d assertions of rst_n between ring_load and the answer edge", assertions);

    ring_shift(48'd0);

    if (failures == 0)
      $display("reset_crossing: PASS");
    else
      $display("reset_crossing: FAIL %0d", failures);
    $finish;
  end

  initial begin
    #2_000_000.0;
    $display("FAIL the testbench did not finish within 2 ms");
    $display("reset_crossing: FAIL %0d", failures + 1);
    $finish;
  end

endmodule
