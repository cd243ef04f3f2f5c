// One tile bank: a 256 x 256 SRAM, its request register and its crossbar bus.
module bsm_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // READ COMMAND, registered here
  input  logic         read_valid,
  input  logic [7:0]   read_address,
  input  logic [2:0]   read_lane,
  input  logic         read_last,      // word 3 of a tile

  // FILL WRITE, in a cycle without a read
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,

  // BUS
  output logic         bus_valid,
  output logic [2:0]   bus_lane,
  output logic         bus_last,
  output logic [127:0] bus_data
);

  logic         request_valid;
  logic [7:0]   request_address;
  logic [2:0]   request_lane;
  logic         request_last;

  logic         data_pending;
  logic [2:0]   data_lane;
  logic         data_last;
  logic         hold_pending;
  logic [2:0]   hold_lane;
  logic         hold_last;

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_address;
  logic [255:0] sram_rdata;

  logic         beat_clock;
  logic         hold_clock;
  logic [127:0] beat_data;
  logic [127:0] hold_data;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= read_address;
    request_lane    <= read_lane;
    request_last    <= read_last;
  end

  // SRAM PORT
  assign sram_ce      = request_valid | write_valid;
  assign sram_we      = write_valid & ~request_valid;
  assign sram_address = request_valid ? request_address : write_address;

  bsm_sram_256x256 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_address),
    .wdata (write_data),
    .rdata (sram_rdata)
  );

  // READ DATA TRACKING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_pending <= 1'b0;
      hold_pending <= 1'b0;
      bus_valid    <= 1'b0;
    end else begin
      data_pending <= request_valid;
      hold_pending <= data_pending;
      bus_valid    <= data_pending | hold_pending;
    end
  end

  always_ff @(posedge clk) begin
    data_lane <= request_lane;
    data_last <= request_last;
    if (data_pending) begin
      hold_lane <= data_lane;
      hold_last <= data_last;
      bus_lane  <= data_lane;
      bus_last  <= 1'b0;
    end else begin
      bus_lane <= hold_lane;
      bus_last <= hold_last & hold_pending;
    end
  end

  // BEAT AND HOLD REGISTERS
  // The macro drives rd_out only in the cycle after the read, so the high half
  // is caught in the hold register at the same edge as the low half.
  bsm_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (data_pending | hold_pending | ~rst_n),
    .test_enable (test_enable),
    .gclk        (beat_clock)
  );

  bsm_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (data_pending | ~rst_n),
    .test_enable (test_enable),
    .gclk        (hold_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (data_pending)
      beat_data <= sram_rdata[127:0];
    else
      beat_data <= hold_data;
  end

  always_ff @(posedge hold_clock) begin
    hold_data <= sram_rdata[255:128];
  end

  assign bus_data = beat_data;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(request_valid && write_valid))
        else $error("bank read and fill write in one cycle");
      assert (!(data_pending && hold_pending))
        else $error("bank reads closer than two cycles");
    end
  end

endmodule
