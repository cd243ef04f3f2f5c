// Clock multiplexer that puts the scan clock on a clock root in test mode.
module bsm_test_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  INVx2_ASAP7_75t_L u_inv (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_ao (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
