module cps_splitter
  import cps_pkg::*;
#(
  parameter int CLIP_LANES = 7
) (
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
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [8:0]            scan_in,
  output logic [8:0]            scan_out
);

  // resets, each released in its own domain and bypassed in test mode
  logic main_reset_released;
  logic ring_reset_released;
  logic main_rst_n;
  logic ring_rst_n;

  cps_synchronizer u_main_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(main_reset_released)
  );

  cps_synchronizer u_ring_reset_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .d(1'b1),
    .q(ring_reset_released)
  );

  assign main_rst_n = test_mode ? rst_n : main_reset_released;
  assign ring_rst_n = test_mode ? rst_ring_n : ring_reset_released;

  // Each end of the ring handshake samples the other domain's reset as data and clears on its own edges, so that
  // neither end changes between its edges when the other domain is reset.
  logic main_reset_ring_n;
  logic ring_reset_main_n;

  cps_synchronizer #(
    .RESET_VALUE(1'b1)
  ) u_main_reset_ring_sync (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .d(rst_n),
    .q(main_reset_ring_n)
  );

  cps_synchronizer #(
    .RESET_VALUE(1'b1)
  ) u_ring_reset_main_sync (
    .clk(clk),
    .rst_n(main_rst_n),
    .d(rst_ring_n),
    .q(ring_reset_main_n)
  );

  // stall, the OR of the next-state terms; every unit registers its own copy
  logic stall_pieces_a;
  logic stall_blocks_a;
  logic stall_room_a;
  logic stall_pieces_b;
  logic stall_blocks_b;
  logic stall_room_b;
  logic stall_next;

  assign stall_next = stall_pieces_a || stall_blocks_a || stall_room_a || stall_pieces_b || stall_blocks_b || stall_room_b;

  // configuration ring
  logic enable;
  logic [3:0] sf_log2;
  logic [7:0] weight_a;
  logic [7:0] weight_b;
  logic [7:0] fill_factor;
  logic outline_request;
  logic outline_write;
  logic [7:0] outline_code;
  logic [2:0] outline_item;
  logic [31:0] outline_data;
  logic outline_read_valid;
  logic [31:0] outline_read_data;
  logic idle;
  logic free_list_stall_a;
  logic free_list_stall_b;
  logic strobe_dropped_a;
  logic strobe_dropped_b;

  cps_config_ring u_config_ring (
    .clk_ring(clk_ring),
    .ring_rst_n(ring_rst_n),
    .main_reset_n(main_reset_ring_n),
    .ring_in(ring_in),
    .ring_load(ring_load),
    .ring_out(ring_out),
    .clk(clk),
    .rst_n(main_rst_n),
    .ring_reset_n(ring_reset_main_n),
    .idle(idle),
    .free_list_stall({free_list_stall_b, free_list_stall_a}),
    .strobe_dropped({strobe_dropped_b, strobe_dropped_a}),
    .enable(enable),
    .sf_log2(sf_log2),
    .weight_a(weight_a),
    .weight_b(weight_b),
    .fill_factor(fill_factor),
    .outline_request(outline_request),
    .outline_write(outline_write),
    .outline_code(outline_code),
    .outline_item(outline_item),
    .outline_data(outline_data),
    .outline_read_valid(outline_read_valid),
    .outline_read_data(outline_read_data)
  );

  // intake
  logic shot_accept;
  logic accepted_a;
  logic accepted_b;
  logic clip_hold;
  logic c_valid;
  logic c_pass_a;
  logic c_pass_b;
  logic [7:0] c_code;
  logic [DOSE_WIDTH-1:0] c_dose;
  logic [SLOT_WIDTH-1:0] c_slot_a;
  logic [LOCAL_WIDTH-1:0] c_x_a;
  logic [LOCAL_WIDTH-1:0] c_y_a;
  logic [SLOT_WIDTH-1:0] c_slot_b;
  logic [LOCAL_WIDTH-1:0] c_x_b;
  logic [LOCAL_WIDTH-1:0] c_y_b;
  logic [SIZE_WIDTH:0] c_gap_x_a;
  logic [SIZE_WIDTH:0] c_gap_y_a;
  logic [SIZE_WIDTH:0] c_gap_x_b;
  logic [SIZE_WIDTH:0] c_gap_y_b;
  logic intake_busy;

  cps_intake u_intake (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .stall_next(stall_next),
    .clip_hold(clip_hold),
    .enable(enable),
    .sf_log2(sf_log2),
    .shot_valid(shot_valid),
    .shot_data(shot_data),
    .shot_ready(shot_ready),
    .shot_accept(shot_accept),
    .accepted_a(accepted_a),
    .accepted_b(accepted_b),
    .c_valid(c_valid),
    .c_pass_a(c_pass_a),
    .c_pass_b(c_pass_b),
    .c_code(c_code),
    .c_dose(c_dose),
    .c_slot_a(c_slot_a),
    .c_x_a(c_x_a),
    .c_y_a(c_y_a),
    .c_slot_b(c_slot_b),
    .c_x_b(c_x_b),
    .c_y_b(c_y_b),
    .c_gap_x_a(c_gap_x_a),
    .c_gap_y_a(c_gap_y_a),
    .c_gap_x_b(c_gap_x_b),
    .c_gap_y_b(c_gap_y_b),
    .busy(intake_busy)
  );

  // outline store
  logic [RECTANGLES:0][31:0] outline;

  cps_outline_store #(
    .CLIP_LANES(CLIP_LANES)
  ) u_outline_store (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .stall_next(stall_next),
    .shot_accept(shot_accept),
    .shot_code(shot_data[SHOT_CODE_MSB:SHOT_CODE_LSB]),
    .c_active(c_pass_a || c_pass_b),
    .clip_hold(clip_hold),
    .outline(outline),
    .ring_request(outline_request),
    .ring_write(outline_write),
    .ring_code(outline_code),
    .ring_item(outline_item),
    .ring_data(outline_data),
    .ring_read_valid(outline_read_valid),
    .ring_read_data(outline_read_data)
  );

  // clipper
  logic p_valid_a;
  character_t p_character_a;
  piece_t [PIECES-1:0] p_pieces_a;
  logic [DOSE_WIDTH-1:0] p_dose_a;
  logic [PIECES-1:0] load_pieces_a;
  logic p_valid_b;
  character_t p_character_b;
  piece_t [PIECES-1:0] p_pieces_b;
  logic [DOSE_WIDTH-1:0] p_dose_b;
  logic [PIECES-1:0] load_pieces_b;
  logic clipper_busy;

  cps_clipper #(
    .CLIP_LANES(CLIP_LANES)
  ) u_clipper (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .stall_next(stall_next),
    .clip_hold(clip_hold),
    .c_valid(c_valid),
    .c_pass_a(c_pass_a),
    .c_pass_b(c_pass_b),
    .c_code(c_code),
    .c_dose(c_dose),
    .c_slot_a(c_slot_a),
    .c_x_a(c_x_a),
    .c_y_a(c_y_a),
    .c_slot_b(c_slot_b),
    .c_x_b(c_x_b),
    .c_y_b(c_y_b),
    .c_gap_x_a(c_gap_x_a),
    .c_gap_y_a(c_gap_y_a),
    .c_gap_x_b(c_gap_x_b),
    .c_gap_y_b(c_gap_y_b),
    .outline(outline),
    .p_valid_a(p_valid_a),
    .p_character_a(p_character_a),
    .p_pieces_a(p_pieces_a),
    .p_dose_a(p_dose_a),
    .load_pieces_a(load_pieces_a),
    .p_valid_b(p_valid_b),
    .p_character_b(p_character_b),
    .p_pieces_b(p_pieces_b),
    .p_dose_b(p_dose_b),
    .load_pieces_b(load_pieces_b),
    .busy(clipper_busy)
  );

  // pass A
  logic character_valid_a;
  logic write_valid_a;
  logic [7:0] write_address_a;
  logic [WORD_WIDTH-1:0] write_data_a;
  logic [QUEUES-1:0] queue_empty_a;
  logic [QUEUES-1:0][BLOCK_WIDTH+1:0] queue_head_a;
  logic [QUEUES-1:0][BLOCK_WIDTH+1:0] queue_tail_a;
  logic appended_a;
  logic [SLOT_WIDTH-1:0] appended_queue_a;
  logic shot_left_a;
  logic read_valid_a;
  logic [SLOT_WIDTH-1:0] read_queue_a;
  logic [7:0] read_address_a;
  logic read_data_valid_a;
  logic [WORD_WIDTH-1:0] read_data_a;
  logic merger_idle_a;

  cps_fill_issue u_issue_a (
    .clk(clk),
    .rst_n(main_rst_n),
    .stall_next(stall_next),
    .p_valid(p_valid_a),
    .p_pieces(p_pieces_a),
    .p_dose(p_dose_a),
    .load_pieces(load_pieces_a),
    .stall_pieces(stall_pieces_a),
    .stall_blocks(stall_blocks_a),
    .character_valid(character_valid_a),
    .write_valid(write_valid_a),
    .write_address(write_address_a),
    .write_data(write_data_a),
    .queue_empty(queue_empty_a),
    .queue_head(queue_head_a),
    .queue_tail(queue_tail_a),
    .appended(appended_a),
    .appended_queue(appended_queue_a),
    .shot_left(shot_left_a),
    .read_valid(read_valid_a),
    .read_queue(read_queue_a),
    .free_list_stall(free_list_stall_a)
  );

  cps_boundary_queue u_queue_a (
    .clk(clk),
    .rst_n(main_rst_n),
    .test_enable(scan_en),
    .write_valid(write_valid_a),
    .write_address(write_address_a),
    .write_data(write_data_a),
    .read_valid(read_valid_a),
    .read_address(read_address_a),
    .read_data_valid(read_data_valid_a),
    .read_data(read_data_a)
  );

  cps_merger u_merger_a (
    .clk(clk),
    .rst_n(main_rst_n),
    .test_enable(scan_en),
    .stall_next(stall_next),
    .weight(weight_a),
    .fill_factor(fill_factor),
    .shot_accepted(accepted_a),
    .character_valid(character_valid_a),
    .character(p_character_a),
    .queue_empty(queue_empty_a),
    .queue_head(queue_head_a),
    .queue_tail(queue_tail_a),
    .appended(appended_a),
    .appended_queue(appended_queue_a),
    .shot_left(shot_left_a),
    .read_valid(read_valid_a),
    .read_queue(read_queue_a),
    .read_address(read_address_a),
    .read_data_valid(read_data_valid_a),
    .read_data(read_data_a),
    .stall_room(stall_room_a),
    .pass_valid(pass_a_valid),
    .pass_data(pass_a_data),
    .pass_ready(pass_a_ready),
    .progress_valid(pass_a_progress_valid),
    .progress_subfield(pass_a_progress_subfield),
    .strobe_dropped(strobe_dropped_a),
    .idle(merger_idle_a)
  );

  // pass B
  logic character_valid_b;
  logic write_valid_b;
  logic [7:0] write_address_b;
  logic [WORD_WIDTH-1:0] write_data_b;
  logic [QUEUES-1:0] queue_empty_b;
  logic [QUEUES-1:0][BLOCK_WIDTH+1:0] queue_head_b;
  logic [QUEUES-1:0][BLOCK_WIDTH+1:0] queue_tail_b;
  logic appended_b;
  logic [SLOT_WIDTH-1:0] appended_queue_b;
  logic shot_left_b;
  logic read_valid_b;
  logic [SLOT_WIDTH-1:0] read_queue_b;
  logic [7:0] read_address_b;
  logic read_data_valid_b;
  logic [WORD_WIDTH-1:0] read_data_b;
  logic merger_idle_b;

  cps_fill_issue u_issue_b (
    .clk(clk),
    .rst_n(main_rst_n),
    .stall_next(stall_next),
    .p_valid(p_valid_b),
    .p_pieces(p_pieces_b),
    .p_dose(p_dose_b),
    .load_pieces(load_pieces_b),
    .stall_pieces(stall_pieces_b),
    .stall_blocks(stall_blocks_b),
    .character_valid(character_valid_b),
    .write_valid(write_valid_b),
    .write_address(write_address_b),
    .write_data(write_data_b),
    .queue_empty(queue_empty_b),
    .queue_head(queue_head_b),
    .queue_tail(queue_tail_b),
    .appended(appended_b),
    .appended_queue(appended_queue_b),
    .shot_left(shot_left_b),
    .read_valid(read_valid_b),
    .read_queue(read_queue_b),
    .free_list_stall(free_list_stall_b)
  );

  cps_boundary_queue u_queue_b (
    .clk(clk),
    .rst_n(main_rst_n),
    .test_enable(scan_en),
    .write_valid(write_valid_b),
    .write_address(write_address_b),
    .write_data(write_data_b),
    .read_valid(read_valid_b),
    .read_address(read_address_b),
    .read_data_valid(read_data_valid_b),
    .read_data(read_data_b)
  );

  cps_merger u_merger_b (
    .clk(clk),
    .rst_n(main_rst_n),
    .test_enable(scan_en),
    .stall_next(stall_next),
    .weight(weight_b),
    .fill_factor(fill_factor),
    .shot_accepted(accepted_b),
    .character_valid(character_valid_b),
    .character(p_character_b),
    .queue_empty(queue_empty_b),
    .queue_head(queue_head_b),
    .queue_tail(queue_tail_b),
    .appended(appended_b),
    .appended_queue(appended_queue_b),
    .shot_left(shot_left_b),
    .read_valid(read_valid_b),
    .read_queue(read_queue_b),
    .read_address(read_address_b),
    .read_data_valid(read_data_valid_b),
    .read_data(read_data_b),
    .stall_room(stall_room_b),
    .pass_valid(pass_b_valid),
    .pass_data(pass_b_data),
    .pass_ready(pass_b_ready),
    .progress_valid(pass_b_progress_valid),
    .progress_subfield(pass_b_progress_subfield),
    .strobe_dropped(strobe_dropped_b),
    .idle(merger_idle_b)
  );

  // shots with neither pass enabled are seen only by the front end
  assign idle = !intake_busy && !clipper_busy && merger_idle_a && merger_idle_b;

  // scan chains are stitched by the flow
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

endmodule
