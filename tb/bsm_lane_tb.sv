// Self-checking testbench of one bsm_lane at its own ports.
`timescale 1ns/1ps

module bsm_lane_tb;

  import bsm_ref_pkg::*;
  import bsm_tb_pkg::*;

  localparam int      CASE_TILES = 12;
  localparam int      CREDITS = 3;
  localparam int      FIRST_ROW_EDGES = 7;   // beat 0 sampled to row 0 valid, from the hit path
  localparam int      CREDIT_SLACK = 27;     // credit to beat 0, with one row per cycle kept
  localparam realtime RESET_MIN = 64.0;

  // The specification gives lane_idle no latency. Both sides of the lane's
  // ports are registered, so lane_idle may follow a transfer by two edges: one
  // into the lane's state and one into its port register.
  localparam int      IDLE_EDGES = 2;

  // PORTS OF THE DESIGN
  logic         clk = 0;
  logic         rst_n = 0;
  logic         xbar_valid = 0;
  logic [127:0] xbar_data = '0;
  logic         xbar_last = 0;
  logic         xbar_zero = 0;
  logic         xbar_credit;
  logic         pix_valid;
  logic         pix_ready = 0;
  logic [127:0] pix_data;
  logic         pix_last;
  logic         lane_idle;
  logic         lane_error;
  logic         scan_en = 0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

  bsm_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .xbar_valid  (xbar_valid),
    .xbar_data   (xbar_data),
    .xbar_last   (xbar_last),
    .xbar_zero   (xbar_zero),
    .xbar_credit (xbar_credit),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_last    (pix_last),
    .lane_idle   (lane_idle),
    .lane_error  (lane_error),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCK
  realtime period = 0.8889;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk = ~clk;
  end

  // TILES AND COMMANDS
  typedef enum int {
    UNIT_TILE,
    UNIT_MALFORMED,
    UNIT_ZERO
  } unit_kind_t;

  typedef struct {
    unit_kind_t kind;
    tile_bits_t tile;
    tile_rows_t rows;
    int         gap;    // idle cycles before beat 0
    string      name;
  } unit_t;

  unit_t to_send [$];
  unit_t owed [$];      // beat 0 driven, row 15 not yet taken

  tile_bits_t case_tiles [CASE_TILES];
  row_t       case_rows [CASE_TILES * ROWS];

  function automatic unit_t tile_unit(tile_bits_t tile, string name, int gap = 0);
    unit_t unit;
    unit.kind = model::tile_malformed(tile) ? UNIT_MALFORMED : UNIT_TILE;
    unit.tile = tile;
    model::decode_tile(tile, unit.rows);
    unit.gap = gap;
    unit.name = name;
    return unit;
  endfunction

  function automatic unit_t case_unit(int index, int gap = 0);
    unit_t unit;
    unit = tile_unit(case_tiles[index], $sformatf("case tile %0d", index), gap);
    for (int row = 0; row < ROWS; row++)
      unit.rows[row] = case_rows[ROWS * index + row];
    return unit;
  endfunction

  function automatic unit_t zero_unit(int gap = 0);
    unit_t unit;
    unit.kind = UNIT_ZERO;
    unit.tile = '0;
    for (int row = 0; row < ROWS; row++)
      unit.rows[row] = '0;
    unit.gap = gap;
    unit.name = "zero command";
    return unit;
  endfunction

  function automatic longint unsigned next_state();
    bench_state = mix64(bench_state);
    return bench_state;
  endfunction

  function automatic unit_t random_unit(int zero_percent, int malformed_percent, int gap);
    int pick;
    pick = below(100);
    if (pick < zero_percent)
      return zero_unit(gap);
    if (pick < zero_percent + malformed_percent)
      return tile_unit(model::malformed_tile(next_state()), "random malformed tile", gap);
    return tile_unit(model::random_tile(next_state()), "random tile", gap);
  endfunction

  // BENCH SETTINGS
  int  ready_percent = 100;
  int  hold_percent = 0;        // chance per cycle of a long pix_ready low
  int  credit_delay = 1;        // edges from a credit to the earliest beat 0 that uses it
  bit  reset_request = 1;
  bit  stream_check = 0;        // one row per cycle while a tile is owed

  // STATE SEEN AT THE PORTS
  longint cycle = 0;
  longint credit_usable [$];    // edge from which each free credit may carry beat 0
  int     beat = -1;            // beat of the tile being driven
  unit_t  current;
  bit     first_beat = 0;       // beat 0 is on the port
  int     ready_hold = 0;
  bit     in_reset = 0;

  int     row = 0;              // row of owed[0] taken next
  bit     row_held = 0;         // pix_valid high and not taken at the last edge
  row_t   held_data;
  logic   held_last;
  bit     stream_started = 0;
  longint first_row_deadline = -1;

  int     started = 0;          // units whose beat 0 was sampled
  int     finished = 0;         // units whose row 15 was taken
  int     started_before [IDLE_EDGES];    // [0] at the last edge
  int     finished_before [IDLE_EDGES];

  int     malformed_started = 0;
  int     malformed_finished = 0;
  int     error_pulses = 0;
  longint tiles_checked = 0;

  // CHECKS AT EACH EDGE
  function automatic void flush_lane();
    owed.delete();
    credit_usable.delete();
    for (int credit = 0; credit < CREDITS; credit++)
      credit_usable.push_back(0);
    row = 0;
    row_held = 0;
    stream_started = 0;
    first_row_deadline = -1;
    started = 0;
    finished = 0;
    for (int edge_index = 0; edge_index < IDLE_EDGES; edge_index++) begin
      started_before[edge_index] = 0;
      finished_before[edge_index] = 0;
    end
    malformed_started = 0;
    malformed_finished = 0;
    error_pulses = 0;
  endfunction

  function automatic void check_reset();
    if (in_reset) begin
      if (!lane_idle)
        error("lane_idle low in reset");
      if (pix_valid)
        error("pix_valid high in reset");
      if (xbar_credit)
        error("xbar_credit high in reset");
      if (lane_error)
        error("lane_error high in reset");
    end
    in_reset = 1;
    flush_lane();
  endfunction

  function automatic void take_row();
    unit_t unit;
    if (owed.size() == 0) begin
      error("pixel row taken with no tile owed");
      return;
    end
    unit = owed[0];
    if (pix_data != unit.rows[row])
      error($sformatf("%s, row %0d: pix_data %h, expected %h", unit.name, row, pix_data, unit.rows[row]));
    if (pix_last != (row == ROWS - 1))
      error($sformatf("%s, row %0d: pix_last %b", unit.name, row, pix_last));
    row++;
    if (row == ROWS) begin
      row = 0;
      void'(owed.pop_front());
      finished++;
      tiles_checked++;
      if (unit.kind == UNIT_MALFORMED) begin
        malformed_finished++;
        if (error_pulses < malformed_finished)
          error($sformatf("%s delivered before its lane_error pulse", unit.name));
      end
    end
  endfunction

  function automatic void check_edge();
    if (!rst_n) begin
      check_reset();
      return;
    end
    in_reset = 0;

    // Idle flag
    // Low from IDLE_EDGES after beat 0 until the edge that takes the last row,
    // high from IDLE_EDGES after the last row owed until the edge after the next beat 0.
    if (started_before[IDLE_EDGES - 1] > finished_before[0] && lane_idle)
      error($sformatf("lane_idle high while a tile is owed (%0d started, %0d delivered)",
                      started_before[IDLE_EDGES - 1], finished_before[0]));
    if (started_before[IDLE_EDGES - 1] == finished_before[IDLE_EDGES - 1] && !lane_idle)
      error("lane_idle low with nothing owed and no beat in flight");

    // Credits
    if (xbar_credit) begin
      if (credit_usable.size() >= CREDITS)
        error("xbar_credit with every input buffer free");
      else
        credit_usable.push_back(cycle + credit_delay);
    end

    // Beats
    if (xbar_valid && first_beat) begin
      started++;
      if (owed[owed.size() - 1].kind == UNIT_MALFORMED)
        malformed_started++;
      if (owed.size() == 1 && row == 0 && !pix_valid)
        first_row_deadline = cycle + FIRST_ROW_EDGES;
    end

    // Malformed tiles
    if (lane_error) begin
      error_pulses++;
      if (error_pulses > malformed_started)
        error("lane_error pulse with no malformed tile received");
    end

    // Pixel port
    if (row_held && !(pix_valid && pix_data == held_data && pix_last == held_last))
      error("pixel row withdrawn or changed before it was taken");
    if (first_row_deadline == cycle) begin
      if (!pix_valid)
        error($sformatf("row 0 not valid %0d edges after beat 0 reached an empty lane", FIRST_ROW_EDGES));
      first_row_deadline = -1;
    end
    if (pix_valid && owed.size() == 0)
      error("pix_valid high with no tile owed");
    if (stream_check && stream_started && (owed.size() > 0 || to_send.size() > 0) && !pix_valid)
      error("gap in the pixel stream while tiles are owed");
    if (pix_valid && pix_ready) begin
      take_row();
      stream_started = stream_check;
    end
    row_held = pix_valid && !pix_ready;
    held_data = pix_data;
    held_last = pix_last;

    for (int edge_index = IDLE_EDGES - 1; edge_index > 0; edge_index--) begin
      started_before[edge_index] = started_before[edge_index - 1];
      finished_before[edge_index] = finished_before[edge_index - 1];
    end
    started_before[0] = started;
    finished_before[0] = finished;
  endfunction

  // DRIVERS
  function automatic void drive_idle_beat();
    xbar_valid <= 1'b0;
    xbar_data <= {next_state(), next_state()};
    xbar_last <= next_state() % 2;
    xbar_zero <= next_state() % 2;
    first_beat = 0;
  endfunction

  function automatic void drive_beat();
    xbar_valid <= 1'b1;
    xbar_data <= current.tile[128 * beat +: 128];
    xbar_last <= (current.kind == UNIT_ZERO) || (beat == 7);
    xbar_zero <= (current.kind == UNIT_ZERO);
    first_beat = (beat == 0);
    if (current.kind == UNIT_ZERO || beat == 7)
      beat = -1;
    else
      beat++;
  endfunction

  function automatic void drive_edge();
    if (reset_request) begin
      rst_n <= 1'b0;
      beat = -1;
      drive_idle_beat();
    end else begin
      rst_n <= 1'b1;
      if (beat >= 0) begin
        drive_beat();
      end else if (to_send.size() > 0 && to_send[0].gap > 0) begin
        to_send[0].gap--;
        drive_idle_beat();
      end else if (to_send.size() > 0 && credit_usable.size() > 0 && credit_usable[0] <= cycle + 1) begin
        void'(credit_usable.pop_front());
        current = to_send.pop_front();
        owed.push_back(current);
        beat = 0;
        drive_beat();
      end else begin
        drive_idle_beat();
      end
    end

    if (ready_hold > 0) begin
      ready_hold--;
      pix_ready <= 1'b0;
    end else if (chance(hold_percent)) begin
      ready_hold = between(10, 80);
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= chance(ready_percent);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    check_edge();
    drive_edge();
  end

  // SEQUENCES
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // The lane's reset is the core reset after its synchronizer, so it lasts at least the core reset's minimum.
  task automatic reset_lane(int extra);
    reset_request = 1;
    cycles(int'(RESET_MIN / period) + 1 + extra);
    reset_request = 0;
  endtask

  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while ((to_send.size() > 0 || owed.size() > 0 || beat >= 0 || credit_usable.size() < CREDITS) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited == limit) begin
      error($sformatf("not drained after %0d cycles: %0d to send, %0d owed, %0d credits free", limit, to_send.size(),
                      owed.size(), credit_usable.size()));
      finish_run();
    end
    cycles(IDLE_EDGES + 2);
  endtask

  task automatic case_tiles_alone();
    ready_percent = 100;
    hold_percent = 0;
    for (int index = 0; index < CASE_TILES; index++) begin
      to_send.push_back(case_unit(index));
      drain();
    end
  endtask

  task automatic case_tiles_stalled();
    ready_percent = 40;
    hold_percent = 2;
    for (int index = 0; index < CASE_TILES; index++)
      to_send.push_back(case_unit(CASE_TILES - 1 - index, below(3)));
    drain();
  endtask

  // Each command reaches an empty lane, which holds it for some cycles before its first row is staged.
  task automatic zero_commands();
    for (int count = 0; count < 6; count++) begin
      ready_percent = (count % 2 == 0) ? 100 : 30;
      hold_percent = 0;
      to_send.push_back(zero_unit(below(4)));
      drain();
    end
    ready_percent = 80;
    for (int count = 0; count < 4; count++)
      to_send.push_back(zero_unit(below(2)));
    drain();
  endtask

  task automatic random_stream(int units, int ready, int hold, int zero_percent, int malformed_percent, int gap_percent);
    ready_percent = ready;
    hold_percent = hold;
    for (int count = 0; count < units; count++)
      to_send.push_back(random_unit(zero_percent, malformed_percent, chance(gap_percent) ? between(1, 30) : 0));
    drain();
  endtask

  // Beat 0 of each tile uses a credit CREDIT_SLACK edges after it was returned, and rows must still leave every cycle.
  task automatic steady_stream(int units);
    ready_percent = 100;
    hold_percent = 0;
    ready_hold = 0;
    credit_delay = CREDIT_SLACK;
    stream_started = 0;
    stream_check = 1;
    for (int count = 0; count < units; count++)
      to_send.push_back(random_unit(10, 5, 0));
    drain();
    stream_check = 0;
    credit_delay = 1;
  endtask

  task automatic resets_in_traffic(int count);
    for (int round = 0; round < count; round++) begin
      ready_percent = between(20, 100);
      hold_percent = below(3);
      for (int unit = 0; unit < 6; unit++)
        to_send.push_back(random_unit(20, 10, 0));
      cycles(between(2, 140));
      reset_request = 1;
      to_send.delete();

      // Beat 0 on the port at the first edge after the reset ends
      to_send.push_back(random_unit(30, 10, 0));
      to_send.push_back(random_unit(20, 10, 0));
      reset_lane(below(8));
      drain();
    end
  endtask

  // RUN
  task automatic finish_run();
    $display("bsm_lane_tb: %0d errors, %0d tiles checked, %0d cycles", error_count, tiles_checked, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    bench_state = mix64(64'(seed) ^ 64'h1A2E_0000_0000_0000);
    $readmemh("tests/cases/tiles.hex", case_tiles);
    $readmemh("tests/cases/tiles_rows.hex", case_rows);
    $display("bsm_lane_tb: seed %0d, period %0.4f ns", seed, period);

    reset_lane(below(8));
    cycles(4);

    case_tiles_alone();
    zero_commands();
    case_tiles_stalled();
    random_stream(150, 100, 0, 15, 10, 20);
    random_stream(150, 60, 1, 20, 10, 10);
    random_stream(100, 15, 0, 20, 10, 5);
    random_stream(100, 95, 4, 25, 5, 40);
    steady_stream(40);
    resets_in_traffic(4);
    random_stream(60, 70, 1, 20, 10, 10);
    finish_run();
  end

  // Watchdog
  initial begin
    int limit_us;
    limit_us = 200;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    error($sformatf("watchdog: run did not end within %0d us", limit_us));
    finish_run();
  end

endmodule
