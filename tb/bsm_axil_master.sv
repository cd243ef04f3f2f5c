// AXI4-Lite master for the register port, one write and one read at a time.
`timescale 1ns/1ps

module bsm_axil_master
  import bsm_tb_pkg::*;
(
  input  logic        clk,            // cfg_clk_out
  input  logic        rst_n,          // cfg_rst_n
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam realtime DRIVE_DELAY = 0.05;

  longint  cycle = 0;
  longint  request_cycle = 0;   // cycle of the later of AW and W of the last write
  longint  response_cycle = 0;  // cycle of its B
  realtime response_time = 0;
  int      ready_percent = 100; // BREADY and RREADY
  int      write_order = -1;    // 0 AW first, 1 W first, 2 both together, -1 drawn for each write
  bit      writes_held = 0;     // queued writes wait while set
  bit      reads_held = 0;      // queued reads wait while set

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
  end

  always @(posedge clk)
    cycle++;

  // COMMANDS
  // The testbench queues its accesses here, so each handshake sequence exists once in the compiled model.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } command_t;

  command_t   write_queue [$];
  command_t   read_queue [$];
  int         writes_queued = 0;
  int         writes_done = 0;
  int         reads_queued = 0;
  int         reads_done = 0;
  logic [1:0] write_responses [int];
  bit         write_completions [int];
  logic [31:0] read_values [int];
  logic [1:0] read_responses [int];
  bit         read_completions [int];

  initial
    forever begin
      @(posedge clk);
      if (write_queue.size() > 0 && !writes_held) begin
        logic [1:0] response;
        bit completed;
        write(write_queue[0].address, write_queue[0].data, write_queue[0].strobe, response, completed);
        void'(write_queue.pop_front());
        writes_done++;
        write_responses[writes_done] = response;
        write_completions[writes_done] = completed;
      end
    end

  initial
    forever begin
      @(posedge clk);
      if (read_queue.size() > 0 && !reads_held) begin
        logic [31:0] data;
        logic [1:0] response;
        bit completed;
        read(read_queue[0].address, data, response, completed);
        void'(read_queue.pop_front());
        reads_done++;
        read_values[reads_done] = data;
        read_responses[reads_done] = response;
        read_completions[reads_done] = completed;
      end
    end

  // HANDSHAKES
  // A write or read already under way when cfg_rst_n falls is given up, as the slave drops it.
  // One that is started while the reset is low is held until the port takes it.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit completed);
    int order;
    bit aw_done;
    bit w_done;
    bit held_in_reset;
    order = (write_order < 0) ? below(3) : write_order;
    aw_done = 0;
    w_done = 0;
    completed = 0;
    response = 2'd3;
    held_in_reset = !rst_n;

    #(DRIVE_DELAY);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = (order != 1);
    wvalid = (order != 0);

    forever begin
      @(posedge clk);
      if (rst_n)
        held_in_reset = 0;
      if (!rst_n && !held_in_reset) begin
        #(DRIVE_DELAY);
        awvalid = 0;
        wvalid = 0;
        bready = 0;
        return;
      end
      if (!(aw_done && w_done) && (aw_done || (awvalid && awready)) && (w_done || (wvalid && wready)))
        request_cycle = cycle;
      if (awvalid && awready)
        aw_done = 1;
      if (wvalid && wready)
        w_done = 1;
      if (bvalid && bready) begin
        response = bresp;
        completed = 1;
        response_cycle = cycle;
        response_time = $realtime;
        #(DRIVE_DELAY);
        bready = 0;
        return;
      end
      #(DRIVE_DELAY);
      if (aw_done)
        awvalid = 0;
      else if (w_done && chance(60))
        awvalid = 1;
      if (w_done)
        wvalid = 0;
      else if (aw_done && chance(60))
        wvalid = 1;
      bready = aw_done && w_done && chance(ready_percent);
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit completed);
    bit ar_done;
    bit held_in_reset;
    ar_done = 0;
    completed = 0;
    data = '0;
    response = 2'd3;
    held_in_reset = !rst_n;

    #(DRIVE_DELAY);
    araddr = address;
    arvalid = 1;

    forever begin
      @(posedge clk);
      if (rst_n)
        held_in_reset = 0;
      if (!rst_n && !held_in_reset) begin
        #(DRIVE_DELAY);
        arvalid = 0;
        rready = 0;
        return;
      end
      if (arvalid && arready)
        ar_done = 1;
      if (rvalid && rready) begin
        data = rdata;
        response = rresp;
        completed = 1;
        #(DRIVE_DELAY);
        rready = 0;
        return;
      end
      #(DRIVE_DELAY);
      if (ar_done)
        arvalid = 0;
      rready = ar_done && chance(ready_percent);
    end
  endtask

endmodule
