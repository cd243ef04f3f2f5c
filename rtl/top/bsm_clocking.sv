// Clock selection, test muxes, cfg clock divider and reset synchronizers.
module bsm_clocking (
  input  logic pll_hi_clk,
  input  logic pll_lo_clk,
  input  logic fab_clk_in,
  input  logic scan_clk,
  input  logic clk_sel,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic fab_rst_n,
  output logic core_clk,           // ungated core root
  output logic cfg_clk,
  output logic fab_clk,
  output logic clk_sel_ack,        // on cfg_clk
  output logic core_rst_async_n,
  output logic core_rst_sync_n,
  output logic cfg_rst_async_n,
  output logic cfg_rst_sync_n,
  output logic fab_rst_async_n,
  output logic fab_rst_sync_n
);

  logic mux_clk;
  logic div_clk;
  logic lo_enabled;
  logic lo_enabled_cfg;
  logic select_ack;

  // CORE ROOT
  bsm_clock_mux u_clock_mux (
    .pll_hi_clk (pll_hi_clk),
    .pll_lo_clk (pll_lo_clk),
    .clk_sel    (clk_sel),
    .clk_out    (mux_clk),
    .lo_enabled (lo_enabled)
  );

  bsm_test_mux u_core_tmux (
    .func_clk  (mux_clk),
    .test_clk  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (core_clk)
  );

  // CFG CLOCK
  bsm_clock_divider u_cfg_div (
    .clk     (core_clk),
    .clk_out (div_clk)
  );

  bsm_test_mux u_cfg_tmux (
    .func_clk  (div_clk),
    .test_clk  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (cfg_clk)
  );

  // FAB CLOCK
  bsm_test_mux u_fab_tmux (
    .func_clk  (fab_clk_in),
    .test_clk  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (fab_clk)
  );

  // SELECT ACKNOWLEDGE
  bsm_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (lo_enabled),
    .q   (lo_enabled_cfg)
  );

  always_ff @(posedge cfg_clk) begin
    select_ack <= lo_enabled_cfg;
  end

  assign clk_sel_ack = select_ack;

  // CORE RESET
  bsm_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_async_n)
  );

  bsm_sync u_core_rst_hold (
    .clk (core_clk),
    .d   (core_rst_async_n),
    .q   (core_rst_sync_n)
  );

  // CFG RESET
  bsm_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (cfg_rst_async_n)
  );

  bsm_sync u_cfg_rst_hold (
    .clk (cfg_clk),
    .d   (cfg_rst_async_n),
    .q   (cfg_rst_sync_n)
  );

  // FAB RESET
  bsm_reset_sync u_fab_rst_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .rst_n_out (fab_rst_async_n)
  );

  bsm_sync u_fab_rst_hold (
    .clk (fab_clk),
    .d   (fab_rst_async_n),
    .q   (fab_rst_sync_n)
  );

endmodule
