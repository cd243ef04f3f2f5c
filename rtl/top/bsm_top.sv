// Background store manager: shared directory, banks and crossbar, and eight lanes.
module bsm_top (
  // CLOCKS AND RESETS
  input  logic         pll_hi_clk,
  input  logic         pll_lo_clk,
  input  logic         fab_clk,
  input  logic         scan_clk,
  input  logic         clk_sel,
  output logic         clk_sel_ack,
  output logic         core_clk_out,
  output logic         cfg_clk_out,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         fab_rst_n,

  // TEST
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // SEARCH PORT 0
  input  logic         srch0_req_valid,
  output logic         srch0_req_ready,
  input  logic [5:0]   srch0_req_channel,
  input  logic [6:0]   srch0_req_tile_x,
  input  logic [6:0]   srch0_req_tile_y,
  output logic         srch0_pix_valid,
  input  logic         srch0_pix_ready,
  output logic [127:0] srch0_pix_data,
  output logic         srch0_pix_last,
  // SEARCH PORT 1
  input  logic         srch1_req_valid,
  output logic         srch1_req_ready,
  input  logic [5:0]   srch1_req_channel,
  input  logic [6:0]   srch1_req_tile_x,
  input  logic [6:0]   srch1_req_tile_y,
  output logic         srch1_pix_valid,
  input  logic         srch1_pix_ready,
  output logic [127:0] srch1_pix_data,
  output logic         srch1_pix_last,
  // SEARCH PORT 2
  input  logic         srch2_req_valid,
  output logic         srch2_req_ready,
  input  logic [5:0]   srch2_req_channel,
  input  logic [6:0]   srch2_req_tile_x,
  input  logic [6:0]   srch2_req_tile_y,
  output logic         srch2_pix_valid,
  input  logic         srch2_pix_ready,
  output logic [127:0] srch2_pix_data,
  output logic         srch2_pix_last,
  // SEARCH PORT 3
  input  logic         srch3_req_valid,
  output logic         srch3_req_ready,
  input  logic [5:0]   srch3_req_channel,
  input  logic [6:0]   srch3_req_tile_x,
  input  logic [6:0]   srch3_req_tile_y,
  output logic         srch3_pix_valid,
  input  logic         srch3_pix_ready,
  output logic [127:0] srch3_pix_data,
  output logic         srch3_pix_last,
  // SEARCH PORT 4
  input  logic         srch4_req_valid,
  output logic         srch4_req_ready,
  input  logic [5:0]   srch4_req_channel,
  input  logic [6:0]   srch4_req_tile_x,
  input  logic [6:0]   srch4_req_tile_y,
  output logic         srch4_pix_valid,
  input  logic         srch4_pix_ready,
  output logic [127:0] srch4_pix_data,
  output logic         srch4_pix_last,
  // SEARCH PORT 5
  input  logic         srch5_req_valid,
  output logic         srch5_req_ready,
  input  logic [5:0]   srch5_req_channel,
  input  logic [6:0]   srch5_req_tile_x,
  input  logic [6:0]   srch5_req_tile_y,
  output logic         srch5_pix_valid,
  input  logic         srch5_pix_ready,
  output logic [127:0] srch5_pix_data,
  output logic         srch5_pix_last,
  // SEARCH PORT 6
  input  logic         srch6_req_valid,
  output logic         srch6_req_ready,
  input  logic [5:0]   srch6_req_channel,
  input  logic [6:0]   srch6_req_tile_x,
  input  logic [6:0]   srch6_req_tile_y,
  output logic         srch6_pix_valid,
  input  logic         srch6_pix_ready,
  output logic [127:0] srch6_pix_data,
  output logic         srch6_pix_last,
  // SEARCH PORT 7
  input  logic         srch7_req_valid,
  output logic         srch7_req_ready,
  input  logic [5:0]   srch7_req_channel,
  input  logic [6:0]   srch7_req_tile_x,
  input  logic [6:0]   srch7_req_tile_y,
  output logic         srch7_pix_valid,
  input  logic         srch7_pix_ready,
  output logic [127:0] srch7_pix_data,
  output logic         srch7_pix_last,

  // AXI4 READ MASTER
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [2:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [2:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // AXI4-LITE SLAVE
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  // CLOCKS AND RESETS
  logic              core_clk;
  logic              cfg_clk;
  logic              fab_root_clk;
  logic              core_rst_async_n;
  logic              core_rst_sync_n;
  logic              cfg_rst_async_n;
  logic              cfg_rst_sync_n;
  logic              fab_rst_async_n;
  logic              fab_rst_sync_n;

  // CONTEXT HANDSHAKE
  logic              ctx_req;
  logic              ctx_req_write;
  logic [5:0]        ctx_req_channel;
  logic [63:0]       ctx_req_word0;
  logic [63:0]       ctx_req_word1;
  logic              ctx_req_clear;
  logic              ctx_ack;
  logic [63:0]       ctx_rd_word0;
  logic [63:0]       ctx_rd_word1;
  logic [63:0]       ctx_valid;
  logic              core_ready;
  logic [31:0]       cnt_zero_tiles;
  logic [31:0]       cnt_fill_errors;
  logic [31:0]       cnt_malformed;
  logic [31:0]       cnt_hits;
  logic [31:0]       cnt_misses;

  // FILL PATH
  logic              ar_valid;
  logic              ar_ready;
  logic [2:0]        ar_id;
  logic [39:0]       ar_addr;
  logic              r_valid;
  logic              r_ready;
  logic [2:0]        r_id;
  logic [1:0]        r_beat;
  logic [255:0]      r_data;
  logic              r_last;
  logic              r_error;
  logic              fill_restart;

  // REQUEST QUEUES
  logic [7:0]        queue_ready;
  logic [7:0]        pop;
  logic [7:0]        head_valid;
  logic [7:0][5:0]   head_channel;
  logic [7:0][6:0]   head_tile_x;
  logic [7:0][6:0]   head_tile_y;
  logic [7:0][6:0]   head_set;

  // TAG AND CONTEXT PORTS
  logic              tag_port_free;
  logic              context_port_free;
  logic              lookup_read;
  logic [6:0]        lookup_set;
  logic [5:0]        lookup_channel;
  logic [63:0]       tag_rdata;
  logic              forward_valid;
  logic [6:0]        forward_set;
  logic [63:0]       forward_word;
  logic [63:0]       context_rdata;
  logic              clear_start;
  logic [5:0]        clear_channel;
  logic              clear_done;
  logic              builder_read;
  logic [6:0]        builder_address;
  logic              builder_grant;

  // MISS TABLE
  logic [7:0]        entry_valid;
  logic [7:0]        entry_joinable;
  logic [7:0]        entry_done;
  logic [7:0]        entry_failed;
  logic [7:0][5:0]   entry_channel;
  logic [7:0][6:0]   entry_tile_x;
  logic [7:0][6:0]   entry_tile_y;
  logic [7:0][6:0]   entry_set;
  logic [7:0][1:0]   entry_way;
  logic [7:0][14:0]  entry_tag;
  logic [7:0][1:0]   entry_epoch;
  logic [7:0]        entry_stale;
  logic [7:0]        entry_held;
  logic              release_valid;
  logic [6:0]        release_set;
  logic              alloc_valid;
  logic [2:0]        alloc_entry;
  logic [5:0]        alloc_channel;
  logic [6:0]        alloc_tile_x;
  logic [6:0]        alloc_tile_y;
  logic [1:0]        alloc_way;
  logic [1:0]        alloc_epoch;
  logic [7:0]        alloc_pending;
  logic [7:0]        validate_pending;
  logic [7:0]        alloc_issue;
  logic [7:0]        validate_issue;
  logic [7:0]        validate_written;
  logic [7:0]        validate_dropped;

  // GRANT
  logic              push_valid;
  logic [2:0]        push_lane;
  logic              push_zero;
  logic [6:0]        push_set;
  logic [1:0]        push_way;
  logic [7:0]        credit_available;
  logic [7:0]        lane_active;
  logic [6:0]        query_set;
  logic [3:0]        pinned_ways;
  logic              read_done_valid;
  logic [6:0]        read_done_set;

  // STATUS EVENTS
  logic              count_hit;
  logic              count_zero_tile;
  logic              count_fill_error;
  logic              count_miss;

  // BANKS AND CROSSBAR
  logic [7:0]        bank_read_valid;
  logic [7:0][7:0]   bank_read_address;
  logic [7:0][2:0]   bank_read_lane;
  logic [7:0]        bank_read_last;
  logic [7:0]        bank_read_now;
  logic [7:0]        bank_write_valid;
  logic [7:0]        bank_write_address;
  logic [255:0]      bank_write_data;
  logic              bank_write_any;
  logic [6:0]        bank_write_set;
  logic [1:0]        bank_write_way;
  logic [7:0]        bus_valid;
  logic [7:0][2:0]   bus_lane;
  logic [7:0]        bus_last;
  logic [7:0][127:0] bus_data;
  logic [7:0]        zero_command;

  // LANES
  logic [7:0]        lane_clk;
  logic [7:0]        xbar_valid;
  logic [7:0][127:0] xbar_data;
  logic [7:0]        xbar_last;
  logic [7:0]        xbar_zero;
  logic [7:0]        lane_credit;
  logic [7:0]        lane_pix_valid;
  logic [7:0]        lane_idle;
  logic [7:0]        lane_error;

  // CLOCKING
  bsm_clocking u_clocking (
    .pll_hi_clk       (pll_hi_clk),
    .pll_lo_clk       (pll_lo_clk),
    .fab_clk_in       (fab_clk),
    .scan_clk         (scan_clk),
    .clk_sel          (clk_sel),
    .scan_mode        (scan_mode),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .fab_rst_n        (fab_rst_n),
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .fab_clk          (fab_root_clk),
    .clk_sel_ack      (clk_sel_ack),
    .core_rst_async_n (core_rst_async_n),
    .core_rst_sync_n  (core_rst_sync_n),
    .cfg_rst_async_n  (cfg_rst_async_n),
    .cfg_rst_sync_n   (cfg_rst_sync_n),
    .fab_rst_async_n  (fab_rst_async_n),
    .fab_rst_sync_n   (fab_rst_sync_n)
  );

  assign core_clk_out = core_clk;
  assign cfg_clk_out  = cfg_clk;

  // CONFIGURATION
  bsm_cfg u_cfg (
    .cfg_clk         (cfg_clk),
    .cfg_rst_sync_n  (cfg_rst_sync_n),
    .cfg_rst_async_n (cfg_rst_async_n),
    .core_rst_n      (core_rst_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .clk_sel_ack     (clk_sel_ack),
    .ctx_req         (ctx_req),
    .ctx_req_write   (ctx_req_write),
    .ctx_req_channel (ctx_req_channel),
    .ctx_req_word0   (ctx_req_word0),
    .ctx_req_word1   (ctx_req_word1),
    .ctx_req_clear   (ctx_req_clear),
    .ctx_valid       (ctx_valid),
    .ctx_ack         (ctx_ack),
    .ctx_rd_word0    (ctx_rd_word0),
    .ctx_rd_word1    (ctx_rd_word1),
    .core_ready      (core_ready),
    .cnt_zero_tiles  (cnt_zero_tiles),
    .cnt_fill_errors (cnt_fill_errors),
    .cnt_malformed   (cnt_malformed),
    .cnt_hits        (cnt_hits),
    .cnt_misses      (cnt_misses)
  );

  // FILL PATH
  bsm_fill u_fill (
    .core_clk         (core_clk),
    .fab_clk          (fab_root_clk),
    .core_rst_async_n (core_rst_async_n),
    .core_rst_sync_n  (core_rst_sync_n),
    .fab_rst_sync_n   (fab_rst_sync_n),
    .fab_rst_async_n  (fab_rst_async_n),
    .scan_en          (scan_en),
    .ar_valid         (ar_valid),
    .ar_ready         (ar_ready),
    .ar_id            (ar_id),
    .ar_addr          (ar_addr),
    .r_valid          (r_valid),
    .r_ready          (r_ready),
    .r_id             (r_id),
    .r_beat           (r_beat),
    .r_data           (r_data),
    .r_last           (r_last),
    .r_error          (r_error),
    .fill_restart     (fill_restart),
    .fill_ready       (),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arid       (m_axi_arid),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast)
  );

  // REQUEST QUEUES
  bsm_request_queue u_queue0 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .accept_enable (core_ready),
    .req_valid     (srch0_req_valid),
    .req_channel   (srch0_req_channel),
    .req_tile_x    (srch0_req_tile_x),
    .req_tile_y    (srch0_req_tile_y),
    .req_ready     (queue_ready[0]),
    .pop           (pop[0]),
    .head_valid    (head_valid[0]),
    .head_channel  (head_channel[0]),
    .head_tile_x   (head_tile_x[0]),
    .head_tile_y   (head_tile_y[0]),
    .head_set      (head_set[0])
  );

  bsm_request_queue u_queue1 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .accept_enable (core_ready),
    .req_valid     (srch1_req_valid),
    .req_channel   (srch1_req_channel),
    .req_tile_x    (srch1_req_tile_x),
    .req_tile_y    (srch1_req_tile_y),
    .req_ready     (queue_ready[1]),
    .pop           (pop[1]),
    .head_valid    (head_valid[1]),
    .head_channel  (head_channel[1]),
    .head_tile_x   (head_tile_x[1]),
    .head_tile_y   (head_tile_y[1]),
    .head_set      (head_set[1])
  );

  bsm_request_queue u_queue2 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .accept_enable (core_ready),
    .req_valid     (srch2_req_valid),
    .req_channel   (srch2_req_channel),
    .req_tile_x    (srch2_req_tile_x),
    .req_tile_y    (srch2_req_tile_y),
    .req_ready     (queue_ready[2]),
    .pop           (pop[2]),
    .head_valid    (head_valid[2]),
    .head_channel  (head_channel[2]),
    .head_tile_x   (head_tile_x[2]),
    .head_tile_y   (head_tile_y[2]),
    .head_set      (head_set[2])
  );

  bsm_request_queue u_queue3 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .accept_enable (core_ready),
    .req_valid     (srch3_req_valid),
    .req_channel   (srch3_req_channel),
    .req_tile_x    (srch3_req_tile_x),
    .req_tile_y    (srch3_req_tile_y),
    .req_ready     (queue_ready[3]),
    .pop           (pop[3]),
    .head_valid    (head_valid[3]),
    .head_channel  (head_channel[3]),
    .head_tile_x   (head_tile_x[3]),
    .head_tile_y   (head_tile_y[3]),
    .head_set      (head_set[3])
  );

  bsm_request_queue u_queue4 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .accept_enable (core_ready),
    .req_valid     (srch4_req_valid),
    .req_channel   (srch4_req_channel),
    .req_tile_x    (srch4_req_tile_x),
    .req_tile_y    (srch4_req_tile_y),
    .req_ready     (queue_ready[4]),
    .pop           (pop[4]),
    .head_valid    (head_valid[4]),
    .head_channel  (head_channel[4]),
    .head_tile_x   (head_tile_x[4]),
    .head_tile_y   (head_tile_y[4]),
    .head_set      (head_set[4])
  );

  bsm_request_queue u_queue5 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .accept_enable (core_ready),
    .req_valid     (srch5_req_valid),
    .req_channel   (srch5_req_channel),
    .req_tile_x    (srch5_req_tile_x),
    .req_tile_y    (srch5_req_tile_y),
    .req_ready     (queue_ready[5]),
    .pop           (pop[5]),
    .head_valid    (head_valid[5]),
    .head_channel  (head_channel[5]),
    .head_tile_x   (head_tile_x[5]),
    .head_tile_y   (head_tile_y[5]),
    .head_set      (head_set[5])
  );

  bsm_request_queue u_queue6 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .accept_enable (core_ready),
    .req_valid     (srch6_req_valid),
    .req_channel   (srch6_req_channel),
    .req_tile_x    (srch6_req_tile_x),
    .req_tile_y    (srch6_req_tile_y),
    .req_ready     (queue_ready[6]),
    .pop           (pop[6]),
    .head_valid    (head_valid[6]),
    .head_channel  (head_channel[6]),
    .head_tile_x   (head_tile_x[6]),
    .head_tile_y   (head_tile_y[6]),
    .head_set      (head_set[6])
  );

  bsm_request_queue u_queue7 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .accept_enable (core_ready),
    .req_valid     (srch7_req_valid),
    .req_channel   (srch7_req_channel),
    .req_tile_x    (srch7_req_tile_x),
    .req_tile_y    (srch7_req_tile_y),
    .req_ready     (queue_ready[7]),
    .pop           (pop[7]),
    .head_valid    (head_valid[7]),
    .head_channel  (head_channel[7]),
    .head_tile_x   (head_tile_x[7]),
    .head_tile_y   (head_tile_y[7]),
    .head_set      (head_set[7])
  );


  // LOOKUP PIPELINE
  bsm_tag_pipeline u_tag_pipeline (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .head_valid        (head_valid),
    .head_channel      (head_channel),
    .head_tile_x       (head_tile_x),
    .head_tile_y       (head_tile_y),
    .head_set          (head_set),
    .pop               (pop),
    .tag_port_free     (tag_port_free),
    .context_port_free (context_port_free),
    .lookup_read       (lookup_read),
    .lookup_set        (lookup_set),
    .lookup_channel    (lookup_channel),
    .tag_rdata         (tag_rdata),
    .forward_valid     (forward_valid),
    .forward_set       (forward_set),
    .forward_word      (forward_word),
    .context_rdata     (context_rdata),
    .ctx_valid         (ctx_valid),
    .entry_valid       (entry_valid),
    .entry_joinable    (entry_joinable),
    .entry_done        (entry_done),
    .entry_failed      (entry_failed),
    .entry_channel     (entry_channel),
    .entry_tile_x      (entry_tile_x),
    .entry_tile_y      (entry_tile_y),
    .entry_set         (entry_set),
    .entry_way         (entry_way),
    .entry_epoch       (entry_epoch),
    .release_valid     (release_valid),
    .release_set       (release_set),
    .entry_held        (entry_held),
    .alloc_valid       (alloc_valid),
    .alloc_entry       (alloc_entry),
    .alloc_channel     (alloc_channel),
    .alloc_tile_x      (alloc_tile_x),
    .alloc_tile_y      (alloc_tile_y),
    .alloc_way         (alloc_way),
    .alloc_epoch       (alloc_epoch),
    .push_valid        (push_valid),
    .push_lane         (push_lane),
    .push_zero         (push_zero),
    .push_set          (push_set),
    .push_way          (push_way),
    .credit_available  (credit_available),
    .query_set         (query_set),
    .pinned_ways       (pinned_ways),
    .read_done_valid   (read_done_valid),
    .read_done_set     (read_done_set),
    .count_hit         (count_hit),
    .count_zero_tile   (count_zero_tile),
    .count_fill_error  (count_fill_error),
    .count_miss        (count_miss)
  );

  // TAG DIRECTORY
  bsm_tag_writer u_tag_writer (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .core_ready       (core_ready),
    .port_free        (tag_port_free),
    .lookup_read      (lookup_read),
    .lookup_set       (lookup_set),
    .tag_rdata        (tag_rdata),
    .forward_valid    (forward_valid),
    .forward_set      (forward_set),
    .forward_word     (forward_word),
    .alloc_pending    (alloc_pending),
    .validate_pending (validate_pending),
    .entry_set        (entry_set),
    .entry_way        (entry_way),
    .entry_tag        (entry_tag),
    .entry_stale      (entry_stale),
    .alloc_issue      (alloc_issue),
    .validate_issue   (validate_issue),
    .validate_written (validate_written),
    .validate_dropped (validate_dropped),
    .clear_start      (clear_start),
    .clear_channel    (clear_channel),
    .clear_done       (clear_done)
  );

  // CONTEXT STORE
  bsm_context_port u_context_port (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_enable     (scan_en),
    .core_ready      (core_ready),
    .ctx_req         (ctx_req),
    .ctx_req_write   (ctx_req_write),
    .ctx_req_channel (ctx_req_channel),
    .ctx_req_word0   (ctx_req_word0),
    .ctx_req_word1   (ctx_req_word1),
    .ctx_req_clear   (ctx_req_clear),
    .ctx_ack         (ctx_ack),
    .ctx_rd_word0    (ctx_rd_word0),
    .ctx_rd_word1    (ctx_rd_word1),
    .clear_start     (clear_start),
    .clear_channel   (clear_channel),
    .clear_done      (clear_done),
    .builder_read    (builder_read),
    .builder_address (builder_address),
    .builder_grant   (builder_grant),
    .port_free       (context_port_free),
    .lookup_read     (lookup_read),
    .lookup_channel  (lookup_channel),
    .context_rdata   (context_rdata)
  );

  // MISS TABLE
  bsm_miss_table u_miss_table (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_enable      (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .alloc_channel    (alloc_channel),
    .alloc_tile_x     (alloc_tile_x),
    .alloc_tile_y     (alloc_tile_y),
    .alloc_way        (alloc_way),
    .alloc_epoch      (alloc_epoch),
    .entry_held       (entry_held),
    .entry_valid      (entry_valid),
    .entry_joinable   (entry_joinable),
    .entry_done       (entry_done),
    .entry_failed     (entry_failed),
    .entry_channel    (entry_channel),
    .entry_tile_x     (entry_tile_x),
    .entry_tile_y     (entry_tile_y),
    .entry_set        (entry_set),
    .entry_way        (entry_way),
    .entry_tag        (entry_tag),
    .entry_epoch      (entry_epoch),
    .entry_stale      (entry_stale),
    .release_valid    (release_valid),
    .release_set      (release_set),
    .alloc_pending    (alloc_pending),
    .validate_pending (validate_pending),
    .alloc_issue      (alloc_issue),
    .validate_issue   (validate_issue),
    .validate_written (validate_written),
    .validate_dropped (validate_dropped),
    .clear_start      (clear_start),
    .clear_channel    (clear_channel),
    .builder_read     (builder_read),
    .builder_address  (builder_address),
    .builder_grant    (builder_grant),
    .context_rdata    (context_rdata),
    .ar_valid         (ar_valid),
    .ar_ready         (ar_ready),
    .ar_id            (ar_id),
    .ar_addr          (ar_addr),
    .r_valid          (r_valid),
    .r_ready          (r_ready),
    .r_id             (r_id),
    .r_beat           (r_beat),
    .r_data           (r_data),
    .r_last           (r_last),
    .r_error          (r_error),
    .fill_restart     (fill_restart),
    .bank_read_now   (bank_read_now),
    .write_valid      (bank_write_valid),
    .write_address    (bank_write_address),
    .write_data       (bank_write_data),
    .write_any        (bank_write_any),
    .write_set        (bank_write_set),
    .write_way        (bank_write_way)
  );

  // GRANT
  bsm_grant u_grant (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .push_valid        (push_valid),
    .push_lane         (push_lane),
    .push_zero         (push_zero),
    .push_set          (push_set),
    .push_way          (push_way),
    .lane_credit       (lane_credit),
    .lane_idle         (lane_idle),
    .credit_available  (credit_available),
    .lane_active       (lane_active),
    .query_set         (query_set),
    .pinned_ways       (pinned_ways),
    .read_done_valid   (read_done_valid),
    .read_done_set     (read_done_set),
    .fill_write_valid  (bank_write_any),
    .fill_write_set    (bank_write_set),
    .fill_write_way    (bank_write_way),
    .bank_read_valid   (bank_read_valid),
    .bank_read_address (bank_read_address),
    .bank_read_lane    (bank_read_lane),
    .bank_read_last    (bank_read_last),
    .bank_read_now    (bank_read_now),
    .zero_command      (zero_command)
  );

  // STATUS
  bsm_counters u_counters (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .count_hit        (count_hit),
    .count_zero_tile  (count_zero_tile),
    .count_fill_error (count_fill_error),
    .count_miss       (count_miss),
    .lane_error       (lane_error),
    .cnt_zero_tiles   (cnt_zero_tiles),
    .cnt_fill_errors  (cnt_fill_errors),
    .cnt_malformed    (cnt_malformed),
    .cnt_hits         (cnt_hits),
    .cnt_misses       (cnt_misses)
  );

  // BANKS

  bsm_bank u_bank0 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .read_valid    (bank_read_valid[0]),
    .read_address  (bank_read_address[0]),
    .read_lane     (bank_read_lane[0]),
    .read_last     (bank_read_last[0]),
    .write_valid   (bank_write_valid[0]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .bus_valid     (bus_valid[0]),
    .bus_lane      (bus_lane[0]),
    .bus_last      (bus_last[0]),
    .bus_data      (bus_data[0])
  );

  bsm_bank u_bank1 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .read_valid    (bank_read_valid[1]),
    .read_address  (bank_read_address[1]),
    .read_lane     (bank_read_lane[1]),
    .read_last     (bank_read_last[1]),
    .write_valid   (bank_write_valid[1]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .bus_valid     (bus_valid[1]),
    .bus_lane      (bus_lane[1]),
    .bus_last      (bus_last[1]),
    .bus_data      (bus_data[1])
  );

  bsm_bank u_bank2 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .read_valid    (bank_read_valid[2]),
    .read_address  (bank_read_address[2]),
    .read_lane     (bank_read_lane[2]),
    .read_last     (bank_read_last[2]),
    .write_valid   (bank_write_valid[2]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .bus_valid     (bus_valid[2]),
    .bus_lane      (bus_lane[2]),
    .bus_last      (bus_last[2]),
    .bus_data      (bus_data[2])
  );

  bsm_bank u_bank3 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .read_valid    (bank_read_valid[3]),
    .read_address  (bank_read_address[3]),
    .read_lane     (bank_read_lane[3]),
    .read_last     (bank_read_last[3]),
    .write_valid   (bank_write_valid[3]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .bus_valid     (bus_valid[3]),
    .bus_lane      (bus_lane[3]),
    .bus_last      (bus_last[3]),
    .bus_data      (bus_data[3])
  );

  bsm_bank u_bank4 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .read_valid    (bank_read_valid[4]),
    .read_address  (bank_read_address[4]),
    .read_lane     (bank_read_lane[4]),
    .read_last     (bank_read_last[4]),
    .write_valid   (bank_write_valid[4]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .bus_valid     (bus_valid[4]),
    .bus_lane      (bus_lane[4]),
    .bus_last      (bus_last[4]),
    .bus_data      (bus_data[4])
  );

  bsm_bank u_bank5 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .read_valid    (bank_read_valid[5]),
    .read_address  (bank_read_address[5]),
    .read_lane     (bank_read_lane[5]),
    .read_last     (bank_read_last[5]),
    .write_valid   (bank_write_valid[5]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .bus_valid     (bus_valid[5]),
    .bus_lane      (bus_lane[5]),
    .bus_last      (bus_last[5]),
    .bus_data      (bus_data[5])
  );

  bsm_bank u_bank6 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .read_valid    (bank_read_valid[6]),
    .read_address  (bank_read_address[6]),
    .read_lane     (bank_read_lane[6]),
    .read_last     (bank_read_last[6]),
    .write_valid   (bank_write_valid[6]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .bus_valid     (bus_valid[6]),
    .bus_lane      (bus_lane[6]),
    .bus_last      (bus_last[6]),
    .bus_data      (bus_data[6])
  );

  bsm_bank u_bank7 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .read_valid    (bank_read_valid[7]),
    .read_address  (bank_read_address[7]),
    .read_lane     (bank_read_lane[7]),
    .read_last     (bank_read_last[7]),
    .write_valid   (bank_write_valid[7]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .bus_valid     (bus_valid[7]),
    .bus_lane      (bus_lane[7]),
    .bus_last      (bus_last[7]),
    .bus_data      (bus_data[7])
  );

  // CROSSBAR
  bsm_crossbar u_crossbar (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_enable  (scan_en),
    .bus_valid    (bus_valid),
    .bus_lane     (bus_lane),
    .bus_last     (bus_last),
    .bus_data     (bus_data),
    .zero_command (zero_command),
    .xbar_valid   (xbar_valid),
    .xbar_data    (xbar_data),
    .xbar_last    (xbar_last),
    .xbar_zero    (xbar_zero)
  );

  // LANES
  // A lane's root gate opens when a credit of the lane is reserved, four
  // edges before the first beat reaches the lane, and closes once all three
  // credits are back and the lane reports idle. It is held open throughout a
  // core reset.

  bsm_clock_gate u_lane_gate0 (
    .clk         (core_clk),
    .enable      (lane_active[0] | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gclk        (lane_clk[0])
  );

  bsm_lane u_lane0 (
    .clk         (lane_clk[0]),
    .rst_n       (core_rst_sync_n),
    .xbar_valid  (xbar_valid[0]),
    .xbar_data   (xbar_data[0]),
    .xbar_last   (xbar_last[0]),
    .xbar_zero   (xbar_zero[0]),
    .xbar_credit (lane_credit[0]),
    .pix_valid   (lane_pix_valid[0]),
    .pix_ready   (srch0_pix_ready),
    .pix_data    (srch0_pix_data),
    .pix_last    (srch0_pix_last),
    .lane_idle   (lane_idle[0]),
    .lane_error  (lane_error[0]),
    .scan_en     (scan_en),
    .scan_in     (2'b00),
    .scan_out    ()
  );

  bsm_clock_gate u_lane_gate1 (
    .clk         (core_clk),
    .enable      (lane_active[1] | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gclk        (lane_clk[1])
  );

  bsm_lane u_lane1 (
    .clk         (lane_clk[1]),
    .rst_n       (core_rst_sync_n),
    .xbar_valid  (xbar_valid[1]),
    .xbar_data   (xbar_data[1]),
    .xbar_last   (xbar_last[1]),
    .xbar_zero   (xbar_zero[1]),
    .xbar_credit (lane_credit[1]),
    .pix_valid   (lane_pix_valid[1]),
    .pix_ready   (srch1_pix_ready),
    .pix_data    (srch1_pix_data),
    .pix_last    (srch1_pix_last),
    .lane_idle   (lane_idle[1]),
    .lane_error  (lane_error[1]),
    .scan_en     (scan_en),
    .scan_in     (2'b00),
    .scan_out    ()
  );

  bsm_clock_gate u_lane_gate2 (
    .clk         (core_clk),
    .enable      (lane_active[2] | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gclk        (lane_clk[2])
  );

  bsm_lane u_lane2 (
    .clk         (lane_clk[2]),
    .rst_n       (core_rst_sync_n),
    .xbar_valid  (xbar_valid[2]),
    .xbar_data   (xbar_data[2]),
    .xbar_last   (xbar_last[2]),
    .xbar_zero   (xbar_zero[2]),
    .xbar_credit (lane_credit[2]),
    .pix_valid   (lane_pix_valid[2]),
    .pix_ready   (srch2_pix_ready),
    .pix_data    (srch2_pix_data),
    .pix_last    (srch2_pix_last),
    .lane_idle   (lane_idle[2]),
    .lane_error  (lane_error[2]),
    .scan_en     (scan_en),
    .scan_in     (2'b00),
    .scan_out    ()
  );

  bsm_clock_gate u_lane_gate3 (
    .clk         (core_clk),
    .enable      (lane_active[3] | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gclk        (lane_clk[3])
  );

  bsm_lane u_lane3 (
    .clk         (lane_clk[3]),
    .rst_n       (core_rst_sync_n),
    .xbar_valid  (xbar_valid[3]),
    .xbar_data   (xbar_data[3]),
    .xbar_last   (xbar_last[3]),
    .xbar_zero   (xbar_zero[3]),
    .xbar_credit (lane_credit[3]),
    .pix_valid   (lane_pix_valid[3]),
    .pix_ready   (srch3_pix_ready),
    .pix_data    (srch3_pix_data),
    .pix_last    (srch3_pix_last),
    .lane_idle   (lane_idle[3]),
    .lane_error  (lane_error[3]),
    .scan_en     (scan_en),
    .scan_in     (2'b00),
    .scan_out    ()
  );

  bsm_clock_gate u_lane_gate4 (
    .clk         (core_clk),
    .enable      (lane_active[4] | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gclk        (lane_clk[4])
  );

  bsm_lane u_lane4 (
    .clk         (lane_clk[4]),
    .rst_n       (core_rst_sync_n),
    .xbar_valid  (xbar_valid[4]),
    .xbar_data   (xbar_data[4]),
    .xbar_last   (xbar_last[4]),
    .xbar_zero   (xbar_zero[4]),
    .xbar_credit (lane_credit[4]),
    .pix_valid   (lane_pix_valid[4]),
    .pix_ready   (srch4_pix_ready),
    .pix_data    (srch4_pix_data),
    .pix_last    (srch4_pix_last),
    .lane_idle   (lane_idle[4]),
    .lane_error  (lane_error[4]),
    .scan_en     (scan_en),
    .scan_in     (2'b00),
    .scan_out    ()
  );

  bsm_clock_gate u_lane_gate5 (
    .clk         (core_clk),
    .enable      (lane_active[5] | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gclk        (lane_clk[5])
  );

  bsm_lane u_lane5 (
    .clk         (lane_clk[5]),
    .rst_n       (core_rst_sync_n),
    .xbar_valid  (xbar_valid[5]),
    .xbar_data   (xbar_data[5]),
    .xbar_last   (xbar_last[5]),
    .xbar_zero   (xbar_zero[5]),
    .xbar_credit (lane_credit[5]),
    .pix_valid   (lane_pix_valid[5]),
    .pix_ready   (srch5_pix_ready),
    .pix_data    (srch5_pix_data),
    .pix_last    (srch5_pix_last),
    .lane_idle   (lane_idle[5]),
    .lane_error  (lane_error[5]),
    .scan_en     (scan_en),
    .scan_in     (2'b00),
    .scan_out    ()
  );

  bsm_clock_gate u_lane_gate6 (
    .clk         (core_clk),
    .enable      (lane_active[6] | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gclk        (lane_clk[6])
  );

  bsm_lane u_lane6 (
    .clk         (lane_clk[6]),
    .rst_n       (core_rst_sync_n),
    .xbar_valid  (xbar_valid[6]),
    .xbar_data   (xbar_data[6]),
    .xbar_last   (xbar_last[6]),
    .xbar_zero   (xbar_zero[6]),
    .xbar_credit (lane_credit[6]),
    .pix_valid   (lane_pix_valid[6]),
    .pix_ready   (srch6_pix_ready),
    .pix_data    (srch6_pix_data),
    .pix_last    (srch6_pix_last),
    .lane_idle   (lane_idle[6]),
    .lane_error  (lane_error[6]),
    .scan_en     (scan_en),
    .scan_in     (2'b00),
    .scan_out    ()
  );

  bsm_clock_gate u_lane_gate7 (
    .clk         (core_clk),
    .enable      (lane_active[7] | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gclk        (lane_clk[7])
  );

  bsm_lane u_lane7 (
    .clk         (lane_clk[7]),
    .rst_n       (core_rst_sync_n),
    .xbar_valid  (xbar_valid[7]),
    .xbar_data   (xbar_data[7]),
    .xbar_last   (xbar_last[7]),
    .xbar_zero   (xbar_zero[7]),
    .xbar_credit (lane_credit[7]),
    .pix_valid   (lane_pix_valid[7]),
    .pix_ready   (srch7_pix_ready),
    .pix_data    (srch7_pix_data),
    .pix_last    (srch7_pix_last),
    .lane_idle   (lane_idle[7]),
    .lane_error  (lane_error[7]),
    .scan_en     (scan_en),
    .scan_in     (2'b00),
    .scan_out    ()
  );

  // PORT GATES
  // Ready and valid outputs drop from the edge at which core_rst_n falls.
  assign srch0_req_ready = queue_ready[0] & core_rst_async_n;
  assign srch1_req_ready = queue_ready[1] & core_rst_async_n;
  assign srch2_req_ready = queue_ready[2] & core_rst_async_n;
  assign srch3_req_ready = queue_ready[3] & core_rst_async_n;
  assign srch4_req_ready = queue_ready[4] & core_rst_async_n;
  assign srch5_req_ready = queue_ready[5] & core_rst_async_n;
  assign srch6_req_ready = queue_ready[6] & core_rst_async_n;
  assign srch7_req_ready = queue_ready[7] & core_rst_async_n;
  assign srch0_pix_valid = lane_pix_valid[0] & core_rst_async_n;
  assign srch1_pix_valid = lane_pix_valid[1] & core_rst_async_n;
  assign srch2_pix_valid = lane_pix_valid[2] & core_rst_async_n;
  assign srch3_pix_valid = lane_pix_valid[3] & core_rst_async_n;
  assign srch4_pix_valid = lane_pix_valid[4] & core_rst_async_n;
  assign srch5_pix_valid = lane_pix_valid[5] & core_rst_async_n;
  assign srch6_pix_valid = lane_pix_valid[6] & core_rst_async_n;
  assign srch7_pix_valid = lane_pix_valid[7] & core_rst_async_n;

  // Chains are stitched after placement.
  assign scan_out = 16'd0;

endmodule
