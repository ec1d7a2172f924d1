package cps_model;

  localparam int PASSES = 2;
  localparam int SLOTS = 16;
  localparam int RECTANGLES = 7;
  localparam int MAX_FILLS = 21;

  localparam int DIRECTION_EAST = 0;
  localparam int DIRECTION_NORTH = 1;
  localparam int DIRECTION_NORTH_EAST = 2;

  function automatic int character_dose(int dose, int weight);
    longint product;
    product = (longint'(dose) * weight + 64) >> 7;
    return product > 16383 ? 16383 : int'(product);
  endfunction

  function automatic int fill_dose(int dose, int weight, int factor);
    longint product;
    product = (longint'(dose) * weight * factor + 8192) >> 14;
    return product > 16383 ? 16383 : int'(product);
  endfunction

  function automatic int slot_of(int index_x, int index_y);
    return ((index_y & 3) << 2) | (index_x & 3);
  endfunction

  // one shot seen by one pass
  class shot_split;
    bit enabled;
    bit crossing;
    bit clip_east;
    bit clip_north;
    int index_x;
    int index_y;
    int slot;
    int local_x;
    int local_y;
    bit [63:0] character;
    int fills;
    bit [63:0] fill_word[MAX_FILLS];
    int fill_slot[MAX_FILLS];
    int fill_direction[MAX_FILLS];
    int fill_index_x[MAX_FILLS];
    int fill_index_y[MAX_FILLS];

    function int fills_for(int target_slot);
      int count = 0;
      for (int i = 0; i < fills; i++)
        if (fill_slot[i] == target_slot)
          count++;
      return count;
    endfunction
  endclass

  class splitter_model;
    int sf_log2;
    int weight[PASSES];
    int fill_factor;
    bit [31:0] outline[256][8];

    // fill shots filed and not yet released, per pass and slot, in filing order
    bit [63:0] queue_word[PASSES][SLOTS][$];

    // words each pass stream still owes, characters and fill shots apart
    bit [63:0] expect_character[PASSES][$];
    bit [63:0] expect_fill[PASSES][$];


    function new();
      for (int code = 0; code < 256; code++)
        for (int item = 0; item < 8; item++)
          outline[code][item] = 32'd0;
      reset();
    endfunction

    // main-domain reset: configuration to reset values, everything in flight is lost
    function void reset();
      sf_log2 = 10;
      weight[0] = 128;
      weight[1] = 128;
      fill_factor = 128;
      for (int pass = 0; pass < PASSES; pass++) begin
        for (int slot = 0; slot < SLOTS; slot++)
          queue_word[pass][slot].delete();
        expect_character[pass].delete();
        expect_fill[pass].delete();
      end
    endfunction

    function shot_split split(bit [71:0] shot, int pass);
      shot_split result = new();
      int size;
      int x;
      int y;
      int code;
      int dose;
      int count;
      int character_weighted;
      int fill_weighted;

      size = 1 << sf_log2;
      code = shot[71:64];
      x = shot[63:40];
      y = shot[39:16];
      dose = shot[15:2];
      result.enabled = shot[pass];
      if (pass == 1) begin
        x = (x + size / 2) & 24'hffffff;
        y = (y + size / 2) & 24'hffffff;
      end
      result.index_x = x >> sf_log2;
      result.index_y = y >> sf_log2;
      result.local_x = x & (size - 1);
      result.local_y = y & (size - 1);
      result.slot = slot_of(result.index_x, result.index_y);
      result.fills = 0;
      result.clip_east = 0;
      result.clip_north = 0;
      character_weighted = character_dose(dose, weight[pass]);
      fill_weighted = fill_dose(dose, weight[pass], fill_factor);

      // cut each rectangle at the east and north boundaries
      count = outline[code][0][2:0];
      for (int r = 0; r < count; r++) begin
        bit [31:0] item;
        int rx;
        int ex;
        int ry;
        int ey;
        bit has_home_x;
        bit has_east;
        bit has_home_y;
        bit has_north;
        item = outline[code][r + 1];
        if (item[15:8] == 0 || item[7:0] == 0)
          continue;
        rx = result.local_x + item[31:24];
        ex = rx + item[15:8];
        ry = result.local_y + item[23:16];
        ey = ry + item[7:0];
        has_home_x = rx < size;
        has_east = ex > size;
        has_home_y = ry < size;
        has_north = ey > size;
        for (int direction = 0; direction < 3; direction++) begin
          int px;
          int py;
          int width;
          int height;
          int dx;
          int dy;
          case (direction)
            DIRECTION_EAST: begin
              if (!(has_east && has_home_y))
                continue;
              px = (rx > size ? rx : size) - size;
              py = ry;
              width = ex - (rx > size ? rx : size);
              height = (ey < size ? ey : size) - ry;
              dx = 1;
              dy = 0;
            end
            DIRECTION_NORTH: begin
              if (!(has_home_x && has_north))
                continue;
              px = rx;
              py = (ry > size ? ry : size) - size;
              width = (ex < size ? ex : size) - rx;
              height = ey - (ry > size ? ry : size);
              dx = 0;
              dy = 1;
            end
            default: begin
              if (!(has_east && has_north))
                continue;
              px = (rx > size ? rx : size) - size;
              py = (ry > size ? ry : size) - size;
              width = ex - (rx > size ? rx : size);
              height = ey - (ry > size ? ry : size);
              dx = 1;
              dy = 1;
            end
          endcase
          if (direction != DIRECTION_NORTH)
            result.clip_east = 1;
          if (direction != DIRECTION_EAST)
            result.clip_north = 1;
          result.fill_direction[result.fills] = direction;
          result.fill_index_x[result.fills] = result.index_x + dx;
          result.fill_index_y[result.fills] = result.index_y + dy;
          result.fill_slot[result.fills] = slot_of(result.index_x + dx, result.index_y + dy);
          result.fill_word[result.fills] = {2'd2, 4'(result.fill_slot[result.fills]), 12'(px), 12'(py),
                                            14'(fill_weighted), 8'(width), 8'(height), 4'd0};
          result.fills++;
        end
      end

      result.crossing = result.fills != 0;
      result.character = {result.crossing ? 2'd1 : 2'd0, 4'(result.slot), 12'(result.local_x), 12'(result.local_y),
                          14'(character_weighted), 8'(code), result.clip_east, result.clip_north, 10'd0};
      if (!result.enabled) begin
        result.fills = 0;
        result.crossing = 0;
      end
      return result;
    endfunction

    // fill shots of the busier pass, the number that sets the intake hold
    function int busier_fills(bit [71:0] shot);
      shot_split a = split(shot, 0);
      shot_split b = split(shot, 1);
      return a.fills > b.fills ? a.fills : b.fills;
    endfunction

    function void accept(bit [71:0] shot);
      for (int pass = 0; pass < PASSES; pass++) begin
        shot_split part = split(shot, pass);
        if (!part.enabled)
          continue;
        expect_character[pass].push_back(part.character);
        for (int i = 0; i < part.fills; i++)
          queue_word[pass][part.fill_slot[i]].push_back(part.fill_word[i]);
      end
    endfunction

    // a strobe sampled at the same edge as an acceptance is applied after it
    function int strobe(int pass, int slot);
      int count = queue_word[pass][slot].size();
      while (queue_word[pass][slot].size() != 0)
        expect_fill[pass].push_back(queue_word[pass][slot].pop_front());
      return count;
    endfunction

    function int pending(int pass);
      int count = 0;
      for (int slot = 0; slot < SLOTS; slot++)
        count += queue_word[pass][slot].size();
      return count;
    endfunction

    function int owed(int pass);
      return expect_character[pass].size() + expect_fill[pass].size();
    endfunction
  endclass

endpackage
