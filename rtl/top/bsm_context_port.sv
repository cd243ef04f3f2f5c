// Context store port: commits and read-backs from cfg, fill address reads and lookups.
module bsm_context_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        core_ready,

  // CFG HANDSHAKE
  input  logic        ctx_req,
  input  logic        ctx_req_write,
  input  logic [5:0]  ctx_req_channel,
  input  logic [63:0] ctx_req_word0,
  input  logic [63:0] ctx_req_word1,
  input  logic        ctx_req_clear,
  output logic        ctx_ack,
  output logic [63:0] ctx_rd_word0,
  output logic [63:0] ctx_rd_word1,

  // DIRECTORY CLEAR
  output logic        clear_start,
  output logic [5:0]  clear_channel,
  input  logic        clear_done,

  // FILL ADDRESS READS
  input  logic        builder_read,
  input  logic [6:0]  builder_address,
  output logic        builder_grant,

  // LOOKUPS
  output logic        port_free,
  input  logic        lookup_read,
  input  logic [5:0]  lookup_channel,
  output logic [63:0] context_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    WRITE_BASE,
    WRITE_FRAME,
    SETTLE,
    CLEAR,
    WAIT_CLEAR,
    READ_BASE,
    READ_FRAME,
    CAPTURE_FRAME,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        ack_q;
  logic        request_cut;   // request line fell during the run
  logic        clear_q;
  logic [5:0]  channel_q;
  logic        accept;
  logic        request_clock;
  logic [39:7] word0_q;       // base
  logic [41:7] word1_q;       // epoch, height, width, stride
  logic [39:7] readback0_q;
  logic [41:7] readback1_q;
  logic        readback_clock;
  logic        cfg_access;
  logic        cfg_write;
  logic        cfg_word;
  logic        builder_first;  // base word of a builder pair
  logic        builder_second; // frame word of a builder pair

  logic        sram_ce;
  logic        sram_we;
  logic [6:0]  sram_address;
  logic [63:0] sram_wdata;

  // HANDSHAKE
  // A request is taken only while ctx_ack is low, so a request that is still
  // up after its acknowledge is not run twice. It also waits while the address
  // builder starts its pair read, because the second word of that pair is
  // read in the next cycle without arbitration.
  // A run whose request line fell before its end (a cfg reset) returns to
  // IDLE without an acknowledge, because a request raised since then has not
  // been accepted. That request is then taken and run in full.
  assign accept = (state == IDLE) & ctx_req & ~ack_q & core_ready & ~builder_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      ack_q       <= 1'b0;
      request_cut <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept && ctx_req_write)
            state <= WRITE_BASE;
          else if (accept)
            state <= READ_BASE;
        end
        WRITE_BASE:    state <= WRITE_FRAME;
        WRITE_FRAME:   state <= SETTLE;
        SETTLE: begin
          if (clear_q)
            state <= CLEAR;
          else
            state <= ACKNOWLEDGE;
        end
        CLEAR:         state <= WAIT_CLEAR;
        WAIT_CLEAR: begin
          if (clear_done)
            state <= ACKNOWLEDGE;
        end
        READ_BASE:     state <= READ_FRAME;
        READ_FRAME:    state <= CAPTURE_FRAME;
        CAPTURE_FRAME: state <= ACKNOWLEDGE;
        ACKNOWLEDGE: begin
          if (!ctx_req || request_cut)
            state <= IDLE;
        end
        default:       state <= IDLE;
      endcase

      if (state == ACKNOWLEDGE && ctx_req && !request_cut)
        ack_q <= 1'b1;
      else
        ack_q <= 1'b0;

      if (state == IDLE)
        request_cut <= 1'b0;
      else if (!ctx_req)
        request_cut <= 1'b1;
    end
  end

  // The request words are copied at acceptance, because a cfg reset clears
  // the staging registers behind them while the commit is still running.
  bsm_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (test_enable),
    .gclk        (request_clock)
  );

  always_ff @(posedge request_clock) begin
    clear_q   <= ctx_req_clear;
    channel_q <= ctx_req_channel;
    word0_q   <= ctx_req_word0[39:7];
    word1_q   <= ctx_req_word1[41:7];
  end

  assign ctx_ack = ack_q;

  // READ-BACK
  bsm_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      ((state == READ_FRAME) | (state == CAPTURE_FRAME) | ~rst_n),
    .test_enable (test_enable),
    .gclk        (readback_clock)
  );

  always_ff @(posedge readback_clock) begin
    if (state == READ_FRAME)
      readback0_q <= context_rdata[39:7];
    else
      readback1_q <= context_rdata[41:7];
  end

  assign ctx_rd_word0 = {24'd0, readback0_q, 7'd0};
  assign ctx_rd_word1 = {22'd0, readback1_q, 7'd0};

  // DIRECTORY CLEAR
  // The clear starts two cycles after the frame word is written, so every
  // fill allocated from the old context is in the miss table to be marked.
  assign clear_start   = (state == CLEAR);
  assign clear_channel = channel_q;

  // PORT ARBITRATION
  assign cfg_access = (state == WRITE_BASE) | (state == WRITE_FRAME)
                    | (state == READ_BASE) | (state == READ_FRAME);
  assign cfg_write  = (state == WRITE_BASE) | (state == WRITE_FRAME);
  assign cfg_word   = (state == WRITE_FRAME) | (state == READ_FRAME);

  // The builder reads base and frame words in two consecutive cycles. Its
  // base read waits for cfg accesses, and its frame read always goes ahead,
  // so a commit cannot fall between the two words of one fill address.
  assign builder_first  = builder_read & ~builder_address[0];
  assign builder_second = builder_read & builder_address[0];
  assign builder_grant  = builder_second | (builder_first & ~cfg_access);
  assign port_free      = ~cfg_access & ~builder_read;

  always_comb begin
    sram_ce      = cfg_access | builder_read | lookup_read;
    sram_we      = cfg_write;
    sram_wdata   = cfg_word ? {22'd0, word1_q, 7'd0} : {24'd0, word0_q, 7'd0};
    if (cfg_access)
      sram_address = {channel_q, cfg_word};
    else if (builder_read)
      sram_address = builder_address;
    else
      sram_address = {lookup_channel, 1'b1};
  end

  bsm_sram_128x64 u_context_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_address),
    .wdata (sram_wdata),
    .rdata (context_rdata)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lookup_read && !port_free))
        else $error("lookup on a busy context port");
      assert (!(builder_second && cfg_access))
        else $error("context access between the two words of a fill address read");
    end
  end

endmodule
