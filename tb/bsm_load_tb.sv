// Full-load activity of a bsm_top netlist: the bench's workload, recorded over its random resident-tile phase.
`timescale 1ns/1ps

module bsm_load_tb;

  bsm_tb u_bench ();

  // ACTIVITY WINDOW
  // The run ends with the window, before the bench's later phases, so the SAIF holds the window alone.
  string   saif_file = "load.saif";
  realtime window_start;

  initial begin
    void'($value$plusargs("saif=%s", saif_file));
    wait (bsm_tb_pkg::record_tiles == 1'b1);
    window_start = $realtime;
    $dumpfile(saif_file);
    $dumpvars(0, u_bench.dut);
    wait (bsm_tb_pkg::record_tiles == 1'b0);
    $display("POWER window %0.3f ns to %0.3f ns, %0d answers checked, %0d bench errors",
             window_start, $realtime, bsm_tb_pkg::answers_checked, bsm_tb_pkg::error_count);
    if (bsm_tb_pkg::error_count == 0)
      $display("POWER RUN PASS");
    else
      $display("POWER RUN FAIL");
    $finish;
  end

endmodule
