// Pixel port output register with a skid register behind it.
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

  logic         out_clk;
  logic         skid_clk;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic [3:0]   row_count;   // row of the tile taken next
  logic         row_last;
  logic         out_load;
  logic         skid_load;

  // HANDSHAKE
  // pix_ready reaches only the two load enables. The port takes a row from
  // staging whenever the skid register is empty, so the staging counters and
  // the row issue never see pix_ready.
  assign row_taken = staged_any & ~skid_valid;
  assign row_last  = (row_count == 4'd15);
  assign out_load  = (~pix_valid | pix_ready) & (skid_valid | row_taken);
  assign skid_load = row_taken & pix_valid & ~pix_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid  <= 1'b0;
      skid_valid <= 1'b0;
      row_count  <= 4'd0;
    end else begin
      if (!pix_valid || pix_ready) begin
        pix_valid  <= skid_valid | row_taken;
        skid_valid <= 1'b0;
      end else if (row_taken) begin
        skid_valid <= 1'b1;
      end
      if (row_taken) begin
        row_count <= row_count + 4'd1;
      end
    end
  end

  // OUTPUT REGISTER
  bsm_clock_gate u_gate (
    .clk         (clk),
    .enable      (out_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    pix_data <= skid_valid ? skid_data : staged_row;
    pix_last <= skid_valid ? skid_last : row_last;
  end

  // SKID REGISTER
  bsm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= staged_row;
    skid_last <= row_last;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(skid_valid && !pix_valid))
        else $error("skid register full behind an empty output register");
    end
  end

endmodule
