// Pixel port output register.
module bsm_lane_pixel_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         staged_any,
  input  logic [127:0] staged_row,
  output logic         row_taken,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [127:0] pix_data,
  output logic         pix_last
);

  logic       out_clk;
  logic [3:0] row_count;   // row of the tile taken next

  assign row_taken = staged_any & (~pix_valid | pix_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      row_count <= 4'd0;
    end else begin
      if (!pix_valid || pix_ready) begin
        pix_valid <= staged_any;
      end
      if (row_taken) begin
        row_count <= row_count + 4'd1;
      end
    end
  end

  bsm_clock_gate u_gate (
    .clk         (clk),
    .enable      (row_taken | ~rst_n),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    pix_data <= staged_row;
    pix_last <= row_count == 4'd15;
  end

endmodule
