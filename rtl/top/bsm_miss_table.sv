// Miss table of eight fills, one per engine, with the read address builder and fill intake.
module bsm_miss_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // ALLOCATION
  input  logic             alloc_valid,
  input  logic [2:0]       alloc_entry,
  input  logic [5:0]       alloc_channel,
  input  logic [6:0]       alloc_tile_x,
  input  logic [6:0]       alloc_tile_y,
  input  logic [1:0]       alloc_way,
  input  logic [1:0]       alloc_epoch,
  input  logic [7:0]       entry_held,      // some engine still waits on the entry

  // ENTRY VIEW
  output logic [7:0]       entry_valid,
  output logic [7:0]       entry_joinable,  // fill not yet ended
  output logic [7:0]       entry_done,
  output logic [7:0]       entry_failed,
  output logic [7:0][5:0]  entry_channel,
  output logic [7:0][6:0]  entry_tile_x,
  output logic [7:0][6:0]  entry_tile_y,
  output logic [7:0][6:0]  entry_set,
  output logic [7:0][1:0]  entry_way,
  output logic [7:0][14:0] entry_tag,
  output logic [7:0][1:0]  entry_epoch,
  output logic [7:0]       entry_stale,
  output logic             release_valid,   // an entry was freed at the last edge
  output logic [6:0]       release_set,

  // TAG WRITER
  output logic [7:0]       alloc_pending,
  output logic [7:0]       validate_pending,
  input  logic [7:0]       alloc_issue,
  input  logic [7:0]       validate_issue,
  input  logic [7:0]       validate_written,
  input  logic [7:0]       validate_dropped,

  // CHANNEL CLEAR
  input  logic             clear_start,
  input  logic [5:0]       clear_channel,

  // CONTEXT READS FOR THE FILL ADDRESS
  output logic             builder_read,
  output logic [6:0]       builder_address,
  input  logic             builder_grant,
  input  logic [63:0]      context_rdata,

  // FILL PATH
  output logic             ar_valid,
  input  logic             ar_ready,
  output logic [2:0]       ar_id,
  output logic [39:0]      ar_addr,
  input  logic             r_valid,
  output logic             r_ready,
  input  logic [2:0]       r_id,
  input  logic [1:0]       r_beat,
  input  logic [255:0]     r_data,
  input  logic             r_last,
  input  logic             r_error,
  input  logic             fill_restart,

  // BANK WRITES
  input  logic [7:0]       bank_read_now,
  output logic [7:0]       write_valid,
  output logic [7:0]       write_address,
  output logic [255:0]     write_data,
  output logic             write_any,
  output logic [6:0]       write_set,
  output logic [1:0]       write_way
);

  typedef enum logic [2:0] {
    FREE,
    ISSUE,     // read address not yet accepted
    FILL,      // beats arriving
    ENDED,     // last beat written, tag not yet valid
    DONE,      // tag valid, or the fill failed or went stale
    DROPPED    // no read issued, freed without waiting for its waiters
  } entry_state_t;

  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_BASE,
    BUILD_BASE_DATA,
    BUILD_STRIDE_DATA,
    BUILD_ACCUMULATE,
    BUILD_SEND
  } build_state_t;

  entry_state_t       state [0:7];
  logic [6:0]         sets  [0:7];
  logic [1:0]         ways  [0:7];
  logic [6:0]         tile_x_of [0:7];
  logic [6:0]         tile_y_of [0:7];
  logic [5:0]         channel_of [0:7];
  logic [7:0]         error;
  logic [7:0]         failed;
  logic [7:0]         issued;        // a read address went out for this allocation

  logic [7:0]         releasable;
  logic [7:0]         release_select;
  logic [7:0]         field_clock;

  // FILL INTAKE
  logic               load;
  logic               entry_filling;
  logic [2:0]         load_bank;
  logic [6:0]         load_set;
  logic [1:0]         load_way;
  logic               load_end;

  // ADDRESS BUILDER
  build_state_t       build_state;
  logic [2:0]         build_entry;
  logic [7:0]         build_candidates;
  logic [2:0]         build_next;
  logic [23:7]        build_stride;
  logic [2:0]         build_bit;
  logic [6:0]         build_tile_y;
  logic [39:7]        build_address;
  logic               build_match;    // pair read is the entry's own context
  logic               build_drop;
  logic               ar_accept;

  // ENTRY FIELDS
  // Written only at allocation, so each entry's fields sit behind a clock gate.
  for (genvar index = 0; index < 8; index++) begin : g_fields
    logic [5:0] channel_q;
    logic [6:0] tile_x_q;
    logic [6:0] tile_y_q;
    logic [1:0] way_q;
    logic [1:0] epoch_q;

    bsm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((alloc_valid & (alloc_entry == 3'(index))) | ~rst_n),
      .test_enable (test_enable),
      .gclk        (field_clock[index])
    );

    always_ff @(posedge field_clock[index]) begin
      channel_q <= alloc_channel;
      tile_x_q  <= alloc_tile_x;
      tile_y_q  <= alloc_tile_y;
      way_q     <= alloc_way;
      epoch_q   <= alloc_epoch;
    end

    assign entry_channel[index]  = channel_q;
    assign entry_tile_x[index]   = tile_x_q;
    assign entry_tile_y[index]   = tile_y_q;
    assign entry_way[index]      = way_q;
    assign entry_epoch[index]    = epoch_q;
    assign entry_set[index][2:0] = tile_x_q[2:0] ^ tile_y_q[2:0] ^ channel_q[2:0];
    assign entry_set[index][6:3] = tile_x_q[6:3] ^ tile_y_q[6:3];
    assign entry_tag[index]      = {epoch_q, channel_q, tile_y_q};
    assign sets[index]           = entry_set[index];
    assign ways[index]           = way_q;
    assign tile_x_of[index]      = tile_x_q;
    assign tile_y_of[index]      = tile_y_q;
    assign channel_of[index]     = channel_q;
  end

  // ENTRY STATE
  assign ar_accept = ar_valid & ar_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 8; entry++) begin
        state[entry] <= FREE;
      end
      error            <= '0;
      failed           <= '0;
      issued           <= '0;
      entry_stale      <= '0;
      alloc_pending    <= '0;
      validate_pending <= '0;
      release_valid    <= 1'b0;
    end else begin
      release_valid <= |release_select;
      for (int entry = 0; entry < 8; entry++) begin
        if (alloc_valid && alloc_entry == 3'(entry)) begin
          state[entry]         <= ISSUE;
          error[entry]         <= 1'b0;
          failed[entry]        <= 1'b0;
          issued[entry]        <= 1'b0;
          entry_stale[entry]   <= 1'b0;
          alloc_pending[entry] <= 1'b1;
        end else begin
          if (alloc_issue[entry])
            alloc_pending[entry] <= 1'b0;

          if (clear_start && state[entry] != FREE && channel_of[entry] == clear_channel)
            entry_stale[entry] <= 1'b1;

          if (load && r_id == 3'(entry) && r_error)
            error[entry] <= 1'b1;

          case (state[entry])
            ISSUE: begin
              // An entry whose read went out before a fab reset is already
              // counted as a fill, so it ends as a stale fill, not dropped.
              if (ar_accept && ar_id == 3'(entry)) begin
                state[entry]  <= FILL;
                issued[entry] <= 1'b1;
              end else if (build_drop && build_entry == 3'(entry)) begin
                state[entry] <= issued[entry] ? DONE : DROPPED;
              end
            end
            FILL: begin
              // A stale or failed fill has no tag to write, so its waiters
              // are released at once.
              if (load_end && r_id == 3'(entry)) begin
                if (error[entry] || r_error || entry_stale[entry]) begin
                  state[entry]  <= DONE;
                  failed[entry] <= (error[entry] | r_error) & ~entry_stale[entry];
                end else begin
                  state[entry]            <= ENDED;
                  validate_pending[entry] <= 1'b1;
                end
              end else if (fill_restart) begin
                state[entry] <= ISSUE;
                error[entry] <= 1'b0;
              end
            end
            ENDED: begin
              if (validate_issue[entry])
                validate_pending[entry] <= 1'b0;
              if (validate_written[entry] || validate_dropped[entry])
                state[entry] <= DONE;
            end
            DONE, DROPPED: begin
              if (release_select[entry])
                state[entry] <= FREE;
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // One entry is freed a cycle, so a parked lookup needs to watch only one
  // released set. A dropped entry is freed while engines still wait on it,
  // and they see it go and look their tiles up again.
  always_comb begin
    release_select = '0;
    for (int entry = 7; entry >= 0; entry--) begin
      releasable[entry] = (((state[entry] == DONE) & ~entry_held[entry]) | (state[entry] == DROPPED))
                        & ~alloc_pending[entry];
      if (releasable[entry]) begin
        release_select        = '0;
        release_select[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (release_select[entry])
        release_set <= sets[entry];
    end
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      entry_valid[entry]    = (state[entry] != FREE);
      entry_joinable[entry] = (state[entry] == ISSUE) | (state[entry] == FILL) | (state[entry] == ENDED)
                            | (state[entry] == DROPPED);
      entry_done[entry]     = (state[entry] == DONE);
      entry_failed[entry]   = failed[entry];
    end
  end

  // READ ADDRESS BUILDER
  // base + tile_y x stride + tile_x x 128, one fill at a time. Both context
  // words are read in two consecutive cycles that no commit can split, so the
  // address comes from one version of the context. A commit can still fall
  // between the lookup and the pair read. The pair then holds another epoch
  // or a frame without the tile, so no read is issued and the entry is
  // dropped. A stale entry is dropped as well.
  always_comb begin
    build_next = '0;
    for (int entry = 7; entry >= 0; entry--) begin
      build_candidates[entry] = (state[entry] == ISSUE);
      if (build_candidates[entry])
        build_next = entry[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_state <= BUILD_IDLE;
      ar_valid    <= 1'b0;
    end else begin
      case (build_state)
        BUILD_IDLE: begin
          if (|build_candidates)
            build_state <= BUILD_BASE;
        end
        BUILD_BASE: begin
          if (builder_grant)
            build_state <= BUILD_BASE_DATA;
        end
        BUILD_BASE_DATA: build_state <= BUILD_STRIDE_DATA;
        BUILD_STRIDE_DATA: build_state <= BUILD_ACCUMULATE;
        BUILD_ACCUMULATE: begin
          if (build_drop)
            build_state <= BUILD_IDLE;
          else if (build_bit == 3'd6) begin
            build_state <= BUILD_SEND;
            ar_valid    <= 1'b1;
          end
        end
        BUILD_SEND: begin
          if (ar_ready) begin
            build_state <= BUILD_IDLE;
            ar_valid    <= 1'b0;
          end
        end
        default: build_state <= BUILD_IDLE;
      endcase
    end
  end

  // The tile_y x stride product is added one bit of tile_y a cycle.
  always_ff @(posedge clk) begin
    if (build_state == BUILD_IDLE)
      build_entry <= build_next;
    if (build_state == BUILD_BASE_DATA)
      build_address <= context_rdata[39:7] + {26'd0, tile_x_of[build_entry]};
    if (build_state == BUILD_STRIDE_DATA) begin
      build_stride <= context_rdata[23:7];
      build_match  <= (context_rdata[41:40] == entry_epoch[build_entry])
                    & ({1'b0, tile_x_of[build_entry]} < context_rdata[31:24])
                    & ({1'b0, tile_y_of[build_entry]} < context_rdata[39:32]);
      build_bit    <= '0;
    end
    if (build_state == BUILD_ACCUMULATE) begin
      if (build_tile_y[build_bit])
        build_address <= build_address + ({16'd0, build_stride} << build_bit);
      build_bit <= build_bit + 3'd1;
    end
  end

  assign build_drop      = (build_state == BUILD_ACCUMULATE) & (~build_match | entry_stale[build_entry]);
  assign build_tile_y    = tile_y_of[build_entry];
  assign ar_addr         = {build_address, 7'd0};
  assign builder_read    = (build_state == BUILD_BASE) | (build_state == BUILD_BASE_DATA);
  assign builder_address = {channel_of[build_entry], build_state != BUILD_BASE};
  assign ar_id           = build_entry;

  // FILL INTAKE
  // A beat is taken only in a cycle in which its bank is not read, and is
  // written from the fill path's beat register in that same cycle.
  assign entry_filling = (state[r_id] == FILL);
  assign load_set      = sets[r_id];
  assign load_way      = ways[r_id];
  assign load_bank     = load_set[2:0] + {1'b0, r_beat};
  assign r_ready       = ~entry_filling | ~bank_read_now[load_bank];
  assign load          = r_valid & r_ready & entry_filling;
  assign load_end      = load & r_last;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      write_valid[bank] = load & (load_bank == 3'(bank));
    end
  end

  assign write_address = {load_set[6:3], load_way, r_beat};
  assign write_data    = r_data;
  assign write_any     = load;
  assign write_set     = load_set;
  assign write_way     = load_way;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(alloc_valid && state[alloc_entry] != FREE))
        else $error("allocation into busy miss table entry %0d", alloc_entry);
      assert (!(ar_accept && state[ar_id] != ISSUE))
        else $error("read address accepted for entry %0d not waiting for it", ar_id);
      assert (!(build_state == BUILD_BASE_DATA && !builder_grant))
        else $error("frame word of a fill address read not granted");
    end
  end

endmodule
