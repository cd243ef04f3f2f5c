// Four-entry request queue of one search port.
module bsm_request_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       accept_enable,   // core out of reset and not clearing
  input  logic       req_valid,
  input  logic [5:0] req_channel,
  input  logic [6:0] req_tile_x,
  input  logic [6:0] req_tile_y,
  output logic       req_ready,       // port register, before the reset gate
  input  logic       pop,
  output logic       head_valid,
  output logic [5:0] head_channel,
  output logic [6:0] head_tile_x,
  output logic [6:0] head_tile_y,
  output logic [6:0] head_set
);

  logic [2:0] write_pointer;     // one wrap bit above the entry index
  logic [2:0] read_pointer;
  logic [2:0] used;
  logic       ready_q;
  logic       push;

  logic [6:0] request_set;
  logic [3:0] entry_clock;
  logic [3:0] entry_enable;

  logic [3:0][26:0] entry_word;    // channel, tile_x, tile_y, set

  assign push = req_valid & ready_q;

  // SET HASH
  assign request_set[2:0] = req_tile_x[2:0] ^ req_tile_y[2:0] ^ req_channel[2:0];
  assign request_set[6:3] = req_tile_x[6:3] ^ req_tile_y[6:3];

  // POINTERS
  // Readiness is taken from the write pointer alone, so the late pop from the
  // tag compare reaches only the read pointer. An entry freed by a pop is
  // offered one cycle later.
  assign used = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      ready_q       <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      ready_q <= accept_enable & ((used + {2'd0, push}) != 3'd4);
    end
  end

  // STORAGE
  // One clock gate per entry, so an idle port clocks none of its storage.
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic [26:0] word_q;

    assign entry_enable[index] = (push & (write_pointer[1:0] == 2'(index))) | ~rst_n;

    bsm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[index]),
      .test_enable (test_enable),
      .gclk        (entry_clock[index])
    );

    always_ff @(posedge entry_clock[index]) begin
      word_q <= {req_channel, req_tile_x, req_tile_y, request_set};
    end

    assign entry_word[index] = word_q;
  end

  // HEAD
  assign req_ready    = ready_q;
  assign head_valid   = (write_pointer != read_pointer);
  assign {head_channel, head_tile_x, head_tile_y, head_set} = entry_word[read_pointer[1:0]];

endmodule
