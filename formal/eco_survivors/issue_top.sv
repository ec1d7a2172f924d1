// one issue unit with free inputs, both resets asserted in the first step
module cps_issue_formal_top
  import cps_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        stall_next,
  input  logic                        reserve_hold,
  input  logic                        p_valid,
  input  piece_t [PIECES-1:0]         p_pieces,
  input  logic [DOSE_WIDTH-1:0]       p_dose,
  input  logic [PIECES-1:0]           load_pieces,
  input  logic                        read_valid,
  input  logic [SLOT_WIDTH-1:0]       read_queue
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  cps_fill_issue dut (
    .clk(clk),
    .rst_n(rst_n && started),
    .stall_next(stall_next),
    .reserve_hold(reserve_hold),
    .p_valid(p_valid),
    .p_pieces(p_pieces),
    .p_dose(p_dose),
    .load_pieces(load_pieces),
    .stall_pieces(),
    .stall_blocks(),
    .reserve_wait(),
    .character_valid(),
    .write_valid(),
    .write_address(),
    .write_data(),
    .queue_empty(),
    .queue_head(),
    .queue_tail(),
    .appended(),
    .appended_queue(),
    .shot_left(),
    .read_valid(read_valid),
    .read_queue(read_queue),
    .free_list_stall()
  );

endmodule
