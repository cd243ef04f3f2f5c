// Lookup pipeline: pick, tag compare and miss handling, with the engines' wait states.
module bsm_tag_pipeline (
  input  logic             clk,
  input  logic             rst_n,

  // REQUEST QUEUE HEADS
  input  logic [7:0]       head_valid,
  input  logic [7:0][5:0]  head_channel,
  input  logic [7:0][6:0]  head_tile_x,
  input  logic [7:0][6:0]  head_tile_y,
  input  logic [7:0][6:0]  head_set,
  output logic [7:0]       pop,

  // TAG AND CONTEXT PORTS
  input  logic             tag_port_free,
  input  logic             context_port_free,
  output logic             lookup_read,
  output logic [6:0]       lookup_set,
  output logic [5:0]       lookup_channel,
  input  logic [63:0]      tag_rdata,
  input  logic             forward_valid,
  input  logic [6:0]       forward_set,
  input  logic [63:0]      forward_word,
  input  logic [63:0]      context_rdata,
  input  logic [63:0]      ctx_valid,

  // MISS TABLE
  input  logic [7:0]       entry_valid,
  input  logic [7:0]       entry_joinable,
  input  logic [7:0]       entry_done,
  input  logic [7:0]       entry_failed,
  input  logic [7:0][5:0]  entry_channel,
  input  logic [7:0][6:0]  entry_tile_x,
  input  logic [7:0][6:0]  entry_tile_y,
  input  logic [7:0][6:0]  entry_set,
  input  logic [7:0][1:0]  entry_way,
  input  logic [7:0][1:0]  entry_epoch,
  input  logic             release_valid,
  input  logic [6:0]       release_set,
  output logic [7:0]       entry_held,
  output logic             alloc_valid,
  output logic [2:0]       alloc_entry,
  output logic [5:0]       alloc_channel,
  output logic [6:0]       alloc_tile_x,
  output logic [6:0]       alloc_tile_y,
  output logic [1:0]       alloc_way,
  output logic [1:0]       alloc_epoch,

  // GRANT
  output logic             push_valid,
  output logic [2:0]       push_lane,
  output logic             push_zero,
  output logic [6:0]       push_set,
  output logic [1:0]       push_way,
  input  logic [7:0]       credit_available,
  output logic [6:0]       query_set,
  input  logic [3:0]       pinned_ways,
  input  logic             read_done_valid,
  input  logic [6:0]       read_done_set,

  // STATUS EVENTS
  output logic             count_hit,
  output logic             count_zero_tile,
  output logic             count_fill_error,
  output logic             count_miss
);

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_BUSY,         // in the pipeline
    ENGINE_WAIT_FILL,
    ENGINE_WAIT_CREDIT,
    ENGINE_WAIT_ENTRY,   // own miss table entry still in use
    ENGINE_PARK          // no victim in the set
  } engine_state_t;

  // ARRAY COPIES OF THE INPUTS
  logic [5:0]          heads_channel   [0:7];
  logic [6:0]          heads_tile_x    [0:7];
  logic [6:0]          heads_tile_y    [0:7];
  logic [6:0]          heads_set       [0:7];
  logic [5:0]          entries_channel [0:7];
  logic [6:0]          entries_tile_x  [0:7];
  logic [6:0]          entries_tile_y  [0:7];
  logic [6:0]          entries_set     [0:7];
  logic [1:0]          entries_way     [0:7];
  logic [1:0]          entries_epoch   [0:7];

  // ENGINE STATE
  logic [7:0]          engine_idle;
  logic [7:0]          engine_hold;      // keeps its fill's entry, and so its way
  logic [2:0]          engine_entry [0:7];
  logic [7:0]          engine_error;     // next answer is a zero tile for a failed fill
  logic [7:0]          engine_replay;
  logic [7:0]          engine_count;     // own fill ended, not yet counted

  // HEAD STAGE
  logic [7:0]          staged_valid;
  logic [5:0]          staged_channel  [0:7];
  logic [6:0]          staged_tile_x   [0:7];
  logic [6:0]          staged_tile_y   [0:7];
  logic [6:0]          staged_set      [0:7];

  // PICK
  logic [7:0]          eligible;
  logic [7:0]          pick_onehot;
  logic [2:0]          pick_engine;
  logic [7:0]          pick_mask;       // engines above the last pick
  logic [7:0]          pick_masked;
  logic [7:0]          pick_request;
  logic                pick_enable;

  // COMPARE STAGE
  logic                compare_valid;
  logic [2:0]          compare_engine;
  logic [5:0]          compare_channel;
  logic [6:0]          compare_tile_x;
  logic [6:0]          compare_tile_y;
  logic [6:0]          compare_set;
  logic                compare_credit;
  logic                compare_error;
  logic                compare_replay;
  logic                compare_count;

  logic [63:0]         valid_copy;      // ctx_valid, one core cycle late
  logic                forward_select;
  logic [15:0]         compare_tag;
  logic [3:0]          array_hit;
  logic [3:0]          forward_hit;
  logic [3:0]          way_valid;
  logic [63:0]         tag_word;
  logic [1:0]          context_epoch;
  logic [7:0]          context_width;
  logic [7:0]          context_height;
  logic                in_frame;
  logic [3:0]          pending_ways;
  logic [7:0]          key_match;
  logic [3:0]          hit_ways;
  logic                hit;
  logic [1:0]          hit_way;
  logic                kill;
  logic                zero;
  logic                answer;
  logic                resolve;
  logic                no_credit;
  logic                miss;

  // MISS STAGE
  logic                miss_valid;
  logic [2:0]          miss_engine;
  logic [5:0]          miss_channel;
  logic [6:0]          miss_tile_x;
  logic [6:0]          miss_tile_y;
  logic [6:0]          miss_set;
  logic [1:0]          miss_epoch;
  logic [7:0]          miss_key_match;
  logic                miss_found;      // key in the table, so no allocation
  logic [3:0]          miss_tag_valid;

  logic [7:0]          join_match;
  logic                join_fill;
  logic [2:0]          join_entry;
  logic                retry;
  logic                own_busy;
  logic [3:0]          live_pending;
  logic [3:0]          candidates;
  logic [3:0]          invalid_candidates;
  logic [1:0]          victim_pointer [0:127];
  logic [1:0]          rotation;
  logic                victim_found;
  logic [1:0]          victim;
  logic                park;
  logic                wait_entry;

  // Frame check in two levels, because it follows the context array's output
  // in the compare cycle and a ripple compare there misses the period.
  function automatic logic below(input logic [6:0] value, input logic [7:0] limit);
    logic [7:0] padded;
    logic [3:0] less;
    logic [3:1] equal;
    padded = {1'b0, value};
    for (int pair = 0; pair < 4; pair++) begin
      less[pair] = (padded[2 * pair +: 2] < limit[2 * pair +: 2]);
    end
    for (int pair = 1; pair < 4; pair++) begin
      equal[pair] = (padded[2 * pair +: 2] == limit[2 * pair +: 2]);
    end
    return less[3]
         | (equal[3] & less[2])
         | (equal[3] & equal[2] & less[1])
         | (equal[3] & equal[2] & equal[1] & less[0]);
  endfunction

  // ARRAY VIEWS
  for (genvar index = 0; index < 8; index++) begin : g_view
    assign heads_channel[index]   = head_channel[index];
    assign heads_tile_x[index]    = head_tile_x[index];
    assign heads_tile_y[index]    = head_tile_y[index];
    assign heads_set[index]       = head_set[index];
    assign entries_channel[index] = entry_channel[index];
    assign entries_tile_x[index]  = entry_tile_x[index];
    assign entries_tile_y[index]  = entry_tile_y[index];
    assign entries_set[index]     = entry_set[index];
    assign entries_way[index]     = entry_way[index];
    assign entries_epoch[index]   = entry_epoch[index];
  end

  // HEAD STAGE
  // The queues sit by their ports, far from the tag and context arrays, so
  // each head is registered before the pick. A queue's head changes only
  // when it is popped, and the copy is marked invalid for the cycle after a
  // pop, so a stale head is never picked.
  always_ff @(posedge clk) begin
    if (!rst_n)
      staged_valid <= '0;
    else
      staged_valid <= head_valid & ~pop;
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 8; engine++) begin
      staged_channel[engine] <= heads_channel[engine];
      staged_tile_x[engine]  <= heads_tile_x[engine];
      staged_tile_y[engine]  <= heads_tile_y[engine];
      staged_set[engine]     <= heads_set[engine];
    end
  end

  // PICK
  assign eligible = engine_idle & staged_valid;

  assign pick_enable = tag_port_free & context_port_free;

  always_comb begin
    pick_masked  = eligible & pick_mask;
    pick_request = (|pick_masked) ? pick_masked : eligible;
    pick_onehot  = (pick_request & (~pick_request + 8'd1)) & {8{pick_enable}};
  end

  always_comb begin
    pick_engine    = '0;
    lookup_set     = '0;
    lookup_channel = '0;
    for (int engine = 0; engine < 8; engine++) begin
      if (pick_onehot[engine]) begin
        pick_engine    = 3'(engine);
        lookup_set     = staged_set[engine];
        lookup_channel = staged_channel[engine];
      end
    end
  end

  assign lookup_read = |pick_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_mask     <= '1;
      compare_valid <= 1'b0;
    end else begin
      if (lookup_read)
        pick_mask <= ~(pick_onehot | (pick_onehot - 8'd1));
      compare_valid <= lookup_read;
    end
  end

  always_ff @(posedge clk) begin
    compare_engine  <= pick_engine;
    compare_channel <= lookup_channel;
    compare_tile_x  <= staged_tile_x[pick_engine];
    compare_tile_y  <= staged_tile_y[pick_engine];
    compare_set     <= lookup_set;
    compare_credit  <= credit_available[pick_engine];
    compare_error   <= engine_error[pick_engine];
    compare_replay  <= engine_replay[pick_engine];
    compare_count   <= engine_count[pick_engine];
  end

  // CONTEXT VALID COPY
  // The valid bits live in the cfg unit at the west end of the bank row. A
  // local copy keeps the 64-way select next to the compare. A valid bit
  // changes at the cfg edge that raises B, so a request sent after B meets
  // the new value.
  always_ff @(posedge clk) begin
    valid_copy <= ctx_valid;
  end

  // COMPARE
  // A set word being written in this cycle was read before the write, so it
  // is taken from the tag writer. Both words are compared and the result is
  // chosen per way, to keep the wide select off the array's output path. A
  // way whose fill has not ended may still show its old tile in the array, so
  // it never hits.
  assign forward_select = forward_valid & (forward_set == compare_set);
  assign context_epoch  = context_rdata[41:40];
  assign context_width  = context_rdata[31:24];
  assign context_height = context_rdata[39:32];
  assign in_frame       = below(compare_tile_x, context_width) & below(compare_tile_y, context_height);
  assign compare_tag    = {1'b1, context_epoch, compare_channel, compare_tile_y};

  always_comb begin
    pending_ways = '0;
    for (int entry = 0; entry < 8; entry++) begin
      key_match[entry] = entry_valid[entry]
                       & (entries_channel[entry] == compare_channel)
                       & (entries_tile_x[entry] == compare_tile_x)
                       & (entries_tile_y[entry] == compare_tile_y)
                       & (entries_epoch[entry] == context_epoch);
      if (entry_joinable[entry] && entries_set[entry] == compare_set)
        pending_ways[entries_way[entry]] = 1'b1;
    end
  end

  always_comb begin
    hit_way = '0;
    for (int way = 0; way < 4; way++) begin
      array_hit[way]   = (tag_rdata[16 * way +: 16] == compare_tag);
      forward_hit[way] = (forward_word[16 * way +: 16] == compare_tag);
      hit_ways[way]    = (forward_select ? forward_hit[way] : array_hit[way]) & ~pending_ways[way];
      way_valid[way]   = forward_select ? forward_word[16 * way + 15] : tag_rdata[16 * way + 15];
      if (hit_ways[way])
        hit_way = 2'(way);
    end
    hit = |hit_ways;
  end

  // A lookup in the same set as a miss that may allocate in this cycle saw
  // the set before the allocation, so it is dropped and looked up again. A
  // miss whose key is in the table only joins or retries and drops nothing,
  // because a retry on a finished entry could otherwise drop the replay of
  // the engine that holds the entry on every pass.
  assign kill      = compare_valid & miss_valid & ~miss_found & (miss_set == compare_set);
  assign zero      = compare_error | ~valid_copy[compare_channel] | ~in_frame;
  assign answer    = compare_valid & ~kill & (zero | hit);
  assign resolve   = answer & compare_credit;
  assign no_credit = answer & ~compare_credit;
  assign miss      = compare_valid & ~kill & ~zero & ~hit;

  assign push_valid = resolve;
  assign push_lane  = compare_engine;
  assign push_zero  = zero;
  assign push_set   = compare_set;
  assign push_way   = hit_way;

  always_comb begin
    for (int engine = 0; engine < 8; engine++) begin
      pop[engine] = resolve & (compare_engine == 3'(engine));
    end
  end

  assign count_hit        = resolve & ~zero & ~compare_replay;
  assign count_zero_tile  = resolve & zero & ~compare_error;
  assign count_fill_error = resolve & compare_error;

  // MISS STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= miss;
    end
  end

  always_ff @(posedge clk) begin
    miss_engine    <= compare_engine;
    miss_channel   <= compare_channel;
    miss_tile_x    <= compare_tile_x;
    miss_tile_y    <= compare_tile_y;
    miss_set       <= compare_set;
    miss_epoch     <= context_epoch;
    miss_key_match <= key_match;
    miss_found     <= |key_match;
    miss_tag_valid <= way_valid;
  end

  // MISS DECISION
  // A key and epoch found in the table at compare join that fill while it is
  // still running. Otherwise the lookup is repeated, because the tile may
  // have become valid after the set was read. A fill of an older epoch is not
  // joined, and the new one takes another way.
  always_comb begin
    join_match = miss_key_match & entry_joinable;
    join_fill  = |join_match;
    join_entry = '0;
    for (int entry = 0; entry < 8; entry++) begin
      if (join_match[entry])
        join_entry = 3'(entry);
    end
    retry    = ~join_fill & miss_found;
    own_busy = entry_valid[miss_engine];
  end

  assign query_set = miss_set;

  always_comb begin
    live_pending = '0;
    for (int entry = 0; entry < 8; entry++) begin
      if (entry_valid[entry] && entries_set[entry] == miss_set)
        live_pending[entries_way[entry]] = 1'b1;
    end
    candidates         = ~live_pending & ~pinned_ways;
    invalid_candidates = candidates & ~miss_tag_valid;
  end

  // VICTIM
  // Round-robin from the set's pointer, taking an invalid way first.
  always_comb begin
    rotation     = victim_pointer[miss_set];
    victim_found = |candidates;
    victim       = rotation;
    for (int offset = 3; offset >= 0; offset--) begin
      if (candidates[2'(rotation + 2'(offset))])
        victim = rotation + 2'(offset);
    end
    if (|invalid_candidates) begin
      for (int offset = 3; offset >= 0; offset--) begin
        if (invalid_candidates[2'(rotation + 2'(offset))])
          victim = rotation + 2'(offset);
      end
    end
  end

  assign wait_entry  = miss_valid & ~join_fill & ~retry & own_busy;
  assign park        = miss_valid & ~join_fill & ~retry & ~own_busy & ~victim_found;
  assign alloc_valid = miss_valid & ~join_fill & ~retry & ~own_busy & victim_found;

  assign alloc_entry   = miss_engine;
  assign alloc_channel = miss_channel;
  assign alloc_tile_x  = miss_tile_x;
  assign alloc_tile_y  = miss_tile_y;
  assign alloc_way     = victim;
  assign alloc_epoch   = miss_epoch;

  // A fill is counted at its engine's next compare, once it is known to have
  // been read. An allocation dropped before its read is not counted. Compares
  // come one a cycle, fill ends do not.
  assign count_miss = compare_valid & compare_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < 128; set++) begin
        victim_pointer[set] <= '0;
      end
    end else if (alloc_valid) begin
      victim_pointer[miss_set] <= victim + 2'd1;
    end
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      entry_held[entry] = 1'b0;
      for (int engine = 0; engine < 8; engine++) begin
        if (engine_hold[engine] && engine_entry[engine] == 3'(entry))
          entry_held[entry] = 1'b1;
      end
    end
  end

  // ENGINE STATE
  // Every wait is left on a level, so an event in the cycle that starts a
  // wait is not lost.
  for (genvar engine = 0; engine < 8; engine++) begin : g_engine
    engine_state_t state;
    logic          hold_q;
    logic [2:0]    entry_q;
    logic          error_q;
    logic          replay_q;
    logic          count_q;
    logic [6:0]    park_set;
    logic          compared;
    logic          handled;
    logic          fill_done;
    logic          fill_dropped;
    logic          park_wake;

    assign compared     = compare_valid & (compare_engine == 3'(engine));
    assign handled      = miss_valid & (miss_engine == 3'(engine));
    assign fill_done    = (state == ENGINE_WAIT_FILL) & entry_done[entry_q];
    assign fill_dropped = (state == ENGINE_WAIT_FILL) & ~entry_valid[entry_q];
    assign park_wake    = (read_done_valid & (read_done_set == park_set))
                        | (release_valid & (release_set == park_set));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= ENGINE_IDLE;
      end else begin
        case (state)
          ENGINE_IDLE: begin
            if (pick_onehot[engine])
              state <= ENGINE_BUSY;
          end
          ENGINE_BUSY: begin
            if (compared) begin
              if (kill || resolve)
                state <= ENGINE_IDLE;
              else if (no_credit)
                state <= ENGINE_WAIT_CREDIT;
            end
            if (handled) begin
              if (join_fill || alloc_valid)
                state <= ENGINE_WAIT_FILL;
              else if (retry)
                state <= ENGINE_IDLE;
              else if (wait_entry)
                state <= ENGINE_WAIT_ENTRY;
              else if (park)
                state <= ENGINE_PARK;
            end
          end
          ENGINE_WAIT_FILL: begin
            if (fill_done || fill_dropped)
              state <= ENGINE_IDLE;
          end
          ENGINE_WAIT_CREDIT: begin
            if (credit_available[engine])
              state <= ENGINE_IDLE;
          end
          ENGINE_WAIT_ENTRY: begin
            if (!entry_valid[engine])
              state <= ENGINE_IDLE;
          end
          ENGINE_PARK: begin
            if (park_wake)
              state <= ENGINE_IDLE;
          end
          default: state <= ENGINE_IDLE;
        endcase
      end
    end

    // The first compare after a fill ends gives the entry up, whatever its
    // outcome, unless it was dropped.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_q   <= 1'b0;
        error_q  <= 1'b0;
        replay_q <= 1'b0;
        count_q  <= 1'b0;
      end else begin
        if (handled && (join_fill || alloc_valid))
          hold_q <= 1'b1;
        else if (compared && !kill)
          hold_q <= 1'b0;

        if (compared && resolve) begin
          error_q  <= 1'b0;
          replay_q <= 1'b0;
        end else if (fill_done || fill_dropped) begin
          error_q  <= fill_done & entry_failed[entry_q];
          replay_q <= 1'b1;
        end

        // Entry numbers follow engines, so the engine owning the entry
        // allocated the fill.
        if (pick_onehot[engine])
          count_q <= 1'b0;
        else if (fill_done && entry_q == 3'(engine))
          count_q <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (handled) begin
        entry_q  <= join_fill ? join_entry : miss_engine;
        park_set <= miss_set;
      end
    end

    assign engine_idle[engine]   = (state == ENGINE_IDLE);
    assign engine_hold[engine]   = hold_q;
    assign engine_entry[engine]  = entry_q;
    assign engine_error[engine]  = error_q;
    assign engine_replay[engine] = replay_q;
    assign engine_count[engine]  = count_q;
  end

  // CHECKS
  assign tag_word = forward_select ? forward_word : tag_rdata;

  always_ff @(posedge clk) begin
    if (rst_n && compare_valid) begin
      for (int first = 0; first < 4; first++) begin
        for (int second = first + 1; second < 4; second++) begin
          assert (!(tag_word[16 * first + 15] && tag_word[16 * second + 15]
                    && tag_word[16 * first +: 15] == tag_word[16 * second +: 15]))
            else $error("set %0d holds one tile valid in ways %0d and %0d", compare_set, first, second);
        end
      end
    end
    for (int engine = 0; engine < 8; engine++) begin
      if (rst_n && staged_valid[engine]) begin
        assert (head_valid[engine] && staged_set[engine] == heads_set[engine]
                && staged_channel[engine] == heads_channel[engine]
                && staged_tile_x[engine] == heads_tile_x[engine]
                && staged_tile_y[engine] == heads_tile_y[engine])
          else $error("staged head of engine %0d differs from its queue head", engine);
      end
    end
    if (rst_n && alloc_valid) begin
      assert (!(pinned_ways[victim] || live_pending[victim]))
        else $error("victim way %0d of set %0d is pinned or pending", victim, miss_set);
    end
  end

endmodule
