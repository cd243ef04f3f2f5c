// AXI4 read master for tile fills, with its clock crossings to the core.
module bsm_fill (
  input  logic         core_clk,
  input  logic         fab_clk,            // free-running fab clock
  input  logic         core_rst_async_n,   // not used, the core side resets synchronously
  input  logic         core_rst_sync_n,
  input  logic         fab_rst_sync_n,
  input  logic         fab_rst_async_n,
  input  logic         scan_en,

  // CORE SIDE
  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [2:0]   ar_id,
  input  logic [39:0]  ar_addr,
  output logic         r_valid,
  input  logic         r_ready,
  output logic [2:0]   r_id,
  output logic [1:0]   r_beat,
  output logic [255:0] r_data,
  output logic         r_last,
  output logic         r_error,
  output logic         fill_restart,
  output logic         fill_ready,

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
  input  logic         m_axi_rlast
);

  localparam int AR_WIDTH  = 3 + 33;                // id, address bits 39:7
  localparam int R_WIDTH   = 3 + 2 + 1 + 1 + 256;   // id, beat, last, error, data
  localparam int ADDR_BITS = 2;
  localparam int DEPTH     = 1 << ADDR_BITS;

  // RESET HANDSHAKE
  logic fab_rst_core_n;
  logic core_fifo_ok;
  logic core_pointer_rst_n;
  logic core_rst_fab_n;
  logic fab_fifo_ok;
  logic fab_pointer_rst_n;

  bsm_fill_reset u_reset (
    .core_clk           (core_clk),
    .fab_clk            (fab_clk),
    .core_rst_sync_n    (core_rst_sync_n),
    .fab_rst_sync_n     (fab_rst_sync_n),
    .fab_rst_core_n     (fab_rst_core_n),
    .core_fifo_ok       (core_fifo_ok),
    .core_pointer_rst_n (core_pointer_rst_n),
    .core_rst_fab_n     (core_rst_fab_n),
    .fab_fifo_ok        (fab_fifo_ok),
    .fab_pointer_rst_n  (fab_pointer_rst_n)
  );

  // FIFOS
  logic                ar_full;
  logic                ar_push;
  logic                ar_pop;
  logic                ar_empty;
  logic [AR_WIDTH-1:0] ar_head;
  logic [2:0]          ar_head_id;
  logic [39:7]         ar_head_addr;

  logic                r_full;
  logic                r_push;
  logic                r_pop;
  logic                r_empty;
  logic [ADDR_BITS:0]  r_used;
  logic [R_WIDTH-1:0]  r_push_data;
  logic [R_WIDTH-1:0]  r_head;

  bsm_fill_fifo #(
    .WIDTH     (AR_WIDTH),
    .ADDR_BITS (ADDR_BITS)
  ) u_ar_fifo (
    .scan_en      (scan_en),
    .write_clk    (core_clk),
    .write_rst_n  (core_pointer_rst_n),
    .write_enable (ar_push),
    .write_data   ({ar_id, ar_addr[39:7]}),
    .write_full   (ar_full),
    .write_used   (),
    .read_clk     (fab_clk),
    .read_rst_n   (fab_pointer_rst_n),
    .read_enable  (ar_pop),
    .read_data    (ar_head),
    .read_empty   (ar_empty)
  );

  assign {ar_head_id, ar_head_addr} = ar_head;

  bsm_fill_fifo #(
    .WIDTH     (R_WIDTH),
    .ADDR_BITS (ADDR_BITS)
  ) u_r_fifo (
    .scan_en      (scan_en),
    .write_clk    (fab_clk),
    .write_rst_n  (fab_pointer_rst_n),
    .write_enable (r_push),
    .write_data   (r_push_data),
    .write_full   (r_full),
    .write_used   (r_used),
    .read_clk     (core_clk),
    .read_rst_n   (core_pointer_rst_n),
    .read_enable  (r_pop),
    .read_data    (r_head),
    .read_empty   (r_empty)
  );

  // CORE SIDE CONTROL
  // After a fab reset the core gets one fill_restart pulse, and ar_ready stays
  // low in that cycle, so no new read can be taken for one to be reissued.
  logic fab_was_down;
  logic restart_next;
  logic fill_ready_q;
  logic fill_restart_q;
  logic r_valid_q;

  assign restart_next = core_fifo_ok & fab_was_down;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      fab_was_down   <= 1'b0;
      fill_ready_q   <= 1'b0;
      fill_restart_q <= 1'b0;
    end else begin
      fab_was_down   <= (fab_was_down | ~fab_rst_core_n) & ~restart_next;
      fill_ready_q   <= core_fifo_ok & ~restart_next;
      fill_restart_q <= restart_next;
    end
  end

  assign ar_ready = fill_ready_q & core_fifo_ok & ~ar_full;
  assign ar_push  = ar_valid & ar_ready;

  // CORE SIDE BEAT REGISTER
  logic rdata_clk;

  assign r_pop = (~r_valid_q | r_ready) & ~r_empty & core_fifo_ok;

  always_ff @(posedge core_clk) begin
    if (!core_fifo_ok)
      r_valid_q <= 1'b0;
    else if (r_pop)
      r_valid_q <= 1'b1;
    else if (r_ready)
      r_valid_q <= 1'b0;
  end

  bsm_clock_gate u_rdata_gate (
    .clk         (core_clk),
    .enable      (r_pop | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    {r_id, r_beat, r_last, r_error, r_data} <= r_head;
  end

  assign r_valid      = r_valid_q;
  assign fill_ready   = fill_ready_q;
  assign fill_restart = fill_restart_q;

  // FAB SIDE CLOCK GATE
  // The fab register banks stop when no read is outstanding and both FIFOs
  // are empty. Every event that wakes them comes from the free-running side
  // (a pointer synchronizer or a reset view), so the gate opens in time.
  // A stray beat left in the R input stage when the gate stops is dropped at
  // the next edge, because no read can be outstanding before that edge.
  logic       fab_gclk;
  logic       fab_enable;
  logic       arvalid_q;
  logic       rready_q;
  logic [7:0] outstanding;

  assign fab_enable = ~fab_rst_sync_n
                    | ~core_rst_fab_n
                    | ~fab_fifo_ok
                    | (|outstanding)
                    | arvalid_q
                    | ~ar_empty
                    | ~rready_q
                    | (r_used != '0);

  bsm_clock_gate u_fab_gate (
    .clk         (fab_clk),
    .enable      (fab_enable),
    .test_enable (scan_en),
    .gclk        (fab_gclk)
  );

  // AR PORT REGISTER
  // Transfers are taken from the port registers, ahead of the reset gate, so
  // the asynchronous reset reaches no D input. In the two edges before the
  // synchronous reset, an AR that the fabric did not see is issued again with
  // the other reads in flight, and an R beat that it did not see carries the
  // read's own data.
  logic [39:7] araddr_q;
  logic [2:0]  arid_q;
  logic        ar_port_stale;
  logic        ar_fire;
  logic        core_view;
  logic [7:0]  stale;

  assign core_view = ~core_rst_fab_n;
  assign ar_fire   = arvalid_q & m_axi_arready;

  // A read is held back while an older read of its ID, issued before a core
  // reset, is still on the bus, so at most one read per ID is outstanding.
  // The core reset view stops new reads one cycle before the FIFO goes down.
  assign ar_pop = fab_fifo_ok & core_rst_fab_n & ~ar_empty & ~arvalid_q & ~outstanding[ar_head_id];

  always_ff @(posedge fab_gclk) begin
    if (!fab_rst_sync_n) begin
      arvalid_q     <= 1'b0;
      ar_port_stale <= 1'b0;
    end else begin
      if (ar_pop)
        arvalid_q <= 1'b1;
      else if (ar_fire)
        arvalid_q <= 1'b0;

      if (ar_fire)
        ar_port_stale <= 1'b0;
      else if (core_view && arvalid_q)
        ar_port_stale <= 1'b1;
    end
  end

  always_ff @(posedge fab_gclk) begin
    if (ar_pop) begin
      arid_q   <= ar_head_id;
      araddr_q <= ar_head_addr;
    end
  end

  // R INPUT STAGE
  // Every R input is registered here first, so no path from the m_axi_r*
  // pins reaches the per-ID state or the R FIFO's entry clock gates, which
  // are clocked ahead of the fab registers that the port budget counts from.
  // The stage holds a beat for one cycle only, since flow control keeps room
  // for it in the FIFO.
  logic         r_fire;
  logic         r_stage_valid;
  logic [2:0]   r_stage_id;
  logic [1:0]   r_stage_resp;
  logic         r_stage_last;
  logic [255:0] r_stage_data;

  assign r_fire = m_axi_rvalid & rready_q;

  always_ff @(posedge fab_gclk) begin
    if (!fab_rst_sync_n)
      r_stage_valid <= 1'b0;
    else
      r_stage_valid <= r_fire;
  end

  always_ff @(posedge fab_gclk) begin
    r_stage_id   <= m_axi_rid;
    r_stage_resp <= m_axi_rresp;
    r_stage_last <= m_axi_rlast;
    r_stage_data <= m_axi_rdata;
  end

  // PER-ID READ STATE
  // Staged beats go into the R FIFO. A read issued before a core reset is
  // marked stale and its beats are dropped up to RLAST. Beats of an ID with
  // no read outstanding are taken and dropped.
  logic [1:0] beat_count [0:7];
  logic       beat_live;

  assign beat_live = r_stage_valid & outstanding[r_stage_id];

  always_ff @(posedge fab_gclk) begin
    if (!fab_rst_sync_n) begin
      outstanding <= '0;
      stale       <= '0;
      for (int id = 0; id < 8; id++)
        beat_count[id] <= '0;
    end else begin
      for (int id = 0; id < 8; id++) begin
        if (core_view)
          stale[id] <= stale[id] | outstanding[id];

        if (beat_live && r_stage_id == 3'(id)) begin
          beat_count[id] <= beat_count[id] + 2'd1;
          if (r_stage_last) begin
            beat_count[id]  <= '0;
            outstanding[id] <= 1'b0;
            stale[id]       <= 1'b0;
          end
        end

        if (ar_fire && arid_q == 3'(id)) begin
          beat_count[id]  <= '0;
          outstanding[id] <= 1'b1;
          stale[id]       <= ar_port_stale | core_view;
        end
      end
    end
  end

  assign r_push      = beat_live & ~stale[r_stage_id] & fab_fifo_ok;
  assign r_push_data = {r_stage_id, beat_count[r_stage_id], r_stage_last, (r_stage_resp != 2'd0), r_stage_data};

  // R FLOW CONTROL
  // Ready for the next cycle is given only while the FIFO has room for every
  // beat that can still reach it: the beat in the stage, a beat taken now
  // while ready is high, and one more. Ready is counted rather than the
  // transfer, so no R input reaches this register. While the FIFO is down
  // every beat is dropped, so ready stays high.
  logic [ADDR_BITS:0] r_claimed;

  assign r_claimed = r_used + (ADDR_BITS + 1)'(r_stage_valid) + (ADDR_BITS + 1)'(rready_q);

  always_ff @(posedge fab_gclk) begin
    if (!fab_rst_sync_n)
      rready_q <= 1'b0;
    else if (!fab_fifo_ok)
      rready_q <= 1'b1;
    else
      rready_q <= r_claimed < (ADDR_BITS + 1)'(DEPTH);
  end

  // AXI4 OUTPUTS
  assign m_axi_arvalid = arvalid_q & fab_rst_async_n;
  assign m_axi_araddr  = {araddr_q, 7'd0};
  assign m_axi_arid    = arid_q;
  assign m_axi_arlen   = 8'd3;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'd1;
  assign m_axi_rready  = rready_q & fab_rst_async_n;

  // CHECKS
  always_ff @(posedge fab_clk) begin
    if (fab_rst_sync_n)
      assert (!(r_push && r_full))
        else $error("R beat pushed into a full FIFO");
  end

endmodule
