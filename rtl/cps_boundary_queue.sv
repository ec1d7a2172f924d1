module cps_boundary_queue
  import cps_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // write side from cps_fill_issue, address {block, slot}
  input  logic                   write_valid,
  input  logic [7:0]             write_address,
  input  logic [WORD_WIDTH-1:0]  write_data,

  // read side from cps_merger, the word follows two edges after the request
  input  logic                   read_valid,
  input  logic [7:0]             read_address,
  output logic                   read_data_valid,
  output logic [WORD_WIDTH-1:0]  read_data
);

  localparam int HALVES = 2;
  localparam int HALF_WIDTH = WORD_WIDTH / HALVES;

  // Each bank has its own pin registers, since u_low and u_high stand at
  // opposite edges of the core.
  logic [HALVES-1:0] write_pin;
  logic [HALVES-1:0] read_pin;
  logic [HALVES-1:0] read_done;
  logic [HALVES-1:0][7:0] write_address_pin;
  logic [HALVES-1:0][HALF_WIDTH-1:0] write_data_pin;
  logic [HALVES-1:0][7:0] read_address_pin;
  logic [HALVES-1:0][HALF_WIDTH-1:0] bank_data;

  for (genvar half = 0; half < HALVES; half++) begin : g_half
    logic write_clk;
    logic read_clk;
    logic capture_clk;
    logic [HALF_WIDTH-1:0] captured;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pin[half] <= 1'b0;
        read_pin[half] <= 1'b0;
        read_done[half] <= 1'b0;
      end else begin
        write_pin[half] <= write_valid;
        read_pin[half] <= read_valid;
        read_done[half] <= read_pin[half];
      end
    end

    // pin registers
    cps_clock_gate u_write_gate (
      .clk(clk),
      .enable(write_valid),
      .test_enable(test_enable),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_address_pin[half] <= write_address;
      write_data_pin[half] <= write_data[HALF_WIDTH * half +: HALF_WIDTH];
    end

    cps_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_valid),
      .test_enable(test_enable),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_address_pin[half] <= read_address;
    end

    // read data, captured beside the pins one edge after the bank read
    cps_clock_gate u_capture_gate (
      .clk(clk),
      .enable(read_done[half]),
      .test_enable(test_enable),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= bank_data[half];
    end

    assign read_data[HALF_WIDTH * half +: HALF_WIDTH] = captured;
  end

  // banks, bits 31:0 and 63:32
  cps_sram_tp256x32 u_low (
    .clk(clk),
    .write(write_pin[0]),
    .write_address(write_address_pin[0]),
    .write_data(write_data_pin[0]),
    .read(read_pin[0]),
    .read_address(read_address_pin[0]),
    .read_data(bank_data[0])
  );

  cps_sram_tp256x32 u_high (
    .clk(clk),
    .write(write_pin[1]),
    .write_address(write_address_pin[1]),
    .write_data(write_data_pin[1]),
    .read(read_pin[1]),
    .read_address(read_address_pin[1]),
    .read_data(bank_data[1])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_done[0];
    end
  end

  logic unused_done;

  assign unused_done = read_done[1];

endmodule
