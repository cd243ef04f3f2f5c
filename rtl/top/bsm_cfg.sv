// AXI4-Lite configuration slave, context staging and status registers.
module bsm_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst_sync_n,
  input  logic        cfg_rst_async_n,
  input  logic        core_rst_n,            // raw pin

  // AXI4-LITE SLAVE
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,          // ignored, every write is a full word
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        clk_sel_ack,

  // CONTEXT PORT TO THE CORE
  output logic        ctx_req,
  output logic        ctx_req_write,
  output logic [5:0]  ctx_req_channel,
  output logic [63:0] ctx_req_word0,
  output logic [63:0] ctx_req_word1,
  output logic        ctx_req_clear,
  output logic [63:0] ctx_valid,
  input  logic        ctx_ack,
  input  logic [63:0] ctx_rd_word0,
  input  logic [63:0] ctx_rd_word1,

  // CORE STATUS
  input  logic        core_ready,
  input  logic [31:0] cnt_zero_tiles,
  input  logic [31:0] cnt_fill_errors,
  input  logic [31:0] cnt_malformed,
  input  logic [31:0] cnt_hits,
  input  logic [31:0] cnt_misses
);

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Word addresses (byte address bits 11:2)
  localparam logic [9:0] ADDR_NEW_BASE_LO = 10'h100;
  localparam logic [9:0] ADDR_NEW_BASE_HI = 10'h101;
  localparam logic [9:0] ADDR_NEW_STRIDE  = 10'h102;
  localparam logic [9:0] ADDR_NEW_FRAME   = 10'h103;
  localparam logic [9:0] ADDR_CTX_COMMIT  = 10'h104;
  localparam logic [9:0] ADDR_STATUS      = 10'h108;
  localparam logic [9:0] ADDR_ZERO_TILES  = 10'h10C;
  localparam logic [9:0] ADDR_FILL_ERRORS = 10'h10D;
  localparam logic [9:0] ADDR_MALFORMED   = 10'h10E;
  localparam logic [9:0] ADDR_HITS        = 10'h10F;
  localparam logic [9:0] ADDR_MISSES      = 10'h110;

  // CORE RESET SEEN FROM CFG
  // The pin is taken through a plain two-flop synchronizer, so every cfg flop
  // and the ready outputs see the core reset on the same cfg_clk edge. An
  // asynchronous fall could be taken by some handshake flops and missed by
  // others.
  logic core_rst_cfg_n;
  logic core_ready_cfg;
  logic ctx_ack_cfg;

  bsm_sync u_core_rst_cfg_sync (
    .clk (cfg_clk),
    .d   (core_rst_n),
    .q   (core_rst_cfg_n)
  );

  assign core_ready_cfg = core_ready & core_rst_cfg_n;
  assign ctx_ack_cfg    = ctx_ack & core_rst_cfg_n;

  // CONTEXT HANDSHAKE STATE
  logic       ctx_req_q;
  logic       ctx_write_q;
  logic [5:0] ctx_channel_q;
  logic       ctx_clear_q;
  logic       last_was_write;
  logic       ctx_start;
  logic       ctx_pick_write;
  logic       ctx_done;

  logic [63:0] ctx_valid_q;
  logic [1:0]  epoch_copy [0:63];

  // WRITE CHANNELS
  logic        aw_held;
  logic [9:0]  aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic        awready_q;
  logic        wready_q;
  logic        awready;
  logic        wready;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        commit_pending;
  logic        commit_valid;
  logic [5:0]  commit_channel;

  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic aw_held_next;
  logic w_held_next;
  logic write_start;
  logic write_is_ctx;
  logic write_is_commit;
  logic write_is_read_only;
  logic commit_done;

  // Transfers are taken ahead of the cfg reset gate, so the asynchronous
  // reset reaches no D input. A transfer that the host did not see in the
  // two edges before the synchronous reset is cleared by that reset.
  assign awready = awready_q & core_rst_cfg_n;
  assign wready  = wready_q & core_rst_cfg_n;

  assign aw_fire = s_axil_awvalid & awready;
  assign w_fire  = s_axil_wvalid & wready;
  assign b_fire  = bvalid_q & s_axil_bready;

  assign aw_held_next = (aw_held | aw_fire) & ~b_fire;
  assign w_held_next  = (w_held | w_fire) & ~b_fire;

  // A write runs once, in the cycle after both halves are held.
  assign write_start        = aw_held & w_held & ~commit_pending & ~bvalid_q;
  assign write_is_ctx       = (aw_addr[9:8] == 2'b00);
  assign write_is_commit    = (aw_addr == ADDR_CTX_COMMIT);
  assign write_is_read_only = write_is_ctx
                            | (aw_addr == ADDR_STATUS)
                            | (aw_addr >= ADDR_ZERO_TILES && aw_addr <= ADDR_MISSES);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n) begin
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
    end else begin
      aw_held   <= aw_held_next;
      w_held    <= w_held_next;
      awready_q <= ~aw_held_next & core_ready_cfg;
      wready_q  <= ~w_held_next & core_ready_cfg;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_fire)
      aw_addr <= s_axil_awaddr[11:2];
    if (w_fire)
      w_data <= s_axil_wdata;
  end

  // NEW_ STAGING REGISTERS
  logic [31:7] new_base_lo;
  logic [7:0]  new_base_hi;
  logic [23:7] new_stride;
  logic [17:0] new_frame;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n) begin
      new_base_lo <= '0;
      new_base_hi <= '0;
      new_stride  <= '0;
      new_frame   <= '0;
    end else if (write_start) begin
      if (aw_addr == ADDR_NEW_BASE_LO)
        new_base_lo <= w_data[31:7];
      if (aw_addr == ADDR_NEW_BASE_HI)
        new_base_hi <= w_data[7:0];
      if (aw_addr == ADDR_NEW_STRIDE)
        new_stride <= w_data[23:7];
      if (aw_addr == ADDR_NEW_FRAME)
        new_frame <= w_data[17:0];
    end
  end

  // WRITE RESPONSE
  // A commit answers only after the core has acknowledged it. Every other
  // write answers in the cycle after it runs.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n) begin
      commit_pending <= 1'b0;
      bvalid_q       <= 1'b0;
      bresp_q        <= RESP_OKAY;
    end else begin
      if (write_start && write_is_commit)
        commit_pending <= 1'b1;
      else if (commit_done)
        commit_pending <= 1'b0;

      if (write_start && !write_is_commit) begin
        bvalid_q <= 1'b1;
        bresp_q  <= write_is_read_only ? RESP_SLVERR : RESP_OKAY;
      end else if (commit_done) begin
        bvalid_q <= 1'b1;
        bresp_q  <= RESP_OKAY;
      end else if (b_fire) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_start && write_is_commit) begin
      commit_channel <= w_data[5:0];
      commit_valid   <= w_data[31];
    end
  end

  // READ CHANNELS
  logic        ar_held;
  logic [9:0]  ar_addr;
  logic        arready_q;
  logic        arready;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        read_ctx_pending;
  logic        read_ctx_done;

  logic ar_fire;
  logic r_fire;
  logic ar_held_next;
  logic read_start;
  logic read_is_ctx;

  assign arready = arready_q & core_rst_cfg_n;
  assign ar_fire = s_axil_arvalid & arready;
  assign r_fire  = rvalid_q & s_axil_rready;

  assign ar_held_next = (ar_held | ar_fire) & ~r_fire;
  assign read_start   = ar_held & ~read_ctx_pending & ~rvalid_q;
  assign read_is_ctx  = (ar_addr[9:8] == 2'b00);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n) begin
      ar_held   <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      ar_held   <= ar_held_next;
      arready_q <= ~ar_held_next & core_ready_cfg;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_fire)
      ar_addr <= s_axil_araddr[11:2];
  end

  // LOCAL READ DATA
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    case (ar_addr)
      ADDR_NEW_BASE_LO: local_rdata[31:7]  = new_base_lo;
      ADDR_NEW_BASE_HI: local_rdata[7:0]   = new_base_hi;
      ADDR_NEW_STRIDE:  local_rdata[23:7]  = new_stride;
      ADDR_NEW_FRAME:   local_rdata[17:0]  = new_frame;
      ADDR_STATUS:      local_rdata[1:0]   = {clk_sel_ack, core_ready_cfg};
      ADDR_ZERO_TILES:  local_rdata        = cnt_zero_tiles;
      ADDR_FILL_ERRORS: local_rdata        = cnt_fill_errors;
      ADDR_MALFORMED:   local_rdata        = cnt_malformed;
      ADDR_HITS:        local_rdata        = cnt_hits;
      ADDR_MISSES:      local_rdata        = cnt_misses;
      default:          local_rdata        = '0;
    endcase
  end

  // CONTEXT READ DATA
  logic [31:0] ctx_rdata;

  always_comb begin
    ctx_rdata = '0;
    case (ar_addr[1:0])
      2'd0: ctx_rdata[31:7] = ctx_rd_word0[31:7];
      2'd1: ctx_rdata[7:0]  = ctx_rd_word0[39:32];
      2'd2: ctx_rdata[23:7] = ctx_rd_word1[23:7];
      default: begin
        ctx_rdata[7:0]   = ctx_rd_word1[31:24];
        ctx_rdata[15:8]  = ctx_rd_word1[39:32];
        ctx_rdata[17:16] = ctx_rd_word1[41:40];
        ctx_rdata[31]    = ctx_valid_q[ctx_channel_q];
      end
    endcase
  end

  // READ RESPONSE
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n) begin
      read_ctx_pending <= 1'b0;
      rvalid_q         <= 1'b0;
    end else begin
      if (read_start && read_is_ctx)
        read_ctx_pending <= 1'b1;
      else if (read_ctx_done)
        read_ctx_pending <= 1'b0;

      if ((read_start && !read_is_ctx) || read_ctx_done)
        rvalid_q <= 1'b1;
      else if (r_fire)
        rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_start && !read_is_ctx)
      rdata_q <= local_rdata;
    else if (read_ctx_done)
      rdata_q <= ctx_rdata;
  end

  // CONTEXT HANDSHAKE
  // Four-phase with the core: a request is raised only while ctx_ack is low,
  // so an acknowledge left over from a request cut by a cfg reset is never
  // taken for the next one. A core reset drops ctx_ack and the request stays
  // up, so the core runs it again once it is ready.
  assign ctx_start      = ~ctx_req_q & ~ctx_ack_cfg & (commit_pending | read_ctx_pending);
  assign ctx_pick_write = commit_pending & (~read_ctx_pending | ~last_was_write);
  assign ctx_done       = ctx_req_q & ctx_ack_cfg;
  assign commit_done    = ctx_done & ctx_write_q;
  assign read_ctx_done  = ctx_done & ~ctx_write_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n) begin
      ctx_req_q      <= 1'b0;
      ctx_write_q    <= 1'b0;
      ctx_clear_q    <= 1'b0;
      last_was_write <= 1'b0;
    end else if (ctx_start) begin
      ctx_req_q      <= 1'b1;
      ctx_write_q    <= ctx_pick_write;
      ctx_clear_q    <= ctx_pick_write
                      & (~ctx_valid_q[commit_channel]
                         | (epoch_copy[commit_channel] != new_frame[17:16]));
      last_was_write <= ctx_pick_write;
    end else if (ctx_done) begin
      ctx_req_q <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ctx_start)
      ctx_channel_q <= ctx_pick_write ? commit_channel : ar_addr[7:2];
  end

  // CONTEXT VALID AND EPOCH COPIES
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n)
      ctx_valid_q <= '0;
    else if (commit_done)
      ctx_valid_q[ctx_channel_q] <= commit_valid;
  end

  always_ff @(posedge cfg_clk) begin
    if (commit_done)
      epoch_copy[ctx_channel_q] <= new_frame[17:16];
  end

  // CORE OUTPUTS
  // The payload words come straight from the staging registers, which cannot
  // change while a commit is in progress.
  assign ctx_req         = ctx_req_q;
  assign ctx_req_write   = ctx_write_q;
  assign ctx_req_channel = ctx_channel_q;
  assign ctx_req_clear   = ctx_clear_q;
  assign ctx_req_word0   = {24'd0, new_base_hi, new_base_lo, 7'd0};
  assign ctx_req_word1   = {22'd0, new_frame[17:16], new_frame[15:8], new_frame[7:0], new_stride, 7'd0};
  assign ctx_valid       = ctx_valid_q;

  // PORT OUTPUTS
  assign s_axil_awready = awready & cfg_rst_async_n;
  assign s_axil_wready  = wready & cfg_rst_async_n;
  assign s_axil_arready = arready & cfg_rst_async_n;
  assign s_axil_bvalid  = bvalid_q & cfg_rst_async_n;
  assign s_axil_bresp   = bresp_q;
  assign s_axil_rvalid  = rvalid_q & cfg_rst_async_n;
  assign s_axil_rdata   = rdata_q;
  assign s_axil_rresp   = RESP_OKAY;

endmodule
