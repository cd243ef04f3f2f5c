// Decoded-row staging ring, written and read a row per cycle.
module bsm_lane_staging #(
  parameter int STAGE_ROWS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         row_write,
  input  logic [127:0] row_data,
  input  logic         row_taken,
  output logic         staged_any,
  output logic [127:0] staged_row
);

  localparam int DEPTH = 2 * STAGE_ROWS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]        write_slot;   // one-hot
  logic [DEPTH-1:0]        read_slot;    // one-hot
  logic [COUNT_BITS-1:0]   staged;
  logic [COUNT_BITS-1:0]   staged_next;
  logic [DEPTH-1:0][127:0] slot;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
    end else begin
      if (row_write) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (row_taken) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
    end
  end

  // OCCUPANCY
  assign staged_next = staged + COUNT_BITS'(row_write) - COUNT_BITS'(row_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= '0;
      staged_any <= 1'b0;
    end else begin
      staged <= staged_next;
      staged_any <= staged_next != '0;
    end
  end

  // ROWS
  for (genvar e = 0; e < DEPTH; e++) begin : g_slot
    logic         slot_clk;
    logic [127:0] row;

    bsm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((row_write & write_slot[e]) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      row <= row_data;
    end

    assign slot[e] = row;
  end

  // READ
  always_comb begin
    staged_row = '0;
    for (int e = 0; e < DEPTH; e++) begin
      staged_row = staged_row | ({128{read_slot[e]}} & slot[e]);
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(row_taken && staged == '0));
      assert (!(row_write && !row_taken && staged == COUNT_BITS'(DEPTH)));
    end
  end

endmodule
