// Central in-order grant of bank slots and lane credits, and the read schedule.
module bsm_grant (
  input  logic            clk,
  input  logic            rst_n,

  // RESOLVED READS AND ZERO TILES
  input  logic            push_valid,
  input  logic [2:0]      push_lane,
  input  logic            push_zero,
  input  logic [6:0]      push_set,
  input  logic [1:0]      push_way,

  // LANE STATUS, from the lane output registers
  input  logic [7:0]      lane_credit,
  input  logic [7:0]      lane_idle,
  output logic [7:0]      credit_available,
  output logic [7:0]      lane_active,

  // SLOTS WITH A READ SCHEDULED
  input  logic [6:0]      query_set,
  output logic [3:0]      pinned_ways,
  output logic            read_done_valid,
  output logic [6:0]      read_done_set,
  input  logic            fill_write_valid,
  input  logic [6:0]      fill_write_set,
  input  logic [1:0]      fill_write_way,

  // BANK AND LANE COMMANDS
  output logic [7:0]      bank_read_valid,
  output logic [7:0][7:0] bank_read_address,
  output logic [7:0][2:0] bank_read_lane,
  output logic [7:0]      bank_read_last,
  output logic [7:0]      bank_read_now,    // bank read in this cycle
  output logic [7:0]      zero_command
);

  // LANE FIFOS
  // Three entries a lane are enough, because an entry is pushed only against
  // one of the lane's three credits. Entry 0 is the head.
  localparam int DEPTH = 3;

  logic [7:0] head_valid;
  logic [7:0] head_zero;
  logic [6:0] head_set [0:7];
  logic [1:0] head_way [0:7];
  logic [DEPTH-1:0] entry_valid [0:7];
  logic [DEPTH-1:0] entry_zero  [0:7];
  logic [6:0]       entry_set   [0:7][0:DEPTH-1];
  logic [1:0]       entry_way   [0:7][0:DEPTH-1];
  logic [7:0] lane_full;
  logic [7:0] lane_push;
  logic [7:0] lane_pop;

  // GRANT
  logic [7:0] lane_free;          // last tile's beats are past
  logic [7:0] lane_ready;
  logic [7:0] grant_onehot;
  logic       grant_valid;
  logic [2:0] grant_lane;
  logic       grant_zero;
  logic [6:0] grant_set;
  logic [1:0] grant_way;
  logic [7:0] grant_mask;         // lanes above the last grant
  logic [7:0] grant_masked;
  logic [7:0] waited;             // head waiting for eight cycles or more
  logic [7:0] waited_masked;
  logic [7:0] waited_first;
  logic [7:0] grant_request;

  // SCHEDULE
  // reserved[b][k]: bank b loads its request register k edges from now.
  logic       late;                           // grant of this cycle starts one cycle late
  logic [7:0] reserved [0:7];
  logic [7:0] reserved_next [0:7];
  logic [7:0] lane_reservation [0:7][0:7];    // lane, bank
  logic [7:0] reserved_now;
  logic [7:0] conflict [0:3];                 // word, first bank of the tile
  logic [7:0] start_ok;

  logic [7:0] tap_valid;
  logic [8:0] late_tap_valid;
  logic [8:0] tap_zero;
  logic [2:0] tap_lane [0:8];
  logic [6:0] tap_set  [0:8];
  logic [1:0] tap_way  [0:8];
  logic       late_done_valid;
  logic [6:0] late_done_set;

  // LANES
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [DEPTH-1:0] valid_q;
    logic [DEPTH-1:0] zero_q;
    logic [6:0]       set_q [0:DEPTH-1];
    logic [1:0]       way_q [0:DEPTH-1];
    logic [DEPTH-1:0] shifted;     // valid bits after the pop
    logic [DEPTH-1:0] load;
    logic [1:0] credits;
    logic [2:0] wait_count;
    logic       credit_q;
    logic       idle_q;
    logic       active_q;
    logic [3:0] head_age;
    logic       push;
    logic       pop;

    assign push = push_valid & (push_lane == 3'(lane));
    assign pop  = grant_onehot[lane];

    // FIFO
    // A pop shifts every entry down by one, and a push fills the first entry
    // left empty after the shift.
    assign shifted = pop ? {1'b0, valid_q[DEPTH-1:1]} : valid_q;

    always_comb begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (entry == 0)
          load[entry] = push & ~shifted[0];
        else
          load[entry] = push & shifted[entry - 1] & ~shifted[entry];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q <= '0;
      else
        valid_q <= shifted | load;
    end

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (load[entry]) begin
          zero_q[entry] <= push_zero;
          set_q[entry]  <= push_set;
          way_q[entry]  <= push_way;
        end else if (pop && entry < DEPTH - 1) begin
          zero_q[entry] <= zero_q[entry + 1];
          set_q[entry]  <= set_q[entry + 1];
          way_q[entry]  <= way_q[entry + 1];
        end
      end
    end

    // CREDITS AND BEAT SPACING
    // A tile holds its lane's input for eight cycles. A zero command blocks the
    // lane for two, because a late grant in the next cycle would reach the
    // lane in the same cycle as the command.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits    <= 2'd3;
        wait_count <= '0;
        credit_q   <= 1'b0;
        idle_q     <= 1'b1;
        active_q   <= 1'b0;
        head_age   <= '0;
      end else begin
        credits  <= credits - {1'b0, push} + {1'b0, credit_q};
        credit_q <= lane_credit[lane];
        idle_q   <= lane_idle[lane];
        active_q <= (credits != 2'd3) | ~idle_q;
        if (pop)
          wait_count <= zero_q[0] ? 3'd1 : 3'd7;
        else if (wait_count != 3'd0)
          wait_count <= wait_count - 3'd1;
        if (pop || !valid_q[0])
          head_age <= '0;
        else if (!head_age[3])
          head_age <= head_age + 4'd1;
      end
    end

    assign head_valid[lane]       = valid_q[0];
    assign head_zero[lane]        = zero_q[0];
    assign head_set[lane]         = set_q[0];
    assign head_way[lane]         = way_q[0];
    assign entry_valid[lane]      = valid_q;
    assign entry_zero[lane]       = zero_q;
    assign entry_set[lane]        = set_q;
    assign entry_way[lane]        = way_q;
    assign lane_full[lane]        = valid_q[DEPTH-1];
    assign lane_push[lane]        = push;
    assign lane_pop[lane]         = pop;
    assign lane_free[lane]        = (wait_count == 3'd0);
    assign waited[lane]           = head_age[3];
    assign lane_active[lane]      = active_q;

    // A returned credit is offered to the lookup one cycle before it is
    // counted. Only this lane's engine takes its credits, one lookup at a
    // time, so the count cannot run below zero.
    assign credit_available[lane] = (credits != 2'd0) | credit_q;

    // Each lane's reservation is formed from its head alone, in parallel with
    // the choice, and the granted one is merged in.
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      for (genvar step = 0; step < 8; step++) begin : g_step
        if (step % 2 == 0) begin : g_on_time
          assign lane_reservation[lane][bank][step] = ~late & ~zero_q[0] & (3'(set_q[0][2:0] + 3'(step / 2)) == 3'(bank));
        end else begin : g_late
          assign lane_reservation[lane][bank][step] = late & ~zero_q[0] & (3'(set_q[0][2:0] + 3'(step / 2)) == 3'(bank));
        end
      end
    end
  end

  // GRANT PHASE
  // A grant in every second cycle starts one cycle late, so every bank load
  // falls on the same cycle parity. Tiles then fill the bank buses in whole
  // two-cycle slots and no window is lost between tiles that are one cycle
  // apart. The late start adds one cycle to the hit latency in those cycles.
  always_ff @(posedge clk) begin
    if (!rst_n)
      late <= 1'b0;
    else
      late <= ~late;
  end

  // BANK WINDOWS
  // Word j of a tile granted now loads its bank request register at edge
  // 1 + 2j, or 2 + 2j when late. Loads of other tiles lie on the same parity,
  // so only the exact edge can clash, and each pair of steps holds the one
  // that matches this cycle's phase.
  for (genvar bank = 0; bank < 8; bank++) begin : g_window
    assign conflict[0][bank] = |reserved[bank][2:1];
    assign conflict[1][bank] = |reserved[bank][4:3];
    assign conflict[2][bank] = |reserved[bank][6:5];
    assign conflict[3][bank] = reserved[bank][7];
  end

  for (genvar start = 0; start < 8; start++) begin : g_start
    assign start_ok[start] = ~conflict[0][start]
                           & ~conflict[1][(start + 1) % 8]
                           & ~conflict[2][(start + 2) % 8]
                           & ~conflict[3][(start + 3) % 8];
  end

  // GRANT CHOICE
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_ready[lane] = head_valid[lane] & lane_free[lane] & (head_zero[lane] | start_ok[head_set[lane][2:0]]);
    end
  end

  always_comb begin
    grant_masked  = lane_ready & grant_mask;
    grant_request = (|grant_masked) ? grant_masked : lane_ready;
    grant_onehot  = grant_request & (~grant_request + 8'd1);
  end

  always_comb begin
    grant_valid = |grant_onehot;
    grant_lane  = '0;
    grant_zero  = 1'b0;
    grant_set   = '0;
    grant_way   = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (grant_onehot[lane]) begin
        grant_lane = 3'(lane);
        grant_zero = head_zero[lane];
        grant_set  = head_set[lane];
        grant_way  = head_way[lane];
      end
    end
  end

  // The round-robin pointer moves to a lane whose head has waited eight
  // cycles, so that a lane close to running dry is served at its next chance.
  // The wait is taken from registers only, to keep it off the grant path.
  always_comb begin
    waited_masked = waited & grant_mask;
    waited_first  = (|waited_masked) ? (waited_masked & (~waited_masked + 8'd1)) : (waited & (~waited + 8'd1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_mask <= '1;
    end else if (|waited) begin
      grant_mask <= ~(waited_first - 8'd1);
    end else if (grant_valid) begin
      grant_mask <= ~(grant_onehot | (grant_onehot - 8'd1));
    end
  end

  // RESERVATIONS
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      reserved_next[bank] = {1'b0, reserved[bank][7:1]};
      for (int lane = 0; lane < 8; lane++) begin
        reserved_next[bank] = reserved_next[bank] | ({8{grant_onehot[lane]}} & lane_reservation[lane][bank]);
      end
      reserved_now[bank] = reserved[bank][0];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!rst_n)
        reserved[bank] <= '0;
      else
        reserved[bank] <= reserved_next[bank];
    end
  end

  // GRANT DELAY LINE
  // Tap 2j drives the bank request for word j, tap 3 the zero command, and
  // tap 7 holds a slot until its last word has been read. Late grants use
  // the same taps one step further on, with valid bits of their own, because
  // a late grant and the next cycle's grant share their bank cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid      <= '0;
      late_tap_valid <= '0;
    end else begin
      tap_valid      <= {tap_valid[6:0], grant_valid & ~late};
      late_tap_valid <= {late_tap_valid[7:0], grant_valid & late};
    end
  end

  always_ff @(posedge clk) begin
    tap_zero <= {tap_zero[7:0], grant_zero};
    tap_lane[0] <= grant_lane;
    tap_set[0]  <= grant_set;
    tap_way[0]  <= grant_way;
    for (int tap = 1; tap < 9; tap++) begin
      tap_lane[tap] <= tap_lane[tap - 1];
      tap_set[tap]  <= tap_set[tap - 1];
      tap_way[tap]  <= tap_way[tap - 1];
    end
  end

  // BANK COMMANDS
  for (genvar bank = 0; bank < 8; bank++) begin : g_command
    logic [3:0] word_select;
    logic [3:0] late_select;
    logic [7:0] address;
    logic [2:0] lane;

    for (genvar word = 0; word < 4; word++) begin : g_word
      assign word_select[word] = tap_valid[2 * word] & ~tap_zero[2 * word]
                               & (3'(tap_set[2 * word][2:0] + 3'(word)) == 3'(bank));
      assign late_select[word] = late_tap_valid[2 * word + 1] & ~tap_zero[2 * word + 1]
                               & (3'(tap_set[2 * word + 1][2:0] + 3'(word)) == 3'(bank));
    end

    always_comb begin
      address = '0;
      lane    = '0;
      for (int word = 0; word < 4; word++) begin
        if (word_select[word]) begin
          address = address | {tap_set[2 * word][6:3], tap_way[2 * word], 2'(word)};
          lane    = lane | tap_lane[2 * word];
        end
        if (late_select[word]) begin
          address = address | {tap_set[2 * word + 1][6:3], tap_way[2 * word + 1], 2'(word)};
          lane    = lane | tap_lane[2 * word + 1];
        end
      end
    end

    assign bank_read_valid[bank]   = |{word_select, late_select};
    assign bank_read_address[bank] = address;
    assign bank_read_lane[bank]    = lane;
    assign bank_read_last[bank]    = word_select[3] | late_select[3];
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      zero_command[lane] = (tap_valid[3] & tap_zero[3] & (tap_lane[3] == 3'(lane)))
                         | (late_tap_valid[4] & tap_zero[4] & (tap_lane[4] == 3'(lane)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_now <= '0;
    end else begin
      bank_read_now <= reserved_now;
    end
  end

  // READ DONE
  // A late grant's end is reported one cycle after its slot is released, so
  // that it never meets the end of the grant that shares its bank cycles. A
  // parked lookup only needs the event after the release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_done_valid <= 1'b0;
      read_done_valid <= 1'b0;
    end else begin
      late_done_valid <= late_tap_valid[8] & ~tap_zero[8];
      read_done_valid <= (tap_valid[7] & ~tap_zero[7]) | late_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    late_done_set <= tap_set[8];
    read_done_set <= late_done_valid ? late_done_set : tap_set[7];
  end

  // PINNED WAYS
  function automatic logic [3:0] slot_pins(input logic [6:0] set);
    logic [3:0] pins;
    pins = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (entry_valid[lane][entry] && !entry_zero[lane][entry] && entry_set[lane][entry] == set)
          pins[entry_way[lane][entry]] = 1'b1;
      end
    end
    for (int tap = 0; tap < 8; tap++) begin
      if (tap_valid[tap] && !tap_zero[tap] && tap_set[tap] == set)
        pins[tap_way[tap]] = 1'b1;
    end
    for (int tap = 0; tap < 9; tap++) begin
      if (late_tap_valid[tap] && !tap_zero[tap] && tap_set[tap] == set)
        pins[tap_way[tap]] = 1'b1;
    end
    return pins;
  endfunction

  always_comb begin
    pinned_ways = slot_pins(query_set);
  end

  // CHECKS
  logic [3:0] fill_slot_pins;

  always_comb begin
    fill_slot_pins = slot_pins(fill_write_set);
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fill_write_valid && fill_slot_pins[fill_write_way]))
        else $error("fill write to set %0d way %0d with a read scheduled", fill_write_set, fill_write_way);
      assert (bank_read_valid == reserved_now)
        else $error("bank schedule and read delay line disagree");
      assert ((lane_push & lane_full & ~lane_pop) == 8'd0)
        else $error("grant queue overflow");
      assert (!(late_done_valid && tap_valid[7] && !tap_zero[7]))
        else $error("two read ends in one cycle");
    end
  end

endmodule
