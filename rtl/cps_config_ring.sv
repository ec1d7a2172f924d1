module cps_config_ring
  import cps_pkg::*;
(
  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic        main_reset_n,
  input  logic        ring_in,
  input  logic        ring_load,
  output logic        ring_out,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_reset_n,
  input  logic        idle,
  input  logic [1:0]  free_list_stall,
  input  logic [1:0]  strobe_dropped,
  output logic        enable,
  output logic [3:0]  sf_log2,
  output logic [7:0]  weight_a,
  output logic [7:0]  weight_b,
  output logic [7:0]  fill_factor,
  output logic        outline_request,
  output logic        outline_write,
  output logic [7:0]  outline_code,
  output logic [2:0]  outline_item,
  output logic [31:0] outline_data,
  input  logic        outline_read_valid,
  input  logic [31:0] outline_read_data
);

  localparam int FRAME_WIDTH = 48;
  localparam int ADDRESS_WIDTH = 14;

  localparam logic [1:0] OPERATION_READ = 2'd1;
  localparam logic [1:0] OPERATION_WRITE = 2'd2;

  localparam logic [1:0] OUTCOME_NONE = 2'd0;
  localparam logic [1:0] OUTCOME_DONE = 2'd1;
  localparam logic [1:0] OUTCOME_REFUSED = 2'd2;
  localparam logic [1:0] OUTCOME_LOST = 2'd3;

  localparam logic [ADDRESS_WIDTH-1:0] ADDRESS_CONTROL = 14'h0000;
  localparam logic [ADDRESS_WIDTH-1:0] ADDRESS_STATUS = 14'h0001;
  localparam logic [ADDRESS_WIDTH-1:0] ADDRESS_GEOMETRY = 14'h0002;
  localparam logic [ADDRESS_WIDTH-1:0] ADDRESS_WEIGHT = 14'h0003;
  localparam logic [ADDRESS_WIDTH-1:0] ADDRESS_FILL_FACTOR = 14'h0004;
  localparam logic [2:0] ADDRESS_OUTLINE_PAGE = 3'b100;

  // the answer is loaded at this many ring edges after ring_load
  localparam logic [2:0] ANSWER_EDGE = 3'd5;

  // main-domain answer, held while its toggle crosses
  logic answer_toggle;
  logic [1:0] answer_outcome;
  logic [31:0] answer_value;

  // ring segment
  logic [FRAME_WIDTH-1:0] segment;
  logic busy;
  logic [2:0] busy_edges;
  logic command;
  logic answer_edge;
  logic answer_level;
  logic answer_seen;
  logic [FRAME_WIDTH-1:0] answer_frame;

  assign command = (segment[47:46] == OPERATION_READ) || (segment[47:46] == OPERATION_WRITE);
  assign answer_edge = busy && (busy_edges == ANSWER_EDGE - 3'd1);

  // A command whose answer has not crossed by the fifth edge, or that meets
  // a main reset there, was reset on its way, since the main domain always
  // answers within two ring periods.
  logic [ADDRESS_WIDTH-1:0] frame_address;
  logic answered;
  logic [1:0] frame_outcome;
  logic [31:0] frame_value;

  assign frame_address = segment[45:32];
  assign answered = main_reset_n && (answer_level != answer_seen);
  assign frame_outcome = !command ? OUTCOME_NONE : (answered ? answer_outcome : OUTCOME_LOST);
  assign frame_value = (command && answered) ? answer_value : 32'd0;
  assign answer_frame = {frame_outcome, frame_address, frame_value};

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      segment <= '0;
      busy <= 1'b0;
      busy_edges <= '0;
    end else if (busy) begin
      busy_edges <= busy_edges + 3'd1;
      if (answer_edge) begin
        segment <= answer_frame;
        busy <= 1'b0;
      end
    end else if (ring_load) begin
      busy <= 1'b1;
      busy_edges <= '0;
    end else begin
      segment <= {segment[FRAME_WIDTH-2:0], ring_in};
    end
  end

  assign ring_out = segment[FRAME_WIDTH-1];

  // handshake, ring end
  logic request_toggle;
  logic [FRAME_WIDTH-1:0] request_frame;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_toggle <= 1'b0;
      answer_seen <= 1'b0;
    end else if (!main_reset_n) begin
      request_toggle <= 1'b0;
      answer_seen <= 1'b0;
    end else begin
      if (!busy && ring_load && command) begin
        request_toggle <= !request_toggle;
      end
      if (answer_edge) begin
        answer_seen <= answer_level;
      end
    end
  end

  // The main end takes the command from this copy, which no reset clears, so
  // that a ring reset at the main end's capture edge cannot tear the frame.
  always_ff @(posedge clk_ring) begin
    if (!busy && ring_load && command) begin
      request_frame <= segment;
    end
  end

  // A toggle that a reset turns back crosses one stage later than that reset
  // does, so this end is cleared before it can take the toggle.
  cps_synchronizer #(
    .STAGES(3)
  ) u_answer_sync (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .d(answer_toggle),
    .q(answer_level)
  );

  // handshake, main end
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_OUTLINE,
    STATE_ANSWER
  } state_t;

  state_t state;
  logic request_level;
  logic request_seen;
  logic [FRAME_WIDTH-1:0] command_frame;

  cps_synchronizer #(
    .STAGES(3)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_toggle),
    .q(request_level)
  );

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_level != request_seen) begin
      command_frame <= request_frame;
    end
  end

  // decode
  logic write;
  logic [ADDRESS_WIDTH-1:0] address;
  logic [31:0] data;
  logic is_control;
  logic is_status;
  logic is_geometry;
  logic is_weight;
  logic is_fill_factor;
  logic is_outline;
  logic quiet;
  logic geometry_legal;
  logic refuse;

  assign write = command_frame[47:46] == OPERATION_WRITE;
  assign address = command_frame[45:32];
  assign data = command_frame[31:0];
  assign is_control = address == ADDRESS_CONTROL;
  assign is_status = address == ADDRESS_STATUS;
  assign is_geometry = address == ADDRESS_GEOMETRY;
  assign is_weight = address == ADDRESS_WEIGHT;
  assign is_fill_factor = address == ADDRESS_FILL_FACTOR;
  assign is_outline = address[13:11] == ADDRESS_OUTLINE_PAGE;
  assign quiet = !enable && idle;
  assign geometry_legal = (data[3:0] == 4'd10) || (data[3:0] == 4'd11) || (data[3:0] == 4'd12);

  always_comb begin
    refuse = 1'b0;
    if (!(is_control || is_status || is_geometry || is_weight || is_fill_factor || is_outline)) begin
      refuse = 1'b1;
    end
    if (write && (is_geometry || is_weight || is_fill_factor) && !quiet) begin
      refuse = 1'b1;
    end
    if (write && is_geometry && !geometry_legal) begin
      refuse = 1'b1;
    end
    if (is_outline && !quiet) begin
      refuse = 1'b1;
    end
  end

  logic execute;
  logic refused;
  logic [31:0] outline_value;

  assign execute = (state == STATE_EXECUTE) && !refuse;

  // A ring reset clears this end at the next edge, and a command executed at
  // that edge still completes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outline_request <= 1'b0;
    end else begin
      outline_request <= execute && is_outline;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      request_seen <= 1'b0;
      answer_toggle <= 1'b0;
    end else if (!ring_reset_n) begin
      state <= STATE_IDLE;
      request_seen <= 1'b0;
      answer_toggle <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_level != request_seen) begin
            request_seen <= request_level;
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (execute && is_outline) begin
            state <= STATE_OUTLINE;
          end else begin
            state <= STATE_ANSWER;
          end
        end
        STATE_OUTLINE: begin
          if (write || outline_read_valid) begin
            state <= STATE_ANSWER;
          end
        end
        default: begin
          answer_toggle <= !answer_toggle;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_EXECUTE) begin
      refused <= refuse;
      outline_value <= data;
    end else if (state == STATE_OUTLINE && outline_read_valid) begin
      outline_value <= outline_read_data;
    end
  end

  assign outline_write = write;
  assign outline_code = address[10:3];
  assign outline_item = address[2:0];
  assign outline_data = data;

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      sf_log2 <= SF_LOG2_RESET;
      weight_a <= WEIGHT_RESET;
      weight_b <= WEIGHT_RESET;
      fill_factor <= FILL_FACTOR_RESET;
    end else if (execute && write) begin
      if (is_control) begin
        enable <= data[0];
      end
      if (is_geometry) begin
        sf_log2 <= data[3:0];
      end
      if (is_weight) begin
        weight_a <= data[7:0];
        weight_b <= data[15:8];
      end
      if (is_fill_factor) begin
        fill_factor <= data[7:0];
      end
    end
  end

  // status
  logic [6:1] status;
  logic [6:1] status_set;
  logic [6:1] status_clear;

  assign status_set = {strobe_dropped[1], strobe_dropped[0], !ring_reset_n, (state == STATE_EXECUTE) && refuse,
                       free_list_stall[1], free_list_stall[0]};
  assign status_clear = (execute && write && is_status) ? data[6:1] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // answer
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (is_control) begin
      register_value[0] = enable;
    end
    if (is_status) begin
      register_value[6:0] = {status, idle};
    end
    if (is_geometry) begin
      register_value[3:0] = sf_log2;
    end
    if (is_weight) begin
      register_value[15:0] = {weight_b, weight_a};
    end
    if (is_fill_factor) begin
      register_value[7:0] = fill_factor;
    end
    if (is_outline) begin
      register_value = outline_value;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_ANSWER) begin
      answer_outcome <= refused ? OUTCOME_REFUSED : OUTCOME_DONE;
      answer_value <= refused ? 32'd0 : register_value;
    end
  end

endmodule
