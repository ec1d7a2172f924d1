module cps_synchronizer #(
  parameter logic RESET_VALUE = 1'b0,
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;
  logic last_input;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= RESET_VALUE;
    end else begin
      first <= d;
    end
  end

  // two or three stages
  if (STAGES == 3) begin : g_middle
    logic middle;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        middle <= RESET_VALUE;
      end else begin
        middle <= first;
      end
    end

    assign last_input = middle;
  end else begin : g_direct
    assign last_input = first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= RESET_VALUE;
    end else begin
      q <= last_input;
    end
  end

endmodule
