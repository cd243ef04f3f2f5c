// Glitch-free switch between the two PLL clocks.
module bsm_clock_mux (
  input  logic pll_hi_clk,
  input  logic pll_lo_clk,
  input  logic clk_sel,      // 0 pll_hi, 1 pll_lo; asynchronous
  output logic clk_out,
  output logic lo_enabled    // pll_lo branch running, on pll_lo_clk
);

  logic hi_request;
  logic lo_request;
  logic hi_enabled;
  logic hi_clk_gated;
  logic lo_clk_gated;

  // BRANCH REQUESTS
  // A branch may start only once the other branch's enable has fallen, so the
  // old clock is stopped low before the new one passes its first edge.
  assign hi_request = ~clk_sel & ~lo_enabled;
  assign lo_request = clk_sel & ~hi_enabled;

  // ENABLE SYNCHRONIZERS
  // Falling-edge stages change the gate enables while each clock is low.
  bsm_sync_falling u_sync_hi (
    .clk (pll_hi_clk),
    .d   (hi_request),
    .q   (hi_enabled)
  );

  bsm_sync_falling u_sync_lo (
    .clk (pll_lo_clk),
    .d   (lo_request),
    .q   (lo_enabled)
  );

  // BRANCH GATES
  bsm_clock_gate u_gate_hi (
    .clk         (pll_hi_clk),
    .enable      (hi_enabled),
    .test_enable (1'b0),
    .gclk        (hi_clk_gated)
  );

  bsm_clock_gate u_gate_lo (
    .clk         (pll_lo_clk),
    .enable      (lo_enabled),
    .test_enable (1'b0),
    .gclk        (lo_clk_gated)
  );

  OR2x2_ASAP7_75t_L u_or (
    .A (hi_clk_gated),
    .B (lo_clk_gated),
    .Y (clk_out)
  );

endmodule
