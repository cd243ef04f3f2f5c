// Row issue: steps through the held tiles a row per cycle and locates each row's bits.
module bsm_lane_row_issue #(
  parameter int STAGE_ROWS = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            beat_valid,
  input  logic            beat_last,
  input  logic            beat_zero,
  input  logic [1:0]      beat_buffer,
  input  logic [2:0]      beat_index,
  input  logic [15:0]     beat_widths,     // block row 0 widths while beat 1 is in the input register
  input  logic [63:0]     tile0_widths,
  input  logic [63:0]     tile1_widths,
  input  logic [63:0]     tile2_widths,
  input  logic [5:0]      header_length,
  input  logic [23:0]     tile0_lengths,
  input  logic [23:0]     tile1_lengths,
  input  logic [23:0]     tile2_lengths,
  input  logic [2:0]      tile_held,
  input  logic            row_taken,
  output logic            row_valid,
  output logic [1:0]      row_buffer,
  output logic [3:0]      row_index,
  output logic [23:0]     low_select,      // {buffer 2, buffer 1, buffer 0 beats}
  output logic            low_bypass,
  output logic [23:0]     high_select,
  output logic            high_bypass,
  output logic [4:0]      row_start,       // nibble of the row within the beat pair
  output logic [15:0]     row_widths
);

  localparam int DEPTH = 2 * STAGE_ROWS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [1:0]            issue_buffer;
  logic [1:0]            following_buffer;
  logic [3:0]            issue_row;
  logic [7:0]            issue_nibble;   // first residual nibble of the row in the tile
  logic [COUNT_BITS-1:0] reserved;       // rows in the unpacker or in staging
  logic [15:0]           issue_widths;   // widths of the block row issued next
  logic [5:0]            issue_nibbles;  // their sum, the row length in nibbles
  logic                  header_now;
  logic                  issue;
  logic                  row_clk;
  logic [1:0]            next_buffer;
  logic [3:0]            next_row;
  logic                  next_header;
  logic [63:0]           next_tile_widths;
  logic [23:0]           next_tile_lengths;
  logic [15:0]           next_widths;
  logic [5:0]            next_nibbles;
  logic [15:0]           widths;
  logic [5:0]            row_nibbles;
  logic                  filling;
  logic [3:0]            stored;         // beats of the tile in its buffer next cycle
  logic [3:0]            low_beat;
  logic [3:0]            high_beat;
  logic [23:0]           low_select_next;
  logic [23:0]           high_select_next;

  // ISSUE CONDITION
  // Row 0 may issue while beat 1 sits in the input register: beat 2 then
  // arrives in time for the beat pair select, and every later row r needs no
  // beat beyond r + 2.
  assign header_now = beat_valid & (beat_buffer == issue_buffer) & (beat_zero | (beat_index == 3'd1));
  assign issue = (tile_held[issue_buffer] | header_now) & (reserved != COUNT_BITS'(DEPTH));

  // ROW WIDTHS
  // The widths and length of the next block row are fetched a cycle ahead.
  // Beat 1 in the input register is used directly, since its buffer is written
  // only at the end of the cycle.
  assign widths = header_now ? beat_widths : issue_widths;
  assign row_nibbles = header_now ? header_length : issue_nibbles;

  assign following_buffer = (issue_buffer == 2'd2) ? 2'd0 : issue_buffer + 2'd1;
  assign next_buffer = (issue && issue_row == 4'd15) ? following_buffer : issue_buffer;
  assign next_row = issue ? issue_row + 4'd1 : issue_row;

  assign next_header = beat_valid & (beat_buffer == next_buffer) & (beat_index == 3'd1);

  always_comb begin
    case (next_buffer)
      2'd1: begin
        next_tile_widths = tile1_widths;
        next_tile_lengths = tile1_lengths;
      end
      2'd2: begin
        next_tile_widths = tile2_widths;
        next_tile_lengths = tile2_lengths;
      end
      default: begin
        next_tile_widths = tile0_widths;
        next_tile_lengths = tile0_lengths;
      end
    endcase
  end

  assign next_widths = next_header ? beat_widths : next_tile_widths[16*next_row[3:2] +: 16];
  assign next_nibbles = next_header ? header_length : next_tile_lengths[6*next_row[3:2] +: 6];

  always_ff @(posedge clk) begin
    issue_widths <= next_widths;
    issue_nibbles <= next_nibbles;
  end

  // BEAT PAIR SELECT
  // Beats arrive in consecutive cycles, so a tile still arriving has beats
  // 0 to beat_index + 1 in its buffer next cycle and the following beat in the
  // input register.
  assign filling = beat_valid & (beat_buffer == issue_buffer) & ~beat_last;
  assign stored = filling ? 4'(beat_index) + 4'd1 : 4'd8;

  assign low_beat = {1'b0, issue_nibble[7:5]};
  assign high_beat = low_beat + 4'd1;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int h = 0; h < 3; h++) begin
        low_select_next[8*h+k] = (issue_buffer == 2'(h)) & (low_beat == 4'(k)) & (low_beat < stored);
        high_select_next[8*h+k] = (issue_buffer == 2'(h)) & (high_beat == 4'(k)) & (high_beat < stored);
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_buffer <= 2'd0;
      issue_row <= 4'd0;
      issue_nibble <= 8'd48;
    end else if (issue) begin
      issue_row <= issue_row + 4'd1;
      if (issue_row == 4'd15) begin
        issue_buffer <= following_buffer;
        issue_nibble <= 8'd48;
      end else begin
        issue_nibble <= issue_nibble + 8'(row_nibbles);
      end
    end
  end

  // STAGING RESERVATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(issue) - COUNT_BITS'(row_taken);
    end
  end

  // ROW REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= issue;
    end
  end

  bsm_clock_gate u_gate (
    .clk         (clk),
    .enable      (issue | ~rst_n),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_buffer <= issue_buffer;
    row_index <= issue_row;
    low_select <= low_select_next;
    low_bypass <= filling & (low_beat == stored);
    high_select <= high_select_next;
    high_bypass <= filling & (high_beat == stored);
    row_start <= issue_nibble[4:0];
    row_widths <= widths;
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n && issue && header_now) begin
      assert (issue_row == 4'd0);
    end
    if (rst_n) begin
      assert (reserved <= COUNT_BITS'(DEPTH));
    end
  end

endmodule
