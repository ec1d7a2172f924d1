module cps_clip_lane
  import cps_pkg::*;
(
  input  logic [31:0]            rectangle,
  input  logic                   used,
  input  logic [LOCAL_WIDTH-1:0] x,
  input  logic [LOCAL_WIDTH-1:0] y,
  input  logic [SIZE_WIDTH:0]    gap_x,
  input  logic [SIZE_WIDTH:0]    gap_y,
  output logic [DIRECTIONS-1:0]  valid,
  output logic [LOCAL_WIDTH-1:0] home_x,
  output logic [LOCAL_WIDTH-1:0] home_y,
  output logic [SIZE_WIDTH-1:0]  east_x,
  output logic [SIZE_WIDTH-1:0]  north_y,
  output logic [SIZE_WIDTH-1:0]  home_width,
  output logic [SIZE_WIDTH-1:0]  east_width,
  output logic [SIZE_WIDTH-1:0]  home_height,
  output logic [SIZE_WIDTH-1:0]  north_height
);

  logic [SIZE_WIDTH-1:0] offset_x;
  logic [SIZE_WIDTH-1:0] offset_y;
  logic [SIZE_WIDTH-1:0] width;
  logic [SIZE_WIDTH-1:0] height;

  assign offset_x = rectangle[31:24];
  assign offset_y = rectangle[23:16];
  assign width = rectangle[15:8];
  assign height = rectangle[7:0];

  // The gap is the distance from the origin to the boundary, saturated at
  // 511. A part lies past the boundary when x0 (or x0 + w) plus the
  // complement of the gap carries into bit 9. These carries feed the stall
  // loop, so they are built as a carry-save layer and a parallel prefix
  // rather than left to an adder that synthesis maps as a ripple chain.
  function automatic logic carry_out(logic [SIZE_WIDTH:0] generate_bits, logic [SIZE_WIDTH:0] propagate_bits,
                                     logic carry_in);
    logic [SIZE_WIDTH:0] group_generate;
    logic [SIZE_WIDTH:0] group_propagate;
    logic [SIZE_WIDTH:0] next_generate;
    logic [SIZE_WIDTH:0] next_propagate;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span <= SIZE_WIDTH; span = span * 2) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int bit_index = span; bit_index <= SIZE_WIDTH; bit_index++) begin
        next_generate[bit_index] = group_generate[bit_index] || (group_propagate[bit_index] && group_generate[bit_index - span]);
        next_propagate[bit_index] = group_propagate[bit_index] && group_propagate[bit_index - span];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    return group_generate[SIZE_WIDTH] || (group_propagate[SIZE_WIDTH] && carry_in);
  endfunction

  // offset at or past the gap
  function automatic logic reaches(logic [SIZE_WIDTH-1:0] offset, logic [SIZE_WIDTH:0] gap);
    logic [SIZE_WIDTH:0] operand;
    operand = {1'b0, offset};
    return carry_out(operand & ~gap, operand | ~gap, 1'b1);
  endfunction

  // offset plus size beyond the gap
  function automatic logic passes(logic [SIZE_WIDTH-1:0] offset, logic [SIZE_WIDTH-1:0] size, logic [SIZE_WIDTH:0] gap);
    logic [SIZE_WIDTH:0] first;
    logic [SIZE_WIDTH:0] second;
    logic [SIZE_WIDTH:0] third;
    logic [SIZE_WIDTH:0] sum;
    logic [SIZE_WIDTH+1:0] carry;
    logic [SIZE_WIDTH:0] shifted;
    first = {1'b0, offset};
    second = {1'b0, size};
    third = ~gap;
    sum = first ^ second ^ third;
    carry = {(first & second) | (first & third) | (second & third), 1'b0};
    shifted = carry[SIZE_WIDTH:0];
    return carry[SIZE_WIDTH+1] || carry_out(sum & shifted, sum | shifted, 1'b0);
  endfunction

  logic [SIZE_WIDTH:0] extent_x;
  logic [SIZE_WIDTH:0] extent_y;
  logic start_beyond_x;
  logic start_beyond_y;
  logic home_part_x;
  logic home_part_y;
  logic far_part_x;
  logic far_part_y;

  assign extent_x = {1'b0, offset_x} + {1'b0, width};
  assign extent_y = {1'b0, offset_y} + {1'b0, height};
  assign start_beyond_x = reaches(offset_x, gap_x);
  assign start_beyond_y = reaches(offset_y, gap_y);
  assign home_part_x = (width != '0) && !start_beyond_x;
  assign home_part_y = (height != '0) && !start_beyond_y;
  assign far_part_x = (width != '0) && passes(offset_x, width, gap_x);
  assign far_part_y = (height != '0) && passes(offset_y, height, gap_y);

  assign valid[DIRECTION_EAST] = used && far_part_x && home_part_y;
  assign valid[DIRECTION_NORTH] = used && home_part_x && far_part_y;
  assign valid[DIRECTION_NORTH_EAST] = used && far_part_x && far_part_y;

  // piece fields, each below 256 where it is used
  logic [SIZE_WIDTH:0] past_x;
  logic [SIZE_WIDTH:0] past_y;
  logic [SIZE_WIDTH:0] before_x;
  logic [SIZE_WIDTH:0] before_y;

  assign past_x = extent_x - gap_x;
  assign past_y = extent_y - gap_y;
  assign before_x = gap_x - {1'b0, offset_x};
  assign before_y = gap_y - {1'b0, offset_y};

  assign home_x = x + {4'd0, offset_x};
  assign home_y = y + {4'd0, offset_y};
  assign east_x = start_beyond_x ? (offset_x - gap_x[SIZE_WIDTH-1:0]) : '0;
  assign north_y = start_beyond_y ? (offset_y - gap_y[SIZE_WIDTH-1:0]) : '0;
  assign east_width = start_beyond_x ? width : past_x[SIZE_WIDTH-1:0];
  assign north_height = start_beyond_y ? height : past_y[SIZE_WIDTH-1:0];
  assign home_width = far_part_x ? before_x[SIZE_WIDTH-1:0] : width;
  assign home_height = far_part_y ? before_y[SIZE_WIDTH-1:0] : height;

  logic unused_high;

  assign unused_high = ^{past_x[SIZE_WIDTH], past_y[SIZE_WIDTH], before_x[SIZE_WIDTH], before_y[SIZE_WIDTH]};

endmodule
