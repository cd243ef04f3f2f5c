// One compressed-tile buffer, loaded a beat at a time through clock gates.
module bsm_lane_tile_half (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0]    beat_load,
  input  logic [127:0]  beat_data,
  output logic [1023:0] tile
);

  for (genvar k = 0; k < 8; k++) begin : g_beat
    logic         beat_clk;
    logic [127:0] beat;

    bsm_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_load[k] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= beat_data;
    end

    assign tile[128*k +: 128] = beat;
  end

endmodule
