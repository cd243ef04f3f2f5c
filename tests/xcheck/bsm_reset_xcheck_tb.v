// Four-state reset check: no control output of bsm_top is unknown after any reset.
`timescale 1ns/1ps
module bsm_reset_xcheck_tb;

  // INPUTS
  reg pll_hi_clk = 1'd0;
  reg pll_lo_clk = 1'd0;
  reg fab_clk = 1'd0;
  reg scan_clk = 1'd0;
  reg clk_sel = 1'd0;
  reg core_rst_n = 1'd0;
  reg cfg_rst_n = 1'd0;
  reg fab_rst_n = 1'd0;
  reg scan_mode = 1'd0;
  reg scan_en = 1'd0;
  reg [15:0] scan_in = 16'd0;
  reg srch0_req_valid = 1'b0;
  reg [5:0] srch0_req_channel = 6'd0;
  reg [6:0] srch0_req_tile_x = 7'd0;
  reg [6:0] srch0_req_tile_y = 7'd0;
  reg srch0_pix_ready = 1'b1;
  reg srch1_req_valid = 1'b0;
  reg [5:0] srch1_req_channel = 6'd0;
  reg [6:0] srch1_req_tile_x = 7'd0;
  reg [6:0] srch1_req_tile_y = 7'd0;
  reg srch1_pix_ready = 1'b1;
  reg srch2_req_valid = 1'b0;
  reg [5:0] srch2_req_channel = 6'd0;
  reg [6:0] srch2_req_tile_x = 7'd0;
  reg [6:0] srch2_req_tile_y = 7'd0;
  reg srch2_pix_ready = 1'b1;
  reg srch3_req_valid = 1'b0;
  reg [5:0] srch3_req_channel = 6'd0;
  reg [6:0] srch3_req_tile_x = 7'd0;
  reg [6:0] srch3_req_tile_y = 7'd0;
  reg srch3_pix_ready = 1'b1;
  reg srch4_req_valid = 1'b0;
  reg [5:0] srch4_req_channel = 6'd0;
  reg [6:0] srch4_req_tile_x = 7'd0;
  reg [6:0] srch4_req_tile_y = 7'd0;
  reg srch4_pix_ready = 1'b1;
  reg srch5_req_valid = 1'b0;
  reg [5:0] srch5_req_channel = 6'd0;
  reg [6:0] srch5_req_tile_x = 7'd0;
  reg [6:0] srch5_req_tile_y = 7'd0;
  reg srch5_pix_ready = 1'b1;
  reg srch6_req_valid = 1'b0;
  reg [5:0] srch6_req_channel = 6'd0;
  reg [6:0] srch6_req_tile_x = 7'd0;
  reg [6:0] srch6_req_tile_y = 7'd0;
  reg srch6_pix_ready = 1'b1;
  reg srch7_req_valid = 1'b0;
  reg [5:0] srch7_req_channel = 6'd0;
  reg [6:0] srch7_req_tile_x = 7'd0;
  reg [6:0] srch7_req_tile_y = 7'd0;
  reg srch7_pix_ready = 1'b1;
  reg m_axi_arready = 1'd1;
  reg m_axi_rvalid = 1'd0;
  reg [255:0] m_axi_rdata = 256'd0;
  reg [2:0] m_axi_rid = 3'd0;
  reg [1:0] m_axi_rresp = 2'd0;
  reg m_axi_rlast = 1'd0;
  reg s_axil_awvalid = 1'd0;
  reg [11:0] s_axil_awaddr = 12'd0;
  reg s_axil_wvalid = 1'd0;
  reg [31:0] s_axil_wdata = 32'd0;
  reg [3:0] s_axil_wstrb = 4'd15;
  reg s_axil_bready = 1'd1;
  reg s_axil_arvalid = 1'd0;
  reg [11:0] s_axil_araddr = 12'd0;
  reg s_axil_rready = 1'd1;

  // OUTPUTS
  wire clk_sel_ack;
  wire core_clk_out;
  wire cfg_clk_out;
  wire m_axi_arvalid;
  wire m_axi_rready;
  wire s_axil_awready;
  wire s_axil_wready;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire s_axil_rvalid;
  wire srch0_req_ready;
  wire srch0_pix_valid;
  wire srch1_req_ready;
  wire srch1_pix_valid;
  wire srch2_req_ready;
  wire srch2_pix_valid;
  wire srch3_req_ready;
  wire srch3_pix_valid;
  wire srch4_req_ready;
  wire srch4_pix_valid;
  wire srch5_req_ready;
  wire srch5_pix_valid;
  wire srch6_req_ready;
  wire srch6_pix_valid;
  wire srch7_req_ready;
  wire srch7_pix_valid;
  wire [15:0] scan_out;
  wire [39:0] m_axi_araddr;
  wire [2:0] m_axi_arid;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire [1:0] s_axil_bresp;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire [127:0] srch0_pix_data;
  wire srch0_pix_last;
  wire [127:0] srch1_pix_data;
  wire srch1_pix_last;
  wire [127:0] srch2_pix_data;
  wire srch2_pix_last;
  wire [127:0] srch3_pix_data;
  wire srch3_pix_last;
  wire [127:0] srch4_pix_data;
  wire srch4_pix_last;
  wire [127:0] srch5_pix_data;
  wire srch5_pix_last;
  wire [127:0] srch6_pix_data;
  wire srch6_pix_last;
  wire [127:0] srch7_pix_data;
  wire srch7_pix_last;

  bsm_top dut (.*);

  // CLOCKS
  always #0.44445 pll_hi_clk = ~pll_hi_clk;
  always #0.66665 pll_lo_clk = ~pll_lo_clk;
  always #0.5 fab_clk = ~fab_clk;

  // DIVIDER START
  // The cfg clock divider has no reset, so in four-state simulation it keeps
  // an X forever. Its register is given a start value at time zero, which
  // stands for either phase of cfg_clk at power-up (+divider_start=0 or 1).
  integer divider_start;

  initial begin
    if (!$value$plusargs("divider_start=%d", divider_start))
      divider_start = 0;
    if (!$test$plusargs("no_divider_start"))
      dut.\u_clocking.u_cfg_div.div_state  = divider_start[0];
  end

  // RESETS
  // Every reset is low from time zero and released at its own time. Each
  // domain is then reset alone in mid-traffic, and all three together, for
  // the specification's minimum of 64 ns. +no_reset never asserts a reset,
  // which must make the check fail. The other processes wait 0.1 ns before
  // they use the release times, which are read at time zero.
  localparam real RESET_NS = 64.0;
  localparam real CORE_ALONE_NS = 1200.0;
  localparam real CFG_ALONE_NS = 2200.0;
  localparam real FAB_ALONE_NS = 3200.0;
  localparam real ALL_NS = 4200.0;
  localparam real END_NS = 5200.0;

  integer core_release_ns;
  integer cfg_release_ns;
  integer fab_release_ns;
  integer first_release_ns;
  integer last_release_ns;

  initial begin
    if (!$value$plusargs("core_release_ns=%d", core_release_ns))
      core_release_ns = 64;
    if (!$value$plusargs("cfg_release_ns=%d", cfg_release_ns))
      cfg_release_ns = 64;
    if (!$value$plusargs("fab_release_ns=%d", fab_release_ns))
      fab_release_ns = 64;
    if ($test$plusargs("no_reset")) begin
      core_release_ns = 0;
      cfg_release_ns = 0;
      fab_release_ns = 0;
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      fab_rst_n = 1'b1;
    end
    first_release_ns = core_release_ns;
    if (cfg_release_ns < first_release_ns)
      first_release_ns = cfg_release_ns;
    if (fab_release_ns < first_release_ns)
      first_release_ns = fab_release_ns;
    last_release_ns = core_release_ns;
    if (cfg_release_ns > last_release_ns)
      last_release_ns = cfg_release_ns;
    if (fab_release_ns > last_release_ns)
      last_release_ns = fab_release_ns;
  end

  initial begin
    #0.1;
    #(core_release_ns) core_rst_n = 1'b1;
  end

  initial begin
    #0.1;
    #(cfg_release_ns) cfg_rst_n = 1'b1;
  end

  initial begin
    #0.1;
    #(fab_release_ns) fab_rst_n = 1'b1;
  end

  initial begin
    if (!$test$plusargs("no_reset")) begin
      #(CORE_ALONE_NS) core_rst_n = 1'b0;
      #(RESET_NS) core_rst_n = 1'b1;
      #(CFG_ALONE_NS - CORE_ALONE_NS - RESET_NS) cfg_rst_n = 1'b0;
      #(RESET_NS) cfg_rst_n = 1'b1;
      #(FAB_ALONE_NS - CFG_ALONE_NS - RESET_NS) fab_rst_n = 1'b0;
      #(RESET_NS) fab_rst_n = 1'b1;
      #(ALL_NS - FAB_ALONE_NS - RESET_NS);
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      fab_rst_n = 1'b0;
      #(RESET_NS);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      fab_rst_n = 1'b1;
    end
  end

  // SEARCH TRAFFIC
  // Engine 0 asks for tiles of channel 1, which has a context, so it misses
  // and fills. Engine 5 asks for channel 2, which has none and gets zero tiles.
  reg traffic = 1'b0;

  initial begin
    #0.1;
    #(last_release_ns + 300);
    traffic = 1'b1;
  end

  always @(posedge core_clk_out) begin
    if (traffic && (!srch0_req_valid || srch0_req_ready === 1'b1)) begin
      srch0_req_valid <= 1'b1;
      srch0_req_channel <= 6'd1;
      srch0_req_tile_x <= {4'd0, srch0_req_tile_x[2:0] + 3'd1};
      srch0_req_tile_y <= {5'd0, srch0_req_tile_y[1:0] + {1'b0, &srch0_req_tile_x[2:0]}};
    end
    if (traffic && (!srch5_req_valid || srch5_req_ready === 1'b1)) begin
      srch5_req_valid <= 1'b1;
      srch5_req_channel <= 6'd2;
      srch5_req_tile_x <= srch5_req_tile_x + 7'd3;
      srch5_req_tile_y <= 7'd5;
    end
  end

  // AXI4 MEMORY
  // Answers every read with four beats of zeros, which is a tile of zero
  // bases and widths. A fab reset drops the reads it holds.
  reg [2:0] read_id [0:15];
  reg [3:0] read_head = 4'd0;
  reg [3:0] read_tail = 4'd0;
  reg [1:0] read_beat = 2'd0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      read_head <= 4'd0;
      read_tail <= 4'd0;
      read_beat <= 2'd0;
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
    end else begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        read_id[read_tail] <= m_axi_arid;
        read_tail <= read_tail + 4'd1;
      end
      if (m_axi_rvalid && m_axi_rready === 1'b1) begin
        read_beat <= read_beat + 2'd1;
        m_axi_rlast <= (read_beat == 2'd2);
        if (m_axi_rlast) begin
          m_axi_rvalid <= 1'b0;
          read_head <= read_head + 4'd1;
        end
      end else if (!m_axi_rvalid && read_head != read_tail) begin
        m_axi_rvalid <= 1'b1;
        m_axi_rid <= read_id[read_head];
        m_axi_rlast <= 1'b0;
        read_beat <= 2'd0;
      end
    end
  end

  // AXI4-LITE MASTER
  // Writes a context for channel 1, then reads STATUS until the end. A
  // transfer is taken at the rising edge after the falling edge that saw
  // ready, so a reset in between can leave the master waiting, which only
  // stops the traffic.
  task axil_write(input [11:0] address, input [31:0] data);
    begin
      @(negedge cfg_clk_out);
      s_axil_awaddr = address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wvalid = 1'b1;
      while (s_axil_awvalid || s_axil_wvalid) begin
        if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
          @(negedge cfg_clk_out);
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end else if (s_axil_awready === 1'b1) begin
          @(negedge cfg_clk_out);
          s_axil_awvalid = 1'b0;
        end else if (s_axil_wready === 1'b1) begin
          @(negedge cfg_clk_out);
          s_axil_wvalid = 1'b0;
        end else begin
          @(negedge cfg_clk_out);
        end
      end
      while (s_axil_bvalid !== 1'b1)
        @(negedge cfg_clk_out);
      @(negedge cfg_clk_out);
    end
  endtask

  task axil_read(input [11:0] address);
    begin
      @(negedge cfg_clk_out);
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      while (s_axil_arready !== 1'b1)
        @(negedge cfg_clk_out);
      @(negedge cfg_clk_out);
      s_axil_arvalid = 1'b0;
      while (s_axil_rvalid !== 1'b1)
        @(negedge cfg_clk_out);
      @(negedge cfg_clk_out);
    end
  endtask

  initial begin
    #0.1;
    #(last_release_ns + 200);
    axil_write(12'h400, 32'h0001_0000);
    axil_write(12'h404, 32'h0000_0000);
    axil_write(12'h408, 32'h0000_0400);
    axil_write(12'h40C, 32'h0001_0808);
    axil_write(12'h410, 32'h8000_0001);
    forever begin
      #100;
      axil_read(12'h420);
    end
  end

  // CHECK
  // Control outputs are sampled every 0.5 ns, off the clock edges, from 40 ns
  // after the first release, past every synchronizer. Unknowns are counted
  // per phase of the run.
  integer phase = 0;
  integer phase_samples [0:4];
  integer phase_unknown [0:4];
  integer checked = 0;
  integer index;

  // The first unknown of each output in each phase is printed.
  integer reported [0:63];

  task sample(input value, input [8*24-1:0] name);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        phase_unknown[phase] = phase_unknown[phase] + 1;
        if (reported[checked] != phase + 1)
          $display("XCHECK unknown %0s at %0.1f ns", name, $realtime);
        reported[checked] = phase + 1;
      end
      checked = checked + 1;
    end
  endtask

  integer requests = 0;
  integer pixel_rows = 0;
  integer reads = 0;
  integer responses = 0;

  always @(posedge core_clk_out) begin
    if (srch0_req_valid && srch0_req_ready === 1'b1)
      requests = requests + 1;
    if (srch5_req_valid && srch5_req_ready === 1'b1)
      requests = requests + 1;
    if (srch0_pix_valid === 1'b1)
      pixel_rows = pixel_rows + 1;
    if (srch5_pix_valid === 1'b1)
      pixel_rows = pixel_rows + 1;
  end

  always @(posedge fab_clk)
    if (m_axi_arvalid === 1'b1 && m_axi_arready)
      reads = reads + 1;

  always @(posedge cfg_clk_out)
    if (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1)
      responses = responses + 1;

  initial begin
    for (index = 0; index < 5; index = index + 1) begin
      phase_samples[index] = 0;
      phase_unknown[index] = 0;
    end
    for (index = 0; index < 64; index = index + 1)
      reported[index] = 0;
    #0.1;
    #(first_release_ns + 40);
    while ($realtime < END_NS) begin
      if ($realtime < CORE_ALONE_NS)
        phase = 0;
      else if ($realtime < CFG_ALONE_NS)
        phase = 1;
      else if ($realtime < FAB_ALONE_NS)
        phase = 2;
      else if ($realtime < ALL_NS)
        phase = 3;
      else
        phase = 4;
      phase_samples[phase] = phase_samples[phase] + 1;
      checked = 0;
      sample(clk_sel_ack, "clk_sel_ack");
      sample(core_clk_out, "core_clk_out");
      sample(cfg_clk_out, "cfg_clk_out");
      sample(m_axi_arvalid, "m_axi_arvalid");
      sample(m_axi_rready, "m_axi_rready");
      sample(s_axil_awready, "s_axil_awready");
      sample(s_axil_wready, "s_axil_wready");
      sample(s_axil_bvalid, "s_axil_bvalid");
      sample(s_axil_arready, "s_axil_arready");
      sample(s_axil_rvalid, "s_axil_rvalid");
      sample(srch0_req_ready, "srch0_req_ready");
      sample(srch0_pix_valid, "srch0_pix_valid");
      sample(srch0_pix_last, "srch0_pix_last");
      sample(srch1_req_ready, "srch1_req_ready");
      sample(srch1_pix_valid, "srch1_pix_valid");
      sample(srch1_pix_last, "srch1_pix_last");
      sample(srch2_req_ready, "srch2_req_ready");
      sample(srch2_pix_valid, "srch2_pix_valid");
      sample(srch2_pix_last, "srch2_pix_last");
      sample(srch3_req_ready, "srch3_req_ready");
      sample(srch3_pix_valid, "srch3_pix_valid");
      sample(srch3_pix_last, "srch3_pix_last");
      sample(srch4_req_ready, "srch4_req_ready");
      sample(srch4_pix_valid, "srch4_pix_valid");
      sample(srch4_pix_last, "srch4_pix_last");
      sample(srch5_req_ready, "srch5_req_ready");
      sample(srch5_pix_valid, "srch5_pix_valid");
      sample(srch5_pix_last, "srch5_pix_last");
      sample(srch6_req_ready, "srch6_req_ready");
      sample(srch6_pix_valid, "srch6_pix_valid");
      sample(srch6_pix_last, "srch6_pix_last");
      sample(srch7_req_ready, "srch7_req_ready");
      sample(srch7_pix_valid, "srch7_pix_valid");
      sample(srch7_pix_last, "srch7_pix_last");
      for (index = 0; index < 16; index = index + 1)
        sample(scan_out[index], "scan_out[k]");
      #0.5;
    end
    $display("XCHECK phase power_up samples %0d unknown %0d", phase_samples[0], phase_unknown[0]);
    $display("XCHECK phase core_alone samples %0d unknown %0d", phase_samples[1], phase_unknown[1]);
    $display("XCHECK phase cfg_alone samples %0d unknown %0d", phase_samples[2], phase_unknown[2]);
    $display("XCHECK phase fab_alone samples %0d unknown %0d", phase_samples[3], phase_unknown[3]);
    $display("XCHECK phase all_together samples %0d unknown %0d", phase_samples[4], phase_unknown[4]);
    $display("XCHECK outputs %0d requests %0d pixel_rows %0d axi_reads %0d axil_responses %0d",
             checked, requests, pixel_rows, reads, responses);
    if (phase_unknown[0] + phase_unknown[1] + phase_unknown[2] + phase_unknown[3] + phase_unknown[4] == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
