// Header decode: row lengths of each block row and the width range check.
module bsm_lane_header (
  input  logic [63:0]     widths,
  output logic [3:0][5:0] row_length,   // nibbles per row of each block row
  output logic            too_wide
);

  always_comb begin
    too_wide = 1'b0;
    for (int b = 0; b < 16; b++) begin
      too_wide = too_wide | (widths[4*b +: 4] > 4'd8);
    end
    for (int r = 0; r < 4; r++) begin
      row_length[r] = 6'(widths[16*r +: 4]) + 6'(widths[16*r+4 +: 4]) + 6'(widths[16*r+8 +: 4]) + 6'(widths[16*r+12 +: 4]);
    end
  end

endmodule
