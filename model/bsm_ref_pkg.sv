// Reference model of the store manager as seen at its ports and registers.
`timescale 1ns/1ps

package bsm_ref_pkg;

  // SIZES
  localparam int ENGINES = 8;
  localparam int CHANNELS = 64;
  localparam int SETS = 128;
  localparam int BANKS = 8;
  localparam int ROWS = 16;
  localparam int MAX_WIDTH_SUM = 52;

  typedef logic [1023:0] tile_bits_t;
  typedef logic [127:0] row_t;
  typedef logic [ROWS-1:0][127:0] tile_rows_t;

  typedef enum int {
    ANSWER_DATA,
    ANSWER_INVALID,     // context not valid
    ANSWER_FRAME,       // tile outside the frame
    ANSWER_MALFORMED,
    ANSWER_FILL_ERROR
  } answer_kind_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  epoch;
    logic [7:0]  height;
    logic [7:0]  width;
    logic [23:0] stride;
    logic [39:0] base;
  } context_t;

  // RANDOM NUMBERS
  function automatic longint unsigned mix64(longint unsigned value);
    value = value + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic int unsigned draw(ref longint unsigned state, input int unsigned limit);
    state = mix64(state);
    return (limit == 0) ? 0 : int'(state % limit);
  endfunction

  // DIRECTORY
  function automatic logic [6:0] set_index(logic [5:0] channel, logic [6:0] tile_x, logic [6:0] tile_y);
    logic [6:0] set;
    set[2:0] = tile_x[2:0] ^ tile_y[2:0] ^ channel[2:0];
    set[6:3] = tile_x[6:3] ^ tile_y[6:3];
    return set;
  endfunction

  function automatic logic [15:0] tag_word(logic valid, logic [1:0] epoch, logic [5:0] channel, logic [6:0] tile_y);
    return {valid, epoch, channel, tile_y};
  endfunction

  // The tile column that puts a key of this channel and row into the given set.
  function automatic logic [6:0] column_in_set(logic [6:0] set, logic [5:0] channel, logic [6:0] tile_y);
    logic [6:0] tile_x;
    tile_x[2:0] = set[2:0] ^ tile_y[2:0] ^ channel[2:0];
    tile_x[6:3] = set[6:3] ^ tile_y[6:3];
    return tile_x;
  endfunction

  function automatic void key_of_slot(input logic [6:0] set, input logic [15:0] tag,
                                      output logic [5:0] channel, output logic [6:0] tile_x, output logic [6:0] tile_y);
    channel = tag[12:7];
    tile_y = tag[6:0];
    tile_x = column_in_set(set, channel, tile_y);
  endfunction

  function automatic int bank_of_word(logic [6:0] set, int word);
    return (int'(set[2:0]) + word) % BANKS;
  endfunction

  function automatic logic [7:0] bank_address(logic [6:0] set, logic [1:0] way, logic [1:0] word);
    return {set[6:3], way, word};
  endfunction

  // CONTEXT AND FRAME
  function automatic logic [39:0] tile_address(context_t ctx, logic [6:0] tile_x, logic [6:0] tile_y);
    return ctx.base + 40'(tile_y) * 40'(ctx.stride) + 40'(tile_x) * 40'd128;
  endfunction

  function automatic bit in_frame(context_t ctx, logic [6:0] tile_x, logic [6:0] tile_y);
    return (8'(tile_x) < ctx.width) && (8'(tile_y) < ctx.height);
  endfunction

  function automatic logic [31:0] frame_word(context_t ctx);
    return {ctx.valid, 13'd0, ctx.epoch, ctx.height, ctx.width};
  endfunction

  function automatic bit commit_clears(context_t previous, context_t next);
    return !previous.valid || (previous.epoch != next.epoch);
  endfunction

  // RECORDS
  typedef struct {
    context_t ctx;
    bit       fields_known;  // base, stride and frame are known (not so after power-on)
    bit       clears;
    bit       done;
    bit       lost;
    realtime  start_time;
    realtime  done_time;
  } context_version_t;

  typedef struct {
    logic [39:0] address;
    int          channel;
    realtime     issue_time;
    realtime     end_time;
    bit          failed;
  } fill_record_t;

  typedef struct {
    int           version;
    answer_kind_t kind;
    logic [39:0]  address;
    tile_rows_t   rows;
  } answer_t;

  // STATEFUL PART
  // Kept in a class with static members, so that the simulator compiles each function once
  // instead of expanding it at every call.
  class model;

    // TILE FORMAT
    static function logic [3:0] block_width(tile_bits_t tile, int block);
      return tile[128 + 4 * block +: 4];
    endfunction

    static function bit tile_malformed(tile_bits_t tile);
      int sum;
      sum = 0;
      for (int block = 0; block < 16; block++) begin
        if (block_width(tile, block) > 8)
          return 1;
        sum += block_width(tile, block);
      end
      return sum > MAX_WIDTH_SUM;
    endfunction

    // Rows of a well-formed tile; a malformed tile decodes to zero pixels.
    static function void decode_tile(input tile_bits_t tile, output tile_rows_t rows);
      int position;
      for (int row = 0; row < ROWS; row++)
        rows[row] = '0;
      if (tile_malformed(tile))
        return;
      position = 192;
      for (int row = 0; row < ROWS; row++) begin
        for (int block_column = 0; block_column < 4; block_column++) begin
          int block;
          int width;
          block = 4 * (row / 4) + block_column;
          width = block_width(tile, block);
          for (int column = 0; column < 4; column++) begin
            logic [7:0] residual;
            residual = '0;
            for (int bit_index = 0; bit_index < width; bit_index++)
              residual[bit_index] = tile[position + bit_index];
            position += width;
            rows[row][8 * (4 * block_column + column) +: 8] = tile[8 * block +: 8] + residual;
          end
        end
      end
    endfunction

    // Residuals are indexed [row][column]. Bits after the last residual are left as they come in.
    static function tile_bits_t encode_tile(input tile_bits_t filler, input logic [7:0] bases [16],
                                               input logic [3:0] widths [16], input logic [7:0] residuals [16][16]);
      tile_bits_t tile;
      int position;
      tile = filler;
      for (int block = 0; block < 16; block++) begin
        tile[8 * block +: 8] = bases[block];
        tile[128 + 4 * block +: 4] = widths[block];
      end
      position = 192;
      for (int row = 0; row < ROWS; row++) begin
        for (int block_column = 0; block_column < 4; block_column++) begin
          int block;
          block = 4 * (row / 4) + block_column;
          for (int column = 0; column < 4; column++) begin
            for (int bit_index = 0; bit_index < int'(widths[block]); bit_index++) begin
              tile[position] = residuals[row][4 * block_column + column][bit_index];
              position++;
            end
          end
        end
      end
      return tile;
    endfunction

    static function tile_bits_t random_bits(ref longint unsigned state);
      tile_bits_t bits;
      for (int word = 0; word < 16; word++) begin
        state = mix64(state);
        bits[64 * word +: 64] = state;
      end
      return bits;
    endfunction

    // A well-formed tile. One in eight uses the whole width budget of 52 bits.
    static function tile_bits_t random_tile(longint unsigned seed);
      longint unsigned state;
      logic [7:0] bases [16];
      logic [3:0] widths [16];
      logic [7:0] residuals [16][16];
      int sum;
      state = seed;
      sum = 0;
      for (int block = 0; block < 16; block++) begin
        bases[block] = 8'(draw(state, 256));
        widths[block] = 4'(draw(state, 9));
        sum += widths[block];
      end
      while (sum > MAX_WIDTH_SUM) begin
        int block;
        block = draw(state, 16);
        if (widths[block] != 0) begin
          widths[block] = widths[block] - 1;
          sum--;
        end
      end
      if (draw(state, 8) == 0) begin
        while (sum < MAX_WIDTH_SUM) begin
          int block;
          block = draw(state, 16);
          if (widths[block] != 8) begin
            widths[block] = widths[block] + 1;
            sum++;
          end
        end
      end
      for (int row = 0; row < ROWS; row++)
        for (int column = 0; column < 16; column++)
          residuals[row][column] = 8'(draw(state, 1 << widths[4 * (row / 4) + column / 4]));
      return encode_tile(random_bits(state), bases, widths, residuals);
    endfunction

    // A malformed tile: either one width above 8, or widths of at most 8 that add up to more than 52.
    static function tile_bits_t malformed_tile(longint unsigned seed);
      longint unsigned state;
      tile_bits_t tile;
      int sum;
      state = seed;
      tile = random_bits(state);
      if (draw(state, 2) == 0) begin
        tile[128 + 4 * draw(state, 16) +: 4] = 4'(9 + draw(state, 7));
      end else begin
        sum = 0;
        for (int block = 0; block < 16; block++) begin
          tile[128 + 4 * block +: 4] = 4'(draw(state, 9));
          sum += int'(tile[128 + 4 * block +: 4]);
        end
        while (sum <= MAX_WIDTH_SUM) begin
          int block;
          block = draw(state, 16);
          if (tile[128 + 4 * block +: 4] < 8) begin
            tile[128 + 4 * block +: 4] = tile[128 + 4 * block +: 4] + 1;
            sum++;
          end
        end
      end
      return tile;
    endfunction

    // EXTERNAL MEMORY
    // Every tile is a function of its address, so no store is needed. Addresses with bits
    // [39:36] all ones hold malformed tiles, and single tiles can be replaced by hand-made ones.
    static longint unsigned memory_seed = 64'h0123_4567_89AB_CDEF;
    static tile_bits_t memory_override [logic [32:0]];
    static tile_bits_t memory_cache [logic [32:0]];

    static function bit malformed_region(logic [39:0] address);
      return address[39:36] == 4'hF;
    endfunction

    static function tile_bits_t memory_tile(logic [39:0] address);
      logic [32:0] index;
      index = address[39:7];
      if (memory_override.exists(index))
        return memory_override[index];
      if (!memory_cache.exists(index)) begin
        if (malformed_region(address))
          memory_cache[index] = malformed_tile(mix64(memory_seed ^ 64'(index)));
        else
          memory_cache[index] = random_tile(mix64(memory_seed ^ 64'(index)));
      end
      return memory_cache[index];
    endfunction

    static function logic [255:0] memory_beat(logic [39:0] address, int beat);
      tile_bits_t tile;
      tile = memory_tile(address);
      return tile[256 * beat +: 256];
    endfunction

    // CONTEXT HISTORY
    // Each channel keeps the list of its contexts. A version starts when its commit is
    // issued and is done at its B response. A cfg reset adds a version with valid 0 that
    // is done when the reset ends. A commit cut by a cfg reset is lost and never done.

    static context_version_t history [CHANNELS][$];

    static function void history_power_on();
      context_version_t first;
      first.ctx = '0;
      first.fields_known = 0;
      first.clears = 0;
      first.done = 1;
      first.lost = 0;
      first.start_time = 0;
      first.done_time = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        history[channel].delete();
        history[channel].push_back(first);
      end
    endfunction

    static function int latest_done(int channel, realtime limit);
      for (int index = history[channel].size() - 1; index >= 0; index--)
        if (history[channel][index].done && history[channel][index].done_time < limit)
          return index;
      return 0;
    endfunction

    static function context_t current_context(int channel);
      return history[channel][latest_done(channel, 1.0e18)].ctx;
    endfunction

    static function void commit_begin(int channel, context_t ctx, realtime now);
      context_version_t version;
      version.ctx = ctx;
      version.fields_known = 1;
      version.clears = commit_clears(history[channel][$].ctx, ctx);
      version.done = 0;
      version.lost = 0;
      version.start_time = now;
      version.done_time = 0;
      history[channel].push_back(version);
    endfunction

    static function realtime commit_end(int channel, realtime now);
      for (int index = history[channel].size() - 1; index >= 0; index--)
        if (!history[channel][index].done && !history[channel][index].lost) begin
          history[channel][index].done = 1;
          history[channel][index].done_time = now;
          return now - history[channel][index].start_time;
        end
      return -1.0;
    endfunction

    static function bit commit_clearing(int channel);
      return history[channel][$].clears;
    endfunction

    static function void cfg_reset_begin(realtime now);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        context_version_t version;
        bit uncertain;
        uncertain = 0;
        foreach (history[channel][index])
          if (!history[channel][index].done && !history[channel][index].lost) begin
            history[channel][index].lost = 1;
            uncertain = 1;
          end
        version = history[channel][latest_done(channel, 1.0e18)];
        version.ctx.valid = 0;
        version.fields_known = version.fields_known && !uncertain;
        version.clears = 0;
        version.done = 0;
        version.lost = 0;
        version.start_time = now;
        history[channel].push_back(version);
      end
    endfunction

    static function void cfg_reset_end(realtime now);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        history[channel][$].done = 1;
        history[channel][$].done_time = now;
      end
    endfunction

    // FILLS
    // A failed fill lets the requests that could have waited for it be answered with a
    // zero tile, unless the fill was made stale by a clearing commit of its channel. The
    // core learns of the end of a fill some cycles after its RLAST, so a request accepted
    // within FILL_NOTICE_NS after RLAST may still have joined it.
    static realtime FILL_NOTICE_NS = 40.0;

    static fill_record_t fill_records [$];

    static function bit fill_stale(fill_record_t fill);
      foreach (history[fill.channel][index]) begin
        context_version_t version;
        version = history[fill.channel][index];
        if (version.clears && version.start_time > fill.issue_time && version.done && version.done_time < fill.end_time)
          return 1;
      end
      return 0;
    endfunction

    static function bit fill_error_allowed(logic [39:0] address, realtime accepted, realtime now);
      foreach (fill_records[index])
        if (fill_records[index].failed && fill_records[index].address == address &&
            fill_records[index].end_time + FILL_NOTICE_NS >= accepted && fill_records[index].end_time <= now &&
            !fill_stale(fill_records[index]))
          return 1;
      return 0;
    endfunction

    static function void fill_records_prune(realtime oldest);
      while (fill_records.size() > 0 && fill_records[0].end_time < oldest)
        void'(fill_records.pop_front());
    endfunction

    // ANSWERS

    // Every answer allowed for a request of this key accepted at the given time, among the
    // versions from floor on.
    static function void allowed_answers(input int channel, input logic [6:0] tile_x, input logic [6:0] tile_y,
                                            input realtime accepted, input realtime now, input int floor,
                                            output answer_t answers [$]);
      int first;
      answers.delete();
      first = latest_done(channel, accepted);
      if (floor > first)
        first = floor;
      for (int index = first; index < history[channel].size(); index++) begin
        context_version_t version;
        answer_t answer;
        version = history[channel][index];
        if (version.start_time > now)
          continue;
        answer.version = index;
        answer.address = tile_address(version.ctx, tile_x, tile_y);
        for (int row = 0; row < ROWS; row++)
          answer.rows[row] = '0;
        if (!version.ctx.valid) begin
          answer.kind = ANSWER_INVALID;
          answers.push_back(answer);
        end else if (!in_frame(version.ctx, tile_x, tile_y)) begin
          answer.kind = ANSWER_FRAME;
          answers.push_back(answer);
        end else if (tile_malformed(memory_tile(answer.address))) begin
          answer.kind = ANSWER_MALFORMED;
          answers.push_back(answer);
        end else begin
          if (fill_error_allowed(answer.address, accepted, now)) begin
            answer.kind = ANSWER_FILL_ERROR;
            answers.push_back(answer);
          end
          answer.kind = ANSWER_DATA;
          decode_tile(memory_tile(answer.address), answer.rows);
          answers.push_back(answer);
        end
      end
    endfunction

    // Whether an AR address belongs to this key under one of its allowed versions.
    static function bit fetch_allowed(int channel, logic [6:0] tile_x, logic [6:0] tile_y,
                                         realtime accepted, realtime now, logic [39:0] address);
      for (int index = latest_done(channel, accepted); index < history[channel].size(); index++) begin
        context_version_t version;
        version = history[channel][index];
        if (version.start_time <= now && version.ctx.valid && in_frame(version.ctx, tile_x, tile_y) &&
            tile_address(version.ctx, tile_x, tile_y) == address)
          return 1;
      end
      return 0;
    endfunction

  endclass

endpackage
