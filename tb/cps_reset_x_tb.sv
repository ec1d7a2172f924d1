`timescale 1ns/1ps

module cps_reset_x_tb;

  reg clk;
  reg clk_ring;
  reg rst_n;
  reg rst_ring_n;
  reg shot_valid;
  reg [71:0] shot_data;
  reg pass_a_ready;
  reg pass_b_ready;
  reg pass_a_progress_valid;
  reg [3:0] pass_a_progress_subfield;
  reg pass_b_progress_valid;
  reg [3:0] pass_b_progress_subfield;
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
    .shot_valid(shot_valid),
    .shot_data(shot_data),
    .shot_ready(shot_ready),
    .pass_a_valid(pass_a_valid),
    .pass_a_data(pass_a_data),
    .pass_a_ready(pass_a_ready),
    .pass_a_progress_valid(pass_a_progress_valid),
    .pass_a_progress_subfield(pass_a_progress_subfield),
    .pass_b_valid(pass_b_valid),
    .pass_b_data(pass_b_data),
    .pass_b_ready(pass_b_ready),
    .pass_b_progress_valid(pass_b_progress_valid),
    .pass_b_progress_subfield(pass_b_progress_subfield),
    .ring_in(ring_in),
    .ring_load(ring_load),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  integer unknowns;
  integer checks;
  reg checking;

  initial begin
    clk = 1'b0;
    forever #3.76 clk = ~clk;
  end

  initial begin
    clk_ring = 1'b0;
    #3.1;
    forever #25.0 clk_ring = ~clk_ring;
  end

  task check_controls;
    input [8*16-1:0] where;
    begin
      checks = checks + 1;
      if (^{shot_ready, pass_a_valid, pass_b_valid, ring_out, scan_out} === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("UNKNOWN at %0t ns (%0s): shot_ready %b pass_a_valid %b pass_b_valid %b ring_out %b scan_out %b",
                   $time, where, shot_ready, pass_a_valid, pass_b_valid, ring_out, scan_out);
      end
    end
  endtask

  always @(negedge clk)
    if (checking)
      check_controls("main clock");

  always @(negedge clk_ring)
    if (checking)
      check_controls("ring clock");

  // one ring frame, most significant bit first, then the load and six idle edges
  // The answer of the previous frame is read while this one shifts in.
  reg [47:0] answer;

  task ring_frame;
    input [47:0] frame;
    integer i;
    begin
      for (i = 47; i >= 0; i = i - 1) begin
        @(posedge clk_ring);
        answer[i] = ring_out;
        #1.0;
        ring_in = frame[i];
      end
      @(posedge clk_ring);
      #1.0;
      ring_in = 1'b0;
      ring_load = 1'b1;
      @(posedge clk_ring);
      #1.0;
      ring_load = 1'b0;
      repeat (5) @(posedge clk_ring);
    end
  endtask

  integer wrong;

  initial begin
    unknowns = 0;
    checks = 0;
    checking = 1'b0;
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    shot_valid = 1'b0;
    shot_data = 72'd0;
    pass_a_ready = 1'b1;
    pass_b_ready = 1'b1;
    pass_a_progress_valid = 1'b0;
    pass_a_progress_subfield = 4'd0;
    pass_b_progress_valid = 1'b0;
    pass_b_progress_subfield = 4'd0;
    ring_in = 1'b0;
    ring_load = 1'b0;

    // both resets at their minimum length of four ring periods
    #1.0;
`ifndef SKIP_MAIN_RESET
    rst_n = 1'b0;
`endif
`ifndef SKIP_RING_RESET
    rst_ring_n = 1'b0;
`endif
    #40.0;
    checking = 1'b1;
    #160.0;
    rst_n = 1'b1;
    rst_ring_n = 1'b1;

    // idle, a strobe on each pass, and a status read over the ring
    repeat (20) @(posedge clk);
    #1.0;
    pass_a_progress_valid = 1'b1;
    pass_a_progress_subfield = 4'd3;
    pass_b_progress_valid = 1'b1;
    pass_b_progress_subfield = 4'd12;
    @(posedge clk);
    #1.0;
    pass_a_progress_valid = 1'b0;
    pass_b_progress_valid = 1'b0;
    wrong = 0;
    repeat (4) @(posedge clk_ring);
    ring_frame({2'd1, 14'h0001, 32'd0});
    ring_frame({2'd1, 14'h0000, 32'd0});
    if (answer[47:32] !== {2'd1, 14'h0001} || answer[31:5] !== 27'd0 || answer[3:0] !== 4'b0001) begin
      $display("STATUS answer %012h, expected done with the idle bit", answer);
      wrong = wrong + 1;
    end
    ring_frame({2'd0, 14'h0000, 32'd0});
    if (answer !== {2'd1, 14'h0000, 32'd0}) begin
      $display("CONTROL answer %012h, expected done with the enable clear", answer);
      wrong = wrong + 1;
    end
    repeat (10) @(posedge clk_ring);

    $display("RESET X %0d checks, %0d with an unknown control output, %0d wrong answers", checks, unknowns, wrong);
    if (unknowns == 0 && wrong == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

endmodule
