// Core reset falls across the cfg_clk edge that takes a context acknowledge or an AXI4-Lite transfer.
`timescale 1ns/1ps

module bsm_cfg_reset_tb;

  localparam real CFG_PERIOD = 1.778;
  localparam real LAUNCH = 0.05;        // clock to output of the bench's own flops
  localparam real HOST_BUDGET = 0.978;  // AXI4-Lite output budget, 55% of cfg_clk
  localparam real SETTLE = 0.9;
  localparam int  CHANNEL = 5;
  localparam int  WAIT_LIMIT = 64;

  reg         cfg_clk = 0;
  reg         core_clk = 0;
  reg         cfg_rst_n = 0;
  reg         core_rst_n = 0;
  reg         s_axil_awvalid = 0;
  reg  [11:0] s_axil_awaddr = 0;
  reg         s_axil_wvalid = 0;
  reg  [31:0] s_axil_wdata = 0;
  reg         s_axil_bready = 0;
  reg         s_axil_arvalid = 0;
  reg  [11:0] s_axil_araddr = 0;
  reg         s_axil_rready = 0;
  reg         ctx_ack = 0;
  reg         core_ready = 0;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire        s_axil_bvalid;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_arready;
  wire        s_axil_rvalid;
  wire [31:0] s_axil_rdata;
  wire        ctx_req;
  wire        ctx_req_write;
  wire [5:0]  ctx_req_channel;
  wire [63:0] ctx_valid;

  bsm_cfg_cut dut (
    .cfg_clk         (cfg_clk),
    .core_clk        (core_clk),
    .cfg_rst_n       (cfg_rst_n),
    .core_rst_n      (core_rst_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .ctx_req         (ctx_req),
    .ctx_req_write   (ctx_req_write),
    .ctx_req_channel (ctx_req_channel),
    .ctx_valid       (ctx_valid),
    .ctx_ack         (ctx_ack),
    .core_ready      (core_ready)
  );

  // REGISTERS KEPT BY SYNTHESIS
  wire ctx_req_q      = dut.\u_cfg.ctx_req_q ;
  wire bvalid_q       = dut.\u_cfg.bvalid_q ;
  wire commit_pending = dut.\u_cfg.commit_pending ;
  wire ctx_valid_q    = dut.\u_cfg.ctx_valid_q [CHANNEL];
  wire arready_q      = dut.\u_cfg.arready_q ;
  wire aw_held        = dut.\u_cfg.aw_held ;
  wire w_held         = dut.\u_cfg.w_held ;
  wire ar_held        = dut.\u_cfg.ar_held ;

  // CLOCKS
  // cfg_clk is core_clk divided by two, both edges on the core's rising edges.
  always begin
    #0.445 core_clk = 1;
    #0.444 core_clk = 0;
  end

  always @(posedge core_clk)
    cfg_clk <= ~cfg_clk;

  // CORE SIDE
  // The core's synchronous reset clears its ready and acknowledge flops at the third core edge after the fall.
  int core_low_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      if (core_low_edges == 3) begin
        ctx_ack <= #(LAUNCH) 1'b0;
        core_ready <= #(LAUNCH) 1'b0;
      end
    end
  end

  // ANNOTATION CHECK
  real last_cfg_edge = 0;
  real ctx_req_delay = 0;
  real arready_delay = 0;

  always @(posedge cfg_clk)
    last_cfg_edge = $realtime;

  always @(posedge ctx_req)
    ctx_req_delay = $realtime - last_cfg_edge;

  always @(posedge s_axil_arready)
    arready_delay = $realtime - last_cfg_edge;

  // CORE RESET FALL
  real  fall_time;
  event fall_request;

  always @(fall_request) begin
    #(fall_time - $realtime);
    core_rst_n = 0;
  end

  // RESULTS
  // Offsets in a row that split the same way are reported as one range.
  int    errors = 0;
  int    splits = 0;
  int    ranges = 0;
  string range_text = "";
  int    range_from;
  int    range_to;

  task automatic error(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic close_range;
    if (range_text != "" && ranges <= 40)
      $display("SPLIT %0d to %0d ps: %s", range_from, range_to, range_text);
    range_text = "";
  endtask

  task automatic record(int offset, string took, string missed);
    string text;

    if (took == "" || missed == "") begin
      close_range();
      return;
    end
    splits++;
    text = {"took it:", took, "; missed it:", missed};
    if (text != range_text) begin
      close_range();
      ranges++;
      range_text = text;
      range_from = offset;
    end
    range_to = offset;
  endtask

  // BENCH STEPS
  task automatic wait_cfg_edges(int count);
    repeat (count)
      @(posedge cfg_clk);
  endtask

  task automatic start_trial;
    cfg_rst_n = 0;
    core_rst_n = 0;
    ctx_ack = 0;
    core_ready = 0;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 0;
    s_axil_rready = 0;
    #64;
    @(negedge core_clk);
    cfg_rst_n = 1;
    core_rst_n = 1;
    wait_cfg_edges(6);
    @(posedge core_clk);
    #(LAUNCH) core_ready = 1;
    wait_cfg_edges(4);
  endtask

  // COMMIT ACKNOWLEDGE
  // A commit with valid 1 to a channel that is not valid, so every register that takes the acknowledge changes.
  task automatic commit_trial(int offset);
    real edge_time;
    int  count;
    bit  aw_done;
    bit  w_done;
    string took;
    string missed;

    start_trial();
    @(posedge cfg_clk);
    #(LAUNCH);
    s_axil_awvalid = 1;
    s_axil_awaddr = 12'h410;
    s_axil_wvalid = 1;
    s_axil_wdata = 32'h8000_0000 | CHANNEL;
    aw_done = 0;
    w_done = 0;
    count = 0;
    while (!(aw_done && w_done) && count < WAIT_LIMIT) begin
      @(posedge cfg_clk);
      aw_done |= s_axil_awvalid & s_axil_awready;
      w_done |= s_axil_wvalid & s_axil_wready;
      #(LAUNCH);
      if (aw_done)
        s_axil_awvalid = 0;
      if (w_done)
        s_axil_wvalid = 0;
      count++;
    end
    if (count == WAIT_LIMIT) begin
      error("the commit write was not taken");
      return;
    end

    count = 0;
    while (ctx_req !== 1 && count < WAIT_LIMIT) begin
      @(posedge core_clk);
      count++;
    end
    if (count == WAIT_LIMIT) begin
      error("ctx_req did not rise");
      return;
    end
    if (ctx_req_delay < 0.01) begin
      error($sformatf("ctx_req rose %0.3f ns after its clock edge, so the SDF delays are not applied", ctx_req_delay));
      return;
    end
    repeat (3)
      @(posedge core_clk);

    // The acknowledge leaves a core flop at a falling cfg_clk edge and is taken at the next rising one.
    @(negedge cfg_clk);
    edge_time = $realtime + CFG_PERIOD / 2.0;
    #(LAUNCH) ctx_ack = 1;
    fall_time = edge_time + offset / 1000.0;
    -> fall_request;

    #(edge_time - 0.01 - $realtime);
    if ({ctx_req_q, bvalid_q, commit_pending, ctx_valid_q, arready_q} !== 5'b10101) begin
      error($sformatf("offset %0d ps: state before the edge is %b%b%b%b%b, expected 10101", offset,
                      ctx_req_q, bvalid_q, commit_pending, ctx_valid_q, arready_q));
      return;
    end

    #(edge_time + SETTLE - $realtime);
    took = "";
    missed = "";
    if (ctx_req_q === 0) took = {took, " ctx_req_q"}; else missed = {missed, " ctx_req_q"};
    if (bvalid_q === 1) took = {took, " bvalid_q"}; else missed = {missed, " bvalid_q"};
    if (commit_pending === 0) took = {took, " commit_pending"}; else missed = {missed, " commit_pending"};
    if (ctx_valid_q === 1) took = {took, " ctx_valid_q"}; else missed = {missed, " ctx_valid_q"};
    if (arready_q === 1) took = {took, " arready_q"}; else missed = {missed, " arready_q"};
    record(offset, took, missed);

    #(edge_time + 2 * CFG_PERIOD + SETTLE - $realtime);
    if (s_axil_arready !== 0)
      error($sformatf("offset %0d ps: ARREADY is still high after the second edge that follows the fall", offset));
  endtask

  // AW, W AND AR TRANSFERS
  // The host's own flop samples a ready somewhere between the edge itself and the output budget before it, so
  // both ends are checked against the slave's holding registers.
  task automatic transfer_trial(int offset);
    real edge_time;
    int  count;
    bit  budget_aw;
    bit  budget_w;
    bit  budget_ar;
    bit  pin_aw;
    bit  pin_w;
    bit  pin_ar;
    string took;
    string missed;

    start_trial();
    count = 0;
    while (!(s_axil_awready && s_axil_wready && s_axil_arready) && count < WAIT_LIMIT) begin
      @(posedge cfg_clk);
      count++;
    end
    if (count == WAIT_LIMIT) begin
      error("the readies did not rise");
      return;
    end
    if (arready_delay < 0.01) begin
      error($sformatf("ARREADY rose %0.3f ns after its clock edge, so the SDF delays are not applied", arready_delay));
      return;
    end

    @(posedge cfg_clk);
    edge_time = $realtime + CFG_PERIOD;
    fall_time = edge_time + offset / 1000.0;
    -> fall_request;
    #(LAUNCH);
    s_axil_awvalid = 1;
    s_axil_awaddr = 12'h400;
    s_axil_wvalid = 1;
    s_axil_wdata = 32'h1234_5680;
    s_axil_arvalid = 1;
    s_axil_araddr = 12'h420;

    #(edge_time - HOST_BUDGET - $realtime);
    budget_aw = s_axil_awready;
    budget_w = s_axil_wready;
    budget_ar = s_axil_arready;
    #(edge_time - 0.01 - $realtime);
    if ({aw_held, w_held, ar_held} !== 3'b000) begin
      error($sformatf("offset %0d ps: a holding register is set before the edge", offset));
      return;
    end
    #(edge_time - $realtime);
    pin_aw = s_axil_awready;
    pin_w = s_axil_wready;
    pin_ar = s_axil_arready;

    #(edge_time + SETTLE - $realtime);
    took = "";
    missed = "";
    if (aw_held === 1) took = {took, " aw_held"}; else missed = {missed, " aw_held"};
    if (w_held === 1) took = {took, " w_held"}; else missed = {missed, " w_held"};
    if (ar_held === 1) took = {took, " ar_held"}; else missed = {missed, " ar_held"};
    if (pin_aw) took = {took, " AWREADY at the edge"}; else missed = {missed, " AWREADY at the edge"};
    if (pin_w) took = {took, " WREADY at the edge"}; else missed = {missed, " WREADY at the edge"};
    if (pin_ar) took = {took, " ARREADY at the edge"}; else missed = {missed, " ARREADY at the edge"};
    if (budget_aw) took = {took, " AWREADY at the budget"}; else missed = {missed, " AWREADY at the budget"};
    if (budget_w) took = {took, " WREADY at the budget"}; else missed = {missed, " WREADY at the budget"};
    if (budget_ar) took = {took, " ARREADY at the budget"}; else missed = {missed, " ARREADY at the budget"};
    record(offset, took, missed);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
  endtask

  // SWEEP
  string sdf_file;
  string test;
  int    from_ps;
  int    to_ps;
  int    step_ps;
  int    runs = 0;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("ERROR: no SDF file given (+sdf=FILE)");
      $display("CFG RESET SPLIT FAIL");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
    if (!$value$plusargs("test=%s", test) || !$value$plusargs("from_ps=%d", from_ps) ||
        !$value$plusargs("to_ps=%d", to_ps) || !$value$plusargs("step_ps=%d", step_ps) || step_ps <= 0) begin
      $display("ERROR: +test, +from_ps, +to_ps and +step_ps must be given");
      $display("CFG RESET SPLIT FAIL");
      $finish;
    end

    for (int offset = from_ps; offset <= to_ps && errors == 0; offset += step_ps) begin
      if (test == "ack")
        commit_trial(offset);
      else if (test == "transfer")
        transfer_trial(offset);
      else
        error($sformatf("unknown test %s", test));
      runs++;
    end

    close_range();
    $display("SUMMARY %s: %0d runs from %0d to %0d ps in %0d ps steps, %0d split in %0d ranges", test, runs,
             from_ps, to_ps, step_ps, splits, ranges);
    if (errors == 0 && splits == 0)
      $display("CFG RESET SPLIT PASS");
    else
      $display("CFG RESET SPLIT FAIL");
    $finish;
  end

endmodule
