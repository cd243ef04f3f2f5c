// Model of one motion-search engine: sends requests and checks every answer row.
`timescale 1ns/1ps

module bsm_search_engine
  import bsm_ref_pkg::*;
  import bsm_tb_pkg::*;
(
  input  int           engine,
  input  logic         clk,            // core_clk_out
  input  logic         core_rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [5:0]   req_channel,
  output logic [6:0]   req_tile_x,
  output logic [6:0]   req_tile_y,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [127:0] pix_data,
  input  logic         pix_last
);

  localparam realtime DRIVE_DELAY = 0.05;
  localparam int STALL_LIMIT = 6000;

  longint cycle = 0;
  int     stall_cycles = 0;

  initial begin
    req_valid = 0;
    req_channel = '0;
    req_tile_x = '0;
    req_tile_y = '0;
    pix_ready = 0;
  end

  // PORT
  always @(posedge clk) begin
    bit next_valid;
    key_t next_key;
    cycle++;

    // Transfers at this edge
    if (req_valid && req_ready) begin
      pending_t request;
      request.key = {req_channel, req_tile_x, req_tile_y};
      request.accepted = $realtime;
      request.accept_cycle = cycle;
      request.first_row_cycle = 0;
      request.rows_seen = 0;
      pending[engine].push_back(request);
      last_accepted[engine] = $realtime;
      if (to_send[engine].size() > 0)
        void'(to_send[engine].pop_front());
    end
    if (pix_valid && pix_ready && checks_on) begin
      port_check::take_row(engine, cycle, pix_data, pix_last);
      stall_cycles = 0;
    end

    // Progress watchdog while the port is willing to take rows
    if (pending[engine].size() > 0 && !pix_hold[engine] && core_rst_n && checks_on) begin
      stall_cycles++;
      if (stall_cycles == STALL_LIMIT)
        error($sformatf("engine %0d: no row for %0d cycles with %0d answers outstanding",
                        engine, STALL_LIMIT, pending[engine].size()));
    end else begin
      stall_cycles = 0;
    end

    // Next request: a valid stays up with its payload until it is taken
    next_valid = req_valid && !req_ready;
    next_key = {req_channel, req_tile_x, req_tile_y};
    if (!next_valid && to_send[engine].size() > 0 && !chance(request_gap_percent[engine])) begin
      next_valid = 1;
      next_key = to_send[engine][0];
    end

    #(DRIVE_DELAY);
    req_valid = next_valid;
    {req_channel, req_tile_x, req_tile_y} = next_key;
    pix_ready = !pix_hold[engine] && chance(pix_ready_percent[engine]);
  end

endmodule
