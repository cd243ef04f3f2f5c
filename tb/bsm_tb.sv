// Self-checking top-level testbench of bsm_top.
`timescale 1ns/1ps

module bsm_tb;

  import bsm_ref_pkg::*;
  import bsm_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] NEW_BASE_LO = 12'h400;
  localparam logic [11:0] NEW_BASE_HI = 12'h404;
  localparam logic [11:0] NEW_STRIDE = 12'h408;
  localparam logic [11:0] NEW_FRAME = 12'h40C;
  localparam logic [11:0] CTX_COMMIT = 12'h410;
  localparam logic [11:0] STATUS = 12'h420;
  localparam logic [11:0] ZERO_TILES = 12'h430;
  localparam logic [11:0] FILL_ERRORS = 12'h434;
  localparam logic [11:0] MALFORMED = 12'h438;
  localparam logic [11:0] HITS = 12'h43C;
  localparam logic [11:0] MISSES = 12'h440;
  localparam logic [1:0]  OKAY = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;

  localparam realtime LO_PERIOD = 1.3333;
  localparam realtime FAB_PERIOD = 1.0;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime RESET_MIN = 64.0;

  // PORTS OF THE DESIGN
  logic         pll_hi_clk = 0;
  logic         pll_lo_clk = 0;
  logic         fab_clk = 0;
  logic         scan_clk = 0;
  logic         clk_sel = 0;
  logic         clk_sel_ack;
  logic         core_clk_out;
  logic         cfg_clk_out;
  logic         core_rst_n = 0;
  logic         cfg_rst_n = 0;
  logic         fab_rst_n = 0;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         req_valid [ENGINES];
  logic         req_ready [ENGINES];
  logic [5:0]   req_channel [ENGINES];
  logic [6:0]   req_tile_x [ENGINES];
  logic [6:0]   req_tile_y [ENGINES];
  logic         pix_valid [ENGINES];
  logic         pix_ready [ENGINES];
  logic [127:0] pix_data [ENGINES];
  logic         pix_last [ENGINES];

  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [2:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [2:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  bsm_top dut (
    .pll_hi_clk         (pll_hi_clk),
    .pll_lo_clk         (pll_lo_clk),
    .fab_clk            (fab_clk),
    .scan_clk           (scan_clk),
    .clk_sel            (clk_sel),
    .clk_sel_ack        (clk_sel_ack),
    .core_clk_out       (core_clk_out),
    .cfg_clk_out        (cfg_clk_out),
    .core_rst_n         (core_rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .fab_rst_n          (fab_rst_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .srch0_req_valid    (req_valid[0]),
    .srch0_req_ready    (req_ready[0]),
    .srch0_req_channel  (req_channel[0]),
    .srch0_req_tile_x   (req_tile_x[0]),
    .srch0_req_tile_y   (req_tile_y[0]),
    .srch0_pix_valid    (pix_valid[0]),
    .srch0_pix_ready    (pix_ready[0]),
    .srch0_pix_data     (pix_data[0]),
    .srch0_pix_last     (pix_last[0]),
    .srch1_req_valid    (req_valid[1]),
    .srch1_req_ready    (req_ready[1]),
    .srch1_req_channel  (req_channel[1]),
    .srch1_req_tile_x   (req_tile_x[1]),
    .srch1_req_tile_y   (req_tile_y[1]),
    .srch1_pix_valid    (pix_valid[1]),
    .srch1_pix_ready    (pix_ready[1]),
    .srch1_pix_data     (pix_data[1]),
    .srch1_pix_last     (pix_last[1]),
    .srch2_req_valid    (req_valid[2]),
    .srch2_req_ready    (req_ready[2]),
    .srch2_req_channel  (req_channel[2]),
    .srch2_req_tile_x   (req_tile_x[2]),
    .srch2_req_tile_y   (req_tile_y[2]),
    .srch2_pix_valid    (pix_valid[2]),
    .srch2_pix_ready    (pix_ready[2]),
    .srch2_pix_data     (pix_data[2]),
    .srch2_pix_last     (pix_last[2]),
    .srch3_req_valid    (req_valid[3]),
    .srch3_req_ready    (req_ready[3]),
    .srch3_req_channel  (req_channel[3]),
    .srch3_req_tile_x   (req_tile_x[3]),
    .srch3_req_tile_y   (req_tile_y[3]),
    .srch3_pix_valid    (pix_valid[3]),
    .srch3_pix_ready    (pix_ready[3]),
    .srch3_pix_data     (pix_data[3]),
    .srch3_pix_last     (pix_last[3]),
    .srch4_req_valid    (req_valid[4]),
    .srch4_req_ready    (req_ready[4]),
    .srch4_req_channel  (req_channel[4]),
    .srch4_req_tile_x   (req_tile_x[4]),
    .srch4_req_tile_y   (req_tile_y[4]),
    .srch4_pix_valid    (pix_valid[4]),
    .srch4_pix_ready    (pix_ready[4]),
    .srch4_pix_data     (pix_data[4]),
    .srch4_pix_last     (pix_last[4]),
    .srch5_req_valid    (req_valid[5]),
    .srch5_req_ready    (req_ready[5]),
    .srch5_req_channel  (req_channel[5]),
    .srch5_req_tile_x   (req_tile_x[5]),
    .srch5_req_tile_y   (req_tile_y[5]),
    .srch5_pix_valid    (pix_valid[5]),
    .srch5_pix_ready    (pix_ready[5]),
    .srch5_pix_data     (pix_data[5]),
    .srch5_pix_last     (pix_last[5]),
    .srch6_req_valid    (req_valid[6]),
    .srch6_req_ready    (req_ready[6]),
    .srch6_req_channel  (req_channel[6]),
    .srch6_req_tile_x   (req_tile_x[6]),
    .srch6_req_tile_y   (req_tile_y[6]),
    .srch6_pix_valid    (pix_valid[6]),
    .srch6_pix_ready    (pix_ready[6]),
    .srch6_pix_data     (pix_data[6]),
    .srch6_pix_last     (pix_last[6]),
    .srch7_req_valid    (req_valid[7]),
    .srch7_req_ready    (req_ready[7]),
    .srch7_req_channel  (req_channel[7]),
    .srch7_req_tile_x   (req_tile_x[7]),
    .srch7_req_tile_y   (req_tile_y[7]),
    .srch7_pix_valid    (pix_valid[7]),
    .srch7_pix_ready    (pix_ready[7]),
    .srch7_pix_data     (pix_data[7]),
    .srch7_pix_last     (pix_last[7]),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arid         (m_axi_arid),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arsize       (m_axi_arsize),
    .m_axi_arburst      (m_axi_arburst),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp)
  );

  // ENGINES, MEMORY AND REGISTER MASTER
  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_engine
    bsm_search_engine u_engine (
      .engine      (engine),
      .clk         (core_clk_out),
      .core_rst_n  (core_rst_n),
      .req_valid   (req_valid[engine]),
      .req_ready   (req_ready[engine]),
      .req_channel (req_channel[engine]),
      .req_tile_x  (req_tile_x[engine]),
      .req_tile_y  (req_tile_y[engine]),
      .pix_valid   (pix_valid[engine]),
      .pix_ready   (pix_ready[engine]),
      .pix_data    (pix_data[engine]),
      .pix_last    (pix_last[engine])
    );
  end

  bsm_axi_memory u_memory (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .core_rst_n (core_rst_n),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .araddr     (m_axi_araddr),
    .arid       (m_axi_arid),
    .arlen      (m_axi_arlen),
    .arsize     (m_axi_arsize),
    .arburst    (m_axi_arburst),
    .rvalid     (m_axi_rvalid),
    .rready     (m_axi_rready),
    .rdata      (m_axi_rdata),
    .rid        (m_axi_rid),
    .rresp      (m_axi_rresp),
    .rlast      (m_axi_rlast)
  );

  bsm_axil_master u_axil (
    .clk     (cfg_clk_out),
    .rst_n   (cfg_rst_n),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .awaddr  (s_axil_awaddr),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .bresp   (s_axil_bresp),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .araddr  (s_axil_araddr),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp)
  );

  bsm_port_monitor u_monitor (
    .core_clk_out (core_clk_out),
    .cfg_clk_out  (cfg_clk_out),
    .fab_clk      (fab_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .fab_rst_n    (fab_rst_n),
    .scan_mode    (scan_mode),
    .req_ready    (req_ready),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_data),
    .pix_last     (pix_last),
    .awvalid      (s_axil_awvalid),
    .awready      (s_axil_awready),
    .wvalid       (s_axil_wvalid),
    .wready       (s_axil_wready),
    .bvalid       (s_axil_bvalid),
    .bready       (s_axil_bready),
    .bresp        (s_axil_bresp),
    .arvalid      (s_axil_arvalid),
    .arready      (s_axil_arready),
    .rvalid       (s_axil_rvalid),
    .rready       (s_axil_rready),
    .rdata        (s_axil_rdata),
    .rresp        (s_axil_rresp),
    .m_arvalid    (m_axi_arvalid),
    .m_rready     (m_axi_rready)
  );

  // CLOCKS
  // Edges are placed on an absolute time grid, so a period of 0.8889 ns keeps its mean at 1 ps resolution.
  real hi_period = 0.8889;
  bit  hi_running = 1;
  bit  scan_running = 0;

  task automatic run_clock(ref logic clock, input realtime period, input realtime start, ref bit running);
    longint half_periods;
    half_periods = 0;
    #(start);
    forever begin
      half_periods++;
      #(start + half_periods * period / 2.0 - $realtime);
      clock = running ? !clock : 1'b0;
    end
  endtask

  bit always_on = 1;
  realtime hi_start = 0.1;
  realtime lo_start = 0.1;

  initial begin
    realtime fab_start;
    void'($value$plusargs("period_ns=%f", hi_period));
    lo_start = 0.1 + 0.001 * below(1300);
    fab_start = 0.1 + 0.001 * below(1000);
    fork
      run_clock(pll_hi_clk, hi_period, hi_start, hi_running);
      run_clock(pll_lo_clk, LO_PERIOD, lo_start, always_on);
      run_clock(fab_clk, FAB_PERIOD, fab_start, always_on);
      run_clock(scan_clk, SCAN_PERIOD, 0.3, scan_running);
    join_none
  end

  // RESET BOOKKEEPING
  bit cfg_reset_open = 0;

  always @(negedge core_rst_n)
    if (checks_on) begin
      flush_ports();
      clear_counts();
      fab_reset_seen = 0;
    end

  always @(negedge fab_rst_n)
    if (checks_on)
      fab_reset_seen = 1;

  always @(core_rst_n or cfg_rst_n or fab_rst_n)
    if (verbose && checks_on)
      $display("%0.3f ns: resets core %0d cfg %0d fab %0d", $realtime, core_rst_n, cfg_rst_n, fab_rst_n);

  int cfg_reset_count = 0;

  always @(negedge cfg_rst_n)
    cfg_reset_count++;

  always @(negedge cfg_rst_n)
    if (checks_on && !cfg_reset_open) begin
      model::cfg_reset_begin($realtime);
      cfg_reset_open = 1;
    end

  always @(posedge cfg_rst_n)
    if (cfg_reset_open) begin
      model::cfg_reset_end($realtime);
      cfg_reset_open = 0;
    end

  // CFG PORT EVENTS
  // Edges are those of cfg_clk_out. A write's request edge is the later of its AW and W transfers.
  realtime     commit_request_time = -1.0;   // request edge of the last CTX_COMMIT write
  realtime     commit_bvalid_time = -1.0;    // first edge after it with BVALID high
  event        commit_requested;
  bit          write_address_seen = 0;
  bit          write_data_seen = 0;
  logic [11:0] write_address_value = '0;

  always @(posedge cfg_clk_out) begin
    bit requested;
    requested = write_address_seen && write_data_seen;
    if (s_axil_awvalid && s_axil_awready) begin
      write_address_seen = 1;
      write_address_value = s_axil_awaddr;
    end
    if (s_axil_wvalid && s_axil_wready)
      write_data_seen = 1;
    if (!requested && write_address_seen && write_data_seen && write_address_value[11:2] == CTX_COMMIT[11:2]) begin
      commit_request_time = $realtime;
      commit_bvalid_time = -1.0;
      -> commit_requested;
    end
    if (requested && s_axil_bvalid && commit_bvalid_time < commit_request_time)
      commit_bvalid_time = $realtime;
    if (!cfg_rst_n || (s_axil_bvalid && s_axil_bready)) begin
      write_address_seen = 0;
      write_data_seen = 0;
    end
  end

  // BASIC STEPS
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk_out);
  endtask

  task automatic wait_core_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (!req_ready[0] && waited < limit) begin
      @(posedge core_clk_out);
      waited++;
    end
    if (!req_ready[0])
      error($sformatf("req_ready of engine 0 still low %0d core cycles after the resets", limit));
  endtask

  // The RTL's own assertions stay off until every domain has been in reset
  // for several cycles, because a netlist from a random start holds random
  // state and random reset copies for its first edges.
  task automatic power_on();
    $assertoff;
    model::history_power_on();
    core_rst_n = 0;
    cfg_rst_n = 0;
    fab_rst_n = 0;
    #20;
    $asserton;
    checks_on = 1;
    model::cfg_reset_begin($realtime);
    cfg_reset_open = 1;
    #(80 + 0.001 * below(20000));
    for (int step = 0; step < 3; step++) begin
      case (below(3))
        0: core_rst_n = 1;
        1: cfg_rst_n = 1;
        default: fab_rst_n = 1;
      endcase
      #(0.001 * below(5000));
    end
    core_rst_n = 1;
    cfg_rst_n = 1;
    fab_rst_n = 1;
    wait_core_ready();
  endtask

  task automatic drain(int limit = 30000);
    int waited;
    waited = 0;
    while (all_outstanding() > 0 && waited < limit) begin
      @(posedge core_clk_out);
      waited++;
    end
    if (all_outstanding() > 0)
      for (int engine = 0; engine < ENGINES; engine++)
        if (outstanding(engine) > 0)
          error($sformatf("engine %0d: %0d requests still unanswered after %0d core cycles (%0d not yet accepted)",
                          engine, outstanding(engine), limit, to_send[engine].size()));
    model::fill_records_prune(oldest_pending() - 20000.0);
  endtask

  task automatic wait_engine(int engine, int limit = 20000);
    int waited;
    waited = 0;
    while (outstanding(engine) > 0 && waited < limit) begin
      @(posedge core_clk_out);
      waited++;
    end
    if (outstanding(engine) > 0)
      error($sformatf("engine %0d: request unanswered after %0d core cycles", engine, limit));
  endtask

  function automatic void send(int engine, key_t key);
    to_send[engine].push_back(key);
  endfunction

  function automatic key_t make_key(int channel, int tile_x, int tile_y);
    key_t key;
    key.channel = 6'(channel);
    key.tile_x = 7'(tile_x);
    key.tile_y = 7'(tile_y);
    return key;
  endfunction

  function automatic key_t random_key(int channel);
    context_t ctx;
    ctx = model::current_context(channel);
    return make_key(channel, (ctx.width == 0) ? 0 : below(ctx.width > 128 ? 128 : ctx.width),
                    (ctx.height == 0) ? 0 : below(ctx.height > 128 ? 128 : ctx.height));
  endfunction

  // A key of the channel in the given set, within its frame.
  function automatic key_t key_in_set(int channel, logic [6:0] set);
    context_t ctx;
    ctx = model::current_context(channel);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      logic [6:0] tile_y;
      logic [6:0] tile_x;
      tile_y = 7'(below(ctx.height > 128 ? 128 : (ctx.height == 0 ? 1 : ctx.height)));
      tile_x = column_in_set(set, 6'(channel), tile_y);
      if (8'(tile_x) < ctx.width)
        return make_key(channel, tile_x, tile_y);
    end
    error($sformatf("no key of channel %0d in set %0d", channel, set));
    return make_key(channel, 0, 0);
  endfunction

  // Adds distinct keys of the channel in the set until the list holds count of them.
  function automatic void add_keys_in_set(int channel, logic [6:0] set, int count, ref key_t keys [$]);
    for (int attempt = 0; attempt < 2000 && keys.size() < count; attempt++) begin
      key_t key;
      key = key_in_set(channel, set);
      if (!key_listed(key, keys))
        keys.push_back(key);
    end
    if (keys.size() < count)
      error($sformatf("only %0d keys of channel %0d in set %0d", keys.size(), channel, set));
  endfunction

  // A key of one of the channels whose tile was never fetched.
  function automatic key_t absent_key(int first_channel, int channels);
    for (int attempt = 0; attempt < 2000; attempt++) begin
      key_t key;
      key = random_key(first_channel + below(channels));
      if (!fetch_count.exists(key_address(key)))
        return key;
    end
    error("no tile left that was never fetched");
    return random_key(first_channel);
  endfunction

  function automatic bit key_listed(key_t key, const ref key_t keys [$]);
    foreach (keys[index])
      if (keys[index] == key)
        return 1;
    return 0;
  endfunction

  function automatic logic [39:0] key_address(key_t key);
    return tile_address(model::current_context(key.channel), key.tile_x, key.tile_y);
  endfunction

  // REGISTER ACCESS
  // With access_limit above 0, an access that the master has not finished within that many cfg
  // cycles is reported and given up. The master stays in it until a cfg reset.
  int access_limit = 0;
  bit access_timed_out = 0;

  task automatic access_wait(bit write, int ticket, logic [11:0] address, output bit done);
    int waited;
    waited = 0;
    done = 1;
    while ((write ? u_axil.writes_done : u_axil.reads_done) < ticket) begin
      @(posedge cfg_clk_out);
      waited++;
      if (access_limit > 0 && waited >= access_limit) begin
        error($sformatf("%s of %h not finished after %0d cfg cycles", write ? "write" : "read", address, waited));
        access_timed_out = 1;
        done = 0;
        return;
      end
    end
  endtask

  // Low address bits and byte strobes are sometimes varied, since the slave ignores both.
  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                                output bit completed);
    logic [1:0] response;
    logic [11:0] sent_address;
    logic [3:0] strobe;
    int ticket;
    bit done;
    sent_address = address | (chance(20) ? 12'(below(4)) : 12'd0);
    strobe = chance(20) ? 4'(below(15)) : 4'hF;
    u_axil.write_queue.push_back('{sent_address, data, strobe});
    ticket = ++u_axil.writes_queued;
    access_wait(1, ticket, address, done);
    if (!done) begin
      completed = 0;
      return;
    end
    response = u_axil.write_responses[ticket];
    completed = u_axil.write_completions[ticket];
    if (completed && response != expected)
      error($sformatf("write of %h to %h answered %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, output bit completed);
    logic [1:0] response;
    int ticket;
    bit done;
    u_axil.read_queue.push_back('{address | (chance(20) ? 12'(below(4)) : 12'd0), 32'd0, 4'd0});
    ticket = ++u_axil.reads_queued;
    access_wait(0, ticket, address, done);
    if (!done) begin
      data = '0;
      completed = 0;
      return;
    end
    data = u_axil.read_values[ticket];
    response = u_axil.read_responses[ticket];
    completed = u_axil.read_completions[ticket];
    if (completed && response != OKAY)
      error($sformatf("read of %h answered %0d", address, response));
  endtask

  task automatic write_checked(logic [11:0] address, logic [31:0] data, logic [1:0] expected = OKAY);
    bit completed;
    register_write(address, data, expected, completed);
    if (!completed)
      error($sformatf("write to %h gave no B response", address));
  endtask

  task automatic read_checked(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    register_read(address, data, completed);
    if (!completed)
      error($sformatf("read of %h gave no R response", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    read_checked(address, data);
    if ((data & mask) != (expected & mask))
      error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  // CONTEXTS
  bit hold_commit_write = 0;   // the CTX_COMMIT write stays in the master's queue until the test lets it go

  // Each channel and generation has its own 64 MB region, so no two contexts share a tile address.
  function automatic context_t make_context(int channel, int generation, int width, int height, int epoch);
    context_t ctx;
    ctx.valid = 1;
    ctx.epoch = 2'(epoch);
    ctx.width = 8'(width);
    ctx.height = 8'(height);
    ctx.base = (40'(channel) << 32) | (40'(generation % 64) << 26) | (40'(below(1024)) << 7);
    ctx.stride = 24'(128 * between(width > 0 ? width : 1, 2047));
    return ctx;
  endfunction

  task automatic commit(input int channel, input context_t ctx, output bit completed);
    logic [31:0] words [4];
    int order [4];
    bit clears;
    int resets_before;
    longint commit_cycles;   // cfg cycles from the later of AW and W to B
    words[0] = {ctx.base[31:7], 7'd0};
    words[1] = {24'd0, ctx.base[39:32]};
    words[2] = {8'd0, ctx.stride[23:7], 7'd0};
    words[3] = {14'd0, ctx.epoch, ctx.height, ctx.width};
    order = '{0, 1, 2, 3};
    order.shuffle();
    completed = 1;
    resets_before = cfg_reset_count;

    // Software starts over after a cfg reset, which clears the NEW_ registers
    foreach (order[index]) begin
      bit done;
      if (cfg_reset_count != resets_before || !cfg_rst_n)
        completed = 0;
      if (completed) begin
        register_write(NEW_BASE_LO + 12'(4 * order[index]), words[order[index]], OKAY, done);
        completed &= done;
      end
    end
    if (cfg_reset_count != resets_before || !cfg_rst_n)
      completed = 0;
    if (completed) begin
      if (verbose)
        $display("%0.3f ns: commit of channel %0d, base %h, stride %h, %0d x %0d tiles, epoch %0d, valid %0d",
                 $realtime, channel, ctx.base, ctx.stride, ctx.width, ctx.height, ctx.epoch, ctx.valid);
      model::commit_begin(channel, ctx, $realtime);
      clears = model::commit_clearing(channel);
      u_axil.writes_held = hold_commit_write;
      register_write(CTX_COMMIT, {ctx.valid, 25'd0, 6'(channel)}, OKAY, completed);
      if (completed) begin
        if (verbose)
          $display("%0.3f ns: B of the commit of channel %0d", u_axil.response_time, channel);
        void'(model::commit_end(channel, u_axil.response_time));
        commit_cycles = u_axil.response_cycle - u_axil.request_cycle;
        if (clears && commit_cycles < 64)
          error($sformatf("commit of channel %0d cleared its tiles but answered B after %0d cfg cycles, less than the 128-set walk",
                          channel, commit_cycles));
      end
    end
  endtask

  task automatic commit_checked(int channel, context_t ctx);
    bit completed;
    commit(channel, ctx, completed);
    if (!completed)
      error($sformatf("commit of channel %0d gave no B response", channel));
  endtask

  task automatic check_context_readback(int channel);
    context_version_t version;
    version = model::history[channel][model::latest_done(channel, 1.0e18)];
    if (version.fields_known) begin
      expect_register(12'(16 * channel), {version.ctx.base[31:7], 7'd0}, 32'hFFFF_FFFF, "CTX_BASE_LO");
      expect_register(12'(16 * channel + 4), {24'd0, version.ctx.base[39:32]}, 32'h0000_00FF, "CTX_BASE_HI");
      expect_register(12'(16 * channel + 8), {8'd0, version.ctx.stride[23:7], 7'd0}, 32'h00FF_FFFF, "CTX_STRIDE");
      expect_register(12'(16 * channel + 12), frame_word(version.ctx), 32'h8003_FFFF, "CTX_FRAME");
    end else begin
      expect_register(12'(16 * channel + 12), frame_word(version.ctx), 32'h8000_0000, "CTX_FRAME valid");
    end
  endtask

  // COUNTERS
  task automatic read_counter(input logic [11:0] address, output int value);
    logic [31:0] data;
    read_checked(address, data);
    value = int'(data);
  endtask

  task automatic check_range(logic [11:0] address, string name, int low, int high);
    int value;
    read_counter(address, value);
    if (value < low || value > high)
      error($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
  endtask

  task automatic check_counters();
    core_cycles(60);
    check_range(ZERO_TILES, "ZERO_TILES", zero_tiles_low, zero_tiles_high);
    check_range(MALFORMED, "MALFORMED", malformed_low, malformed_high);
    check_range(FILL_ERRORS, "FILL_ERRORS", fill_errors_low, fill_errors_high);
    if (!fab_reset_seen)
      check_range(MISSES, "MISSES", fetches, fetches);
    $display("counters: %0d answers, zero tiles %0d..%0d, malformed %0d..%0d, fill errors %0d..%0d, %0d fills of which %0d failed",
             answers_total, zero_tiles_low, zero_tiles_high, malformed_low, malformed_high,
             fill_errors_low, fill_errors_high, fetches, failed_fills);
  endtask

  // BACKGROUND TRAFFIC
  // Channels 48 to 63 never get a context in any test.
  bit   traffic_on = 0;
  key_t traffic_keys [$];
  int   traffic_channels [$];
  int   traffic_fresh_percent = 0;
  int   traffic_invalid_percent = 0;

  function automatic key_t traffic_key();
    int roll;
    roll = below(100);
    if (roll < traffic_invalid_percent) begin
      int channel;
      context_t ctx;
      channel = traffic_channels[below(traffic_channels.size())];
      ctx = model::current_context(channel);
      if (chance(50) && ctx.width < 128)
        return make_key(channel, between(ctx.width, 127), below(128));
      if (chance(50) && ctx.height < 128)
        return make_key(channel, below(128), between(ctx.height, 127));
      return make_key(between(48, 63), below(128), below(128));
    end
    if (roll < traffic_invalid_percent + traffic_fresh_percent || traffic_keys.size() == 0)
      return random_key(traffic_channels[below(traffic_channels.size())]);
    return traffic_keys[below(traffic_keys.size())];
  endfunction

  task automatic traffic_loop();
    while (traffic_on) begin
      for (int engine = 0; engine < ENGINES; engine++)
        if (to_send[engine].size() < 2)
          send(engine, traffic_key());
      @(posedge core_clk_out);
    end
  endtask

  task automatic start_traffic(int channels, int keys, int fresh_percent, int invalid_percent);
    traffic_channels.delete();
    traffic_keys.delete();
    for (int channel = 0; channel < channels; channel++)
      traffic_channels.push_back(channel);
    for (int index = 0; index < keys; index++)
      traffic_keys.push_back(random_key(below(channels)));
    traffic_fresh_percent = fresh_percent;
    traffic_invalid_percent = invalid_percent;
    traffic_on = 1;
    fork
      traffic_loop();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    core_cycles(2);
  endtask

  function automatic void set_ready(int percent);
    for (int engine = 0; engine < ENGINES; engine++) begin
      pix_ready_percent[engine] = percent;
      pix_hold[engine] = 0;
    end
  endfunction

  function automatic void set_gaps(int percent);
    for (int engine = 0; engine < ENGINES; engine++)
      request_gap_percent[engine] = percent;
  endfunction

  function automatic void clear_tiles();
    for (int engine = 0; engine < ENGINES; engine++) begin
      tile_first_row[engine].delete();
      tile_last_row[engine].delete();
    end
  endfunction

  // Pixels per cycle of whole tiles whose rows lie in [from, to], summed over the engines.
  function automatic real tile_rate(int first_engine, int last_engine, longint from, longint to);
    real total;
    total = 0;
    for (int engine = first_engine; engine <= last_engine; engine++) begin
      int tiles;
      longint first;
      longint last;
      tiles = 0;
      first = 0;
      last = 0;
      foreach (tile_first_row[engine][index])
        if (tile_first_row[engine][index] >= from && tile_last_row[engine][index] <= to) begin
          if (tiles == 0)
            first = tile_first_row[engine][index];
          last = tile_last_row[engine][index];
          tiles++;
        end
      if (tiles < 4)
        error($sformatf("engine %0d delivered %0d whole tiles in the measured window", engine, tiles));
      else
        total += 256.0 * tiles / real'(last - first + 1);
    end
    return total;
  endfunction

  // Steady state spans from the tenth tile of the latest starting engine to the tenth last tile of the earliest ending one.
  function automatic real steady_rate();
    longint from;
    longint to;
    from = 0;
    to = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int engine = 0; engine < ENGINES; engine++) begin
      int tiles;
      tiles = tile_first_row[engine].size();
      if (tiles < 40) begin
        error($sformatf("engine %0d delivered only %0d tiles", engine, tiles));
        return 0;
      end
      if (tile_first_row[engine][10] > from)
        from = tile_first_row[engine][10];
      if (tile_last_row[engine][tiles - 11] < to)
        to = tile_last_row[engine][tiles - 11];
    end
    return tile_rate(0, ENGINES - 1, from, to);
  endfunction

  // WORKLOAD
  task automatic run_workload();
    key_t keys [$];
    key_t positions [$];
    int steady;
    int new_keys;
    int hits_before;
    int misses_before;
    int hits_after;
    int misses_after;
    real random_rate;
    real position_rate;
    context_t wide;
    steady = 250;
    void'($value$plusargs("tiles=%d", steady));
    power_on();
    memory_latency_min = 20;
    memory_latency_max = 60;
    for (int channel = 0; channel < 8; channel++)
      commit_checked(channel, make_context(channel, 0, 128, 128, 1));

    // Two tiles per set, so the working set fits
    for (int set = 0; set < SETS; set++) begin
      int added;
      added = 0;
      while (added < 2) begin
        key_t key;
        key = key_in_set(below(8), 7'(set));
        if (!key_listed(key, keys)) begin
          keys.push_back(key);
          added++;
        end
      end
    end
    foreach (keys[index])
      send(index % ENGINES, keys[index]);
    drain();
    read_counter(HITS, hits_before);
    read_counter(MISSES, misses_before);
    if (misses_before != keys.size())
      error($sformatf("warm-up issued %0d fills for %0d distinct tiles", misses_before, keys.size()));

    // Random tiles of the working set
    clear_tiles();
    record_tiles = 1;
    for (int engine = 0; engine < ENGINES; engine++)
      for (int count = 0; count < steady; count++)
        send(engine, keys[below(keys.size())]);
    drain();
    record_tiles = 0;
    random_rate = steady_rate();
    read_counter(HITS, hits_after);
    read_counter(MISSES, misses_after);
    if (misses_after != misses_before)
      error($sformatf("%0d fills while every requested tile was resident", misses_after - misses_before));
    if (hits_after - hits_before != ENGINES * steady)
      error($sformatf("HITS rose by %0d for %0d resident requests", hits_after - hits_before, ENGINES * steady));
    $display("workload, random resident tiles: %0.2f pixels per cycle", random_rate);

    // The same tile position on eight channels at once
    for (int group = 0; group < 16; group++) begin
      logic [6:0] tile_x;
      logic [6:0] tile_y;
      tile_y = 7'(below(128));
      tile_x[6:3] = 4'(group) ^ tile_y[6:3];
      tile_x[2:0] = 3'(below(8));
      positions.push_back(make_key(0, tile_x, tile_y));
    end
    new_keys = 0;
    foreach (positions[index])
      for (int engine = 0; engine < ENGINES; engine++) begin
        key_t key;
        key = make_key(engine, positions[index].tile_x, positions[index].tile_y);
        send(engine, key);
        if (!key_listed(key, keys))
          new_keys++;
      end
    drain();
    read_counter(HITS, hits_before);
    read_counter(MISSES, misses_before);
    if (misses_before - misses_after != new_keys)
      error($sformatf("warm-up of the shared positions issued %0d fills for %0d new tiles", misses_before - misses_after, new_keys));
    clear_tiles();
    record_tiles = 1;
    for (int count = 0; count < steady; count++) begin
      key_t position;
      position = positions[below(positions.size())];
      for (int engine = 0; engine < ENGINES; engine++)
        send(engine, make_key(engine, position.tile_x, position.tile_y));
    end
    drain();
    record_tiles = 0;
    position_rate = steady_rate();
    read_counter(HITS, hits_after);
    read_counter(MISSES, misses_after);
    if (misses_after != misses_before)
      error($sformatf("%0d fills while every requested tile was resident", misses_after - misses_before));
    if (hits_after - hits_before != ENGINES * steady)
      error($sformatf("HITS rose by %0d for %0d resident requests", hits_after - hits_before, ENGINES * steady));
    $display("workload, one position on eight channels: %0.2f pixels per cycle", position_rate);
    $display("FIGURE pixels_per_cycle %0.2f", (random_rate < position_rate) ? random_rate : position_rate);

    // Wide-block tiles on row 0 of channel 8, each total within the limit
    wide = make_context(8, 0, 32, 1, 1);
    for (int column = 0; column < 32; column++)
      model::memory_override[33'(tile_address(wide, 7'(column), 0) >> 7)] =
        wide_block_tile(column % 16, (column < 16) ? 9 : 10 + column % 6);
    commit_checked(8, wide);
    for (int column = 0; column < 32; column++) begin
      send(0, make_key(8, column, 0));
      send(1 + column % (ENGINES - 1), make_key(8, column, 0));
    end
    drain();

    // Zero, malformed and resident answers back to back under back-pressure
    // Engines 0 to 3 are also held off for 150 cycles at a time, so their
    // lanes' staging fills while all three input buffers wait behind it.
    for (int engine = 0; engine < ENGINES; engine++) begin
      pix_ready_percent[engine] = (engine < 4) ? 40 : 100;
      for (int count = 0; count < 64; count++) begin
        int roll;
        roll = below(100);
        if (roll < 45)
          send(engine, keys[below(keys.size())]);
        else if (roll < 70)
          send(engine, make_key(8, below(32), 0));
        else if (roll < 85)
          send(engine, make_key(between(48, 63), below(128), below(128)));
        else
          send(engine, make_key(8, below(128), between(1, 127)));
      end
    end
    for (int round = 0; round < 4; round++) begin
      core_cycles(60);
      for (int engine = 0; engine < 4; engine++)
        pix_hold[engine] = 1;
      core_cycles(150);
      for (int engine = 0; engine < 4; engine++)
        pix_hold[engine] = 0;
    end
    drain();
    set_ready(100);
    check_counters();
  endtask

  // LATENCY
  task automatic run_latency();
    key_t keys [ENGINES][4];
    int worst;
    int worst_busy;
    int count;
    int hits_before;
    int misses_before;
    int hits_after;
    int misses_after;
    power_on();
    memory_latency_min = 10;
    memory_latency_max = 20;
    for (int channel = 0; channel < 8; channel++)
      commit_checked(channel, make_context(channel, 0, 128, 128, 0));

    // Four tiles per engine, starting in different banks
    for (int engine = 0; engine < ENGINES; engine++)
      for (int index = 0; index < 4; index++) begin
        keys[engine][index] = key_in_set(engine, {4'(below(16)), 3'(engine + 2 * index)});
        send(engine, keys[engine][index]);
      end
    drain();
    read_counter(HITS, hits_before);
    read_counter(MISSES, misses_before);

    // Uncontended hits, one at a time
    worst = 0;
    count = 0;
    for (int round = 0; round < 3; round++)
      for (int engine = 0; engine < ENGINES; engine++)
        for (int index = 0; index < 4; index++) begin
          core_cycles(8);
          send(engine, keys[engine][index]);
          wait_engine(engine, 500);
          if (latency[engine].size() > 0 && latency[engine][$] > worst)
            worst = latency[engine][$];
          count++;
        end
    read_counter(HITS, hits_after);
    read_counter(MISSES, misses_after);
    if (hits_after - hits_before != count || misses_after != misses_before)
      error($sformatf("%0d resident requests gave %0d hits and %0d fills", count, hits_after - hits_before,
                      misses_after - misses_before));
    $display("FIGURE hit_latency_cycles %0d", worst);

    // Hits while other engines' fills write the banks
    memory_latency_min = 10;
    memory_latency_max = 10;
    worst_busy = 0;
    for (int step = 0; step < 40; step++) begin
      for (int engine = 1; engine < ENGINES; engine++)
        send(engine, random_key(engine));
      core_cycles(between(0, 30));
      send(0, keys[0][step % 4]);
      wait_engine(0, 2000);
      if (latency[0].size() > 0 && latency[0][$] > worst_busy)
        worst_busy = latency[0][$];
    end
    drain();
    $display("hit latency with fills of other engines in flight: largest %0d cycles", worst_busy);
    check_counters();
  endtask

  // MISSES
  task automatic run_misses();
    key_t hot [$];
    power_on();
    memory_interleave = 1;
    memory_latency_min = 10;
    memory_latency_max = 150;
    memory_error_permille = 80;
    memory_arready_percent = 70;
    memory_rvalid_percent = 85;
    memory_stray_permille = 5;
    commit_checked(0, make_context(0, 0, 128, 128, 0));
    commit_checked(1, make_context(1, 0, 128, 128, 0));
    for (int channel = 2; channel < 8; channel++)
      commit_checked(channel, make_context(channel, 0, between(8, 128), between(8, 128), 0));
    traffic_channels = '{0, 1, 2, 3, 4, 5, 6, 7};
    traffic_invalid_percent = 100;

    // Shared hot tiles over a working set larger than the directory
    for (int index = 0; index < 24; index++)
      hot.push_back(random_key(below(8)));
    set_ready(80);
    for (int engine = 0; engine < ENGINES; engine++)
      for (int count = 0; count < 150; count++) begin
        int roll;
        roll = below(100);
        if (roll < 60)
          send(engine, hot[below(hot.size())]);
        else if (roll < 95)
          send(engine, random_key(below(8)));
        else
          send(engine, traffic_key());
      end
    drain();
    set_ready(100);
    memory_error_permille = 0;
    memory_stray_permille = 0;

    // Fill, evict and refill one slot with different tiles
    for (int round = 0; round < 3; round++) begin
      logic [6:0] set;
      key_t chain [$];
      set = 7'(below(SETS));
      add_keys_in_set(round % 2, set, 6, chain);
      foreach (chain[index]) begin
        send(0, chain[index]);
        wait_engine(0);
      end
      for (int index = 0; index < 6; index++) begin
        send(0, chain[(index * 5) % 6]);
        wait_engine(0);
      end
      for (int count = 0; count < 16; count++)
        send(below(ENGINES), chain[below(6)]);
      drain();
    end

    // One absent tile requested by every engine, together and staggered
    for (int round = 0; round < 4; round++) begin
      key_t key;
      logic [39:0] address;
      key = absent_key(0, 8);
      address = key_address(key);
      if (round >= 2)
        memory_latency_once[address] = 200;
      for (int engine = 0; engine < ENGINES; engine++) begin
        send(engine, key);
        if (round % 2 == 1)
          core_cycles(5);
      end
      drain();
      if (!fetch_count.exists(address) || fetch_count[address] != 1)
        error($sformatf("%0d fills of one absent tile requested by every engine",
                        fetch_count.exists(address) ? fetch_count[address] : 0));
    end

    // A second request for a tile swept across the end of its fill and the tag write after it
    memory_latency_min = 10;
    memory_latency_max = 10;
    memory_interleave = 0;
    for (int delay = 0; delay < 48; delay += 2) begin
      key_t key;
      logic [39:0] address;
      int waited;
      key = absent_key(0, 2);
      address = key_address(key);
      send(delay % 8, key);
      waited = 0;
      while (!fetch_count.exists(address) && waited < 1000) begin
        core_cycles(1);
        waited++;
      end
      core_cycles(delay);
      send((delay + 3) % 8, key);
      drain();
      if (!fetch_count.exists(address) || fetch_count[address] != 1)
        error($sformatf("%0d fills of %s requested again %0d cycles after its AR",
                        fetch_count.exists(address) ? fetch_count[address] : 0, key_text(key), delay));
    end

    // A victim chosen in the cycle of a fill's tag write: three ways of a set wait on slow
    // fills while a fourth fill ends, and a fifth tile of the set is requested around its RLAST
    memory_arready_percent = 100;
    memory_rvalid_percent = 100;
    for (int step = -8; step <= 8; step++) begin
      key_t keys [$];
      int waited;
      add_keys_in_set(1, 7'(below(SETS)), 5, keys);
      foreach (keys[index])
        if (fetch_count.exists(key_address(keys[index])))
          keys[index] = absent_key(1, 1);
      memory_latency_once[key_address(keys[0])] = 50;
      for (int index = 1; index < 4; index++)
        memory_latency_once[key_address(keys[index])] = 150;
      for (int index = 1; index < 4; index++)
        send(index + 1, keys[index]);
      core_cycles(5);
      send(1, keys[0]);
      waited = 0;
      while (!fetch_count.exists(key_address(keys[0])) && waited < 1000) begin
        core_cycles(1);
        waited++;
      end
      #(54.0 * FAB_PERIOD + step * hi_period);
      send(5, keys[4]);
      drain();
      foreach (keys[index])
        if (!fetch_count.exists(key_address(keys[index])) || fetch_count[key_address(keys[index])] != 1)
          error($sformatf("%s fetched %0d times in one set with three fills pending",
                          key_text(keys[index]), fetch_count.exists(key_address(keys[index])) ? fetch_count[key_address(keys[index])] : 0));
    end

    // Victims hit by an engine without a credit, with a 10-cycle memory
    memory_latency_min = 10;
    memory_latency_max = 10;
    memory_interleave = 0;
    for (int round = 0; round < 4; round++) begin
      logic [6:0] set;
      key_t resident [$];
      key_t fresh [$];
      key_t others [$];
      set = 7'(below(SETS));
      add_keys_in_set(1, set, 4, resident);
      add_keys_in_set(0, set, 4, fresh);
      for (int index = 0; index < 3; index++)
        others.push_back(random_key(3));
      foreach (resident[index])
        send(7, resident[index]);
      foreach (others[index])
        send(7, others[index]);
      drain();
      pix_hold[2] = 1;
      foreach (others[index])
        send(2, others[index]);
      foreach (resident[index])
        send(2, resident[index]);
      core_cycles(20 * round + 10);
      foreach (fresh[index])
        send(3, fresh[index]);
      wait_engine(3, 3000);
      pix_hold[2] = 0;
      drain();
    end
    check_counters();
  endtask

  // EPOCHS AND COMMITS
  context_t contexts [CHANNELS];
  int       generation [CHANNELS] = '{default: 0};

  function automatic context_t next_generation(int channel);
    context_t next;
    generation[channel]++;
    next = make_context(channel, generation[channel], contexts[channel].width, contexts[channel].height,
                        contexts[channel].epoch + 1);
    return next;
  endfunction

  task automatic commit_all(int channels);
    for (int channel = 0; channel < channels; channel++)
      commit_checked(channel, contexts[channel]);
  endtask

  task automatic run_epoch();
    logic [11:0] unmapped [6];
    unmapped = '{12'h414, 12'h41C, 12'h424, 12'h444, 12'h800, 12'hFFC};
    power_on();
    memory_interleave = 1;
    memory_latency_min = 20;
    memory_latency_max = 80;
    for (int channel = 0; channel < 8; channel++) begin
      contexts[channel] = make_context(channel, 0, between(16, 128), between(16, 128), 0);
      commit_checked(channel, contexts[channel]);
    end

    // Commits under traffic, with BREADY and RREADY held back at times
    u_axil.ready_percent = 70;
    set_ready(85);
    set_gaps(20);
    start_traffic(8, 48, 10, 5);
    for (int step = 0; step < 32; step++) begin
      int channel;
      context_t next;
      channel = below(8);
      next = contexts[channel];
      core_cycles(between(40, 250));
      case (step % 4)
        0: next = make_context(channel, ++generation[channel], between(16, 128), between(16, 128), next.epoch + 1);
        1: ;
        2: begin
          next.valid = 0;
          commit_checked(channel, next);
          core_cycles(between(50, 200));
          next.valid = 1;
        end
        default: next.epoch = next.epoch + 1;
      endcase
      commit_checked(channel, next);
      contexts[channel] = next;
      foreach (traffic_keys[index])
        if (traffic_keys[index].channel == channel)
          traffic_keys[index] = random_key(channel);
      check_context_readback(below(8));
    end
    stop_traffic();
    drain();
    set_ready(100);
    set_gaps(0);

    // Commits of a channel while every engine misses in it, so lookups meet the context write
    memory_latency_min = 4;
    memory_latency_max = 8;
    for (int round = 0; round < 16; round++) begin
      traffic_channels = '{round % 8};
      traffic_keys.delete();
      traffic_fresh_percent = 100;
      traffic_invalid_percent = 0;
      traffic_on = 1;
      fork
        traffic_loop();
      join_none
      core_cycles(between(60, 120));
      contexts[round % 8] = next_generation(round % 8);
      commit_checked(round % 8, contexts[round % 8]);
      core_cycles(60);
      stop_traffic();
      drain();
    end
    memory_latency_min = 20;
    memory_latency_max = 80;

    // A commit with the same epoch and valid keeps the channel's tiles
    begin
      key_t keys [$];
      int misses_before;
      int misses_after;
      for (int engine = 0; engine < ENGINES; engine++) begin
        keys.push_back(random_key(2));
        send(engine, keys[engine]);
      end
      drain();
      read_counter(MISSES, misses_before);
      commit_checked(2, contexts[2]);
      foreach (keys[index])
        send(index, keys[index]);
      drain();
      read_counter(MISSES, misses_after);
      if (misses_after != misses_before)
        error($sformatf("a commit with the same epoch and valid bit cost %0d fills", misses_after - misses_before));
    end

    // After a cfg reset, valid 0 to 1 at the same epoch clears the old tiles
    begin
      key_t keys [$];
      context_t next;
      for (int engine = 0; engine < ENGINES; engine++) begin
        keys.push_back(random_key(3));
        send(engine, keys[engine]);
      end
      drain();
      cfg_rst_n = 0;
      #100;
      cfg_rst_n = 1;
      core_cycles(20);
      expect_register(NEW_BASE_LO, 0, 32'hFFFF_FFFF, "NEW_BASE_LO after cfg reset");
      expect_register(NEW_BASE_HI, 0, 32'hFFFF_FFFF, "NEW_BASE_HI after cfg reset");
      expect_register(NEW_STRIDE, 0, 32'hFFFF_FFFF, "NEW_STRIDE after cfg reset");
      expect_register(NEW_FRAME, 0, 32'hFFFF_FFFF, "NEW_FRAME after cfg reset");
      check_context_readback(3);
      foreach (keys[index])
        send(index, keys[index]);
      drain();
      next = contexts[3];
      next.base = make_context(3, 40, next.width, next.height, next.epoch).base;
      commit_checked(3, next);
      contexts[3] = next;
      foreach (keys[index])
        send(index, keys[index]);
      drain();
      for (int channel = 0; channel < 8; channel++)
        if (channel != 3)
          commit_checked(channel, contexts[channel]);
    end

    // A stale fill, failing or not, with another engine asking for the tile after B
    for (int variant = 0; variant < 3; variant++) begin
      key_t key;
      logic [39:0] address;
      context_t next;
      int fills;
      int waited;
      key = random_key(4);
      address = key_address(key);
      next = contexts[4];
      next.epoch = next.epoch + 1;
      if (variant != 0)
        next.base = make_context(4, 50 + variant, next.width, next.height, next.epoch).base;
      memory_latency_once[address] = 700;
      if (variant != 2)
        memory_error_once[address] = 1;
      fills = fetch_count.exists(address) ? fetch_count[address] : 0;
      send(0, key);
      waited = 0;
      while ((fetch_count.exists(address) ? fetch_count[address] : 0) == fills && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      if (waited == 2000)
        error($sformatf("no fill for absent %s", key_text(key)));
      commit_checked(4, next);
      contexts[4] = next;
      send(1, key);
      if (variant == 2) begin
        wait_engine(0);
        send(2, key);
      end
      drain();
    end

    // A commit while an engine has a joined miss and a younger answer waiting (second absent, then resident)
    for (int round = 0; round < 2; round++) begin
      key_t first;
      key_t second;
      int waited;
      first = absent_key(5, 1);
      do
        second = absent_key(5, 1);
      while (second == first);
      memory_latency_once[key_address(first)] = 400;
      memory_latency_once[key_address(second)] = 10;
      if (round == 1) begin
        send(2, second);
        drain();
      end
      send(0, first);
      waited = 0;
      while (!fetch_count.exists(key_address(first)) && waited < 1000) begin
        core_cycles(1);
        waited++;
      end
      send(1, first);
      send(1, second);
      core_cycles(40);
      contexts[5] = next_generation(5);
      commit_checked(5, contexts[5]);
      drain();
    end

    // Register map
    write_checked(12'h010, 32'h1234_5680, SLVERR);
    write_checked(12'h01C, 32'hFFFF_FFFF, SLVERR);
    check_context_readback(1);
    write_checked(STATUS, 32'h1, SLVERR);
    write_checked(HITS, 32'h0, SLVERR);
    write_checked(MISSES, 32'h0, SLVERR);
    expect_register(STATUS, 32'h1, 32'h3, "STATUS");
    expect_register(CTX_COMMIT, 0, 32'hFFFF_FFFF, "CTX_COMMIT");
    foreach (unmapped[index]) begin
      write_checked(unmapped[index], 32'hFFFF_FFFF, OKAY);
      expect_register(unmapped[index], 0, 32'hFFFF_FFFF, "unmapped address");
    end
    write_checked(NEW_BASE_LO, 32'hA5A5_A5FF, OKAY);
    write_checked(NEW_BASE_HI, 32'h0000_00C3, OKAY);
    write_checked(NEW_STRIDE, 32'h0012_3480, OKAY);
    write_checked(NEW_FRAME, 32'h0002_4080, OKAY);
    expect_register(NEW_BASE_LO, 32'hA5A5_A580, 32'hFFFF_FF80, "NEW_BASE_LO");
    expect_register(NEW_BASE_HI, 32'h0000_00C3, 32'h0000_00FF, "NEW_BASE_HI");
    expect_register(NEW_STRIDE, 32'h0012_3480, 32'h00FF_FF80, "NEW_STRIDE");
    expect_register(NEW_FRAME, 32'h0002_4080, 32'h0003_FFFF, "NEW_FRAME");

    // Reads during a commit of another channel
    fork
      begin
        contexts[5] = next_generation(5);
        commit_checked(5, contexts[5]);
      end
      for (int count = 0; count < 4; count++)
        check_context_readback(6);
    join

    for (int channel = 0; channel < 8; channel++)
      check_context_readback(channel);
    for (int count = 0; count < 12; count++)
      check_context_readback(between(8, 63));
    check_counters();
  endtask

  // MALFORMED, OUT-OF-FRAME AND UNWRITTEN
  localparam int CASE_TILES = 12;
  tile_bits_t case_tiles [CASE_TILES];
  row_t       case_rows [CASE_TILES * ROWS];

  task automatic check_model();
    tile_rows_t rows;
    for (int index = 0; index < CASE_TILES; index++) begin
      model::decode_tile(case_tiles[index], rows);
      for (int row = 0; row < ROWS; row++)
        if (rows[row] != case_rows[16 * index + row])
          error($sformatf("reference model: case tile %0d row %0d decodes to %h, worked value %h",
                          index, row, rows[row], case_rows[16 * index + row]));
    end
    for (int count = 0; count < 200; count++) begin
      logic [7:0] bases [16];
      logic [3:0] widths [16];
      logic [7:0] residuals [16][16];
      int sum;
      sum = 0;
      for (int block = 0; block < 16; block++) begin
        bases[block] = 8'(below(256));
        widths[block] = 4'(sum < 44 ? below(9) : below(52 - sum + 1 > 9 ? 9 : 52 - sum + 1));
        sum += widths[block];
      end
      for (int row = 0; row < ROWS; row++)
        for (int column = 0; column < 16; column++)
          residuals[row][column] = 8'(below(1 << widths[4 * (row / 4) + column / 4]));
      model::decode_tile(model::encode_tile({8{128'(below(1 << 30))}}, bases, widths, residuals), rows);
      for (int row = 0; row < ROWS; row++)
        for (int column = 0; column < 16; column++)
          if (rows[row][8 * column +: 8] != 8'(bases[4 * (row / 4) + column / 4] + residuals[row][column]))
            error($sformatf("reference model: round trip of tile %0d differs at row %0d column %0d", count, row, column));
      if (!model::tile_malformed(model::malformed_tile(64'(count))))
        error("reference model: a malformed tile passes");
      begin
        key_t key;
        key_t back;
        logic [6:0] set;
        bit [BANKS-1:0] banks;
        key = make_key(below(64), below(128), below(128));
        set = set_index(key.channel, key.tile_x, key.tile_y);
        key_of_slot(set, tag_word(1'b1, 2'(below(4)), key.channel, key.tile_y), back.channel, back.tile_x, back.tile_y);
        if (back != key)
          error($sformatf("reference model: set %0d and tag give %s back for %s", set, key_text(back), key_text(key)));
        banks = '0;
        for (int word = 0; word < 4; word++) begin
          banks[bank_of_word(set, word)] = 1;
          if (bank_address(set, 2'(below(4)), 2'(word)) >> 4 != 8'(set[6:3]))
            error("reference model: bank address outside the set's rows");
        end
        if ($countones(banks) != 4)
          error($sformatf("reference model: the words of set %0d use %0d banks", set, $countones(banks)));
      end
      if (model::tile_malformed(model::random_tile(64'(count))))
        error("reference model: a random tile is malformed");
    end
  endtask

  // A tile whose only fault is one block width above 8
  function automatic tile_bits_t wide_block_tile(int block, int width);
    tile_bits_t tile;
    int sum;
    tile = model::random_bits(bench_state);
    tile[128 + 4 * block +: 4] = 4'(width);
    sum = width;
    for (int other = 0; other < 16; other++)
      if (other != block) begin
        tile[128 + 4 * other +: 4] = 4'(below(MAX_WIDTH_SUM - sum < 8 ? MAX_WIDTH_SUM - sum + 1 : 9));
        sum += int'(tile[128 + 4 * other +: 4]);
      end
    return tile;
  endfunction

  task automatic run_malformed();
    context_t ctx;
    key_t requests [$];
    power_on();

    // Every channel is unwritten after reset
    for (int channel = 0; channel < CHANNELS; channel++) begin
      send(channel % ENGINES, make_key(channel, below(128), below(128)));
      send((channel + 3) % ENGINES, make_key(channel, below(128), below(128)));
    end
    drain();
    if (fetches != 0)
      error($sformatf("%0d fills for channels that were never written", fetches));
    check_counters();

    // Reference model against hand-worked tiles and against itself
    $readmemh("tests/cases/tiles.hex", case_tiles);
    $readmemh("tests/cases/tiles_rows.hex", case_rows);
    check_model();

    // Contexts with edge frames, malformed and hand-made tiles
    memory_interleave = 1;
    memory_latency_min = 10;
    memory_latency_max = 60;
    contexts[0] = make_context(0, 0, 128, 128, 0);
    contexts[1] = make_context(1, 0, 5, 3, 0);
    contexts[2] = make_context(2, 0, 0, 10, 0);
    contexts[3] = make_context(3, 0, 64, 64, 0);
    contexts[3].base = 40'hF0_0000_0000 | (40'(below(1024)) << 7);
    contexts[4] = make_context(4, 0, CASE_TILES, 1, 0);
    contexts[5] = make_context(5, 0, 32, 32, 0);
    contexts[6] = make_context(6, 0, 128, 128, 2);
    contexts[7] = make_context(7, 0, 20, 0, 3);
    for (int index = 0; index < CASE_TILES; index++)
      model::memory_override[33'(tile_address(contexts[4], 7'(index), 0) >> 7)] = case_tiles[index];
    commit_all(8);
    ctx = contexts[5];
    ctx.valid = 0;
    commit_checked(5, ctx);
    contexts[5] = ctx;

    for (int index = 0; index < CASE_TILES + 2; index++)
      requests.push_back(make_key(4, index, index % 3 == 0 ? 1 : 0));
    for (int index = 0; index < 12; index++) begin
      requests.push_back(make_key(1, between(0, 7), between(0, 5)));
      requests.push_back(make_key(2, below(3), below(12)));
      requests.push_back(random_key(3));
      requests.push_back(make_key(5, below(40), below(40)));
      requests.push_back(make_key(6, between(125, 127), between(125, 127)));
      requests.push_back(make_key(7, below(30), below(2)));
      requests.push_back(random_key(0));
      requests.push_back(make_key(between(8, 63), below(128), below(128)));
    end
    for (int pass = 0; pass < 2; pass++) begin
      requests.shuffle();
      foreach (requests[index])
        send(below(ENGINES), requests[index]);
      drain();
    end

    // Width 9 and one of 10 to 15 in every block position on every lane
    contexts[8] = make_context(8, 0, 32, ENGINES, 1);
    for (int engine = 0; engine < ENGINES; engine++)
      for (int block = 0; block < 16; block++) begin
        model::memory_override[33'(tile_address(contexts[8], 7'(block), 7'(engine)) >> 7)] = wide_block_tile(block, 9);
        model::memory_override[33'(tile_address(contexts[8], 7'(16 + block), 7'(engine)) >> 7)] =
          wide_block_tile(block, 10 + (engine + block) % 6);
      end
    commit_checked(8, contexts[8]);
    for (int column = 0; column < 32; column++)
      for (int engine = 0; engine < ENGINES; engine++)
        send(engine, make_key(8, column, engine));
    drain();
    check_counters();
  endtask

  // BACK-PRESSURE
  task automatic run_backpressure();
    key_t keys [$];
    longint hold_start;
    power_on();
    memory_latency_min = 20;
    memory_latency_max = 60;
    for (int channel = 0; channel < 8; channel++) begin
      contexts[channel] = make_context(channel, 0, 128, 128, 0);
      commit_checked(channel, contexts[channel]);
    end

    // Engines 0 to 3 held off while 4 to 7 stream resident tiles
    for (int set = 0; set < SETS; set++)
      keys.push_back(key_in_set(below(8), 7'(set)));
    foreach (keys[index])
      send(index % ENGINES, keys[index]);
    drain();
    clear_tiles();
    record_tiles = 1;
    for (int engine = 0; engine < ENGINES; engine++)
      for (int count = 0; count < 150; count++)
        send(engine, keys[below(keys.size())]);
    core_cycles(100);
    for (int engine = 0; engine < 4; engine++)
      pix_hold[engine] = 1;
    hold_start = gen_engine[4].u_engine.cycle;
    core_cycles(1500);
    for (int engine = 0; engine < 4; engine++)
      pix_hold[engine] = 0;
    drain();
    record_tiles = 0;
    for (int engine = 4; engine < ENGINES; engine++) begin
      real rate;
      rate = tile_rate(engine, engine, hold_start + 50, hold_start + 1450);
      if (rate < 15.0)
        error($sformatf("engine %0d delivered %0.2f pixels per cycle while engines 0 to 3 were held off", engine, rate));
    end

    // Four engines held off with hits in one set while a fifth misses in it
    for (int round = 0; round < 3; round++) begin
      logic [6:0] set;
      key_t resident [$];
      key_t fresh [$];
      key_t fillers [$];
      set = 7'(below(SETS));
      for (int engine = 0; engine < 4; engine++)
        resident.push_back(key_in_set(engine + 1, set));
      add_keys_in_set(5, set, 2, fresh);
      for (int index = 0; index < 12; index++)
        fillers.push_back(keys[below(keys.size())]);
      foreach (resident[index])
        send(7, resident[index]);
      drain();
      for (int engine = 0; engine < 4; engine++) begin
        pix_hold[engine] = 1;
        for (int index = 0; index < 3; index++)
          send(engine, fillers[3 * engine + index]);
        send(engine, resident[engine]);
      end
      core_cycles(60 + 40 * round);
      foreach (fresh[index])
        send(4, fresh[index]);
      wait_engine(4, 2000);
      core_cycles(100);
      for (int engine = 0; engine < 4; engine++)
        pix_hold[engine] = 0;
      drain();
    end

    // Four engines with credits whose reads hold all four ways of a set while a fifth misses
    // in it. No fill of the set is in flight, so only the end of a bank read in the set can
    // wake the fifth lookup if it parks, and it must be answered once the reads are done.
    for (int round = 0; round < 3; round++) begin
      logic [6:0] set;
      key_t in_set [$];
      set = 7'(below(SETS));
      for (int attempt = 0; attempt < 20 && in_set.size() < 5; attempt++) begin
        key_t key;
        key = key_in_set(6, set);
        if (!key_listed(key, in_set) && !fetch_count.exists(key_address(key)))
          in_set.push_back(key);
      end
      if (in_set.size() < 5) begin
        error($sformatf("only %0d tiles of channel 6 in set %0d were never fetched", in_set.size(), set));
        break;
      end
      for (int index = 0; index < 4; index++) begin
        send(7, in_set[index]);
        wait_engine(7, 2000);
      end
      for (int engine = 0; engine < 4; engine++)
        for (int index = 0; index < 3; index++)
          send(engine, in_set[(engine + index) % 4]);
      core_cycles(2 + 4 * round);
      send(4, in_set[4]);
      wait_engine(4, 2000);
      drain();
      for (int index = 0; index < 5; index++)
        if (!fetch_count.exists(key_address(in_set[index])) || fetch_count[key_address(in_set[index])] != 1)
          error($sformatf("%s fetched %0d times with reads held on all four ways of set %0d", key_text(in_set[index]),
                          fetch_count.exists(key_address(in_set[index])) ? fetch_count[key_address(in_set[index])] : 0,
                          set));
    end

    // Credits taken in request order: a held engine with a miss ahead of a hit, then two zero tiles
    for (int round = 0; round < 2; round++) begin
      key_t absent;
      int waited;
      absent = absent_key(0, 8);
      memory_latency_once[key_address(absent)] = 100;
      pix_hold[0] = 1;
      send(0, keys[below(keys.size())]);
      core_cycles(40);
      if (round == 0) begin
        send(0, absent);
        send(0, keys[below(keys.size())]);
        waited = 0;
        while (!fetch_count.exists(key_address(absent)) && waited < 1000) begin
          core_cycles(1);
          waited++;
        end
        core_cycles(200);
      end else begin
        send(0, make_key(50, below(128), below(128)));
        send(0, make_key(51, below(128), below(128)));
        core_cycles(100);
      end
      pix_hold[0] = 0;
      drain();
    end

    // Order over mixed hits, misses and zero tiles under random back-pressure
    contexts[6] = make_context(6, 1, 64, 32, 1);
    commit_checked(6, contexts[6]);
    for (int engine = 0; engine < ENGINES; engine++)
      pix_ready_percent[engine] = (engine < 4) ? 35 : 100;
    for (int engine = 0; engine < ENGINES; engine++)
      for (int count = 0; count < 60; count++) begin
        int roll;
        roll = below(100);
        if (roll < 40)
          send(engine, keys[below(keys.size())]);
        else if (roll < 70)
          send(engine, random_key(below(8)));
        else if (roll < 85)
          send(engine, make_key(between(48, 63), below(128), below(128)));
        else
          send(engine, make_key(6, between(64, 127), below(128)));
      end
    drain();
    set_ready(100);
    check_counters();
  endtask

  // RESETS ALONE
  // Resets are asserted 31 ps after the call, so that they never fall on the core clock edge
  // the caller waited for, where the outcome would depend on the simulator's event order.
  task automatic pulse_resets(bit core, bit cfg, bit fab, realtime length);
    #0.031;
    if (core)
      core_rst_n = 0;
    if (cfg)
      cfg_rst_n = 0;
    if (fab)
      fab_rst_n = 0;
    #(length);
    core_rst_n = 1;
    cfg_rst_n = 1;
    fab_rst_n = 1;
  endtask

  task automatic expect_counters_clear();
    logic [11:0] counters [5];
    counters = '{ZERO_TILES, FILL_ERRORS, MALFORMED, HITS, MISSES};
    foreach (counters[index])
      expect_register(counters[index], 0, 32'hFFFF_FFFF, "counter after core reset");
  endtask

  task automatic run_resets_alone();
    int offsets [8];
    offsets = '{0, 4, 16, 40, 70, 100, 125, 150};
    power_on();
    memory_interleave = 1;
    memory_latency_min = 10;
    memory_latency_max = 100;
    memory_error_permille = 30;
    for (int channel = 0; channel < 8; channel++) begin
      contexts[channel] = make_context(channel, 0, between(16, 128), between(16, 128), 0);
      commit_checked(channel, contexts[channel]);
    end
    set_ready(85);
    start_traffic(8, 24, 20, 10);
    core_cycles(600);

    // Core reset alone, with a commit waiting for the slave
    fork
      begin
        core_cycles(between(0, 50));
        #(0.05 + 0.1 * below(8));
        pulse_resets(1, 0, 0, 100.0);
      end
      begin
        #20;
        contexts[0] = next_generation(0);
        commit_checked(0, contexts[0]);
      end
    join
    wait_core_ready();
    core_cycles(400);

    // cfg reset alone, cutting a commit, then a write waiting through a second one
    fork
      begin
        bit completed;
        context_t next;
        next = next_generation(1);
        commit(1, next, completed);
        if (completed)
          contexts[1] = next;
      end
      begin
        core_cycles(between(5, 60));
        pulse_resets(0, 1, 0, 100.0);
      end
    join
    core_cycles(100);
    fork
      pulse_resets(0, 1, 0, 100.0);
      begin
        #30;
        write_checked(NEW_FRAME, 32'h0000_1010, OKAY);
      end
    join
    commit_all(8);
    core_cycles(300);

    // fab reset alone
    pulse_resets(0, 0, 1, 100.0);
    core_cycles(600);

    // Core reset at several points of a commit, from its W to its B
    foreach (offsets[index]) begin
      int offset;
      realtime fall;
      realtime rise;
      context_t next;
      offset = offsets[index];
      next = next_generation(2);
      fall = 0;
      rise = 0;
      fork
        commit_checked(2, next);
        begin
          int versions;
          longint request;
          versions = model::history[2].size();
          while (model::history[2].size() == versions)
            core_cycles(1);
          request = u_axil.request_cycle;
          while (u_axil.request_cycle == request)
            @(posedge cfg_clk_out);
          core_cycles(offset);
          #(0.05 + 0.1 * below(8));
          fall = $realtime;
          core_rst_n = 0;
          #70;
          core_rst_n = 1;
          rise = $realtime;
        end
      join
      contexts[2] = next;
      if (fall + 8.0 * hi_period < u_axil.response_time && u_axil.response_time < rise + 128 * hi_period)
        error($sformatf("B of a commit cut by a core reset came %0.1f ns after the reset ended, before the directory clear",
                        u_axil.response_time - rise));
      check_context_readback(2);
      core_cycles(200);
    end

    // Counters after a quiet core reset, with contexts kept
    stop_traffic();
    drain();
    pulse_resets(1, 0, 0, 100.0);
    wait_core_ready();
    expect_counters_clear();
    for (int engine = 0; engine < ENGINES; engine++)
      send(engine, random_key(engine));
    drain();
    check_counters();
  endtask

  // RESETS AT MINIMUM LENGTH
  task automatic recover(bit core, bit cfg, int channels);
    if (core)
      wait_core_ready();
    if (cfg)
      commit_all(channels);
  endtask

  task automatic run_resets_min();
    realtime step;
    power_on();
    memory_latency_min = 10;
    memory_latency_max = 10;
    for (int channel = 0; channel < 2; channel++) begin
      contexts[channel] = make_context(channel, 0, 128, 128, 0);
      commit_checked(channel, contexts[channel]);
    end
    set_ready(90);
    start_traffic(2, 16, 30, 5);
    core_cycles(300);

    // Each reset alone and all three together, at ten points of a core clock period
    for (int kind = 0; kind < 4; kind++)
      for (int offset = 0; offset < 10; offset++) begin
        bit core;
        bit cfg;
        bit fab;
        core = (kind == 0 || kind == 3);
        cfg = (kind == 1 || kind == 3);
        fab = (kind == 2 || kind == 3);
        @(posedge core_clk_out);
        #((offset + 0.37) * hi_period / 10.0);
        pulse_resets(core, cfg, fab, RESET_MIN);
        recover(core, cfg, 2);
        core_cycles(between(30, 80));
      end
    stop_traffic();
    drain();

    // Across a fill between the clocks, from the request to its last R beat
    step = 1.7;
    void'($value$plusargs("sweep_step_ns=%f", step));
    for (int kind = 0; kind < 3; kind++)
      for (realtime delay = 0; delay < 45.0; delay += step) begin
        key_t key;
        int waited;
        key = absent_key(0, 2);
        send(0, key);
        send(1, traffic_keys[below(traffic_keys.size())]);
        waited = 0;
        while (pending[0].size() == 0 && waited < 200) begin
          core_cycles(1);
          waited++;
        end
        #(delay);
        pulse_resets(kind != 1, 0, kind != 0, RESET_MIN);
        recover(kind != 1, 0, 2);
        send(0, key);
        send(2, key);
        send(3, traffic_keys[below(traffic_keys.size())]);
        drain();
      end

    // All three together from traffic, released in turn
    start_traffic(2, 16, 30, 5);
    for (int round = 0; round < 4; round++) begin
      core_cycles(between(50, 200));
      #0.031;
      core_rst_n = 0;
      cfg_rst_n = 0;
      fab_rst_n = 0;
      #(RESET_MIN);
      for (int index = 0; index < 3; index++) begin
        case ((round + index) % 3)
          0: core_rst_n = 1;
          1: cfg_rst_n = 1;
          default: fab_rst_n = 1;
        endcase
        #(0.001 * below(3000));
      end
      recover(1, 1, 2);
    end
    stop_traffic();
    drain();
    check_counters();
  endtask

  // CLOCK SWITCH
  task automatic wait_ack(logic value);
    int waited;
    waited = 0;
    while (clk_sel_ack !== value && waited < 500) begin
      #1;
      waited++;
    end
    if (clk_sel_ack !== value)
      error($sformatf("clk_sel_ack did not follow clk_sel = %0d within 500 ns", value));
  endtask

  task automatic check_core_period(realtime expected);
    realtime start;
    core_cycles(20);
    start = $realtime;
    core_cycles(100);
    if (($realtime - start) / 100.0 > 1.01 * expected || ($realtime - start) / 100.0 < 0.99 * expected)
      error($sformatf("core_clk_out period %0.4f ns, expected %0.4f ns", ($realtime - start) / 100.0, expected));
  endtask

  // Moments of a switch, as offsets from an edge of either PLL: just before, on and just after every edge,
  // and spread over each period.
  typedef struct {
    bit on_lo;
    bit rising;
    int offset_ps;
  } switch_moment_t;

  switch_moment_t switch_moments [$];

  function automatic void list_switch_moments();
    switch_moments.delete();
    for (int on_lo = 0; on_lo < 2; on_lo++) begin
      for (int rising = 0; rising < 2; rising++)
        for (int offset = -1; offset <= 1; offset++)
          switch_moments.push_back('{on_lo, rising, offset});
      for (int fifth = 1; fifth < 5; fifth++)
        switch_moments.push_back('{on_lo, 1, int'(fifth * (on_lo ? LO_PERIOD : hi_period) * 200.0)});
    end
  endfunction

  // run_clock puts edge k of a clock at start + k * period / 2 on the 1 ps grid, so an edge two periods
  // ahead of the one just seen is known exactly, and clk_sel can move before it as well as after it.
  task automatic switch_at(logic value, switch_moment_t moment);
    realtime start;
    realtime period;
    longint  half;
    start = moment.on_lo ? lo_start : hi_start;
    period = moment.on_lo ? LO_PERIOD : hi_period;
    pll_edge(moment);
    half = longint'(($realtime - start) / (period / 2.0)) + 4;

    // An edge whose exact time lies half a picosecond off the grid may round either way, so it is skipped
    while (moment.offset_ps < 0 && tie_on_grid(start + half * period / 2.0))
      half += 2;
    if (moment.offset_ps >= 0) begin
      #(start + (half - 0.5) * period / 2.0 - $realtime);
      pll_edge(moment);
      #(0.001 * moment.offset_ps);
    end else begin
      #(start + half * period / 2.0 + 0.001 * moment.offset_ps - $realtime);
    end
    clk_sel = value;
    fork
      report_switch(value, moment);
    join_none
  endtask

  function automatic bit tie_on_grid(realtime moment_ns);
    real fraction;
    fraction = moment_ns * 1000.0 - $floor(moment_ns * 1000.0);
    return fraction > 0.49 && fraction < 0.51;
  endfunction

  task automatic pll_edge(switch_moment_t moment);
    case ({moment.on_lo, moment.rising})
      2'b00: @(negedge pll_hi_clk);
      2'b01: @(posedge pll_hi_clk);
      2'b10: @(negedge pll_lo_clk);
      default: @(posedge pll_lo_clk);
    endcase
  endtask

  // The offset printed is measured from the edge itself, so a rounding slip on the grid would show.
  task automatic report_switch(logic value, switch_moment_t moment);
    realtime changed;
    realtime edge_time;
    changed = $realtime;
    edge_time = $realtime;
    if (moment.offset_ps < 0) begin
      pll_edge(moment);
      edge_time = $realtime;
    end
    $display("%0.3f ns: clk_sel %0d at %0d ps from a %s edge of %s", changed, value, moment.offset_ps < 0 ?
             -int'((edge_time - changed) * 1000.0) : moment.offset_ps, moment.rising ? "rising" : "falling",
             moment.on_lo ? "pll_lo" : "pll_hi");
  endtask

  // A commit of one of the channels outside the traffic, which the engines never ask for. Its AXI4-Lite writes
  // run on cfg_clk_out, which stretches while the core clock changes over.
  bit side_commit_busy = 0;

  task automatic side_commit(int channel);
    side_commit_busy = 1;
    contexts[channel] = next_generation(channel);
    commit_checked(channel, contexts[channel]);
    side_commit_busy = 0;
  endtask

  task automatic side_commit_done();
    int waited;
    waited = 0;
    while (side_commit_busy && waited < 5000) begin
      core_cycles(1);
      waited++;
    end
    if (side_commit_busy)
      error("a commit begun at a clock switch gave no B response within 5000 core cycles");
  endtask

  // +switch_rounds sets the number of round trips. Each one switches to pll_lo and back with AXI4-Lite
  // writes in progress across both switches and a commit between them.
  task automatic run_clock_switch();
    realtime limit;
    int rounds;
    int change;
    rounds = 10;
    void'($value$plusargs("switch_rounds=%d", rounds));
    list_switch_moments();
    power_on();
    memory_latency_min = 10;
    memory_latency_max = 40;
    for (int channel = 0; channel < 8; channel++) begin
      contexts[channel] = make_context(channel, 0, 128, 128, 0);
      commit_checked(channel, contexts[channel]);
    end
    set_ready(90);
    start_traffic(4, 32, 25, 0);
    core_cycles(400);
    u_monitor.clear_phases();
    u_monitor.phase_check_on = 1;

    // Every moment is used in both directions once the list has been gone through twice
    change = 0;
    for (int round = 0; round < rounds; round++) begin
      fork
        side_commit(4 + round % 4);
      join_none
      repeat (2) @(posedge cfg_clk_out);
      switch_at(1, switch_moments[(change + change / switch_moments.size()) % switch_moments.size()]);
      change++;
      wait_ack(1);
      check_core_period(LO_PERIOD);
      side_commit_done();
      check_context_readback(4 + round % 4);
      expect_register(STATUS, 32'h3, 32'h3, "STATUS in func_lo");
      side_commit(4 + (round + 2) % 4);
      if (round % 2 == 1) begin
        hi_running = 0;
        core_cycles(100);
        hi_running = 1;
        #20;
      end

      fork
        side_commit(4 + (round + 1) % 4);
      join_none
      repeat (2) @(posedge cfg_clk_out);
      switch_at(0, switch_moments[(change + change / switch_moments.size()) % switch_moments.size()]);
      change++;
      wait_ack(0);
      check_core_period(hi_period);
      side_commit_done();
      check_context_readback(4 + (round + 1) % 4);
      expect_register(STATUS, 32'h1, 32'h3, "STATUS in func_hi");
      core_cycles(between(50, 150));
    end

    // R beats back to back across a clock switch
    // Fills are held at the AR port and then let go together, so that their beats come
    // back to back. The core clock stops for several fab cycles at the switch, and in
    // func_lo the core takes beats slower than the fabric sends them, so the R FIFO
    // runs full.
    memory_interleave = 1;
    memory_latency_min = 30;
    memory_latency_max = 30;
    for (int round = 0; round < 8; round++) begin
      memory_arready_percent = 0;
      for (int engine = 0; engine < ENGINES; engine++)
        send(engine, absent_key(0, 4));
      core_cycles(300);
      memory_arready_percent = 100;
      #(30.0 + 0.1 * below(200));
      clk_sel = !clk_sel;
      wait_ack(clk_sel);
      core_cycles(between(100, 150));
    end
    u_monitor.phase_check_on = 0;
    stop_traffic();
    drain();

    $display("core_clk_out: shortest high phase %0.3f ns, shortest low phase %0.3f ns, longest low phase %0.3f ns",
             u_monitor.shortest_high, u_monitor.shortest_low, u_monitor.longest_low);
    if (u_monitor.shortest_high < hi_period / 2.0 - 0.0015 || u_monitor.shortest_low < hi_period / 2.0 - 0.0015)
      error($sformatf("core_clk_out phase shorter than half a pll_hi period (%0.4f ns)", hi_period / 2.0));
    limit = 3.0 * LO_PERIOD + 3.0 * hi_period + 1.0;
    if (u_monitor.longest_low > limit)
      error($sformatf("core_clk_out stopped for %0.3f ns at a switch, more than %0.3f ns", u_monitor.longest_low, limit));
    check_counters();
  endtask

  // SCAN
  task automatic run_scan();
    power_on();
    for (int channel = 0; channel < 2; channel++) begin
      contexts[channel] = make_context(channel, 0, 128, 128, 0);
      commit_checked(channel, contexts[channel]);
    end
    for (int count = 0; count < 16; count++)
      send(count % ENGINES, random_key(count % 2));
    drain();

    // Shift and capture on scan_clk; the bench judges nothing while the flops hold scan data.
    // The RTL's assertions go off too, until every domain is back in reset,
    // because shifting leaves any state in the flops that a lane reads.
    $assertoff;
    checks_on = 0;
    for (int engine = 0; engine < ENGINES; engine++)
      pix_hold[engine] = 1;
    scan_mode = 1;
    scan_en = 1;
    scan_running = 1;
    repeat (40) begin
      @(negedge scan_clk);
      scan_in = 16'(below(65536));
    end
    @(negedge scan_clk);
    scan_en = 0;
    repeat (2) @(negedge scan_clk);
    scan_en = 1;
    repeat (10) begin
      @(negedge scan_clk);
      scan_in = 16'(below(65536));
    end
    @(negedge scan_clk);
    scan_en = 0;
    scan_mode = 0;

    // Back to functional use through every reset
    core_rst_n = 0;
    cfg_rst_n = 0;
    fab_rst_n = 0;
    #20;
    $asserton;
    flush_ports();
    clear_counts();
    fab_reset_seen = 0;
    model::cfg_reset_begin($realtime);
    cfg_reset_open = 1;
    checks_on = 1;
    #80;
    core_rst_n = 1;
    cfg_rst_n = 1;
    fab_rst_n = 1;
    wait_core_ready();

    // Leave scan_clk running, because with scan_mode at 0 it must reach no clock root
    u_monitor.clear_phases();
    u_monitor.phase_check_on = 1;
    check_core_period(hi_period);
    set_ready(100);
    commit_all(2);
    for (int count = 0; count < 32; count++)
      send(count % ENGINES, random_key(count % 2));
    drain();
    expect_register(STATUS, 32'h1, 32'h3, "STATUS after scan");
    u_monitor.phase_check_on = 0;
    check_counters();
  endtask

  // CUT CONTEXT REQUESTS
  bit channel_valid [CHANNELS];

  function automatic realtime cfg_period();
    return 2.0 * hi_period;
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic make_valid(int channel);
    if (!channel_valid[channel]) begin
      contexts[channel] = make_context(channel, ++generation[channel], 128, 128, contexts[channel].epoch);
      commit_checked(channel, contexts[channel]);
      channel_valid[channel] = 1;
    end
  endtask

  // An access given up after access_limit leaves the master inside it, and a cfg reset frees it.
  task automatic free_master();
    if (access_timed_out) begin
      pulse_resets(0, 1, 0, RESET_MIN);
      access_timed_out = 0;
      for (int channel = 0; channel < CHANNELS; channel++)
        channel_valid[channel] = 0;
      core_cycles(10);
    end
  endtask

  task automatic send_keys(int channel, const ref key_t keys [$]);
    foreach (keys[index])
      send(index % ENGINES, make_key(channel, keys[index].tile_x, keys[index].tile_y));
  endtask

  // A commit of channel cut clears its tiles, a cfg reset falls 0 to 40 ns after its request edge, and
  // at the release software commits channel next at once (next may be cut) or reads next's CTX_ registers.
  task automatic cut_commit_attempt(int attempt, int cut, int next, bit read_form, realtime offset);
    key_t     keys [$];
    context_t cut_context;
    context_t next_context;
    logic [31:0] data;
    bit completed;
    int other;
    make_valid(cut);
    make_valid(next);
    for (int index = 0; index < 6; index++)
      keys.push_back(random_key(next));
    send_keys(next, keys);
    drain();

    // Read-back words left from another channel
    other = (next + 1) % 6;
    if (other == cut)
      other = (other + 1) % 6;
    read_checked(12'(16 * other), data);

    cut_context = next_generation(cut);
    next_context = make_context(next, ++generation[next], 128, 128, contexts[next].epoch + 2'(attempt % 2));
    fork
      begin
        commit(cut, cut_context, completed);
        if (completed)
          contexts[cut] = cut_context;
      end
      begin
        @(commit_requested);
        #(offset);
        cfg_rst_n = 0;
        #(RESET_MIN);
        cfg_rst_n = 1;
        for (int channel = 0; channel < CHANNELS; channel++)
          channel_valid[channel] = 0;

        // The model closes the reset on this same edge
        #0.01;
        if (read_form) begin
          check_context_readback(next);
        end else begin
          commit(next, next_context, completed);
          if (!completed)
            error($sformatf("commit of channel %0d after a cfg reset gave no B response", next));
          contexts[next] = next_context;
          channel_valid[next] = 1;
        end
      end
    join
    free_master();

    // Later requests and reads see the new context
    check_context_readback(next);
    send_keys(next, keys);
    for (int engine = 0; engine < ENGINES; engine++)
      send(engine, random_key(next));
    drain();
  endtask

  // A core reset that falls "lead" ns ahead of the edge that ends cycle "cycles" after a commit's
  // request edge; a negative "lead" falls after that edge.
  task automatic core_reset_at_commit(context_t ctx, int cycles, realtime lead, const ref key_t keys [$]);
    bit completed;
    fork
      begin
        commit(6, ctx, completed);
        if (!completed)
          error("commit of channel 6 cut by a core reset gave no B response");
      end
      begin
        @(commit_requested);
        wait_until(commit_request_time + cycles * cfg_period() - lead);
        core_rst_n = 0;
        #(RESET_MIN);
        core_rst_n = 1;
      end
    join
    free_master();
    contexts[6] = ctx;
    wait_core_ready();
    check_context_readback(6);
    send_keys(6, keys);
    drain();
    core_cycles(150);
  endtask

  // A read or write whose AR, or AW and W, transfer two cfg cycles after the edge the test picks, with a
  // core reset falling "offset" ns from that transfer edge.
  task automatic core_reset_at_transfer(int kind, realtime offset);
    logic [31:0] data;
    logic [31:0] value;
    value = 32'(below(1 << 18));
    u_axil.write_order = 2;
    fork
      begin
        case (kind)
          0: begin
            u_axil.reads_held = 1;
            read_checked(12'(16 * 6 + 12), data);
            if ((data & 32'h8003_FFFF) != (frame_word(contexts[6]) & 32'h8003_FFFF))
              error($sformatf("CTX_FRAME(6) read across a core reset gives %h, expected %h", data, frame_word(contexts[6])));
          end
          1: begin
            u_axil.reads_held = 1;
            read_checked(STATUS, data);
          end
          default: begin
            u_axil.writes_held = 1;
            write_checked(NEW_FRAME, value);
          end
        endcase
      end
      begin
        realtime picked;
        int waited;
        waited = 0;
        while (u_axil.read_queue.size() == 0 && u_axil.write_queue.size() == 0 && waited < 100) begin
          @(posedge cfg_clk_out);
          waited++;
        end
        @(posedge cfg_clk_out);
        picked = $realtime;
        wait_until(picked + 0.2);
        u_axil.reads_held = 0;
        u_axil.writes_held = 0;
        wait_until(picked + 2.0 * cfg_period() + offset);
        core_rst_n = 0;
        #(RESET_MIN);
        core_rst_n = 1;
      end
    join
    u_axil.write_order = -1;
    free_master();
    wait_core_ready();
    if (kind == 2)
      expect_register(NEW_FRAME, value, 32'h0003_FFFF, "NEW_FRAME written across a core reset");
  endtask

  task automatic run_ctx_cut();
    context_t ctx;
    key_t keys [$];
    realtime ack_offsets [5];
    realtime transfer_offsets [6];
    ack_offsets = '{0.005, 0.02, 0.1, 0.9, -0.01};
    transfer_offsets = '{-0.3, -0.02, -0.005, 0.005, 0.02, 0.3};
    power_on();
    access_limit = 1500;
    memory_latency_min = 10;
    memory_latency_max = 30;
    for (int channel = 0; channel < 7; channel++) begin
      contexts[channel] = make_context(channel, 0, 128, 128, 0);
      commit_checked(channel, contexts[channel]);
      channel_valid[channel] = 1;
    end

    // cfg reset cutting a clearing commit, then a commit or CTX_ reads at once
    u_axil.write_order = 2;
    for (int attempt = 0; attempt < 24; attempt++) begin
      int cut;
      int next;
      int errors_before;
      realtime offset;
      string what;
      cut = attempt % 4;
      next = (attempt % 3 == 0) ? cut : (cut + 1 + below(5)) % 6;
      errors_before = error_count;
      offset = 40.0 * ((7 * attempt) % 24) / 23.0;
      what = (attempt % 3 == 2) ? "CTX_ reads of" : "a commit of";
      cut_commit_attempt(attempt, cut, next, attempt % 3 == 2, offset);
      $display("cut commit %0d: channel %0d cut %0.2f ns after its request, then %s channel %0d: %0d errors", attempt, cut,
               offset, what, next, error_count - errors_before);
    end
    u_axil.write_order = -1;

    // Core reset in the cfg cycles around a commit's acknowledge. The same commit is run once before
    // without a reset, and its request edge to the first edge with BVALID high gives the cycle.
    make_valid(6);
    for (int index = 0; index < ENGINES; index++)
      keys.push_back(random_key(6));
    for (int attempt = 0; attempt < 20; attempt++) begin
      bit clearing;
      int cycles;
      int measured;
      int errors_before;
      string what;
      clearing = attempt % 2;
      ctx = contexts[6];

      // The clear's walk takes longer for each tile that it invalidates, so both runs start with the same tiles
      for (int run = 0; run < 2; run++) begin
        send_keys(6, keys);
        drain();
        if (clearing) begin
          ctx.valid = 0;
          commit_checked(6, ctx);
          ctx.valid = 1;
          ctx.base = make_context(6, ++generation[6], 128, 128, ctx.epoch).base;
        end
        if (run == 0) begin
          commit_checked(6, ctx);
          contexts[6] = ctx;
          measured = int'((commit_bvalid_time - commit_request_time) / cfg_period());
          cycles = measured - 2 + (attempt / 2) % 3;
        end
      end
      errors_before = error_count;
      core_reset_at_commit(ctx, cycles, ack_offsets[(attempt / 4) % 5], keys);
      what = clearing ? "with" : "without";
      $display("core reset %0.3f ns before the end of cfg cycle %0d of a commit %s a clear (BVALID at %0d without): B after %0.1f ns, %0d errors",
               ack_offsets[(attempt / 4) % 5], cycles, what, measured, u_axil.response_time - commit_request_time,
               error_count - errors_before);
    end

    // Core reset around an AR, or AW and W, transfer
    for (int attempt = 0; attempt < 18; attempt++) begin
      int errors_before;
      string what;
      errors_before = error_count;
      core_reset_at_transfer(attempt % 3, transfer_offsets[attempt / 3]);
      what = (attempt % 3 == 0) ? "CTX_FRAME read" : (attempt % 3 == 1) ? "STATUS read" : "NEW_FRAME write";
      $display("core reset %0.3f ns from the transfer edge of a %s: %0d errors", transfer_offsets[attempt / 3], what,
               error_count - errors_before);
    end
    send_keys(6, keys);
    drain();
    check_counters();
  endtask

  // RETRIED MISSES
  int retry_tries = 0;
  int retry_hangs = 0;

  task automatic wait_fetch(logic [39:0] address, int count);
    int waited;
    waited = 0;
    while ((fetch_count.exists(address) ? fetch_count[address] : 0) < count && waited < 1000) begin
      core_cycles(1);
      waited++;
    end
    if (waited == 1000)
      error($sformatf("no AR for address %h within 1000 core cycles", address));
  endtask

  function automatic int fetches_of(logic [39:0] address);
    return fetch_count.exists(address) ? fetch_count[address] : 0;
  endfunction

  // RLAST time of the read of an ID and address that ends after "since", taken before a later read replaces it
  task automatic capture_last_beat(int id, logic [39:0] address, realtime since, output realtime at);
    int waited;
    waited = 0;
    at = -1.0;
    while (!(last_beat_time.exists({3'(id), address}) && last_beat_time[{3'(id), address}] >= since) && waited < 300) begin
      @(posedge core_clk_out);
      waited++;
    end
    if (waited < 300)
      at = last_beat_time[{3'(id), address}];
  endtask

  // Both engines' answers must come; ports left stopped are reported and freed by a core reset.
  task automatic wait_pair(int first, int second, string what, output bit answered);
    int waited;
    waited = 0;
    answered = 1;
    retry_tries++;
    while ((outstanding(first) > 0 || outstanding(second) > 0) && waited < 1000) begin
      @(posedge core_clk_out);
      waited++;
    end
    if (outstanding(first) > 0 || outstanding(second) > 0) begin
      retry_hangs++;
      answered = 0;
      error($sformatf("%s: engines %0d and %0d still wait for %0d and %0d answers after %0d core cycles",
                      what, first, second, outstanding(first), outstanding(second), waited));
      memory_hold.delete();
      pulse_resets(1, 0, 0, 100.0);
      wait_core_ready();
    end
  endtask

  function automatic string kinds_text(int kinds);
    string text;
    text = "";
    for (int kind = 0; kind <= int'(ANSWER_FILL_ERROR); kind++)
      if (kinds[kind])
        text = {text, (text == "") ? "" : " or ", port_check::kind_text(answer_kind_t'(kind))};
    return text;
  endfunction

  // The answer must be the tile under the channel's newest context.
  function automatic void expect_present_tile(int engine, int answers_before, int channel, string what);
    if (answered_count[engine] != answers_before + 1)
      return;
    if (answered_kinds[engine] != (1 << int'(ANSWER_DATA)) || answered_newest[engine] != model::history[channel].size() - 1)
      error($sformatf("%s: engine %0d answered with %s of context version %0d, expected the tile of version %0d",
                      what, engine, kinds_text(answered_kinds[engine]), answered_newest[engine],
                      model::history[channel].size() - 1));
  endfunction

  // Engine first's fill of a tile is held, then given in four consecutive beats, the last with SLVERR.
  // Engine second asks for the tile in the delay-th core cycle after the first beat.
  task automatic failed_fill_round(int delay, ref real earliest, ref real latest);
    int first;
    int second;
    int first_answers;
    int second_answers;
    int waited;
    key_t key;
    logic [39:0] address;
    realtime released;
    realtime last_beat;
    bit answered;
    first = below(ENGINES);
    second = (first + between(1, ENGINES - 1)) % ENGINES;
    key = absent_key(0, 4);
    address = key_address(key);
    memory_hold[address] = 1;
    memory_error_beat_once[address] = 3;
    send(first, key);
    wait_fetch(address, 1);
    core_cycles(between(4, 12));
    #(0.1 * below(9));
    released = $realtime;
    memory_hold.delete(address);
    first_answers = answered_count[first];
    second_answers = answered_count[second];
    fork
      capture_last_beat(first, address, released, last_beat);
      begin
        waited = 0;
        while (!(first_beat_time.exists({3'(first), address}) && first_beat_time[{3'(first), address}] >= released) &&
               waited < 100) begin
          @(posedge core_clk_out);
          waited++;
        end
        repeat (delay - 3)
          @(posedge core_clk_out);
        #0.2;
        send(second, key);
      end
    join
    wait_pair(first, second, "failed fill", answered);
    if (verbose)
      $display("%0.3f ns: failed fill of %s for engine %0d, released at %0.3f, last beat at %0.3f, engine %0d accepted at %0.3f",
               $realtime, key_text(key), first, released, last_beat, second, last_accepted[second]);
    if (last_beat >= 0 && last_accepted[second] - last_beat < earliest)
      earliest = last_accepted[second] - last_beat;
    if (last_beat >= 0 && last_accepted[second] - last_beat > latest)
      latest = last_accepted[second] - last_beat;

    if (!answered)
      return;
    if (answered_count[first] == first_answers + 1 && answered_kinds[first] != (1 << int'(ANSWER_FILL_ERROR)))
      error($sformatf("engine %0d waited for the failed fill of %s and was answered with %s, expected a zero tile",
                      first, key_text(key), kinds_text(answered_kinds[first])));
    if (answered_count[second] == second_answers + 1 && answered_kinds[second] == (1 << int'(ANSWER_DATA)) &&
        fetches_of(address) < 2)
      error($sformatf("engine %0d was answered with %s after its failed fill without a second fill", second, key_text(key)));
  endtask

  // Engine first's fill of a tile is held across commits that bring the epoch back, or valid 0 then 1, or
  // a cfg reset and a commit. Engine second then asks for the tile, and the beats come.
  task automatic stale_fill_round(int variant, bit failing, bit moved);
    int first;
    int second;
    int first_answers;
    int second_answers;
    int present_fetches;
    key_t key;
    logic [39:0] address;
    context_t next;
    context_t back;
    bit answered;
    first = below(ENGINES);
    second = (first + between(1, ENGINES - 1)) % ENGINES;
    key = absent_key(4, 1);
    address = key_address(key);
    memory_hold[address] = 1;
    if (failing)
      memory_error_beat_once[address] = below(4);
    first_answers = answered_count[first];
    send(first, key);
    wait_fetch(address, fetches_of(address) + 1);

    back = contexts[4];
    if (moved)
      back.base = make_context(4, ++generation[4], 128, 128, back.epoch).base;
    next = contexts[4];
    case (variant)
      0: begin
        next.epoch = next.epoch + 1;
        if (moved)
          next.base = make_context(4, ++generation[4], 128, 128, next.epoch).base;
        commit_checked(4, next);
      end
      1: begin
        next.valid = 0;
        commit_checked(4, next);
      end
      default: begin
        pulse_resets(0, 1, 0, RESET_MIN);
        for (int channel = 0; channel < CHANNELS; channel++)
          channel_valid[channel] = 0;
        core_cycles(4);
      end
    endcase
    commit_checked(4, back);
    contexts[4] = back;
    channel_valid[4] = 1;

    present_fetches = fetches_of(key_address(key));
    second_answers = answered_count[second];
    send(second, key);
    core_cycles(between(10, 40));
    memory_hold.delete(address);
    wait_pair(first, second, "stale fill", answered);
    if (!answered)
      return;
    expect_present_tile(first, first_answers, 4, "stale fill");
    expect_present_tile(second, second_answers, 4, "stale fill");
    if (fetches_of(key_address(key)) <= present_fetches)
      error($sformatf("%s was not fetched again after its stale fill", key_text(key)));
  endtask

  // One epoch change of channel 5 while engine first's fill is held. Engine second's request is accepted
  // accept_cycles core cycles after the commit's request edge, and the fill's last beat comes about
  // beat_cycles core cycles after that edge.
  task automatic epoch_change_pair(int accept_cycles, int beat_cycles, ref int edge_misses,
                                   ref real accept_low, ref real accept_high, ref real beat_low, ref real beat_high);
    int first;
    int second;
    key_t key;
    logic [39:0] address;
    context_t next;
    realtime request;
    realtime last_beat;
    real measured;
    bit answered;
    first = below(ENGINES);
    second = (first + between(1, ENGINES - 1)) % ENGINES;
    key = absent_key(5, 1);
    address = key_address(key);
    memory_hold[address] = 1;
    if (chance(50))
      memory_error_beat_once[address] = below(4);
    send(first, key);
    wait_fetch(address, fetches_of(address) + 1);

    next = contexts[5];
    next.epoch = next.epoch + 1;
    if (chance(50))
      next.base = make_context(5, ++generation[5], 128, 128, next.epoch).base;
    hold_commit_write = 1;
    fork
      commit_checked(5, next);
      begin
        realtime picked;
        int waited;
        waited = 0;
        while (!(u_axil.writes_held && u_axil.write_queue.size() > 0) && waited < 2000) begin
          @(posedge core_clk_out);
          waited++;
        end
        @(posedge cfg_clk_out);
        picked = $realtime + 2.0 * cfg_period();
        request = picked + 2.0 * cfg_period();
        fork
          begin
            wait_until(picked + 0.2);
            u_axil.writes_held = 0;
          end
          begin
            wait_until(request + beat_cycles * hi_period - 4.5);
            memory_hold.delete(address);
            capture_last_beat(first, address, $realtime, last_beat);
          end
          begin
            wait_until(request + (accept_cycles - 2) * hi_period + 0.2);
            send(second, key);
          end
        join
      end
    join
    hold_commit_write = 0;
    contexts[5] = next;
    wait_pair(first, second, $sformatf("stale fill, request %0d and last beat about %0d core cycles after the commit",
                                       accept_cycles, beat_cycles), answered);

    if (commit_request_time < request - 0.01 || commit_request_time > request + 0.01)
      edge_misses++;
    measured = (last_accepted[second] - commit_request_time) / hi_period;
    if (measured < accept_low)
      accept_low = measured;
    if (measured > accept_high)
      accept_high = measured;
    if (last_beat >= 0) begin
      measured = (last_beat - commit_request_time) / hi_period;
      if (measured < beat_low)
        beat_low = measured;
      if (measured > beat_high)
        beat_high = measured;
    end
  endtask

  task automatic run_fill_retry();
    real earliest;
    real latest;
    real accept_low;
    real accept_high;
    real beat_low;
    real beat_high;
    int edge_misses;
    power_on();
    access_limit = 1500;
    memory_latency_min = 6;
    memory_latency_max = 6;
    memory_interleave = 0;
    for (int channel = 0; channel < 6; channel++) begin
      contexts[channel] = make_context(channel, 0, 128, 128, 0);
      commit_checked(channel, contexts[channel]);
      channel_valid[channel] = 1;
    end

    // Failed fill, second request 5 to 11 core cycles after the first beat
    earliest = 1.0e9;
    latest = -1.0e9;
    for (int round = 0; round < 21; round++)
      failed_fill_round(5 + round % 7, earliest, latest);
    $display("failed fill: second requests accepted %0.2f to %0.2f ns after the last beat", earliest, latest);

    // Stale fill whose epoch and valid bit come back
    for (int round = 0; round < 12; round++)
      stale_fill_round(round % 3, (round / 3) % 2, round >= 6);

    // One epoch change, request 3 to 6 and last beat 0 to 24 core cycles after the commit's request edge
    make_valid(5);
    u_axil.write_order = 2;
    edge_misses = 0;
    accept_low = 1.0e9;
    accept_high = -1.0e9;
    beat_low = 1.0e9;
    beat_high = -1.0e9;
    for (int pair = 0; pair < 52; pair++)
      epoch_change_pair(3 + pair % 4, 2 * (pair / 4), edge_misses, accept_low, accept_high, beat_low, beat_high);
    u_axil.write_order = -1;
    $display("epoch change: requests %0.1f to %0.1f and last beats %0.1f to %0.1f core cycles after the request edge, %0d edges off",
             accept_low, accept_high, beat_low, beat_high, edge_misses);
    if (edge_misses > 0)
      error($sformatf("%0d commits did not reach the slave at the planned edge", edge_misses));

    $display("fill_retry: %0d of %0d rounds left ports stopped", retry_hangs, retry_tries);
    drain();
    check_counters();
  endtask

  // RUN SELECTION
  task automatic finish_run(string test);
    $display("test %s: %0d errors, %0d answers checked, %0.1f ns", test, error_count, answers_checked, $realtime);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  string test = "workload";

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("print_errors=%d", error_print_limit));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    bench_state = mix64(64'(seed));
    model::memory_seed = mix64(64'(seed) ^ 64'hA5A5_5A5A_0F0F_F0F0);
    $display("test %s, seed %0d, pll_hi period %0.4f ns", test, seed, hi_period);
    case (test)
      "workload":      run_workload();
      "latency":       run_latency();
      "misses":        run_misses();
      "epoch":         run_epoch();
      "malformed":     run_malformed();
      "backpressure":  run_backpressure();
      "resets_alone":  run_resets_alone();
      "resets_min":    run_resets_min();
      "clock_switch":  run_clock_switch();
      "scan":          run_scan();
      "ctx_cut":       run_ctx_cut();
      "fill_retry":    run_fill_retry();
      default:         error($sformatf("unknown test %s", test));
    endcase
    finish_run(test);
  end

  // Watchdog of simulated time
  initial begin
    int limit_us;
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    limit_us = (name == "ctx_cut" || name == "fill_retry") ? 150 : 400;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    error($sformatf("watchdog: test %s did not end within %0d us", test, limit_us));
    finish_run(test);
  end

endmodule
