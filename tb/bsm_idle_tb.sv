// Idle run of bsm_top: a burst of tiles on every engine, then all channels idle with both PLLs running and the lane root gates off.
`timescale 1ns/1ps

module bsm_idle_tb;

  import bsm_ref_pkg::*;

  localparam realtime HI_PERIOD = 0.8889;
  localparam realtime LO_PERIOD = 1.3333;
  localparam realtime FAB_PERIOD = 1.0;
  localparam realtime DRIVE_DELAY = 0.05;
  localparam int      MEMORY_LATENCY = 30;   // fab cycles from AR to the first beat

  // PORTS OF THE DESIGN
  logic         pll_hi_clk = 0;
  logic         pll_lo_clk = 0;
  logic         fab_clk = 0;
  logic         clk_sel_ack;
  logic         core_clk_out;
  logic         cfg_clk_out;
  logic         core_rst_n = 0;
  logic         cfg_rst_n = 0;
  logic         fab_rst_n = 0;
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
  logic         m_axi_arready = 0;
  logic [39:0]  m_axi_araddr;
  logic [2:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid = 0;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata = '0;
  logic [2:0]   m_axi_rid = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 0;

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
    .scan_clk           (1'b0),
    .clk_sel            (1'b0),
    .clk_sel_ack        (clk_sel_ack),
    .core_clk_out       (core_clk_out),
    .cfg_clk_out        (cfg_clk_out),
    .core_rst_n         (core_rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .fab_rst_n          (fab_rst_n),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (16'd0),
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

  // CLOCKS
  // Edges sit on an absolute time grid, so a period of 0.8889 ns keeps its mean at 1 ps resolution.
  task automatic run_clock(ref logic clock, input realtime period, input realtime start);
    longint half_periods;
    half_periods = 0;
    #(start);
    forever begin
      half_periods++;
      #(start + half_periods * period / 2.0 - $realtime);
      clock = !clock;
    end
  endtask

  initial
    fork
      run_clock(pll_hi_clk, HI_PERIOD, 0.1);
      run_clock(pll_lo_clk, LO_PERIOD, 0.437);
      run_clock(fab_clk, FAB_PERIOD, 0.291);
    join_none

  // MEMORY
  // Every read is answered in order with the reference model's tile at its address.
  typedef struct {
    logic [2:0]  id;
    logic [39:0] address;
    longint      ready_cycle;
  } read_t;

  read_t  reads [$];
  longint fab_cycle = 0;
  int     beat = 0;
  int     fetches = 0;

  always @(posedge fab_clk) begin
    fab_cycle++;
    if (m_axi_arvalid && m_axi_arready) begin
      reads.push_back('{m_axi_arid, m_axi_araddr, fab_cycle + MEMORY_LATENCY});
      fetches++;
    end
    if (m_axi_rvalid && m_axi_rready) begin
      beat++;
      if (beat == 4) begin
        beat = 0;
        void'(reads.pop_front());
      end
    end
    #(DRIVE_DELAY);
    m_axi_arready = fab_rst_n;
    m_axi_rvalid = reads.size() > 0 && reads[0].ready_cycle <= fab_cycle;
    if (reads.size() > 0) begin
      m_axi_rid = reads[0].id;
      m_axi_rdata = model::memory_beat(reads[0].address, beat);
      m_axi_rlast = beat == 3;
    end
  end

  // ENGINES
  // Each engine asks for its own channel's tiles and takes every row at once.
  int tiles_asked = 16;
  int tiles_seen [ENGINES];
  int rows_seen [ENGINES];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_engine
    initial begin
      req_valid[engine] = 0;
      req_channel[engine] = 6'(engine);
      req_tile_x[engine] = '0;
      req_tile_y[engine] = '0;
      pix_ready[engine] = 1;
      tiles_seen[engine] = 0;
      rows_seen[engine] = 0;
    end

    always @(posedge core_clk_out)
      if (pix_valid[engine] && pix_ready[engine]) begin
        rows_seen[engine]++;
        if (pix_last[engine])
          tiles_seen[engine]++;
      end
  end

  task automatic ask(int engine, int count);
    for (int index = 0; index < count; index++) begin
      @(posedge core_clk_out);
      #(DRIVE_DELAY);
      req_valid[engine] = 1;
      req_tile_x[engine] = 7'((engine * 5 + index * 3) % 32);
      req_tile_y[engine] = 7'((engine * 7 + index * 11) % 32);
      do
        @(posedge core_clk_out);
      while (!req_ready[engine]);
      #(DRIVE_DELAY);
      req_valid[engine] = 0;
    end
  endtask

  // REGISTER WRITES
  int write_errors = 0;

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    int ticket;
    u_axil.write_queue.push_back('{address, data, 4'hF});
    ticket = ++u_axil.writes_queued;
    while (u_axil.writes_done < ticket)
      @(posedge cfg_clk_out);
    if (!u_axil.write_completions[ticket] || u_axil.write_responses[ticket] != 2'd0) begin
      write_errors++;
      $display("ERROR at %0.3f ns: write of %h to %h failed", $realtime, data, address);
    end
  endtask

  // Channel e gets a 32 x 32 tile frame in its own region.
  task automatic commit(int channel);
    register_write(12'h400, 32'h0010_0000 * (channel + 1));
    register_write(12'h404, 32'h0000_0002);
    register_write(12'h408, 32'h0000_1000);
    register_write(12'h40C, {14'd0, 2'd1, 8'd32, 8'd32});
    register_write(12'h410, {1'b1, 25'd0, 6'(channel)});
  endtask

  // SEQUENCE
  int      idle_ns = 4000;
  string   saif_file = "idle.saif";
  realtime window_start;
  longint  lane_edges = 0;
  longint  core_edges = 0;
  int      busy_cycles = 0;
  bit      window_open = 0;

  always @(posedge core_clk_out)
    if (window_open) begin
      core_edges++;
      for (int engine = 0; engine < ENGINES; engine++)
        if (pix_valid[engine] || !req_ready[engine])
          busy_cycles++;
      if (m_axi_arvalid)
        busy_cycles++;
    end

  always @(posedge dut.u_lane0.clk or posedge dut.u_lane1.clk or posedge dut.u_lane2.clk or posedge dut.u_lane3.clk or
           posedge dut.u_lane4.clk or posedge dut.u_lane5.clk or posedge dut.u_lane6.clk or posedge dut.u_lane7.clk)
    if (window_open)
      lane_edges++;

  initial begin
    void'($value$plusargs("idle_ns=%d", idle_ns));
    void'($value$plusargs("tiles=%d", tiles_asked));
    void'($value$plusargs("saif=%s", saif_file));

    // Power-on reset of every domain
    #100;
    core_rst_n = 1;
    cfg_rst_n = 1;
    fab_rst_n = 1;
    wait (req_ready[0] === 1'b1);
    for (int channel = 0; channel < ENGINES; channel++)
      commit(channel);

    // Traffic burst, so the idle state follows real work
    for (int engine = 0; engine < ENGINES; engine++)
      fork
        automatic int chosen = engine;
        ask(chosen, tiles_asked);
      join_none
    while (tiles_seen.sum() < ENGINES * tiles_asked && $realtime < 30000.0)
      @(posedge core_clk_out);
    $display("IDLE burst: %0d tiles, %0d rows, %0d fetches, by %0.3f ns", tiles_seen.sum(), rows_seen.sum(), fetches,
             $realtime);
    if (rows_seen.sum() != 16 * ENGINES * tiles_asked) begin
      $display("ERROR at %0.3f ns: the burst delivered %0d of %0d tiles", $realtime, tiles_seen.sum(), ENGINES * tiles_asked);
      $display("IDLE RUN FAIL");
      $finish;
    end

    // Idle window
    repeat (500)
      @(posedge core_clk_out);
    window_start = $realtime;
    window_open = 1;
    $dumpfile(saif_file);
    $dumpvars(0, dut);
    #(idle_ns);
    window_open = 0;
    $display("POWER window %0.3f ns to %0.3f ns, %0d core edges, %0d lane clock edges, %0d busy port cycles",
             window_start, $realtime, core_edges, lane_edges, busy_cycles);
    if (lane_edges > 0)
      $display("ERROR at %0.3f ns: the lane root gates passed %0d edges while every lane was idle", $realtime, lane_edges);
    if (busy_cycles == 0 && core_edges > 0 && lane_edges == 0 && write_errors == 0)
      $display("POWER RUN PASS");
    else
      $display("POWER RUN FAIL");
    $finish;
  end

endmodule
