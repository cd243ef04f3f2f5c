// Simulation model of the 256 x 256 SRAM macro, overwriting on a write.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [0:255];

  // An unknown enable, address or write enable corrupts the whole array, as in
  // the kit's model. rd_out is unknown in every cycle that does not follow a read.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || ^addr_in === 1'bx || ^we_in === 1'bx)) begin
      for (int index = 0; index < 256; index++)
        memory[index] <= 'x;
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
