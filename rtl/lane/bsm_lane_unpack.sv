// Row unpacker: beat pair select, then residual extract, then base add.
module bsm_lane_unpack (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          row_valid,
  input  logic [1:0]    row_buffer,
  input  logic [3:0]    row_index,
  input  logic [23:0]   low_select,
  input  logic          low_bypass,
  input  logic [23:0]   high_select,
  input  logic          high_bypass,
  input  logic [4:0]    row_start,
  input  logic [15:0]   row_widths,
  input  logic [127:0]  beat_data,
  input  logic [1023:0] tile0,
  input  logic [1023:0] tile1,
  input  logic [1023:0] tile2,
  input  logic [2:0]    tile_blank,
  output logic          row_write,
  output logic [127:0]  row_data,
  output logic          release_valid,
  output logic [1:0]    release_buffer
);

  logic [7:0][127:0] low_term;
  logic [7:0][127:0] high_term;
  logic [255:0]      pair_next;
  logic [23:0]       offset_next;
  logic              pair_clk;
  logic              pair_valid;
  logic [1:0]        pair_buffer;
  logic [3:0]        pair_index;
  logic [255:0]      pair;
  logic [23:0]       pair_offsets;     // nibble offset of each block in the pair
  logic [15:0]       pair_widths;

  logic [127:0]      block;
  logic [127:0]      residual_next;
  logic [127:0]      tile_bases;
  logic              residual_clk;
  logic              residual_valid;
  logic [1:0]        residual_buffer;
  logic [3:0]        residual_index;
  logic              residual_blank;
  logic [127:0]      residual;
  logic [31:0]       bases;            // the four blocks of the row's block row

  // STAGE 1: BEAT PAIR
  for (genvar k = 0; k < 8; k++) begin : g_beat
    assign low_term[k] = ({128{low_select[k]}} & tile0[128*k +: 128]) | ({128{low_select[8+k]}} & tile1[128*k +: 128]) | ({128{low_select[16+k]}} & tile2[128*k +: 128]);
    assign high_term[k] = ({128{high_select[k]}} & tile0[128*k +: 128]) | ({128{high_select[8+k]}} & tile1[128*k +: 128]) | ({128{high_select[16+k]}} & tile2[128*k +: 128]);
  end

  assign pair_next[127:0] = ({128{low_bypass}} & beat_data) | low_term[0] | low_term[1] | low_term[2] | low_term[3] | low_term[4] | low_term[5] | low_term[6] | low_term[7];
  assign pair_next[255:128] = ({128{high_bypass}} & beat_data) | high_term[0] | high_term[1] | high_term[2] | high_term[3] | high_term[4] | high_term[5] | high_term[6] | high_term[7];

  assign offset_next[5:0] = 6'(row_start);
  assign offset_next[11:6] = 6'(row_start) + 6'(row_widths[3:0]);
  assign offset_next[17:12] = 6'(row_start) + 6'(row_widths[3:0]) + 6'(row_widths[7:4]);
  assign offset_next[23:18] = 6'(row_start) + 6'(row_widths[3:0]) + 6'(row_widths[7:4]) + 6'(row_widths[11:8]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= row_valid;
    end
  end

  bsm_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (row_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair <= pair_next;
    pair_buffer <= row_buffer;
    pair_index <= row_index;
    pair_offsets <= offset_next;
    pair_widths <= row_widths;
  end

  // STAGE 2: BLOCK ALIGN AND RESIDUAL EXTRACT
  // Bit k of a residual exists only for widths above k, so the width select
  // also masks the unused upper bits.
  for (genvar j = 0; j < 4; j++) begin : g_block
    logic [255:0] aligned;
    logic [7:0]   width_hot;   // bit w-1 set for width w

    assign aligned = pair >> {pair_offsets[6*j +: 6], 2'b00};
    assign block[32*j +: 32] = aligned[31:0];

    for (genvar w = 1; w <= 8; w++) begin : g_width
      assign width_hot[w-1] = pair_widths[4*j +: 4] == 4'(w);
    end

    for (genvar i = 0; i < 4; i++) begin : g_pixel
      for (genvar k = 0; k < 8; k++) begin : g_bit
        logic [8:1] term;

        for (genvar w = 1; w <= 8; w++) begin : g_term
          if (w > k) begin : g_used
            assign term[w] = width_hot[w-1] & block[32*j + i*w + k];
          end else begin : g_unused
            assign term[w] = 1'b0;
          end
        end

        assign residual_next[32*j + 8*i + k] = |term;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= pair_valid;
    end
  end

  bsm_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (pair_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (residual_clk)
  );

  assign tile_bases = (pair_buffer == 2'd2) ? tile2[127:0] : (pair_buffer == 2'd1) ? tile1[127:0] : tile0[127:0];

  always_ff @(posedge residual_clk) begin
    residual <= residual_next;
    bases <= tile_bases[32*pair_index[3:2] +: 32];
    residual_buffer <= pair_buffer;
    residual_index <= pair_index;
    residual_blank <= tile_blank[pair_buffer];
  end

  // BASE ADD
  for (genvar p = 0; p < 16; p++) begin : g_add
    assign row_data[8*p +: 8] = {8{~residual_blank}} & (bases[8*(p/4) +: 8] + residual[8*p +: 8]);
  end

  assign row_write = residual_valid;
  assign release_valid = residual_valid & (residual_index == 4'd15);
  assign release_buffer = residual_buffer;

endmodule
