// Divide-by-two clock generator, without reset.
module bsm_clock_divider (
  input  logic clk,
  output logic clk_out
);

  logic div_state;

  // No reset, because a core reset must not stop the divided clock. The if
  // form lets a four-state simulation leave X after the first edge.
  always_ff @(posedge clk) begin
    if (div_state)
      div_state <= 1'b0;
    else
      div_state <= 1'b1;
  end

  assign clk_out = div_state;

endmodule
