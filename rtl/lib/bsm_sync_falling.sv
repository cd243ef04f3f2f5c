// Two-flop synchronizer on the falling clock edge, for the clock mux.
module bsm_sync_falling (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sync_stage1;
  logic sync_stage2;

  // No reset: the mux must start from any power-up state. The first stage is
  // written as an if so that an unknown input gives 0 in a four-state
  // simulation, which lets the mux leave X on its own.
  always_ff @(negedge clk) begin
    if (d)
      sync_stage1 <= 1'b1;
    else
      sync_stage1 <= 1'b0;
    sync_stage2 <= sync_stage1;
  end

  assign q = sync_stage2;

endmodule
