// a held edge leaves the splitter busy without u_clipper.o_valid
module cps_hold_check (
  input  logic clk,
  input  logic rst_n,
  input  logic stall_next,
  input  logic reserve_hold,
  input  logic clip_hold,
  input  logic intake_busy,
  input  logic p_valid_a,
  input  logic p_valid_b,
  input  logic merger_idle_a,
  input  logic merger_idle_b,
  (* keep *)
  output logic ok
);

  logic stall;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
      held <= 1'b0;
    end else begin
      stall <= stall_next;
      held <= stall || reserve_hold || clip_hold;
    end
  end

  // the release case claims that the main reset is never released, and it must fail, which shows that the proof
  // reaches the states after reset
`ifdef RELEASE_CASE
  assign ok = !rst_n;
`else
  assign ok = !rst_n || !held || intake_busy || p_valid_a || p_valid_b || !merger_idle_a || !merger_idle_b;
`endif

endmodule

bind cps_splitter cps_hold_check u_hold_check (
  .clk(clk),
  .rst_n(main_rst_n),
  .stall_next(stall_next),
  .reserve_hold(reserve_hold),
  .clip_hold(clip_hold),
  .intake_busy(intake_busy),
  .p_valid_a(p_valid_a),
  .p_valid_b(p_valid_b),
  .merger_idle_a(merger_idle_a),
  .merger_idle_b(merger_idle_b),
  .ok()
);

// both resets are asserted in the first step, and scan is off
module cps_formal_top
  import cps_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clk_ring,
  input  logic                  rst_ring_n,
  input  logic                  shot_valid,
  input  logic [SHOT_WIDTH-1:0] shot_data,
  output logic                  shot_ready,
  output logic                  pass_a_valid,
  output logic [WORD_WIDTH-1:0] pass_a_data,
  input  logic                  pass_a_ready,
  input  logic                  pass_a_progress_valid,
  input  logic [SLOT_WIDTH-1:0] pass_a_progress_subfield,
  output logic                  pass_b_valid,
  output logic [WORD_WIDTH-1:0] pass_b_data,
  input  logic                  pass_b_ready,
  input  logic                  pass_b_progress_valid,
  input  logic [SLOT_WIDTH-1:0] pass_b_progress_subfield,
  input  logic                  ring_in,
  input  logic                  ring_load,
  output logic                  ring_out,
  input  logic [8:0]            scan_in,
  output logic [8:0]            scan_out
);

  logic splitter_clk;
  logic splitter_clk_ring;
  logic splitter_rst_n;
  logic splitter_rst_ring_n;
  logic splitter_shot_valid;
  logic splitter_ring_in;
  logic splitter_ring_load;

`ifdef TOP_CASE
  // The top case drives clocks, resets, ring and shot valid along one run, so that its counterexample stays within
  // reach. Both clocks are one clock that the proof script makes rise at every second formal step, both resets are
  // released after its first edge, shots are always offered, and after six idle edges the ring shifts in one write
  // of CONTROL enable and loads it. Shot data, pass inputs and memory read data stay free.
  localparam logic [47:0] ENABLE_FRAME = {2'd2, 14'h0000, 32'd1};
  localparam logic [6:0] IDLE_EDGES = 7'd6;

  logic phase = 1'b0;
  logic [6:0] ring_edges = '0;
  logic [6:0] frame_bit;

  always_ff @(posedge clk) begin
    phase <= !phase;
  end

  always_ff @(posedge splitter_clk_ring) begin
    if (ring_edges != '1) begin
      ring_edges <= ring_edges + 7'd1;
    end
  end

  assign frame_bit = ring_edges - IDLE_EDGES;
  assign splitter_clk = phase;
  assign splitter_clk_ring = phase;
  assign splitter_rst_n = 1'b1;
  assign splitter_rst_ring_n = 1'b1;
  assign splitter_shot_valid = 1'b1;
  assign splitter_ring_in = (ring_edges >= IDLE_EDGES) && (frame_bit < 7'd48) && ENABLE_FRAME[7'd47 - frame_bit];
  assign splitter_ring_load = frame_bit == 7'd48;
`else
  assign splitter_clk = clk;
  assign splitter_clk_ring = clk_ring;
  assign splitter_rst_n = rst_n;
  assign splitter_rst_ring_n = rst_ring_n;
  assign splitter_shot_valid = shot_valid;
  assign splitter_ring_in = ring_in;
  assign splitter_ring_load = ring_load;
`endif

  logic started = 1'b0;

  always_ff @(posedge splitter_clk) begin
    started <= 1'b1;
  end

  cps_splitter dut (
    .clk(splitter_clk),
    .rst_n(splitter_rst_n && started),
    .clk_ring(splitter_clk_ring),
    .rst_ring_n(splitter_rst_ring_n && started),
    .shot_valid(splitter_shot_valid),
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
    .ring_in(splitter_ring_in),
    .ring_load(splitter_ring_load),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
