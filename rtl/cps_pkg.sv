package cps_pkg;

  // shot word
  localparam int SHOT_WIDTH = 72;
  localparam int SHOT_CODE_MSB = 71;
  localparam int SHOT_CODE_LSB = 64;
  localparam int SHOT_X_MSB = 63;
  localparam int SHOT_X_LSB = 40;
  localparam int SHOT_Y_MSB = 39;
  localparam int SHOT_Y_LSB = 16;
  localparam int SHOT_DOSE_MSB = 15;
  localparam int SHOT_DOSE_LSB = 2;
  localparam int SHOT_ENABLE_B = 1;
  localparam int SHOT_ENABLE_A = 0;

  // output word
  localparam int WORD_WIDTH = 64;
  localparam int COORD_WIDTH = 24;
  localparam int LOCAL_WIDTH = 12;
  localparam int DOSE_WIDTH = 14;
  localparam int SIZE_WIDTH = 8;
  localparam int SLOT_WIDTH = 4;

  localparam logic [1:0] KIND_WHOLE = 2'd0;
  localparam logic [1:0] KIND_PARTIAL = 2'd1;
  localparam logic [1:0] KIND_FILL = 2'd2;

  // outline geometry
  localparam int RECTANGLES = 7;
  localparam int DIRECTIONS = 3;
  localparam int PIECES = RECTANGLES * DIRECTIONS;
  localparam int DIRECTION_EAST = 0;
  localparam int DIRECTION_NORTH = 1;
  localparam int DIRECTION_NORTH_EAST = 2;

  // queues
  localparam int QUEUES = 16;
  localparam int BLOCKS = 64;
  localparam int BLOCK_SLOTS = 4;
  localparam int BLOCK_WIDTH = 6;

  // configuration defaults
  localparam logic [3:0] SF_LOG2_RESET = 4'd10;
  localparam logic [7:0] WEIGHT_RESET = 8'd128;
  localparam logic [7:0] FILL_FACTOR_RESET = 8'd128;

  // one fill shot as the clipper hands it to the issue unit, dose aside
  typedef struct packed {
    logic [SLOT_WIDTH-1:0] slot;
    logic [LOCAL_WIDTH-1:0] x;
    logic [LOCAL_WIDTH-1:0] y;
    logic [SIZE_WIDTH-1:0] width;
    logic [SIZE_WIDTH-1:0] height;
  } piece_t;

  // the character of one pass in stage P, dose unweighted
  typedef struct packed {
    logic [1:0] kind;
    logic [SLOT_WIDTH-1:0] slot;
    logic [LOCAL_WIDTH-1:0] x;
    logic [LOCAL_WIDTH-1:0] y;
    logic [DOSE_WIDTH-1:0] dose;
    logic [7:0] code;
    logic clip_east;
    logic clip_north;
  } character_t;

  function automatic logic [WORD_WIDTH-1:0] character_word(character_t character, logic [DOSE_WIDTH-1:0] dose);
    return {character.kind, character.slot, character.x, character.y, dose, character.code,
            character.clip_east, character.clip_north, 10'd0};
  endfunction

  function automatic logic [WORD_WIDTH-1:0] fill_word(piece_t piece, logic [DOSE_WIDTH-1:0] dose);
    return {KIND_FILL, piece.slot, piece.x, piece.y, dose, piece.width, piece.height, 4'd0};
  endfunction

endpackage
