// Clock-switch run of a bsm_top netlist, with every phase of the core root measured at the test mux output.
`timescale 1ns/1ps

`ifndef BSM_CORE_ROOT
`define BSM_CORE_ROOT u_bench.dut.\u_clocking/u_core_tmux/u_ao .Y
`endif

module bsm_switch_tb;

  bsm_tb u_bench ();

  wire core_root = `BSM_CORE_ROOT;

  // ROOT PHASES
  // A phase counts when both of its edges fall inside the bench's switching window.
  realtime last_edge = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime longest_low = 0;
  realtime shortest_at = 0;
  longint  high_phases = 0;
  longint  low_phases = 0;
  int      selects = 0;
  int      unknown_edges = 0;

  always @(core_root) begin
    realtime phase;
    if (!u_bench.u_monitor.phase_check_on) begin
      last_edge = -1.0;
    end else begin
      if (core_root !== 1'b0 && core_root !== 1'b1)
        unknown_edges++;
      if (last_edge >= 0) begin
        phase = $realtime - last_edge;
        if (phase < shortest_high && phase < shortest_low)
          shortest_at = $realtime;
        if (core_root == 1'b0) begin
          high_phases++;
          if (phase < shortest_high)
            shortest_high = phase;
        end else begin
          low_phases++;
          if (phase < shortest_low)
            shortest_low = phase;
          if (phase > longest_low)
            longest_low = phase;
        end
      end
      last_edge = $realtime;
    end
  end

  always @(u_bench.clk_sel)
    if (u_bench.u_monitor.phase_check_on)
      selects++;

  // ROWS DELIVERED WHILE SWITCHING
  longint rows = 0;

  always @(posedge u_bench.core_clk_out)
    if (u_bench.u_monitor.phase_check_on)
      for (int engine = 0; engine < bsm_ref_pkg::ENGINES; engine++)
        if (u_bench.pix_valid[engine] && u_bench.pix_ready[engine])
          rows++;

  // VERDICT
  final begin
    realtime limit;
    bit passed;
    limit = u_bench.hi_period / 2.0 - 0.0015;
    $display("SWITCH clk_sel changes %0d, root phases %0d high and %0d low, %0d unknown levels",
             selects, high_phases, low_phases, unknown_edges);
    $display("SWITCH shortest high %0.4f ns, shortest low %0.4f ns (at %0.3f ns), limit %0.4f ns, longest low %0.3f ns",
             shortest_high, shortest_low, shortest_at, limit, longest_low);
    $display("SWITCH rows delivered while switching %0d (%0d pixels), answers checked %0d, bench errors %0d",
             rows, rows * 16, bsm_tb_pkg::answers_checked, bsm_tb_pkg::error_count);
    passed = selects >= 20 && high_phases > 1000 && low_phases > 1000 && unknown_edges == 0 && rows > 0 &&
             shortest_high >= limit && shortest_low >= limit && bsm_tb_pkg::error_count == 0;
    if (passed)
      $display("SWITCH PASS");
    else
      $display("SWITCH FAIL");
  end

endmodule
