// AXI4 read-only memory that serves tiles, with reordering, interleaving and errors.
`timescale 1ns/1ps

module bsm_axi_memory
  import bsm_ref_pkg::*;
  import bsm_tb_pkg::*;
(
  input  logic         clk,            // fab_clk
  input  logic         rst_n,          // fab_rst_n
  input  logic         core_rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [2:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [2:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam realtime DRIVE_DELAY = 0.05;
  localparam int RESET_GRACE_CYCLES = 8;   // fab cycles for a core reset to reach the AR port

  typedef struct {
    logic [2:0]  id;
    logic [39:0] address;
    int          channel;
    longint      ready_cycle;
    int          beat;
    int          error_beat;   // -1 for none
    bit          failed;
    bit          before_reset; // issued before the last core reset
    realtime     issue_time;
  } read_t;

  read_t  reads [$];
  longint cycle = 0;
  int     current = -1;        // read whose beat is on the R channel, -2 for a stray beat
  bit     ar_waiting = 0;
  realtime ar_since = 0;
  logic [39:0] ar_address_held = '0;
  logic [2:0]  ar_id_held = '0;

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 0;
  end

  // Reads in flight when the core reset falls are completed, and the core drops their beats.
  always @(negedge core_rst_n)
    foreach (reads[index])
      reads[index].before_reset = 1;

  // An AR already on its way when the core reset fell may still serve a request that was then waiting.

  function automatic bit in_reset_snapshot(int engine, logic [39:0] address, output int channel);
    channel = -1;
    if (snapshot_time < 0 || ar_since > snapshot_time + RESET_GRACE_CYCLES * 1.0)
      return 0;
    return port_check::fetch_matches(reset_snapshot[engine], address, snapshot_time, channel);
  endfunction

  // AR CHECKS
  function automatic void accept_read(logic [2:0] id, logic [39:0] address);
    read_t read;
    int channel;
    bit early;

    if (arlen != 8'd3 || arsize != 3'd5 || arburst != 2'd1)
      error($sformatf("AR id %0d address %h: ARLEN %0d ARSIZE %0d ARBURST %0d, expected 3, 5, 1", id, address, arlen, arsize, arburst));
    if (address[6:0] != 0)
      error($sformatf("AR id %0d address %h is not a multiple of 128", id, address));
    foreach (reads[index])
      if (reads[index].id == id)
        error($sformatf("AR id %0d address %h while read %h of the same ID is outstanding", id, address, reads[index].address));

    early = 0;
    if (!port_check::fetch_matches(pending[id], address, $realtime, channel)) begin
      early = in_reset_snapshot(id, address, channel);
      if (!early) begin
        string waiting;
        waiting = "";
        foreach (pending[id][index])
          waiting = {waiting, " ", key_text(pending[id][index].key), $sformatf(" at %h",
                     tile_address(model::current_context(pending[id][index].key.channel),
                                  pending[id][index].key.tile_x, pending[id][index].key.tile_y))};
        error($sformatf("AR id %0d address %h serves no waiting request of engine %0d under a valid context (waiting:%s)",
                        id, address, id, waiting));
      end
    end

    // One fill per absent tile, unless the first one may have gone stale or was cut by a reset.
    // A clearing commit not yet answered when the first read was issued may mark it stale.
    foreach (reads[index])
      if (reads[index].address == address && !reads[index].before_reset && !early) begin
        bit stale;
        stale = 0;
        foreach (model::history[reads[index].channel][version])
          if (model::history[reads[index].channel][version].clears &&
              (!model::history[reads[index].channel][version].done ||
               model::history[reads[index].channel][version].done_time > reads[index].issue_time))
            stale = 1;
        if (!stale && reads[index].channel >= 0)
          error($sformatf("AR id %0d address %h while read id %0d of the same tile is outstanding", id, address, reads[index].id));
      end

    read.id = id;
    read.address = address;
    read.channel = channel;
    read.beat = 0;
    read.failed = 0;
    read.before_reset = early;
    read.issue_time = $realtime;
    if (memory_latency_once.exists(address)) begin
      read.ready_cycle = cycle + memory_latency_once[address];
      memory_latency_once.delete(address);
    end else begin
      read.ready_cycle = cycle + between(memory_latency_min, memory_latency_max);
    end
    read.error_beat = -1;
    if (memory_error_beat_once.exists(address)) begin
      read.error_beat = memory_error_beat_once[address];
      memory_error_beat_once.delete(address);
    end else if (memory_error_once.exists(address)) begin
      read.error_beat = below(4);
      memory_error_once.delete(address);
    end else if (below(1000) < memory_error_permille) begin
      read.error_beat = below(4);
    end
    reads.push_back(read);
    if (verbose)
      $display("%0.3f ns: AR id %0d address %h channel %0d, latency %0d, error beat %0d%s", $realtime, id, address,
               channel, read.ready_cycle - cycle, read.error_beat, early ? ", issued before the core reset" : "");

    if (!early)
      fetches++;
    if (fetch_count.exists(address))
      fetch_count[address]++;
    else
      fetch_count[address] = 1;
  endfunction

  function automatic void finish_read(int index);
    fill_record_t fill;
    if (verbose)
      $display("%0.3f ns: RLAST id %0d address %h%s", $realtime, reads[index].id, reads[index].address,
               reads[index].failed ? ", failed" : "");
    if (!reads[index].before_reset && reads[index].channel >= 0) begin
      fill.address = reads[index].address;
      fill.channel = reads[index].channel;
      fill.issue_time = reads[index].issue_time;
      fill.end_time = $realtime;
      fill.failed = reads[index].failed;
      model::fill_records.push_back(fill);
      if (fill.failed)
        failed_fills++;
    end
    reads.delete(index);
  endfunction

  // Reads ready for their next beat, held addresses aside; the oldest of each ID comes first.
  function automatic int pick_read();
    int ready [$];
    int index_in_progress;
    index_in_progress = -1;
    foreach (reads[index]) begin
      bit older_same_id;
      older_same_id = 0;
      for (int other = 0; other < index; other++)
        if (reads[other].id == reads[index].id)
          older_same_id = 1;
      if (!older_same_id && reads[index].ready_cycle <= cycle && !memory_hold.exists(reads[index].address)) begin
        ready.push_back(index);
        if (reads[index].beat > 0)
          index_in_progress = index;
      end
    end
    if (ready.size() == 0)
      return -1;
    if (!memory_interleave && index_in_progress >= 0)
      return index_in_progress;
    return ready[below(ready.size())];
  endfunction

  function automatic int stray_id();
    int idle [$];
    for (int id = 0; id < ENGINES; id++) begin
      bit busy;
      busy = arvalid && arid == id;
      foreach (reads[index])
        if (reads[index].id == id)
          busy = 1;
      if (!busy)
        idle.push_back(id);
    end
    if (idle.size() == 0)
      return -1;
    return idle[below(idle.size())];
  endfunction

  // FABRIC
  always @(posedge clk) begin
    bit next_rvalid;
    logic [255:0] next_data;
    logic [2:0] next_id;
    logic [1:0] next_resp;
    bit next_last;
    cycle++;
    next_rvalid = rvalid;
    next_data = rdata;
    next_id = rid;
    next_resp = rresp;
    next_last = rlast;

    if (!rst_n || !checks_on) begin
      // The fabric shares the reset, so reads in flight are lost
      reads.delete();
      current = -1;
      ar_waiting = 0;
      next_rvalid = 0;
      #(DRIVE_DELAY);
      arready = 0;
      rvalid = 0;
    end else begin
      // AR stability while waiting
      if (ar_waiting && (!arvalid || araddr != ar_address_held || arid != ar_id_held))
        error($sformatf("ARVALID or its payload changed before ARREADY (id %0d address %h)", ar_id_held, ar_address_held));
      if (arvalid && !ar_waiting)
        ar_since = $realtime;
      ar_waiting = arvalid && !arready;
      ar_address_held = araddr;
      ar_id_held = arid;

      if (arvalid && arready)
        accept_read(arid, araddr);

      // R transfer
      if (rvalid && rready) begin
        if (current >= 0) begin
          if (reads[current].beat == 0)
            first_beat_time[{reads[current].id, reads[current].address}] = $realtime;
          reads[current].beat++;
          if (rlast) begin
            last_beat_time[{reads[current].id, reads[current].address}] = $realtime;
            finish_read(current);
          end
        end
        current = -1;
        next_rvalid = 0;
      end

      // Next beat
      if (!next_rvalid && chance(memory_rvalid_percent)) begin
        int index;
        int stray;
        stray = (below(1000) < memory_stray_permille && !arvalid) ? stray_id() : -1;
        index = pick_read();
        if (stray >= 0) begin
          if (verbose)
            $display("%0.3f ns: R beat with RID %0d and no read outstanding", $realtime, stray);
          current = -2;
          next_rvalid = 1;
          next_id = 3'(stray);
          next_data = {8{32'hDEAD_BEEF}};
          next_resp = 2'd0;
          next_last = 1;
        end else if (index >= 0) begin
          current = index;
          next_rvalid = 1;
          next_id = reads[index].id;
          next_last = reads[index].beat == 3;
          if (reads[index].beat == reads[index].error_beat) begin
            reads[index].failed = 1;
            next_resp = 2'd2;
            next_data = {8{32'hBAD0_BAD0}} ^ {8{32'(cycle)}};
          end else begin
            next_resp = 2'd0;
            next_data = model::memory_beat(reads[index].address, reads[index].beat);
          end
        end
      end

      #(DRIVE_DELAY);
      arready = (current != -2) && chance(memory_arready_percent);
      rvalid = next_rvalid;
      rdata = next_data;
      rid = next_id;
      rresp = next_resp;
      rlast = next_last;
    end
  end

endmodule
