module cps_outline_store
  import cps_pkg::*;
#(
  parameter int CLIP_LANES = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    stall_next,
  input  logic                    shot_accept,
  input  logic [7:0]              shot_code,
  input  logic                    c_active,
  output logic                    clip_hold,
  output logic [RECTANGLES:0][31:0] outline,
  input  logic                    ring_request,
  input  logic                    ring_write,
  input  logic [7:0]              ring_code,
  input  logic [2:0]              ring_item,
  input  logic [31:0]             ring_data,
  output logic                    ring_read_valid,
  output logic [31:0]             ring_read_data
);

  localparam int BANKS = 4;

  // registers beside each bank
  // Every bank keeps its own copies, marked keep so that synthesis does not
  // merge them into one register far from three of the four banks.
  logic first_bank_stall;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][7:0] bank_address;
  logic [BANKS-1:0][63:0] bank_write_data;
  logic [BANKS-1:0][63:0] bank_write_mask;
  logic [BANKS-1:0][63:0] bank_read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_pins
    logic stall;
    logic write;
    logic write_high;
    logic [7:0] address;
    logic [31:0] write_data;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stall <= 1'b0;
        write <= 1'b0;
      end else begin
        stall <= stall_next;
        write <= ring_request && ring_write && (ring_item[2:1] == 2'(bank));
      end
    end

    // the address follows the accepted shot, or the ring while the pipeline is empty
    (* keep *)
    always_ff @(posedge clk) begin
      if (ring_request) begin
        address <= ring_code;
      end else if (shot_accept) begin
        address <= shot_code;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (ring_request) begin
        write_data <= ring_data;
        write_high <= ring_item[0];
      end
    end

    // a held edge does not read, so the outputs keep the outline of the shot in C
    if (bank == 0) begin : g_first
      assign first_bank_stall = stall;
    end

    assign bank_read[bank] = !(stall || clip_hold);
    assign bank_enable[bank] = bank_read[bank] || write;
    assign bank_write[bank] = write;
    assign bank_address[bank] = address;
    assign bank_write_data[bank] = {write_data, write_data};
    assign bank_write_mask[bank] = {{32{write_high}}, {32{!write_high}}};
  end

  cps_sram_sp256x64 u_bank_0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .read(bank_read[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data[0]),
    .write_mask(bank_write_mask[0]),
    .read_data(bank_read_data[0])
  );

  cps_sram_sp256x64 u_bank_1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .read(bank_read[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data[1]),
    .write_mask(bank_write_mask[1]),
    .read_data(bank_read_data[1])
  );

  cps_sram_sp256x64 u_bank_2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .read(bank_read[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data[2]),
    .write_mask(bank_write_mask[2]),
    .read_data(bank_read_data[2])
  );

  cps_sram_sp256x64 u_bank_3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .read(bank_read[3]),
    .address(bank_address[3]),
    .write_data(bank_write_data[3]),
    .write_mask(bank_write_mask[3]),
    .read_data(bank_read_data[3])
  );

  // stage O, captured at the bank pins
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_capture
    logic capture_clk;
    logic [63:0] capture;

    cps_clock_gate u_capture_gate (
      .clk(clk),
      .enable(bank_read[bank]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= bank_read_data[bank];
    end

    assign outline[2 * bank] = capture[31:0];
    assign outline[2 * bank + 1] = capture[63:32];
  end

  // second clip cycle
  // The count is taken from the bank output rather than from O, so the hold is
  // registered at the edge that loads O and holds I, C, O and the bank reads
  // at the next edge, as a stall copy would.
  if (CLIP_LANES < RECTANGLES) begin : g_clip
    logic long_outline;

    assign long_outline = bank_read_data[0][2:0] > 3'(CLIP_LANES);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clip_hold <= 1'b0;
      end else if (!first_bank_stall) begin
        clip_hold <= !clip_hold && c_active && long_outline;
      end
    end
  end else begin : g_whole
    logic unused_active;

    assign clip_hold = 1'b0;
    assign unused_active = c_active ^ first_bank_stall;
  end

  // ring reads pass the address register, the bank and the capture register
  logic read_address;
  logic read_bank;
  logic [2:0] read_item;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 1'b0;
      read_bank <= 1'b0;
      ring_read_valid <= 1'b0;
    end else begin
      read_address <= ring_request && !ring_write;
      read_bank <= read_address;
      ring_read_valid <= read_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_request) begin
      read_item <= ring_item;
    end
  end

  assign ring_read_data = outline[read_item];

endmodule
