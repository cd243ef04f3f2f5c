// Asynchronous FIFO with Gray-coded pointers and gated storage entries.
module bsm_fill_fifo #(
  parameter int WIDTH     = 36,
  parameter int ADDR_BITS = 2
) (
  input  logic                 scan_en,

  input  logic                 write_clk,
  input  logic                 write_rst_n,     // synchronous, only while both sides are down
  input  logic                 write_enable,    // only while not full
  input  logic [WIDTH-1:0]     write_data,
  output logic                 write_full,
  output logic [ADDR_BITS:0]   write_used,      // entries as the write side sees them

  input  logic                 read_clk,
  input  logic                 read_rst_n,      // synchronous, only while both sides are down
  input  logic                 read_enable,     // only while not empty
  output logic [WIDTH-1:0]     read_data,
  output logic                 read_empty
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [ADDR_BITS:0] write_bin;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_bin_next;
  logic [ADDR_BITS:0] write_gray_synced;
  logic [ADDR_BITS:0] read_bin;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_bin_next;
  logic [ADDR_BITS:0] read_gray_synced;
  logic [ADDR_BITS:0] read_bin_synced;

  // WRITE POINTER

  assign write_bin_next = write_bin + (ADDR_BITS + 1)'(write_enable);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  bsm_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_read_ptr_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  always_comb begin
    read_bin_synced[ADDR_BITS] = read_gray_synced[ADDR_BITS];
    for (int bit_index = ADDR_BITS - 1; bit_index >= 0; bit_index--)
      read_bin_synced[bit_index] = read_bin_synced[bit_index + 1] ^ read_gray_synced[bit_index];
  end

  assign write_full = (write_gray == {~read_gray_synced[ADDR_BITS:ADDR_BITS-1], read_gray_synced[ADDR_BITS-2:0]});
  assign write_used = write_bin - read_bin_synced;

  // STORAGE
  // Each entry has its own clock gate, so only the entry being written sees
  // a clock edge. These gates are not forced on in reset: the entries have no
  // reset, and the other side may still read them until it goes down.
  logic [WIDTH-1:0] storage [0:DEPTH-1];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic             entry_write;
    logic [WIDTH-1:0] entry_data;

    assign entry_write = write_enable & (write_bin[ADDR_BITS-1:0] == entry);

    bsm_clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // READ POINTER

  assign read_bin_next = read_bin + (ADDR_BITS + 1)'(read_enable);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  bsm_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_write_ptr_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign read_empty = (read_gray == write_gray_synced);
  assign read_data  = storage[read_bin[ADDR_BITS-1:0]];

endmodule
