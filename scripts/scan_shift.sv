// Shifts a marker and a pseudo-random pattern through every scan chain and compares what comes out.
module scan_shift_check #(
  parameter int CHAINS = 2,
  parameter logic [32*CHAINS-1:0] LENGTHS = '0,  // flops per chain from the netlist, 0 if the trace broke
  parameter logic [CHAINS-1:0] INVERSIONS = '0
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // PHASES
  // A flush of zeros sets every chain to a known state from any start state.
  // Then a one marks the start of the pattern, and zeros push it out again.
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (int'(LENGTHS[32*chain +: 32]) > result)
        result = int'(LENGTHS[32*chain +: 32]);
    return result;
  endfunction

  localparam int SPAN = longest() + longest() / 4 + 64;
  localparam int PATTERN = 512;
  localparam int MARK = SPAN;
  localparam int CYCLES = MARK + PATTERN + SPAN;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] lfsr [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == MARK) begin
          sent[cycle][chain] = 1'b1;
        end else if (cycle > MARK && cycle < MARK + PATTERN) begin
          lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
          sent[cycle][chain] = lfsr[chain][0];
        end else begin
          sent[cycle][chain] = 1'b0;
        end
      end
    end
  end

  // SHIFT
  // scan_out is sampled and scan_in changed on the falling edge, half a
  // period away from the capturing edge.
  int cycle = 0;
  initial scan_in = '0;

  always @(negedge clk) begin
    if (cycle < CYCLES) begin
      seen[cycle] = scan_out;
      scan_in = sent[cycle];
      cycle = cycle + 1;
    end else begin
      judge();
      $finish;
    end
  end

  // JUDGE
  task automatic judge();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int expected = int'(LENGTHS[32*chain +: 32]);
      logic baseline = seen[MARK][chain];
      int measured = 0;
      int mismatches = 0;
      int unsettled = 0;
      logic pass;

      for (int index = longest() + 1; index <= MARK; index++)
        if (seen[index][chain] !== baseline)
          unsettled++;
      for (int index = MARK + 1; index < CYCLES && measured == 0; index++)
        if (seen[index][chain] !== baseline)
          measured = index - MARK;
      if (measured > 0)
        for (int index = MARK + measured; index < CYCLES; index++)
          if (seen[index][chain] !== (sent[index - measured][chain] ^ baseline))
            mismatches++;

      pass = expected > 0 && measured == expected && baseline === INVERSIONS[chain] && mismatches == 0 && unsettled == 0;
      if (!pass)
        failures++;
      $display("SCAN chain %0d length %0d expected %0d inversion %b expected %b mismatches %0d unsettled %0d %s",
               chain, measured, expected, baseline, INVERSIONS[chain], mismatches, unsettled, pass ? "PASS" : "FAIL");
    end
    $display("SCAN chains %0d cycles %0d failed %0d", CHAINS, CYCLES, failures);
    $display("SCAN %s", failures == 0 ? "PASS" : "FAIL");
  endtask

endmodule
