Ormara-BSM plan
===============

Ormara-BSM is the background store manager of the encoder.
It holds recently used 16x16 luma tiles of each channel's long-term background reference and delivers them to the eight motion-search engines, 16 pixels per cycle per engine.
The block is one top level, ``bsm_top``, with the shared logic and all ten SRAMs, and eight copies of the hardened lane ``bsm_lane``.
It runs at 1.125 GHz from the video PLL (func_hi) or at 750 MHz from the memory PLL (func_lo), and is signed off in func_hi, func_lo and scan_shift on one routed database per level, in ASAP7.

What is seen at the ports and registers is specified in the interface specification (doc/interface.rst).
This document gives the units, the clocking, the floorplan and the budgets that the implementation follows, with the derivation of the main sizes and margins.

Data flow
---------

An engine's request enters its four-entry queue at the top.
The scheduler picks one queue head per cycle in round-robin order, reads the tag set and the channel's context in the same cycle, and compares the four ways in the next.
A hit is granted four bank slots against the lane's credit, and the tile's four 256-bit words are read from four banks two cycles apart.
Each bank drives its own 128-bit bus across the die, and the lane's select register in the top takes the eight beats in eight consecutive cycles.
The lane decodes one row per cycle into its staging ring and delivers each row in the cycle after it is written.

A miss allocates a victim way, writes the new key with the fill-pending state, and issues one AXI4 burst of four beats with ARID equal to the engine number.
Each R beat is registered on fab_clk as it is taken, and in the next fab cycle it is counted against its ID and written into the R FIFO to the core.
Beats are placed into their bank slots by ID and beat number as they arrive, and on RLAST the tag becomes valid unless a beat erred.
The requests that waited for the fill then repeat their lookup and hit.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - contents
   * - request queues
     - top
     - one 4-entry FIFO per engine on the ungated core clock
   * - scheduler
     - top
     - round-robin pick, tag and context lookup, miss table, tag write sequencer, replay, grant of bank slots
   * - tag directory
     - top
     - one fakeram7_128x64, 128 sets of four 16-bit ways
   * - context store
     - top
     - one fakeram7_128x64, two 64-bit words per channel, 64 valid bits in cfg flops
   * - fill path
     - top
     - AXI4 read master on fab_clk, an input register on the R channel, asynchronous FIFOs to the core, per-ID beat counters
   * - banks
     - top
     - eight fakeram7_256x256, each with a 128-bit beat register and a 128-bit hold register
   * - crossbar
     - top
     - one 128-bit bus per bank, AND-OR select and output register per lane
   * - configuration
     - top
     - AXI4-Lite slave on cfg_clk, context staging and commit, status registers
   * - clocking
     - top
     - glitch-free mux, test muxes, divider, forwarded clocks, lane root gates, reset synchronizers
   * - lane
     - bsm_lane x8
     - three tile input buffers, header decode, row unpacker, staging ring, pixel port

Hit path
--------

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - request accepted into its queue
   * - 1
     - queue head copied into the lookup pipeline's head register
   * - 2
     - head picked, tag and context SRAM addresses driven
   * - 3
     - tag and context data out, four-way compare with epoch and forwarding, hit way registered
   * - 4
     - grant against the lane's credit and the bank schedule
   * - 5
     - bank request registered in the first bank's channel
   * - 6
     - word 0 read
   * - 7
     - low half into the bank's beat register, high half into its hold register
   * - 8
     - broadcast across the row, lane select, lane output register in the top
   * - 9
     - lane input register, beat 0
   * - 10 to 11
     - beats 1 and 2, header and row 0 complete
   * - 12 to 13
     - row 0 unpacked in two stages
   * - 14
     - staging write
   * - 15
     - pixel output register, row 0 valid

An uncontended hit loads the pixel output register at the edge that ends cycle 15, so the bench measures 16 cycles against the specification's limit of 18.
A hit granted in an odd cycle waits one more cycle for the grant phase (below), so the bench measures 16 or 17.
The head register at cycle 1 was added after placement, because the queues sit by their ports above the lane row and the pick, tag and context addresses sit at the bank-row centre.
The remaining spare cycle is kept for wire registers that placement may call for, and such a register goes on every bank-to-lane path or none, so the grant schedule stays exact.

Throughput follows from the lane rate, provided the next tile reaches a lane before its buffered rows run out.
Each lane delivers one tile per 16 cycles and takes eight beats per tile, so each lane loads half a bus and the eight buses run at 50% on average.
Striping each tile over four banks keeps a tile's bank holding to two cycles, and folding channel and tile_y into the bank bits spreads engines that work on the same tile position of different channels.
The lane has three tile input buffers, so beat 0 of a tile may arrive up to 27 cycles after the credit that the lane returns, and the lane still delivers one row per cycle.
With two buffers the slack was 11 cycles, and the workload gave 117 pixels per cycle.
With three it gave 127.2 to 127.7 on random resident tiles over six seeds, and 128.00 on one position over eight channels.
Nearly every stall was a tile waiting for a bank window, and 58% of those cycles were blocked only by a tile granted one cycle out of phase, because a tile holds each bank bus for two cycles and mixed parities leave one-cycle holes.
The grant therefore schedules every bank load on one cycle parity. A grant made in the other parity starts one cycle later, a returned credit is offered in the cycle it arrives, and the round-robin pointer jumps to a lane whose head has waited eight cycles.
On the RTL that this plan describes, the workload gives 128.00 pixels per cycle on seeds 1, 2, 4 and 6 and 127.98 on seeds 3 and 5 (run record *Grant phase alignment*, section *Current RTL*).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func_hi
     - func_lo
     - scan_shift
   * - pll_hi
     - port pll_hi_clk
     - 0.8889 ns
     - 0.8889 ns
     - 0.8889 ns (mux synchronizers only)
   * - pll_lo
     - port pll_lo_clk
     - 1.3333 ns
     - 1.3333 ns
     - 1.3333 ns (mux synchronizers only)
   * - core_clk
     - glitch-free mux output
     - from pll_hi
     - from pll_lo
     - not defined
   * - cfg_clk, cfg_clk_out
     - core_clk divided by two
     - 1.7778 ns
     - 2.6667 ns
     - not defined
   * - core_clk_out
     - core root forwarded
     - from pll_hi
     - from pll_lo
     - not defined
   * - fab_clk
     - port fab_clk
     - 1.0 ns
     - 1.0 ns
     - not defined
   * - scan_clk
     - port scan_clk
     - not defined
     - not defined
     - 10 ns

The glitch-free mux has a two-stage falling-edge synchronizer and a clock gate per source, and an OR.
A test mux after it selects scan_clk in scan mode and drives the core root.
The root feeds one root gate per lane and the top's own tree.
The divider for cfg_clk and the fab clock have test muxes of their own, so every scan flop is on scan_clk in scan_shift.
The mux synchronizers, the divider and the reset synchronizers are non-scan.

Case analysis selects the mode.
func_hi holds scan_mode and the pll_lo branch gate enable at 0, func_lo holds scan_mode and the pll_hi branch gate enable at 0, and scan_shift holds scan_mode and scan_en at 1 and the pll_lo branch gate enable at 0.

Setup uncertainty is 3% of each period and hold uncertainty 8 ps.
Timing is signed off at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and at the fast corner for hold.

Resets
~~~~~~

Each reset is asserted asynchronously and released through a two-flop synchronizer on its domain's free clock.
That output is used only by the AND gates after the ready and valid port registers, so no port completes a transfer at or after assertion.
A copy passed through two more flops on the same clock drives every synchronous reset and forces every clock gate of the domain on, so ordinary flops never see an asynchronous edge on their D inputs and gated registers see clock edges in reset.
Transfers are taken from the port registers ahead of those AND gates, so the asynchronous output reaches no D input either.
The cfg domain sees core_rst_n only through a plain two-flop synchronizer on cfg_clk, whose output gates AWREADY, WREADY and ARREADY and qualifies the core's ready and context acknowledge, so every cfg flop takes a core reset on the same edge.
The minimum reset length of 64 ns covers the synchronizers, the holding flops, the reset handshake of the asynchronous FIFOs and the slowest clock of each mode.

Floorplan
---------

The first cut was sized from 0.14 um2 per instance after the scan-flop swap.
It was redone from the first synthesis, which gave these figures. The outlines at RTL freeze are given at the end of this plan.

.. list-table::
   :header-rows: 1

   * - level
     - first cut
     - synthesized
   * - lane cells
     - 24,000
     - 25,603 (STAGE_ROWS 12, three input buffers, 7,143 flops)
   * - lane cell area after the scan swap
     - 3,360 um2
     - 4,560 um2 (0.178 um2 per instance)
   * - lane die at 58%
     - about 50 x 116 um
     - 60.48 x 136.08 um
   * - top's own cells
     - 16,000
     - 36,762
   * - top die at 52%
     - about 525 x 263 um
     - 609.55 x 306.72 um

STAGE_ROWS is 12, the value within 4 to 12 that comes nearest 24,000 lane instances (the lane gave 19,597 cells at 8 with two input buffers).
The top's cell area is 5,746 um2 after the swap, the ten SRAMs and eight lane outlines take 88,907 um2, and the taps about 460 um2.
At 52% that gives a core of 605.2 x 302.4 um at 2:1.
The top's own count is more than twice the first estimate, because the bank beat and hold registers, the crossbar select and output registers and the fill FIFOs are about 12,000 cells, and every flop of the kit drives only an inverted output, which adds about 3,800 inverters.

The lanes sit in one row along the north edge, R0, in engine order from west to east, 12 um apart.
A lane's data flows from south to north, so crossbar inputs enter on its south edge and pixels leave on its north edge, and its clock pin is at the middle of its south edge.
Below the lanes a band of about 35 um holds the lane output registers, the lane root gates and the request queues, each under its lane.
The bank row (84 um) holds four mirrored bank pairs, two west and two east of the centre, with their pin edges facing a 20 um logic channel in each pair.
The scheduler with the tag and context SRAMs sits at the centre of the bank row, the AXI4 master and its FIFOs along the south edge centre, and the clock mux, divider and AXI4-Lite slave at the west edge centre.

Pins follow the data.
Engine e's request and pixel pins lie on the north edge above lane e, AXI4 on the south edge, and AXI4-Lite, clocks, resets, mode and scan pins on the west edge.
Lanes route to M6 and the top to M7.

In the routed databases, as their hand-off abstracts show, every pixel pin of the lane (pix_data, pix_last, pix_ready and pix_valid) is on M5 at its north edge.
At the top, srch\ *e*\ _pix_data, srch\ *e*\ _pix_last and srch\ *e*\ _pix_ready are on M5 straight above the lane's pins, but srch\ *e*\ _pix_valid is on M7 among the request pins within lane *e*'s span, because the top's floorplan script leaves it out of the pins placed above the lane.
This plan named no layer for pix_valid before, and no run record or commit message gives a reason for placing it apart.
Note that it is the only pixel output that passes through top logic (the port gate that drops it with core_rst_n).

Power grid
~~~~~~~~~~

The lanes have M1/M2 rails with M5 and M6 straps.
The top has its own rails, M5 and M6 straps at 10.8 um (M6 also through the crossbar band), M7 straps at 21.6 um that join the lanes, and an M8/M9 mesh of 1.6 um straps at 10.8 um over the whole die, whose M9 straps are the supply pins.
Macro grids put M5 straps at 2.16 um over every SRAM, and M6 straps at 2.7 um over the tag and context SRAMs, which draw about 5 mW each on 17 x 22 um.
The static drop limit of 3% per rail is split as 1.0% in the lane and 2.0% at the top, because the drops add.
A sparser first grid (M8/M9 at 43.2 um, no M6 in the crossbar band) dropped 8.7% (runs/top_power_grid.rst).
The SRAMs are counted at 6 mW per bank and 2 mW per small SRAM, 52 mW in all.

Clock tree and budgets
----------------------

The default top clocks its own registers from one TritonCTS tree below the core root, beside a scripted trunk to the lane gates (``top_tree`` in the flow).
Its far branches arrive late, so the flat insertion and skew miss their limits (runs/top_rebuild.rst).
The distribution below replaces it (``TOP_TREE=top_taps``) once a run with it beats the default top at global route, and runs/top_clock_taps.rst records its runs.
It is built from the data flow, not by one tree over the whole die.
A trunk runs from the mux at the west edge centre along the band under the lanes to the die centre in four segments of 75 um.
From there an H-tree of equal segments (146, 73 and 36 um, with a buffer at least every 75 um) reaches a tap buffer beside each lane's root gate, so the eight lane taps are matched by construction.
A branch from the centre reaches two more taps, one for the scheduler and bank row and one for the fill path.
The trunk and its taps are placed by script, use strong SLVT buffers and are routed at twice the default width and spacing.

Each tap drives its lane gate and a local root buffer at the centroid of the top's registers nearest to it.
Below every clock gate, leaf buffers sit at the centroids of compact groups of at most 32 registers, and the gate is sized by its leaf count and placed at their centroid, so a crossbar lane's select registers take their clock from the tap under their own lane.
Registers without a gate get the same leaves behind a buffer that stands in for the gate stage, and the tree builder works only between the local roots and the gates and stand-ins, and likewise below the cfg and fab roots.
Delay buffers in front of each local root bring the mean arrival of the tap's registers to the lanes' mean, which is the lane pin plus the lane's own mean insertion written with its views.
Each SRAM has a clock driver of its own beside its clock pin, delayed to 50 ps before the mean register arrival for a bank and to the mean for the tag and context SRAMs, whose address paths are critical.
The early SRAM clock gives the bank read (218 ps from clock to rd_out) a head start and helps the hold of the write data.

The divider, its inverter and the cfg test mux sit beside the trunk's root buffer, and the divider is clocked from that buffer.
The cfg root buffer beside the cfg test mux starts the cfg registers' own tree.

Budget per segment, late arrivals at SS with the 5% derate:

.. list-table::
   :header-rows: 1

   * - segment
     - budget
   * - PLL pin to mux output (source gate, OR, test mux)
     - 70 ps
   * - mux output to a lane tap (root buffer, trunk, H-tree, about 555 um)
     - 230 ps
   * - tap to root gate, root gate, gate to lane pin
     - 45 ps
   * - lane pin to the lane's latest register
     - 250 ps
   * - total to the latest lane register (limit 595 ps)
     - 595 ps
   * - tap to the top's registers (mean matched to the lanes' mean)
     - 245 ps
   * - PLL pin to the divider's clock pin
     - 120 ps
   * - divider, inverter and cfg test mux
     - 95 ps
   * - cfg root buffer and cfg tree to the latest cfg register (limit 420 ps in all)
     - 200 ps

The lane's segment is the largest, and it leaves little margin.
The lane's tree measured 235 to 272 ps from its pin before routing, against 165 ps first planned (runs/lane_clock_tree.rst), and the routed lane read 223.6 ps of clock latency at SS in its sign-off run before the hold ECO (runs/lane_signoff.rst).
``make -C flow top-tree-segments`` prints each segment at the tree stage with placement parasitics, and ``make -C flow top-final-segments`` on the routed database with the extracted parasitics, so a miss is found in its segment.
Placement and global-route parasitics both read the trunk at 365 to 390 ps, because global route leaves it on M4 to M6 and neither estimate sees the double width, so the trunk's budget is not yet shown by any run.

Skew over every core register of the top and the lanes is at most 100 ps.
The divider is a clock generator and is left out of the skew population.

Port budgets
~~~~~~~~~~~~

Every port delay counts from the clock arrival at one reference register of its clock.
The constraints take ``at_mean_arrival`` from the sign-off command's SDC library, which names the register nearest the clock's mean register arrival at the corner being timed, so the reference can differ between SS and FF.
Before the tree is built the delays count from the ideal clock.
The ports on cfg_clk are the exception.
Their delays are set against cfg_clk_out, a generated clock on its own output port, which no register inside the block uses, so they count from the cfg_clk arrival at the cfg_clk_out pin.
The hand-off SDCs name one fixed register per clock for both corners (runs/handoff_views.rst).

.. list-table::
   :header-rows: 1

   * - ports
     - share
     - func_hi
     - func_lo
   * - srch\ *e*\ _ (against core_clk, from a reference register)
     - 40% of the core period
     - 355.6 ps
     - 533.3 ps
   * - m_axi\_ (against fab_clk, from a reference register)
     - 50% of fab_clk
     - 500 ps
     - 500 ps
   * - s_axil\_, clk_sel, clk_sel_ack, resets, scan and mode pins (against cfg_clk_out, from its pin)
     - 55% of cfg_clk
     - 977.8 ps
     - 1,466.7 ps

In scan_shift every port has 55% of scan_clk (5.5 ns), counted from a reference register of scan_clk.
The resets and clk_sel enter synchronizers only, so besides their port delay they are bounded by ``set_max_delay`` (the port budget plus one pll_hi period) without a hold check.

The lane's own budgets follow from these.
Its pixel port gets the top's 40% plus 25 ps of wire and the 100 ps skew window on the setup side, and on the hold side it must accept pix_ready 100 ps before its mean clock arrival.
The hold padding that this needs on pix_ready (about 116 ps at the fast corner) broke setup while pix_ready fed the staging counters and the row issue through seven gates.
The lane's pixel port therefore has a skid register behind its output register, and takes a row from staging whenever the skid register is empty, so pix_ready drives only the two load enables.

Power and threshold voltage
---------------------------

Idle means every channel idle with both PLLs running.
The lane root gates are then off, the top's register banks sit behind clock gates, the fab side is gated with no read in flight, and every SRAM's ce is low.
Idle standard-cell power must be at most 15% of func_hi full load, both at the typical corner.
LVT is the base flavour, and SLVT enters only by timing repair, at most 28% of instances.

Scan
----

Flops are mapped to DFFHQNx1 and swapped for SDFHx1 by a database script, then stitched by location after global placement.
Each lane has chains scan_in[1:0] to scan_out[1:0].
The top has 16 chains, and chain k runs through a segment of top flops and then lane k/2's chain k mod 2.
A lockup latch sits wherever a chain crosses between clock roots.

RTL freeze
----------

The RTL is frozen at commit 377542e.
The last changes before it came from placement and the bench: the head register in the lookup pipeline and the core-clock copy of the context valid bits (the top's placed timing), the skid register in the lane's pixel port (the lane's hold budget on pix_ready), and the grant's phase alignment (throughput).
From here on an RTL change needs a reason from a report, a review finding or a failing test, and CI also runs coverage.

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - die outline
     - die area
   * - bsm_lane
     - 26,016
     - 60.912 x 137.700 um
     - 8,387.6 um2
   * - bsm_top
     - 37,881 (own logic, with eight lanes and ten SRAMs as macros)
     - 614.304 x 311.040 um (1.98 to 1, long side north)
     - 191,073.1 um2

The top's outline follows from 52% utilization of its own cells after the scan swap (5,984 um2), the taps, the ten SRAMs and the eight lane outlines (90,167 um2 together).
The lane's follows from 58% of its cells after the swap (4,641 um2).

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

Each RTL change after freeze is listed here with the report that gave its reason.
The bench, coverage and mutants are run again on every such change.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - checks on the RTL
   * - An input register on the AXI4 R channel in ``bsm_fill``. Every m_axi_r* input ends at a plain register on the gated fab clock, and the per-ID state and the R FIFO take the beat from it in the next fab cycle, so a fill takes one fab cycle more and the hit path is unchanged. RREADY also keeps room in the R FIFO for the staged beat. The bench's clock-switch run now also sends R beats back to back across a switch, which runs the R FIFO full.
     - Setup in func_lo at SS read -28.9 ps on 3 endpoints, from m_axi_rid through the per-ID state and the push logic into the R FIFO's entry clock gates. These gates are clocked ahead of the fab registers that the port budget counts from, so the path had about half a fab_clk period (*Top ECO, third and fourth rounds*, section Result, runs/top_eco_round3.rst, and the pending row bsm_top:slack:setup/func_lo/SS).
     - The top's bench passes all ten runs (128.00 pixels per cycle, hit latency 17 cycles), coverage reaches 99.6% of lines and 98.9% of branches, and the mutant check catches 27 of 30 and 19 of 20 (build/signoff/top_rtl). The lane's bench and coverage pass (build/signoff/lane_rtl). A top built on it has been routed with its first ECO round, and sign-off reads func_lo setup met at SS there (the previous machine's top missed it by 28.9 ps), while the register's own inputs needed hold cells at SS (runs/top_rebuild_leaf_lane.rst; its sign-off run was stopped before its verdict).
   * - ``bsm_context_port`` finishes a run whose request line fell before its end (a cfg reset) without an acknowledge, and takes the request raised since then from IDLE and runs it in full.
     - After a cfg reset cut a commit, the next commit or CTX\_ read was acknowledged when the cut run ended, without its words, clear or readback.
     - The top's bench passes all twelve runs, ``ctx_cut`` and ``fill_retry`` among them, which fail on the RTL before these changes (128.00 pixels per cycle, hit latency 17 cycles); coverage reaches 99.6% of lines and 98.9% of branches, and the mutant check catches 27 of 30 and 19 of 20 with the survivors of runs/mutant_survivors.rst (build/signoff/top_rtl25).
   * - ``bsm_tag_pipeline`` drops same-set compares only for a miss that may allocate. A miss whose key is in the miss table only joins or retries, which changes nothing that the compare reads.
     - A retried miss on a finished entry killed the replay of the engine that held that entry, every three cycles, so both ports stopped (after a failed fill, or a stale fill whose epoch came back).
     - As above. A model of the tag pipeline with an abstract miss table fails a 12-cycle release bound by BMC before the change and is proved by PDR after it, within that abstraction.
   * - ``bsm_cfg`` sees core_rst_n through a plain two-flop synchronizer on cfg_clk, which gates AWREADY, WREADY and ARREADY and qualifies ctx_ack and core_ready. AXI4-Lite and AXI4 transfers are taken from the port registers ahead of the reset gates (``bsm_cfg``, ``bsm_fill``).
     - The asynchronously asserted core reset reached the D inputs of cfg registers in the edge that takes a commit's acknowledge, so B could be sent while the request stayed up, and a host could see ARREADY while the slave missed the AR. The cfg and fab resets reached D inputs through the transfer terms.
     - As above, and ``make cfg-reset-split``: with SS cell delays, 174 of 501 acknowledge offsets and 497 of 701 transfer offsets split the registers before the change, none after. The top built on these changes is in runs/top_rtl25.rst.
