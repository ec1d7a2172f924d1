module cps_intake
  import cps_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   stall_next,
  input  logic                   clip_hold,
  input  logic                   enable,
  input  logic [3:0]             sf_log2,
  input  logic                   shot_valid,
  input  logic [SHOT_WIDTH-1:0]  shot_data,
  output logic                   shot_ready,
  output logic                   shot_accept,
  output logic                   accepted_a,
  output logic                   accepted_b,
  output logic                   c_valid,
  output logic                   c_pass_a,
  output logic                   c_pass_b,
  output logic [7:0]             c_code,
  output logic [DOSE_WIDTH-1:0]  c_dose,
  output logic [SLOT_WIDTH-1:0]  c_slot_a,
  output logic [LOCAL_WIDTH-1:0] c_x_a,
  output logic [LOCAL_WIDTH-1:0] c_y_a,
  output logic [SLOT_WIDTH-1:0]  c_slot_b,
  output logic [LOCAL_WIDTH-1:0] c_x_b,
  output logic [LOCAL_WIDTH-1:0] c_y_b,
  output logic [SIZE_WIDTH:0]    c_gap_x_a,
  output logic [SIZE_WIDTH:0]    c_gap_y_a,
  output logic [SIZE_WIDTH:0]    c_gap_x_b,
  output logic [SIZE_WIDTH:0]    c_gap_y_b,
  output logic                   busy
);

  // stall copy and ready
  logic stall;
  logic ready;
  logic hold;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
      ready <= 1'b0;
    end else begin
      stall <= stall_next;
      ready <= enable && !stall_next;
    end
  end

  assign hold = stall || clip_hold;
  assign shot_ready = ready && !clip_hold;
  assign shot_accept = shot_valid && shot_ready;

  // stage I
  logic i_valid;
  logic intake_clk;
  logic [7:0] i_code;
  logic [13:0] i_x;
  logic [13:0] i_y;
  logic [DOSE_WIDTH-1:0] i_dose;
  logic [1:0] i_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_valid <= 1'b0;
      accepted_a <= 1'b0;
      accepted_b <= 1'b0;
    end else begin
      if (!hold) begin
        i_valid <= shot_accept;
      end
      accepted_a <= shot_accept && shot_data[SHOT_ENABLE_A];
      accepted_b <= shot_accept && shot_data[SHOT_ENABLE_B];
    end
  end

  cps_clock_gate u_intake_gate (
    .clk(clk),
    .enable(shot_accept),
    .test_enable(scan_en),
    .gated_clk(intake_clk)
  );

  // coordinate bits above 13 never reach a slot or a local position
  always_ff @(posedge intake_clk) begin
    i_code <= shot_data[SHOT_CODE_MSB:SHOT_CODE_LSB];
    i_x <= shot_data[SHOT_X_LSB +: 14];
    i_y <= shot_data[SHOT_Y_LSB +: 14];
    i_dose <= shot_data[SHOT_DOSE_MSB:SHOT_DOSE_LSB];
    i_enable <= shot_data[SHOT_ENABLE_B:SHOT_ENABLE_A];
  end

  logic unused_coordinates;

  assign unused_coordinates = ^{shot_data[SHOT_X_MSB:SHOT_X_LSB+14], shot_data[SHOT_Y_MSB:SHOT_Y_LSB+14]};

  // subfield split of both passes
  logic size_11;
  logic size_12;
  logic [LOCAL_WIDTH:0] subfield;
  logic [13:0] half_subfield;
  logic [13:0] x_a;
  logic [13:0] y_a;
  logic [13:0] x_b;
  logic [13:0] y_b;

  assign size_11 = sf_log2 == 4'd11;
  assign size_12 = sf_log2 == 4'd12;
  assign subfield = size_12 ? 13'd4096 : (size_11 ? 13'd2048 : 13'd1024);
  assign half_subfield = {2'b00, subfield[LOCAL_WIDTH:1]};

  // pass B works on x + S/2 and y + S/2
  assign x_a = i_x;
  assign y_a = i_y;
  assign x_b = x_a + half_subfield;
  assign y_b = y_a + half_subfield;

  function automatic logic [1:0] subfield_index(logic [13:10] value, logic select_11, logic select_12);
    if (select_12) begin
      return value[13:12];
    end
    if (select_11) begin
      return value[12:11];
    end
    return value[11:10];
  endfunction

  function automatic logic [LOCAL_WIDTH-1:0] local_position(logic [11:0] value, logic select_11, logic select_12);
    if (select_12) begin
      return value;
    end
    if (select_11) begin
      return {1'b0, value[10:0]};
    end
    return {2'b00, value[9:0]};
  endfunction

  // distance to the east or north boundary, saturated at 511, which no
  // rectangle reaches
  function automatic logic [SIZE_WIDTH:0] boundary_gap(logic [LOCAL_WIDTH-1:0] position, logic [LOCAL_WIDTH:0] size);
    logic [LOCAL_WIDTH:0] gap;
    gap = size - {1'b0, position};
    if (gap[LOCAL_WIDTH:SIZE_WIDTH+1] != '0) begin
      return '1;
    end
    return gap[SIZE_WIDTH:0];
  endfunction

  logic [LOCAL_WIDTH-1:0] local_x_a;
  logic [LOCAL_WIDTH-1:0] local_y_a;
  logic [LOCAL_WIDTH-1:0] local_x_b;
  logic [LOCAL_WIDTH-1:0] local_y_b;

  assign local_x_a = local_position(x_a[11:0], size_11, size_12);
  assign local_y_a = local_position(y_a[11:0], size_11, size_12);
  assign local_x_b = local_position(x_b[11:0], size_11, size_12);
  assign local_y_b = local_position(y_b[11:0], size_11, size_12);

  // stage C
  logic classify_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_pass_a <= 1'b0;
      c_pass_b <= 1'b0;
    end else if (!hold) begin
      c_valid <= i_valid;
      c_pass_a <= i_valid && i_enable[0];
      c_pass_b <= i_valid && i_enable[1];
    end
  end

  cps_clock_gate u_classify_gate (
    .clk(clk),
    .enable(i_valid && !hold),
    .test_enable(scan_en),
    .gated_clk(classify_clk)
  );

  always_ff @(posedge classify_clk) begin
    c_code <= i_code;
    c_dose <= i_dose;
    c_slot_a <= {subfield_index(y_a[13:10], size_11, size_12), subfield_index(x_a[13:10], size_11, size_12)};
    c_x_a <= local_x_a;
    c_y_a <= local_y_a;
    c_gap_x_a <= boundary_gap(local_x_a, subfield);
    c_gap_y_a <= boundary_gap(local_y_a, subfield);
    c_slot_b <= {subfield_index(y_b[13:10], size_11, size_12), subfield_index(x_b[13:10], size_11, size_12)};
    c_x_b <= local_x_b;
    c_y_b <= local_y_b;
    c_gap_x_b <= boundary_gap(local_x_b, subfield);
    c_gap_y_b <= boundary_gap(local_y_b, subfield);
  end

  assign busy = i_valid || c_valid;

endmodule
