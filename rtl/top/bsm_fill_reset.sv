// Reset handshake that makes the core and fab sides of the fill FIFOs one reset unit.
module bsm_fill_reset (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic core_rst_sync_n,
  input  logic fab_rst_sync_n,

  output logic fab_rst_core_n,       // fab reset seen on core_clk
  output logic core_fifo_ok,         // core side may push and pop
  output logic core_pointer_rst_n,   // core side pointers

  output logic core_rst_fab_n,       // core reset seen on fab_clk
  output logic fab_fifo_ok,          // fab side may push and pop
  output logic fab_pointer_rst_n     // fab side pointers
);

  logic core_fifo_down;
  logic fab_fifo_down;
  logic fab_down_core;
  logic core_down_fab;

  // OWN RESET VIEWS
  // A side goes down for its own reset or for the other side's reset.
  bsm_sync u_fab_rst_core_sync (
    .clk (core_clk),
    .d   (fab_rst_sync_n),
    .q   (fab_rst_core_n)
  );

  bsm_sync u_core_rst_fab_sync (
    .clk (fab_clk),
    .d   (core_rst_sync_n),
    .q   (core_rst_fab_n)
  );

  always_ff @(posedge core_clk) begin
    core_fifo_down <= ~(core_rst_sync_n & fab_rst_core_n);
  end

  always_ff @(posedge fab_clk) begin
    fab_fifo_down <= ~(fab_rst_sync_n & core_rst_fab_n);
  end

  // DOWN STATE VIEWS
  // Pointers are cleared only while both sides are known to be down, so the
  // side that is still running never sees a pointer jump back. A side runs
  // again once both sides are up.
  bsm_sync u_fab_down_core_sync (
    .clk (core_clk),
    .d   (fab_fifo_down),
    .q   (fab_down_core)
  );

  bsm_sync u_core_down_fab_sync (
    .clk (fab_clk),
    .d   (core_fifo_down),
    .q   (core_down_fab)
  );

  assign core_fifo_ok       = ~core_fifo_down & ~fab_down_core;
  assign core_pointer_rst_n = ~(core_fifo_down & fab_down_core);
  assign fab_fifo_ok        = ~fab_fifo_down & ~core_down_fab;
  assign fab_pointer_rst_n  = ~(fab_fifo_down & core_down_fab);

endmodule
