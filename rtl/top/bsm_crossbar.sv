// Crossbar from the eight bank buses to the eight lane output registers.
module bsm_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic [7:0]        bus_valid,
  input  logic [7:0][2:0]   bus_lane,
  input  logic [7:0]        bus_last,
  input  logic [7:0][127:0] bus_data,
  input  logic [7:0]        zero_command,   // one per lane

  output logic [7:0]        xbar_valid,
  output logic [7:0][127:0] xbar_data,
  output logic [7:0]        xbar_last,
  output logic [7:0]        xbar_zero
);

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [7:0]   select;
    logic [127:0] selected_data;
    logic         selected_last;
    logic         data_clock;
    logic         valid_q;
    logic         last_q;
    logic         zero_q;
    logic [127:0] data_q;

    // LANE SELECT
    always_comb begin
      selected_data = '0;
      selected_last = 1'b0;
      for (int bank = 0; bank < 8; bank++) begin
        select[bank]  = bus_valid[bank] & (bus_lane[bank] == lane);
        selected_data = selected_data | ({128{select[bank]}} & bus_data[bank]);
        selected_last = selected_last | (select[bank] & bus_last[bank]);
      end
    end

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        last_q  <= 1'b0;
        zero_q  <= 1'b0;
      end else begin
        valid_q <= (|select) | zero_command[lane];
        last_q  <= selected_last | zero_command[lane];
        zero_q  <= zero_command[lane];
      end
    end

    bsm_clock_gate u_data_gate (
      .clk         (clk),
      .enable      ((|select) | ~rst_n),
      .test_enable (test_enable),
      .gclk        (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data_q <= selected_data;
    end

    assign xbar_valid[lane] = valid_q;
    assign xbar_last[lane]  = last_q;
    assign xbar_zero[lane]  = zero_q;
    assign xbar_data[lane]  = data_q;

    // CHECKS
    logic [8:0] senders;

    assign senders = {zero_command[lane], select};

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((senders & (senders - 9'd1)) == 9'd0)
          else $error("lane %0d selected by more than one bank bus", lane);
      end
    end
  end

endmodule
