// Tag directory port: the read-modify-write sequencer and the directory clears.
module bsm_tag_writer (
  input  logic             clk,
  input  logic             rst_n,
  output logic             core_ready,       // directory clear after reset done

  // LOOKUPS
  output logic             port_free,
  input  logic             lookup_read,
  input  logic [6:0]       lookup_set,
  output logic [63:0]      tag_rdata,
  output logic             forward_valid,    // the set word written in this cycle
  output logic [6:0]       forward_set,
  output logic [63:0]      forward_word,

  // MISS TABLE TAG CHANGES
  input  logic [7:0]       alloc_pending,
  input  logic [7:0]       validate_pending,
  input  logic [7:0][6:0]  entry_set,
  input  logic [7:0][1:0]  entry_way,
  input  logic [7:0][14:0] entry_tag,        // epoch, channel, tile_y
  input  logic [7:0]       entry_stale,
  output logic [7:0]       alloc_issue,
  output logic [7:0]       validate_issue,
  output logic [7:0]       validate_written,
  output logic [7:0]       validate_dropped,

  // CHANNEL CLEAR
  input  logic             clear_start,
  input  logic [5:0]       clear_channel,
  output logic             clear_done
);

  typedef enum logic [1:0] {
    OP_ALLOC,
    OP_VALIDATE,
    OP_CLEAR
  } operation_t;

  // RESET CLEAR
  logic        reset_walk;
  logic [6:0]  reset_set;

  // CHANNEL CLEAR
  logic        clear_active;
  logic        clear_issued;
  logic [5:0]  clear_channel_q;
  logic [6:0]  clear_set;
  logic [1:0]  clear_tail;

  // ISSUE
  logic [7:0]  validate_ready;
  logic [7:0]  alloc_select;
  logic [7:0]  validate_select;
  logic        issue_alloc;
  logic        issue_validate;
  logic        issue_clear;
  logic        issue_valid;
  operation_t  issue_operation;
  logic [2:0]  issue_entry;
  logic [6:0]  issue_set;
  logic [1:0]  issue_way;
  logic [14:0] issue_tag;

  // READ STAGE
  logic        operation_valid;
  operation_t  operation;
  logic [2:0]  operation_entry;
  logic [6:0]  operation_set;
  logic [1:0]  operation_way;
  logic [14:0] operation_tag;

  // MERGE
  logic [63:0] merge_base;
  logic [63:0] merge_word;
  logic        merge_write;
  logic        merge_dropped;

  // WRITE REGISTER
  logic        write_valid;
  logic [6:0]  write_set;
  logic [63:0] write_word;
  logic        write_validate;
  logic [2:0]  write_entry;

  // SRAM
  logic        sram_ce;
  logic        sram_we;
  logic [6:0]  sram_address;
  logic [63:0] sram_wdata;

  // RESET CLEAR
  // Every set is written with zeros after a core reset, one a cycle, before
  // the request ports become ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_walk <= 1'b1;
      reset_set  <= '0;
      core_ready <= 1'b0;
    end else begin
      if (reset_walk) begin
        reset_set <= reset_set + 7'd1;
        if (reset_set == 7'd127)
          reset_walk <= 1'b0;
      end
      core_ready <= ~reset_walk;
    end
  end

  // ISSUE CHOICE
  // Allocations go first, so a validate never reads its set before the
  // allocation that it completes has been written.
  always_comb begin
    validate_ready = validate_pending & ~alloc_pending;
    alloc_select    = '0;
    validate_select = '0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (alloc_pending[entry]) begin
        alloc_select        = '0;
        alloc_select[entry] = 1'b1;
      end
      if (validate_ready[entry]) begin
        validate_select        = '0;
        validate_select[entry] = 1'b1;
      end
    end
  end

  assign issue_valid    = ~write_valid & ~reset_walk
                        & ((|alloc_pending) | (|validate_ready) | (clear_active & ~clear_issued));
  assign issue_alloc    = issue_valid & (|alloc_pending);
  assign issue_validate = issue_valid & ~(|alloc_pending) & (|validate_ready);
  assign issue_clear    = issue_valid & ~(|alloc_pending) & ~(|validate_ready);

  always_comb begin
    issue_entry = '0;
    for (int entry = 0; entry < 8; entry++) begin
      if ((|alloc_pending) ? alloc_select[entry] : validate_select[entry])
        issue_entry = 3'(entry);
    end
    if (issue_clear) begin
      issue_operation = OP_CLEAR;
      issue_set       = clear_set;
    end else begin
      if (|alloc_pending)
        issue_operation = OP_ALLOC;
      else
        issue_operation = OP_VALIDATE;
      issue_set = entry_set[issue_entry];
    end
    issue_way = entry_way[issue_entry];
    issue_tag = entry_tag[issue_entry];
  end

  assign alloc_issue    = issue_alloc ? alloc_select : '0;
  assign validate_issue = issue_validate ? validate_select : '0;
  assign port_free      = ~write_valid & ~reset_walk & ~issue_valid;

  // CHANNEL CLEAR STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_issued <= 1'b0;
      clear_set    <= '0;
      clear_tail   <= '0;
      clear_done   <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      if (clear_start) begin
        clear_active <= 1'b1;
        clear_issued <= 1'b0;
        clear_set    <= '0;
        clear_tail   <= '0;
      end else if (clear_active) begin
        if (issue_clear) begin
          clear_set <= clear_set + 7'd1;
          if (clear_set == 7'd127)
            clear_issued <= 1'b1;
        end
        // Two idle cycles after the last write let every lookup that read
        // the set before it pass its compare.
        if (clear_issued && !operation_valid && !write_valid) begin
          clear_tail <= clear_tail + 2'd1;
          if (clear_tail == 2'd2) begin
            clear_active <= 1'b0;
            clear_done   <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start)
      clear_channel_q <= clear_channel;
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_valid <= 1'b0;
    end else begin
      operation_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    operation       <= issue_operation;
    operation_entry <= issue_entry;
    operation_set   <= issue_set;
    operation_way   <= issue_way;
    operation_tag   <= issue_tag;
  end

  // MERGE
  // The word being written in this cycle replaces the read data of the same
  // set, because that read was taken before the write.
  always_comb begin
    merge_base    = (write_valid && write_set == operation_set) ? write_word : tag_rdata;
    merge_word    = merge_base;
    merge_write   = 1'b0;
    merge_dropped = 1'b0;
    case (operation)
      // Slots are written with constant indices. Yosys turns a variable
      // part-select write into a shift by a negative offset, and Verilator
      // ignores that offset when it simulates the Yosys output.
      OP_ALLOC: begin
        for (int way = 0; way < 4; way++) begin
          if (operation_way == 2'(way))
            merge_word[16 * way +: 16] = {1'b0, operation_tag};
        end
        merge_write = 1'b1;
      end
      OP_VALIDATE: begin
        for (int way = 0; way < 4; way++) begin
          if (operation_way == 2'(way))
            merge_word[16 * way +: 16] = {1'b1, operation_tag};
        end
        merge_write   = ~entry_stale[operation_entry];
        merge_dropped = entry_stale[operation_entry];
      end
      default: begin
        for (int way = 0; way < 4; way++) begin
          if (merge_base[16 * way + 15] && merge_base[16 * way + 7 +: 6] == clear_channel_q) begin
            merge_word[16 * way + 15] = 1'b0;
            merge_write = 1'b1;
          end
        end
      end
    endcase
  end

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= operation_valid & merge_write;
    end
  end

  always_ff @(posedge clk) begin
    write_set      <= operation_set;
    write_word     <= merge_word;
    write_validate <= (operation == OP_VALIDATE);
    write_entry    <= operation_entry;
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      validate_written[entry] = write_valid & write_validate & (write_entry == 3'(entry));
      validate_dropped[entry] = operation_valid & merge_dropped & (operation_entry == 3'(entry));
    end
  end

  assign forward_valid = write_valid;
  assign forward_set   = write_set;
  assign forward_word  = write_word;

  // SRAM
  always_comb begin
    sram_ce = reset_walk | write_valid | issue_valid | lookup_read;
    sram_we = reset_walk | write_valid;
    if (reset_walk)
      sram_address = reset_set;
    else if (write_valid)
      sram_address = write_set;
    else if (issue_valid)
      sram_address = issue_set;
    else
      sram_address = lookup_set;
    sram_wdata = reset_walk ? '0 : write_word;
  end

  bsm_sram_128x64 u_tag_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_address),
    .wdata (sram_wdata),
    .rdata (tag_rdata)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lookup_read && !port_free))
        else $error("lookup on a busy tag port");
      if (write_valid) begin
        for (int first = 0; first < 4; first++) begin
          for (int second = first + 1; second < 4; second++) begin
            assert (!(write_word[16 * first + 15] && write_word[16 * second + 15]
                      && write_word[16 * first +: 15] == write_word[16 * second +: 15]))
              else $error("set %0d written with one tile valid in ways %0d and %0d", write_set, first, second);
          end
        end
      end
    end
  end

endmodule
