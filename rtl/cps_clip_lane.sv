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
  // complement of the gap carries into bit 9, one adder deep.
  logic [SIZE_WIDTH:0] extent_x;
  logic [SIZE_WIDTH:0] extent_y;
  logic [SIZE_WIDTH+1:0] start_reach_x;
  logic [SIZE_WIDTH+1:0] start_reach_y;
  logic [SIZE_WIDTH+1:0] end_reach_x;
  logic [SIZE_WIDTH+1:0] end_reach_y;
  logic start_beyond_x;
  logic start_beyond_y;
  logic home_part_x;
  logic home_part_y;
  logic far_part_x;
  logic far_part_y;

  assign extent_x = {1'b0, offset_x} + {1'b0, width};
  assign extent_y = {1'b0, offset_y} + {1'b0, height};
  assign start_reach_x = {2'b00, offset_x} + {1'b0, ~gap_x} + 10'd1;
  assign start_reach_y = {2'b00, offset_y} + {1'b0, ~gap_y} + 10'd1;
  assign end_reach_x = {2'b00, offset_x} + {2'b00, width} + {1'b0, ~gap_x};
  assign end_reach_y = {2'b00, offset_y} + {2'b00, height} + {1'b0, ~gap_y};
  assign start_beyond_x = start_reach_x[SIZE_WIDTH+1];
  assign start_beyond_y = start_reach_y[SIZE_WIDTH+1];
  assign home_part_x = (width != '0) && !start_beyond_x;
  assign home_part_y = (height != '0) && !start_beyond_y;
  assign far_part_x = (width != '0) && end_reach_x[SIZE_WIDTH+1];
  assign far_part_y = (height != '0) && end_reach_y[SIZE_WIDTH+1];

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

  assign unused_high = ^{past_x[SIZE_WIDTH], past_y[SIZE_WIDTH], before_x[SIZE_WIDTH], before_y[SIZE_WIDTH],
                         start_reach_x[SIZE_WIDTH:0], start_reach_y[SIZE_WIDTH:0], end_reach_x[SIZE_WIDTH:0],
                         end_reach_y[SIZE_WIDTH:0]};

endmodule
