// Lane: decompresses crossbar tiles into 16-pixel rows for one search engine.
module bsm_lane #(
  parameter int STAGE_ROWS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         xbar_valid,
  input  logic [127:0] xbar_data,
  input  logic         xbar_last,
  input  logic         xbar_zero,
  output logic         xbar_credit,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [127:0] pix_data,
  output logic         pix_last,
  output logic         lane_idle,
  output logic         lane_error,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic            beat_valid;
  logic [127:0]    beat_data;
  logic            beat_last;
  logic            beat_zero;
  logic [1:0]      beat_buffer;
  logic [2:0]      beat_index;
  logic [1023:0]   tile0;
  logic [1023:0]   tile1;
  logic [1023:0]   tile2;
  logic [2:0]      tile_held;
  logic [2:0]      tile_blank;
  logic [5:0]      header_length;
  logic [23:0]     tile0_lengths;
  logic [23:0]     tile1_lengths;
  logic [23:0]     tile2_lengths;

  logic            row_valid;
  logic [1:0]      row_buffer;
  logic [3:0]      row_index;
  logic [23:0]     low_select;
  logic            low_bypass;
  logic [23:0]     high_select;
  logic            high_bypass;
  logic [4:0]      row_start;
  logic [15:0]     row_widths;

  logic            row_write;
  logic [127:0]    row_data;
  logic            release_valid;
  logic [1:0]      release_buffer;

  logic            staged_any;
  logic [127:0]    staged_row;
  logic            row_taken;

  // INPUT
  bsm_lane_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .xbar_valid     (xbar_valid),
    .xbar_data      (xbar_data),
    .xbar_last      (xbar_last),
    .xbar_zero      (xbar_zero),
    .xbar_credit    (xbar_credit),
    .lane_error     (lane_error),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_zero      (beat_zero),
    .beat_buffer    (beat_buffer),
    .beat_index     (beat_index),
    .tile0          (tile0),
    .tile1          (tile1),
    .tile2          (tile2),
    .tile_held      (tile_held),
    .tile_blank     (tile_blank),
    .header_length  (header_length),
    .tile0_lengths  (tile0_lengths),
    .tile1_lengths  (tile1_lengths),
    .tile2_lengths  (tile2_lengths)
  );

  // ROW ISSUE
  bsm_lane_row_issue #(
    .STAGE_ROWS (STAGE_ROWS)
  ) u_row_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .beat_zero     (beat_zero),
    .beat_buffer   (beat_buffer),
    .beat_index    (beat_index),
    .beat_widths   (beat_data[15:0]),
    .tile0_widths  (tile0[191:128]),
    .tile1_widths  (tile1[191:128]),
    .tile2_widths  (tile2[191:128]),
    .header_length (header_length),
    .tile0_lengths (tile0_lengths),
    .tile1_lengths (tile1_lengths),
    .tile2_lengths (tile2_lengths),
    .tile_held     (tile_held),
    .row_taken     (row_taken),
    .row_valid     (row_valid),
    .row_buffer    (row_buffer),
    .row_index     (row_index),
    .low_select    (low_select),
    .low_bypass    (low_bypass),
    .high_select   (high_select),
    .high_bypass   (high_bypass),
    .row_start     (row_start),
    .row_widths    (row_widths)
  );

  // UNPACK
  bsm_lane_unpack u_unpack (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .row_valid      (row_valid),
    .row_buffer     (row_buffer),
    .row_index      (row_index),
    .low_select     (low_select),
    .low_bypass     (low_bypass),
    .high_select    (high_select),
    .high_bypass    (high_bypass),
    .row_start      (row_start),
    .row_widths     (row_widths),
    .beat_data      (beat_data),
    .tile0          (tile0),
    .tile1          (tile1),
    .tile2          (tile2),
    .tile_blank     (tile_blank),
    .row_write      (row_write),
    .row_data       (row_data),
    .release_valid  (release_valid),
    .release_buffer (release_buffer)
  );

  // STAGING
  bsm_lane_staging #(
    .STAGE_ROWS (STAGE_ROWS)
  ) u_staging (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .row_write  (row_write),
    .row_data   (row_data),
    .row_taken  (row_taken),
    .staged_any (staged_any),
    .staged_row (staged_row)
  );

  // PIXEL PORT
  bsm_lane_pixel_port u_pixel_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .staged_any (staged_any),
    .staged_row (staged_row),
    .row_taken  (row_taken),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .pix_last   (pix_last)
  );

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_idle <= 1'b1;
    end else begin
      lane_idle <= ~(beat_valid | (|tile_held) | staged_any | pix_valid);
    end
  end

  // Chains are stitched after placement.
  assign scan_out = 2'b00;

endmodule
