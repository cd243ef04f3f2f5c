// Four-state reset check: no control output of bsm_top is unknown after reset.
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
  integer unknown_count = 0;
  integer sample_count = 0;
  integer release_ns;

  // CLOCKS
  always #0.44445 pll_hi_clk = ~pll_hi_clk;
  always #0.66665 pll_lo_clk = ~pll_lo_clk;
  always #0.5 fab_clk = ~fab_clk;

  bsm_top dut (.*);

  // RESETS
  // +no_reset releases every reset at time 0, which must make the check fail.
  initial begin
    if (!$value$plusargs("release_ns=%d", release_ns))
      release_ns = 64;
    if ($test$plusargs("no_reset"))
      release_ns = 0;
    #(release_ns);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fab_rst_n = 1'b1;
  end

  // CHECK
  // Outputs are judged from 40 ns after release, past every synchronizer, for 400 ns, the directory walk included.
  task sample(input value, input [8*24-1:0] name);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown_count < 20)
        $display("XCHECK unknown %0s at %0t", name, $time);
      unknown_count = unknown_count + 1;
    end
  endtask

  initial begin
    #(release_ns + 40);
    repeat (800) begin
      #0.5;
      sample_count = sample_count + 1;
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
      sample(srch1_req_ready, "srch1_req_ready");
      sample(srch1_pix_valid, "srch1_pix_valid");
      sample(srch2_req_ready, "srch2_req_ready");
      sample(srch2_pix_valid, "srch2_pix_valid");
      sample(srch3_req_ready, "srch3_req_ready");
      sample(srch3_pix_valid, "srch3_pix_valid");
      sample(srch4_req_ready, "srch4_req_ready");
      sample(srch4_pix_valid, "srch4_pix_valid");
      sample(srch5_req_ready, "srch5_req_ready");
      sample(srch5_pix_valid, "srch5_pix_valid");
      sample(srch6_req_ready, "srch6_req_ready");
      sample(srch6_pix_valid, "srch6_pix_valid");
      sample(srch7_req_ready, "srch7_req_ready");
      sample(srch7_pix_valid, "srch7_pix_valid");
    end
    $display("XCHECK samples %0d outputs 26 unknown %0d", sample_count, unknown_count);
    if (unknown_count == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
