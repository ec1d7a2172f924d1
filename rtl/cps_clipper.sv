module cps_clipper
  import cps_pkg::*;
#(
  parameter int CLIP_LANES = 7
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          stall_next,
  input  logic                          clip_hold,
  input  logic                          c_valid,
  input  logic                          c_pass_a,
  input  logic                          c_pass_b,
  input  logic [7:0]                    c_code,
  input  logic [DOSE_WIDTH-1:0]         c_dose,
  input  logic [SLOT_WIDTH-1:0]         c_slot_a,
  input  logic [LOCAL_WIDTH-1:0]        c_x_a,
  input  logic [LOCAL_WIDTH-1:0]        c_y_a,
  input  logic [SLOT_WIDTH-1:0]         c_slot_b,
  input  logic [LOCAL_WIDTH-1:0]        c_x_b,
  input  logic [LOCAL_WIDTH-1:0]        c_y_b,
  input  logic [SIZE_WIDTH:0]           c_gap_x_a,
  input  logic [SIZE_WIDTH:0]           c_gap_y_a,
  input  logic [SIZE_WIDTH:0]           c_gap_x_b,
  input  logic [SIZE_WIDTH:0]           c_gap_y_b,
  input  logic [RECTANGLES:0][31:0]     outline,
  output logic                          p_valid_a,
  output character_t                    p_character_a,
  output piece_t [PIECES-1:0]           p_pieces_a,
  output logic [DOSE_WIDTH-1:0]         p_dose_a,
  output logic [PIECES-1:0]             load_pieces_a,
  output logic                          p_valid_b,
  output character_t                    p_character_b,
  output piece_t [PIECES-1:0]           p_pieces_b,
  output logic [DOSE_WIDTH-1:0]         p_dose_b,
  output logic [PIECES-1:0]             load_pieces_b,
  output logic                          busy
);

  localparam int PASSES = 2;
  localparam int SECOND_CYCLE = (CLIP_LANES < RECTANGLES) ? 1 : 0;

  // stall copy
  logic stall;
  logic advance;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  assign advance = !stall && !clip_hold;

  // stage O, shot fields beside the lanes
  logic o_valid;
  logic [PASSES-1:0] o_pass;
  logic shot_clk;
  logic [7:0] o_code;
  logic [DOSE_WIDTH-1:0] o_dose;
  logic [PASSES-1:0][SLOT_WIDTH-1:0] o_slot;
  logic [PASSES-1:0][LOCAL_WIDTH-1:0] o_x;
  logic [PASSES-1:0][LOCAL_WIDTH-1:0] o_y;
  logic [PASSES-1:0][CLIP_LANES-1:0][SIZE_WIDTH:0] o_gap_x;
  logic [PASSES-1:0][CLIP_LANES-1:0][SIZE_WIDTH:0] o_gap_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
      o_pass <= '0;
    end else if (advance) begin
      o_valid <= c_valid;
      o_pass <= {c_pass_b, c_pass_a};
    end
  end

  cps_clock_gate u_shot_gate (
    .clk(clk),
    .enable(advance && c_valid),
    .test_enable(scan_en),
    .gated_clk(shot_clk)
  );

  always_ff @(posedge shot_clk) begin
    o_code <= c_code;
    o_dose <= c_dose;
    o_slot <= {c_slot_b, c_slot_a};
    o_x <= {c_x_b, c_x_a};
    o_y <= {c_y_b, c_y_a};
  end

  // The gaps start the stall loop through every lane, so each lane has its
  // own copy, kept apart in synthesis, rather than one register fanned out.
  (* keep *)
  always_ff @(posedge shot_clk) begin
    o_gap_x <= {{CLIP_LANES{c_gap_x_b}}, {CLIP_LANES{c_gap_x_a}}};
    o_gap_y <= {{CLIP_LANES{c_gap_y_b}}, {CLIP_LANES{c_gap_y_a}}};
  end

  // second clip cycle, for the rectangles past the lanes
  logic phase;

  if (SECOND_CYCLE != 0) begin : g_phase
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end else if (!stall) begin
        phase <= clip_hold;
      end
    end
  end else begin : g_single
    assign phase = 1'b0;
  end

  logic [2:0] count;

  assign count = outline[0][2:0];

  logic [PASSES-1:0] p_valid;
  character_t [PASSES-1:0] p_character;
  piece_t [PASSES-1:0][PIECES-1:0] p_pieces;
  logic [PASSES-1:0][PIECES-1:0] load_pieces;

  for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass

    // lanes
    logic [CLIP_LANES-1:0][DIRECTIONS-1:0] lane_valid;
    logic [CLIP_LANES-1:0][LOCAL_WIDTH-1:0] lane_home_x;
    logic [CLIP_LANES-1:0][LOCAL_WIDTH-1:0] lane_home_y;
    logic [CLIP_LANES-1:0][SIZE_WIDTH-1:0] lane_east_x;
    logic [CLIP_LANES-1:0][SIZE_WIDTH-1:0] lane_north_y;
    logic [CLIP_LANES-1:0][SIZE_WIDTH-1:0] lane_home_width;
    logic [CLIP_LANES-1:0][SIZE_WIDTH-1:0] lane_east_width;
    logic [CLIP_LANES-1:0][SIZE_WIDTH-1:0] lane_home_height;
    logic [CLIP_LANES-1:0][SIZE_WIDTH-1:0] lane_north_height;

    for (genvar lane = 0; lane < CLIP_LANES; lane++) begin : g_lane
      logic [31:0] source;
      logic used;

      if (CLIP_LANES + lane < RECTANGLES) begin : g_two
        assign source = phase ? outline[1 + CLIP_LANES + lane] : outline[1 + lane];
        assign used = phase ? (count > 3'(CLIP_LANES + lane)) : (count > 3'(lane));
      end else begin : g_one
        assign source = outline[1 + lane];
        assign used = !phase && (count > 3'(lane));
      end

      cps_clip_lane u_lane (
        .rectangle(source),
        .used(used),
        .x(o_x[pass]),
        .y(o_y[pass]),
        .gap_x(o_gap_x[pass][lane]),
        .gap_y(o_gap_y[pass][lane]),
        .valid(lane_valid[lane]),
        .home_x(lane_home_x[lane]),
        .home_y(lane_home_y[lane]),
        .east_x(lane_east_x[lane]),
        .north_y(lane_north_y[lane]),
        .home_width(lane_home_width[lane]),
        .east_width(lane_east_width[lane]),
        .home_height(lane_home_height[lane]),
        .north_height(lane_north_height[lane])
      );
    end

    // piece valid bits that P takes
    // In the second clip cycle the first CLIP_LANES rectangles come from the
    // bits kept at the first cycle's edge.
    logic [RECTANGLES-1:0][DIRECTIONS-1:0] found;
    logic [CLIP_LANES-1:0][DIRECTIONS-1:0] kept;

    for (genvar rectangle = 0; rectangle < RECTANGLES; rectangle++) begin : g_found
      if (rectangle < CLIP_LANES) begin : g_first
        assign found[rectangle] = phase ? kept[rectangle] : lane_valid[rectangle];
      end else begin : g_second
        assign found[rectangle] = phase ? lane_valid[rectangle - CLIP_LANES] : '0;
      end
    end

    assign load_pieces[pass] = (o_pass[pass] && !clip_hold) ? found : '0;

    // clip flags
    logic [RECTANGLES-1:0] east_found;
    logic [RECTANGLES-1:0] north_found;
    logic crossing;
    logic clip_east;
    logic clip_north;

    for (genvar rectangle = 0; rectangle < RECTANGLES; rectangle++) begin : g_flag
      assign east_found[rectangle] = found[rectangle][DIRECTION_EAST] || found[rectangle][DIRECTION_NORTH_EAST];
      assign north_found[rectangle] = found[rectangle][DIRECTION_NORTH] || found[rectangle][DIRECTION_NORTH_EAST];
    end

    assign crossing = found != '0;
    assign clip_east = east_found != '0;
    assign clip_north = north_found != '0;

    // stage P
    logic first_clk;
    logic second_clk;
    logic character_clk;
    logic valid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (!stall) begin
        valid <= o_pass[pass] && !clip_hold;
      end
    end

    cps_clock_gate u_first_gate (
      .clk(clk),
      .enable(!stall && !phase && o_pass[pass]),
      .test_enable(scan_en),
      .gated_clk(first_clk)
    );

    if (SECOND_CYCLE != 0) begin : g_second_gate
      cps_clock_gate u_second_gate (
        .clk(clk),
        .enable(!stall && phase && o_pass[pass]),
        .test_enable(scan_en),
        .gated_clk(second_clk)
      );

      always_ff @(posedge first_clk) begin
        kept <= lane_valid;
      end
    end else begin : g_no_second_gate
      logic unused_second;

      assign second_clk = 1'b0;
      assign unused_second = second_clk;
      assign kept = '0;
    end

    cps_clock_gate u_character_gate (
      .clk(clk),
      .enable(advance && o_pass[pass]),
      .test_enable(scan_en),
      .gated_clk(character_clk)
    );

    character_t character;
    logic [SLOT_WIDTH-1:0] east_slot;
    logic [SLOT_WIDTH-1:0] north_slot;
    logic [SLOT_WIDTH-1:0] north_east_slot;

    always_ff @(posedge character_clk) begin
      character.kind <= crossing ? KIND_PARTIAL : KIND_WHOLE;
      character.slot <= o_slot[pass];
      character.x <= o_x[pass];
      character.y <= o_y[pass];
      character.dose <= o_dose;
      character.code <= o_code;
      character.clip_east <= clip_east;
      character.clip_north <= clip_north;
      east_slot <= {o_slot[pass][3:2], o_slot[pass][1:0] + 2'd1};
      north_slot <= {o_slot[pass][3:2] + 2'd1, o_slot[pass][1:0]};
      north_east_slot <= {o_slot[pass][3:2] + 2'd1, o_slot[pass][1:0] + 2'd1};
    end

    // piece registers, one set of fields per rectangle
    for (genvar rectangle = 0; rectangle < RECTANGLES; rectangle++) begin : g_piece
      localparam int LANE = rectangle % CLIP_LANES;

      logic piece_clk;
      logic [LOCAL_WIDTH-1:0] home_x;
      logic [LOCAL_WIDTH-1:0] home_y;
      logic [SIZE_WIDTH-1:0] east_x;
      logic [SIZE_WIDTH-1:0] north_y;
      logic [SIZE_WIDTH-1:0] home_width;
      logic [SIZE_WIDTH-1:0] east_width;
      logic [SIZE_WIDTH-1:0] home_height;
      logic [SIZE_WIDTH-1:0] north_height;

      if (rectangle < CLIP_LANES) begin : g_first
        assign piece_clk = first_clk;
      end else begin : g_second
        assign piece_clk = second_clk;
      end

      always_ff @(posedge piece_clk) begin
        home_x <= lane_home_x[LANE];
        home_y <= lane_home_y[LANE];
        east_x <= lane_east_x[LANE];
        north_y <= lane_north_y[LANE];
        home_width <= lane_home_width[LANE];
        east_width <= lane_east_width[LANE];
        home_height <= lane_home_height[LANE];
        north_height <= lane_north_height[LANE];
      end

      // fields in the order of piece_t: slot, x, y, width, height
      assign p_pieces[pass][DIRECTIONS * rectangle + DIRECTION_EAST] =
          {east_slot, 4'd0, east_x, home_y, east_width, home_height};
      assign p_pieces[pass][DIRECTIONS * rectangle + DIRECTION_NORTH] =
          {north_slot, home_x, 4'd0, north_y, home_width, north_height};
      assign p_pieces[pass][DIRECTIONS * rectangle + DIRECTION_NORTH_EAST] =
          {north_east_slot, 4'd0, east_x, 4'd0, north_y, east_width, north_height};
    end

    assign p_valid[pass] = valid;
    assign p_character[pass] = character;
  end

  assign p_valid_a = p_valid[0];
  assign p_character_a = p_character[0];
  assign p_pieces_a = p_pieces[0];
  assign p_dose_a = p_character[0].dose;
  assign load_pieces_a = load_pieces[0];
  assign p_valid_b = p_valid[1];
  assign p_character_b = p_character[1];
  assign p_pieces_b = p_pieces[1];
  assign p_dose_b = p_character[1].dose;
  assign load_pieces_b = load_pieces[1];

  assign busy = o_valid || (p_valid != '0);

  logic unused_outline;

  assign unused_outline = ^outline[0][31:3];

endmodule
