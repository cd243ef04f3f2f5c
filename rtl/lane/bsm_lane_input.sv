// Crossbar input register, the three tile input buffers and their status.
module bsm_lane_input (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          xbar_valid,
  input  logic [127:0]  xbar_data,
  input  logic          xbar_last,
  input  logic          xbar_zero,
  output logic          xbar_credit,
  output logic          lane_error,
  input  logic          release_valid,   // last row of a tile written to staging
  input  logic [1:0]    release_buffer,
  output logic          beat_valid,
  output logic [127:0]  beat_data,
  output logic          beat_last,
  output logic          beat_zero,
  output logic [1:0]    beat_buffer,
  output logic [2:0]    beat_index,
  output logic [1023:0] tile0,
  output logic [1023:0] tile1,
  output logic [1023:0] tile2,
  output logic [2:0]    tile_held,
  output logic [2:0]    tile_blank,      // zero command or malformed header
  output logic [5:0]    header_length,   // row length of block row 0 while beat 1 is in the input register
  output logic [23:0]   tile0_lengths,   // row length of each block row
  output logic [23:0]   tile1_lengths,
  output logic [23:0]   tile2_lengths
);

  logic            too_wide;
  logic [3:0][5:0] row_length;
  logic            header_beat;
  logic            check_valid;
  logic [1:0]      check_buffer;
  logic            check_zero;
  logic            check_wide;
  logic [23:0]     check_lengths;
  logic [7:0]      check_total;
  logic            malformed;
  logic [7:0]      load0;
  logic [7:0]      load1;
  logic [7:0]      load2;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= xbar_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= xbar_data;
    beat_last <= xbar_last;
    beat_zero <= xbar_zero;
  end

  // BEAT POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 3'd0;
      beat_buffer <= 2'd0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_index <= 3'd0;
        beat_buffer <= (beat_buffer == 2'd2) ? 2'd0 : beat_buffer + 2'd1;
      end else begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  // TILE BUFFERS
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      load0[k] = beat_valid & ~beat_zero & (beat_buffer == 2'd0) & (beat_index == 3'(k));
      load1[k] = beat_valid & ~beat_zero & (beat_buffer == 2'd1) & (beat_index == 3'(k));
      load2[k] = beat_valid & ~beat_zero & (beat_buffer == 2'd2) & (beat_index == 3'(k));
    end
  end

  bsm_lane_tile_half u_half0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .beat_load (load0),
    .beat_data (beat_data),
    .tile      (tile0)
  );

  bsm_lane_tile_half u_half1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .beat_load (load1),
    .beat_data (beat_data),
    .tile      (tile1)
  );

  bsm_lane_tile_half u_half2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .beat_load (load2),
    .beat_data (beat_data),
    .tile      (tile2)
  );

  // HEADER CHECK
  bsm_lane_header u_header (
    .widths     (beat_data[63:0]),
    .row_length (row_length),
    .too_wide   (too_wide)
  );

  assign header_length = row_length[0];

  // HELD FLAGS
  // A buffer counts as held from its header beat (beat 1, or the zero command)
  // until its last row is in staging, because rows may issue from then on.
  assign header_beat = beat_valid & (beat_zero | (beat_index == 3'd1));

  for (genvar h = 0; h < 3; h++) begin : g_held
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_held[h] <= 1'b0;
      end else if (header_beat && beat_buffer == 2'(h)) begin
        tile_held[h] <= 1'b1;
      end else if (release_valid && release_buffer == 2'(h)) begin
        tile_held[h] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_beat && beat_buffer == 2'd0) begin
      tile0_lengths <= row_length;
    end
    if (header_beat && beat_buffer == 2'd1) begin
      tile1_lengths <= row_length;
    end
    if (header_beat && beat_buffer == 2'd2) begin
      tile2_lengths <= row_length;
    end
  end

  // MALFORMED CHECK
  // The width total is taken a cycle after the header beat, from the stored
  // row lengths. The unpacker reads tile_blank only from its second stage on,
  // so row 0 still sees it in time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= header_beat;
    end
  end

  always_ff @(posedge clk) begin
    check_buffer <= beat_buffer;
    check_zero <= beat_zero;
    check_wide <= too_wide;
  end

  always_comb begin
    case (check_buffer)
      2'd1:    check_lengths = tile1_lengths;
      2'd2:    check_lengths = tile2_lengths;
      default: check_lengths = tile0_lengths;
    endcase
  end

  assign check_total = 8'(check_lengths[5:0]) + 8'(check_lengths[11:6]) + 8'(check_lengths[17:12]) + 8'(check_lengths[23:18]);
  assign malformed = check_wide | (check_total > 8'd52);

  for (genvar h = 0; h < 3; h++) begin : g_blank
    always_ff @(posedge clk) begin
      if (check_valid && check_buffer == 2'(h)) begin
        tile_blank[h] <= check_zero | malformed;
      end
    end
  end

  // CREDIT AND ERROR PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_credit <= 1'b0;
      lane_error <= 1'b0;
    end else begin
      xbar_credit <= release_valid;
      lane_error <= check_valid & ~check_zero & malformed;
    end
  end

  // PROTOCOL CHECKS
  always @(posedge clk) begin
    if (rst_n && beat_valid && beat_index == 3'd0) begin
      assert (!tile_held[beat_buffer]);
    end
    if (rst_n && beat_valid && !beat_zero) begin
      assert (beat_last == (beat_index == 3'd7));
    end
    if (rst_n && beat_index != 3'd0) begin
      assert (beat_valid && !beat_zero);
    end
    if (rst_n && beat_valid && beat_zero) begin
      assert (beat_last && beat_index == 3'd0);
    end
    if (rst_n) begin
      assert (beat_buffer != 2'd3);
    end
  end

endmodule
