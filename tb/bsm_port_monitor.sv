// Port rules under reset, handshake stability and the shape of the core clock.
`timescale 1ns/1ps

module bsm_port_monitor
  import bsm_ref_pkg::*;
  import bsm_tb_pkg::*;
(
  input  logic         core_clk_out,
  input  logic         cfg_clk_out,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         fab_rst_n,
  input  logic         scan_mode,
  input  logic         req_ready [ENGINES],
  input  logic         pix_valid [ENGINES],
  input  logic         pix_ready [ENGINES],
  input  logic [127:0] pix_data [ENGINES],
  input  logic         pix_last [ENGINES],
  input  logic         awvalid,
  input  logic         awready,
  input  logic         wvalid,
  input  logic         wready,
  input  logic         bvalid,
  input  logic         bready,
  input  logic [1:0]   bresp,
  input  logic         arvalid,
  input  logic         arready,
  input  logic         rvalid,
  input  logic         rready,
  input  logic [31:0]  rdata,
  input  logic [1:0]   rresp,
  input  logic         m_arvalid,
  input  logic         m_rready
);

  localparam int CLEAR_CYCLES = 128;
  localparam int CORE_NOTICE_EDGES = 4;    // readies are sampled low from this cfg edge after core_rst_n falls
  localparam int READ_LIMIT = 2000;        // cfg cycles from an AR transfer to its R

  realtime core_fall = -1.0;
  realtime cfg_fall = -1.0;
  realtime fab_fall = -1.0;
  longint  core_cycles_since_release = 1000000;
  int      reported_core = 0;
  int      reported_cfg = 0;
  int      reported_fab = 0;

  int      cfg_edges_in_core_reset = 0;

  always @(negedge core_rst_n) begin
    core_fall = $realtime;
    cfg_edges_in_core_reset = 0;
  end
  always @(negedge cfg_rst_n) cfg_fall = $realtime;
  always @(negedge fab_rst_n) fab_fall = $realtime;

  function automatic bit held(logic reset_n, realtime fall);
    return !reset_n && $realtime > fall;
  endfunction

  // CORE DOMAIN
  logic         last_valid [ENGINES];
  logic         last_ready [ENGINES];
  logic [127:0] last_data [ENGINES];
  logic         last_last [ENGINES];

  initial
    for (int engine = 0; engine < ENGINES; engine++) begin
      last_valid[engine] = 0;
      last_ready[engine] = 0;
      last_data[engine] = '0;
      last_last[engine] = 0;
    end

  always @(posedge core_clk_out) begin
    bit any_ready;
    any_ready = 0;
    for (int engine = 0; engine < ENGINES; engine++)
      any_ready |= req_ready[engine];
    if (!core_rst_n)
      core_cycles_since_release = 0;
    else
      core_cycles_since_release++;

    if (checks_on && !scan_mode) begin
      if (held(core_rst_n, core_fall)) begin
        for (int engine = 0; engine < ENGINES; engine++)
          if ((req_ready[engine] || pix_valid[engine]) && reported_core < 10) begin
            error($sformatf("engine %0d: req_ready %0d pix_valid %0d while core_rst_n is low (since %0.3f ns)",
                            engine, req_ready[engine], pix_valid[engine], core_fall));
            reported_core++;
          end
      end else if (any_ready && core_cycles_since_release <= CLEAR_CYCLES) begin
        error($sformatf("req_ready rose %0d core cycles after core_rst_n rose, before the %0d-cycle directory clear",
                        core_cycles_since_release, CLEAR_CYCLES));
      end

      // A row offered and not taken stays offered unchanged
      for (int engine = 0; engine < ENGINES; engine++)
        if (last_valid[engine] && !last_ready[engine] && core_rst_n && $realtime > core_fall &&
            (!pix_valid[engine] || pix_data[engine] != last_data[engine] || pix_last[engine] != last_last[engine]))
          error($sformatf("engine %0d: pixel row withdrawn or changed before pix_ready", engine));
    end

    for (int engine = 0; engine < ENGINES; engine++) begin
      last_valid[engine] = pix_valid[engine];
      last_ready[engine] = pix_ready[engine];
      last_data[engine] = pix_data[engine];
      last_last[engine] = pix_last[engine];
    end
  end

  // CFG DOMAIN
  bit          write_address_taken = 0;
  bit          write_data_taken = 0;
  bit          read_address_taken = 0;
  int          read_wait_cycles = 0;
  logic        last_bvalid = 0;
  logic        last_bready = 0;
  logic [1:0]  last_bresp = '0;
  logic        last_rvalid = 0;
  logic        last_rready = 0;
  logic [31:0] last_rdata = '0;
  logic [1:0]  last_rresp = '0;

  always @(posedge cfg_clk_out) begin
    if (!core_rst_n)
      cfg_edges_in_core_reset++;
    if (checks_on && !scan_mode) begin
      if (held(cfg_rst_n, cfg_fall)) begin
        if ((awready || wready || bvalid || arready || rvalid) && reported_cfg < 10) begin
          error($sformatf("AWREADY %0d WREADY %0d BVALID %0d ARREADY %0d RVALID %0d while cfg_rst_n is low",
                          awready, wready, bvalid, arready, rvalid));
          reported_cfg++;
        end
      end else begin
        if (((held(core_rst_n, core_fall) && cfg_edges_in_core_reset >= CORE_NOTICE_EDGES) ||
             (core_rst_n && core_cycles_since_release <= CLEAR_CYCLES)) && (awready || wready || arready))
          error($sformatf("AWREADY %0d WREADY %0d ARREADY %0d while the core is in reset or clearing (%0d cycles after release)",
                          awready, wready, arready, core_cycles_since_release));
        if (write_address_taken && awready)
          error("AWREADY high again before the B transfer of the write in progress");
        if (write_data_taken && wready)
          error("WREADY high again before the B transfer of the write in progress");
        if (bvalid && !(write_address_taken && write_data_taken))
          error($sformatf("BVALID with BRESP %0d and no write outstanding (AW taken %0d, W taken %0d)",
                          bresp, write_address_taken, write_data_taken));
        if (read_address_taken && read_wait_cycles == READ_LIMIT)
          error($sformatf("no R transfer %0d cfg cycles after an AR transfer", READ_LIMIT));
        if (last_bvalid && !last_bready && cfg_rst_n && $realtime > cfg_fall && (!bvalid || bresp != last_bresp))
          error("BVALID withdrawn or BRESP changed before BREADY");
        if (last_rvalid && !last_rready && cfg_rst_n && $realtime > cfg_fall &&
            (!rvalid || rdata != last_rdata || rresp != last_rresp))
          error("RVALID withdrawn or RDATA changed before RREADY");
      end
    end

    if (!cfg_rst_n || (bvalid && bready)) begin
      write_address_taken = 0;
      write_data_taken = 0;
    end
    if (awvalid && awready)
      write_address_taken = 1;
    if (wvalid && wready)
      write_data_taken = 1;

    if (!cfg_rst_n || (rvalid && rready))
      read_address_taken = 0;
    if (read_address_taken)
      read_wait_cycles++;
    if (arvalid && arready && cfg_rst_n) begin
      read_address_taken = 1;
      read_wait_cycles = 0;
    end
    last_bvalid = bvalid;
    last_bready = bready;
    last_bresp = bresp;
    last_rvalid = rvalid;
    last_rready = rready;
    last_rdata = rdata;
    last_rresp = rresp;
  end

  // FAB DOMAIN
  always @(posedge fab_clk)
    if (checks_on && !scan_mode && held(fab_rst_n, fab_fall) && (m_arvalid || m_rready) && reported_fab < 10) begin
      error($sformatf("ARVALID %0d RREADY %0d while fab_rst_n is low", m_arvalid, m_rready));
      reported_fab++;
    end

  // CORE CLOCK SHAPE
  // cfg_clk_out toggles on rising edges of core_clk_out, so it is sampled on the falling ones.
  bit      phase_check_on = 0;
  realtime last_edge = 0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime longest_low = 0;
  logic    last_cfg_level = 0;
  bit      cfg_level_known = 0;

  always @(core_clk_out) begin
    if (phase_check_on && last_edge > 0) begin
      if (core_clk_out) begin
        if ($realtime - last_edge < shortest_low)
          shortest_low = $realtime - last_edge;
        if ($realtime - last_edge > longest_low)
          longest_low = $realtime - last_edge;
      end else if ($realtime - last_edge < shortest_high) begin
        shortest_high = $realtime - last_edge;
      end
    end
    last_edge = $realtime;
  end

  always @(negedge core_clk_out) begin
    if (phase_check_on && cfg_level_known && cfg_clk_out == last_cfg_level)
      error("cfg_clk_out did not rise on every second rising edge of core_clk_out");
    last_cfg_level = cfg_clk_out;
    cfg_level_known = phase_check_on;
  end

  task automatic clear_phases();
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    longest_low = 0;
    last_edge = 0;
  endtask

endmodule
