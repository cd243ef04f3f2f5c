// Status counters read over the AXI4-Lite port.
module bsm_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_hit,
  input  logic        count_zero_tile,
  input  logic        count_fill_error,
  input  logic        count_miss,
  input  logic [7:0]  lane_error,
  output logic [31:0] cnt_zero_tiles,
  output logic [31:0] cnt_fill_errors,
  output logic [31:0] cnt_malformed,
  output logic [31:0] cnt_hits,
  output logic [31:0] cnt_misses
);

  logic [3:0]  step [0:4];
  logic [7:0]  lane_error_q;
  logic [3:0]  malformed_count;
  logic [31:0] count [0:4];

  // EVENT REGISTERS
  always_comb begin
    malformed_count = '0;
    for (int lane = 0; lane < 8; lane++) begin
      malformed_count = malformed_count + {3'd0, lane_error_q[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int counter = 0; counter < 5; counter++) begin
        step[counter] <= '0;
      end
      lane_error_q <= '0;
    end else begin
      step[0]      <= {3'd0, count_zero_tile};
      step[1]      <= {3'd0, count_fill_error};
      step[2]      <= malformed_count;
      step[3]      <= {3'd0, count_hit};
      step[4]      <= {3'd0, count_miss};
      lane_error_q <= lane_error;
    end
  end

  // COUNTERS
  // The carry out of the low half is added to the high half one cycle later,
  // and the low half is shown one cycle late to match, so a read never sees
  // the halves of two different counts.
  for (genvar counter = 0; counter < 5; counter++) begin : g_counter
    logic [16:0] low;
    logic [15:0] low_shown;
    logic [15:0] high;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low       <= '0;
        low_shown <= '0;
        high      <= '0;
      end else begin
        low       <= {1'b0, low[15:0]} + {13'd0, step[counter]};
        low_shown <= low[15:0];
        high      <= high + {15'd0, low[16]};
      end
    end

    assign count[counter] = {high, low_shown};
  end

  assign cnt_zero_tiles  = count[0];
  assign cnt_fill_errors = count[1];
  assign cnt_malformed   = count[2];
  assign cnt_hits        = count[3];
  assign cnt_misses      = count[4];

endmodule
