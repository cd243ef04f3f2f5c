Ormara-BSM interface
====================

Ormara-BSM serves 16x16 luma tiles of each channel's long-term background reference to the eight motion-search engines of the encoder.
An engine sends a request for one tile of one channel on its search port and receives the tile as 16 rows of 16 pixels on the same port.
The block keeps recently used tiles in its own banks and fetches the others over its AXI4 read master.
Software sets up each channel's context (frame base, stride, size and epoch) over the AXI4-Lite slave.

This document states what is seen at the ports and at the software-visible registers.
It is the reference for the testbench and the reference model.
Figures that come from the implementation (latency, throughput) are in the plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - pll_hi_clk
     - in
     - video PLL, 1.125 GHz (0.8889 ns)
   * - pll_lo_clk
     - in
     - memory PLL, 750 MHz (1.3333 ns), asynchronous to pll_hi_clk
   * - fab_clk
     - in
     - AXI4 fabric clock, 1.0 GHz, asynchronous to both PLLs
   * - scan_clk
     - in
     - scan shift clock, 100 MHz, used only with scan_mode high
   * - clk_sel
     - in
     - 0 selects pll_hi_clk, 1 selects pll_lo_clk as the core clock; asynchronous
   * - clk_sel_ack
     - out
     - the clock in effect, 0 for pll_hi_clk and 1 for pll_lo_clk, registered on cfg_clk
   * - core_clk_out
     - out
     - the core clock, forwarded for the search engines
   * - cfg_clk_out
     - out
     - the core clock divided by two, the clock of the AXI4-Lite port

The core clock is pll_hi_clk or pll_lo_clk through a glitch-free multiplexer.
After clk_sel changes, the old clock stops low within three of its own cycles.
The new branch starts only after the old one has stopped, and the new clock's first rising edge comes within three of its own cycles after the old clock's last falling edge.
Once the multiplexer has settled after power-up (below), no high or low phase of the core clock is shorter than half a period of pll_hi_clk.
pll_hi_clk may be stopped only while clk_sel_ack is 1, and must run again before clk_sel returns to 0.
clk_sel must hold each value for at least 5 ns, because a shorter pulse can reach one synchronizer and not the other and start both branches. Software changes clk_sel again only after clk_sel_ack has followed it.

The multiplexer's synchronizers and gate latches power up in any state, so both branches can be open, and short phases can reach core_clk_out and cfg_clk_out, until each PLL has run two cycles with clk_sel steady.
The resets must be held low until then. The 64 ns minimum reset covers this when it is counted from the time both PLLs run.

The search engines are clocked from core_clk_out, so the search ports are synchronous to it in both rate modes.
The AXI4-Lite port is synchronous to cfg_clk_out and the AXI4 port to fab_clk.
cfg_clk_out rises on every second rising edge of core_clk_out.

Test and reset ports
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - core_rst_n, cfg_rst_n, fab_rst_n
     - in
     - 1 each
     - asynchronous resets, active low (see Resets)
   * - scan_mode
     - in
     - 1
     - 0 in functional use; 1 clocks every scan flop from scan_clk
   * - scan_en
     - in
     - 1
     - 1 shifts the scan chains; also turns every clock gate on
   * - scan_in, scan_out
     - in, out
     - 16 each
     - scan chains; chain k passes through a segment of top flops and then lane k/2's chain k mod 2

Search ports
------------

There are eight search ports, srch0 to srch7, one for each engine.
Each is a request channel and a pixel channel, both valid/ready handshakes on core_clk_out.
A transfer happens on a rising edge where valid and ready are both high.
A valid, once high, stays high with its payload stable until the transfer.

.. list-table::
   :header-rows: 1

   * - port (e = 0 to 7)
     - direction
     - width
     - description
   * - srch\ *e*\ _req_valid
     - in
     - 1
     - request valid
   * - srch\ *e*\ _req_ready
     - out
     - 1
     - request accepted
   * - srch\ *e*\ _req_channel
     - in
     - 6
     - channel, 0 to 63
   * - srch\ *e*\ _req_tile_x
     - in
     - 7
     - tile column in the frame, 0 to 127
   * - srch\ *e*\ _req_tile_y
     - in
     - 7
     - tile row in the frame, 0 to 127
   * - srch\ *e*\ _pix_valid
     - out
     - 1
     - pixel row valid
   * - srch\ *e*\ _pix_ready
     - in
     - 1
     - pixel row taken
   * - srch\ *e*\ _pix_data
     - out
     - 128
     - one row of 16 pixels, pixel i (column i) in bits 8i+7 to 8i
   * - srch\ *e*\ _pix_last
     - out
     - 1
     - high with row 15 of a tile

Every accepted request is answered by exactly 16 pixel transfers, rows 0 to 15 in order, the last with pix_last high.
Answers on one port come in the order of that port's requests.
Ports are independent: back-pressure on one pixel port never stalls another port's answers.

A request is answered with a zero tile (256 zero pixels) when its channel's context is not valid, when tile_x is not below the frame width or tile_y not below the frame height, when its fill ended with an error, or when the stored tile is malformed.
A zero tile takes its place in the port's order like any other answer.

Each request queue holds four requests.
req_ready is low only while the queue is full, during a core reset and during the directory walk that follows it (128 core cycles).
An entry is offered again one cycle after its request leaves the queue.

Hit latency is counted from the rising edge that transfers a request to the first rising edge at which row 0 of its answer is valid.
It is given in the plan for an uncontended hit.
That is a request whose tile is resident, whose port has no earlier answer outstanding and whose pixel port is ready, while no other port has a request outstanding and no read of a CTX\_ register or write to CTX_COMMIT is in progress.

AXI4 read master
----------------

The master issues one INCR burst of four 256-bit beats (ARLEN 3, ARSIZE 5, ARBURST INCR) for each tile that is missing.
ARID is the number of the engine whose request caused the fill.
At most one read per ID is outstanding, so at most eight reads are outstanding.
Beats of different IDs may interleave, and reads of different IDs may complete in any order.
Beat k of a burst (k = 0 to 3) carries bytes 32k to 32k+31 of the compressed tile.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - m_axi_arvalid
     - out
     - 1
     -
   * - m_axi_arready
     - in
     - 1
     -
   * - m_axi_araddr
     - out
     - 40
     - byte address, a multiple of 128
   * - m_axi_arid
     - out
     - 3
     - engine number
   * - m_axi_arlen
     - out
     - 8
     - always 3
   * - m_axi_arsize
     - out
     - 3
     - always 5
   * - m_axi_arburst
     - out
     - 2
     - always 1 (INCR)
   * - m_axi_rvalid
     - in
     - 1
     -
   * - m_axi_rready
     - out
     - 1
     -
   * - m_axi_rdata
     - in
     - 256
     - byte i in bits 8i+7 to 8i
   * - m_axi_rid
     - in
     - 3
     -
   * - m_axi_rresp
     - in
     - 2
     - anything but OKAY (0) marks the fill as failed
   * - m_axi_rlast
     - in
     - 1
     -

The tile at (tile_x, tile_y) of a channel lies at base + tile_y x stride + tile_x x 128, taken modulo 2^40, with base and stride from the channel's context.
A fill with any beat whose RRESP is not OKAY fails.
The requests waiting for a failed fill are answered with zero tiles and counted in FILL_ERRORS, and the tile stays absent, so a later request fetches it again.
An R beat whose RID has no read outstanding is taken and dropped.

AXI4-Lite slave
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - s_axil_awvalid, s_axil_awready
     - in, out
     - 1
   * - s_axil_awaddr
     - in
     - 12
   * - s_axil_wvalid, s_axil_wready
     - in, out
     - 1
   * - s_axil_wdata
     - in
     - 32
   * - s_axil_wstrb
     - in
     - 4
   * - s_axil_bvalid, s_axil_bready
     - out, in
     - 1
   * - s_axil_bresp
     - out
     - 2
   * - s_axil_arvalid, s_axil_arready
     - in, out
     - 1
   * - s_axil_araddr
     - in
     - 12
   * - s_axil_rvalid, s_axil_rready
     - out, in
     - 1
   * - s_axil_rdata
     - out
     - 32
   * - s_axil_rresp
     - out
     - 2

The slave handles one write and one read at a time.
A write needs AW and W, which may come in either order, and is answered by one B.
Byte strobes other than 4'hF are treated as 4'hF.
Addresses are word addresses in bytes (bits 1 and 0 are ignored).
An address that is not in the register map reads 0 and answers OKAY, and a write to it has no effect and answers OKAY.
A write to a read-only register has no effect and answers SLVERR (2).

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000 + 16c
     - CTX_BASE_LO(c)
     - RO
     - [31:7] base[31:7] of channel c, [6:0] zero
   * - 0x004 + 16c
     - CTX_BASE_HI(c)
     - RO
     - [7:0] base[39:32]
   * - 0x008 + 16c
     - CTX_STRIDE(c)
     - RO
     - [23:7] stride[23:7], [6:0] zero
   * - 0x00C + 16c
     - CTX_FRAME(c)
     - RO
     - [7:0] width in tiles, [15:8] height in tiles, [17:16] epoch, [31] valid
   * - 0x400
     - NEW_BASE_LO
     - RW
     - [31:7] base[31:7]
   * - 0x404
     - NEW_BASE_HI
     - RW
     - [7:0] base[39:32]
   * - 0x408
     - NEW_STRIDE
     - RW
     - [23:7] stride[23:7]
   * - 0x40C
     - NEW_FRAME
     - RW
     - [7:0] width, [15:8] height, [17:16] epoch
   * - 0x410
     - CTX_COMMIT
     - WO
     - [5:0] channel, [31] valid; reads 0
   * - 0x420
     - STATUS
     - RO
     - [0] core ready (not in reset and not in the directory walk after a core reset), [1] clk_sel_ack
   * - 0x430
     - ZERO_TILES
     - RO
     - requests answered with a zero tile for an invalid context or a tile outside the frame
   * - 0x434
     - FILL_ERRORS
     - RO
     - requests answered with a zero tile because their fill failed
   * - 0x438
     - MALFORMED
     - RO
     - tiles found malformed by a lane
   * - 0x43C
     - HITS
     - RO
     - lookups that found their tile resident
   * - 0x440
     - MISSES
     - RO
     - fills issued on the AXI4 port

Bits outside the listed fields read 0 and are ignored when written.
The counters are 32 bits, wrap at 2^32, and are cleared by a core reset.
CTX_FRAME(c) valid is 1 only after a commit with valid 1 to channel c, and a cfg reset clears it.
The NEW\_ registers are cleared by a cfg reset, and the other fields of CTX\_ registers keep their values.
Width and height count tiles. A width or height of 128 to 255 puts every tile inside the frame in that dimension, and 0 puts every tile of the channel outside it.

Context commit
~~~~~~~~~~~~~~

A context is written as a pair.
Software writes NEW_BASE_LO, NEW_BASE_HI, NEW_STRIDE and NEW_FRAME, then writes CTX_COMMIT with the channel number and the valid bit.
The commit copies the four NEW\_ registers and the valid bit into the channel's context as one update.
Its B response comes only after the core holds the new context, and after the directory has been cleared of the channel's tiles where that is needed.

The channel's tiles are cleared when the commit changes the channel's epoch, and also when the channel's valid bit was 0 before the commit, whatever the epoch.
Clearing walks all 128 sets (about 130 core cycles), invalidates every way whose tag names the channel, and marks the channel's fills in flight as stale.
A stale fill still writes its bank slot, but its tile never becomes valid, and the requests that wait for it look the tile up again when it ends, whatever its RRESP.

The outcome of a commit on the answers:

* A request accepted after the commit's B response is answered from the new context.
* A request accepted before the B response may be answered from either context. Within one port, once an answer has come from the new context, later answers never come from the old one.
* A commit that changes neither the epoch nor the valid bit (same epoch, already valid) does not clear the directory, so tiles already resident keep being served. Software must change the epoch when the base, stride or frame data change.

Reads of CTX\_ registers return the committed context.
While a write is in progress, AWREADY and WREADY stay low after its AW and W transfers until its B transfer.
While the core is in reset or in the directory walk after a core reset, AWREADY, WREADY and ARREADY are low.
The slave sees core_rst_n through a two-flop synchronizer on cfg_clk, so these readies are low from the second rising edge of cfg_clk_out after core_rst_n falls, or from the third when the fall comes within the setup and hold window of the first. A transfer can therefore still complete up to two cfg_clk periods after the fall (3.56 ns in func_hi, 5.33 ns in func_lo).

Tile format
-----------

A compressed tile is 1,024 bits, taken from the 128 bytes at its address, bit 8i+j being bit j of byte i.
Bits 0 to 127 hold the sixteen block bases (block b in bits 8b+7 to 8b), and bits 128 to 191 the sixteen residual widths (block b in bits 128+4b+3 to 128+4b).
Blocks are 4x4 pixels, numbered in raster order, so block b covers rows 4(b/4) to 4(b/4)+3 and columns 4(b mod 4) to 4(b mod 4)+3.

Residuals follow from bit 192 in raster order of the tile's rows.
Row r holds, for each of the four blocks of block row r/4 from left to right, the block's four residuals of that row from left to right, each w bits wide, least significant bit first, where w is the block's width.
A row therefore takes 4 x (sum of the four widths) bits, and the rows follow each other without padding.
A width of 0 gives residuals of 0 and takes no bits.
A pixel is (base + residual) modulo 256, residuals being unsigned.

A tile is malformed when a width is above 8 or the sixteen widths add up to more than 52.
A malformed tile is answered with 256 zero pixels and counted in MALFORMED.
Bits after the last residual are ignored.

Directory
---------

A tile is named by its key, {channel, tile_y, tile_x}.
The directory has 128 sets of four ways.
The set of a key is

* set[2:0] = tile_x[2:0] xor tile_y[2:0] xor channel[2:0]
* set[6:3] = tile_x[6:3] xor tile_y[6:3]

and the 16-bit tag of a way is [15] valid, [14:13] epoch, [12:7] channel, [6:0] tile_y.
The set and the tag together give the key back.
Word j (j = 0 to 3) of the tile in way w of set s lies in bank (s[2:0] + j) mod 8 at address {s[6:3], w, j}.

Which way a tile takes, and which tile it evicts, is not visible at the ports, and the testbench must not depend on it.
A tile is never held in two ways at once.

Meeting requests
----------------

Where requests meet on one tile, slot or resource the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two engines request the same absent tile
     - one fill is issued, and both are answered from it
   * - an engine requests a tile whose fill is in flight for another engine
     - the request waits for that fill, and is answered from it
   * - a hit on a tile whose way is then chosen as a victim
     - a way with a read scheduled (a hit or fill waiter holding its lane's credit, until its last bank word is read) is never a victim, so the hit is answered with its own tile
   * - a resolved hit or a fill waiter whose lane has no credit
     - it holds no way, and repeats its lookup once its lane returns a credit, so it may become a miss. A waiter of a failed fill is answered with a zero tile once it holds a credit. A lane's credits go to its answers in request order.
   * - every way of a set held by granted reads or fills in flight
     - the lookup waits until one of them ends, and engines on other sets go on
   * - a context commit during traffic
     - as under Context commit; answers of the channel that are resolved but not yet granted when the context is written are looked up again, so a tile can be fetched twice and MISSES can count more than one fill for it
   * - beats of several fills interleaved
     - each beat goes to the slot of its ID, and each fill completes on its own RLAST
   * - a pixel port held not ready
     - that port's answers wait, and the other ports and the fills go on
   * - two engines' tiles need one bank in one cycle
     - the order of service between engines is free, and each port keeps its own order

Resets
------

core_rst_n, cfg_rst_n and fab_rst_n are asynchronous, active low.
Each must be held low for at least 64 ns, and may be asserted and released at any time, alone or with the others.
While a reset is low, and from the rising edge at which it falls, no port of its domain completes a transfer (every ready and valid output of the domain is low).

.. list-table::
   :header-rows: 1

   * - reset
     - domain ports
     - effect
   * - core_rst_n
     - srch\ *e*\ _ (all)
     - Flushes the request queues, the lanes, the pending answers and the fills in flight. Every way of the directory is invalidated by a walk of 128 core cycles after release, with req_ready low. Contexts and valid bits are kept. Counters are cleared.
   * - cfg_rst_n
     - s_axil\_ (all), clk_sel_ack
     - Idles the AXI4-Lite slave, clears every context valid bit and the NEW\_ registers. A write in progress is lost without a B response. Tiles stay resident, but a channel's next commit clears its tiles (its valid bit is 0). clk_sel_ack keeps showing the clock in effect.
   * - fab_rst_n
     - m_axi\_ (all)
     - Loses the reads in flight. A read is in flight until its last beat has reached the core, so a read whose beats were all taken just before the reset can be issued again. The core issues them again once the fab domain leaves reset, and their waiting requests are answered as usual. Beats taken before the reset, with or without an error, are dropped with the read. A read issued again is counted once in MISSES.

A core reset cuts a commit or CTX\_ read in progress without losing it. The AXI4-Lite slave holds the request and sends it to the core again after the reset and the walk, and only then answers B or R.
A commit or CTX\_ read that the core is running when cfg_rst_n falls is finished by the core without an acknowledge. The channel's base, stride and frame then hold either their old values or those of the cut commit, and its valid bit is 0. The first commit or CTX\_ read after the cfg reset waits for that run to end (at most about 130 core cycles), and is then run in full, with its clear where needed, before its B or R.
A request accepted in the first cycle after req_ready rises again is handled like any other.
A read issued before a core reset is still completed on the AXI4 port, and its beats are dropped.

The glitch-free multiplexer has no reset. Once it has settled after power-up (Clocks), clk_sel is honoured in every reset state.

Lane interface
--------------

bsm_lane is a hardened partition, instantiated eight times as u_lane0 to u_lane7.
Its ports are registered on both sides of its boundary, except the pixel port, whose output register drives the die pins through one gate that clears valid during a core reset.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - clk
     - in
     - 1
     - gated core clock (scan_clk in scan shift)
   * - rst_n
     - in
     - 1
     - synchronous reset, active low
   * - xbar_valid
     - in
     - 1
     - beat valid
   * - xbar_data
     - in
     - 128
     - beat, bits 128k+127 to 128k of the compressed tile in beat k
   * - xbar_last
     - in
     - 1
     - beat 7 of a tile, or a zero-tile command
   * - xbar_zero
     - in
     - 1
     - with xbar_valid, a one-beat command to answer with a zero tile
   * - xbar_credit
     - out
     - 1
     - one-cycle pulse when a tile input buffer becomes free
   * - pix_valid, pix_ready, pix_data, pix_last
     - out, in, out, out
     - 1, 128, 1
     - as srch\ *e*\ _pix_
   * - lane_idle
     - out
     - 1
     - no tile held and no row staged
   * - lane_error
     - out
     - 1
     - one-cycle pulse for each malformed tile
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 2, 2
     - scan chains

The lane has three tile input buffers and starts with three credits after reset.
A tile is eight beats in eight consecutive cycles, and a zero-tile command is one beat.
Each takes one input buffer, which is freed, with a credit pulse, when its last row has been written into staging.
The top sends a tile or a command only against a credit.
