Design review
=============

The plan was reviewed against the requirements before design work began, and a second time later from the plan alone.
Each row gives the failing case that was shown, its severity, the fix now in the plan or the specification, and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``) in the top-level testbench.
A row whose test does not exist yet says so.
Figures for the top are read on the top synthesized from the RTL of commit 3cf1031, routed and taken through the flow's default four ECO rounds with a threshold voltage touch-up after the third and after the fourth (``TOP_ECO=hold4``, flow scripts of commit 3ad3032); its whole sign-off run with ``--record`` (build/signoff/bsm_top, commit d6d717e) ends in SIGNOFF PASS.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The high half of a bank word was taken a cycle after the macro stopped driving it, so half of every tile (including header blocks 11 to 15) was lost.
     - serious
     - A 128-bit hold register per bank takes the high half at the same edge as the low half goes to the beat register.
     - ``test=latency`` and ``test=misses`` (every pixel compared with the reference model, fills written in the free cycle)
   * - O2
     - A victim way kept hitting its old tile while its fill was in flight, and a stalled reader received the new tile or a mix.
     - serious
     - At allocation the victim's tag takes the new key with the fill-pending state, and the fill's first bank write waits until no read of the slot is scheduled.
     - ``test=misses`` with a 10-cycle memory and one stalled engine, and the RTL assertion that no bank write reaches a slot with a read scheduled
   * - O3
     - A read-modify-write of the tag set lost a fill's valid bit, and a lookup at the write cycle allocated a second way for the same key.
     - serious
     - One tag write sequencer, forwarding of set words written in the last three cycles and of pending allocations, and miss-table entries kept until every earlier lookup has passed compare.
     - Tag pipeline model (Protocol models), the RTL assertion that no key is valid in two ways, ``test=misses``
   * - O4
     - With local arbiters at each bank a later hit overtook an earlier one, two buses drove one lane, and a request without a credit blocked its bank.
     - serious
     - One central grant in order per lane against the lane's credit, zero tiles as in-order command beats, one unresolved lookup per engine.
     - RTL assertion of at most one bus per lane per cycle, order checks in every run, ``test=backpressure``
   * - O5
     - With one bank per tile, bank collisions cost about 10% of throughput (112 to 121 pixels per cycle).
     - serious
     - Each tile striped over four banks, channel and tile_y folded into the bank bits, a third lane input half as the first fallback.
     - ``test=workload``, FIGURE pixels_per_cycle on random keys and on same-position keys. The third input buffer was needed (117 with two), and the grant schedules bank loads on one cycle parity. The figure is 128.00 on the bench's seed and 127.98 on seeds 3 and 5 of six, which stays open (run record *Grant phase alignment*, section *Current RTL*).
   * - O6
     - The kit's bank model ORs writes into the array and the small SRAM has no model, so no refill could be checked.
     - moderate
     - The project's own SRAM models overwrite on a write and drive rd_out only in the cycle after a read.
     - ``test=misses`` (fill, evict and refill of one slot with a different tile)
   * - O7
     - A strict half-by-half ping-pong put the first pixel at cycle 20.
     - moderate
     - Each staged row is read in the cycle after it is written, and rows wrap between halves regardless of tile boundaries.
     - ``test=latency``, FIGURE hit_latency_cycles
   * - O8
     - Bursts could cross 4 KB, base + residual could exceed 255, and the latency table left out the grant and the lane boundary register.
     - moderate
     - 128-byte alignment, pixels modulo 256, and a 14-cycle table with a port-level definition of an uncontended hit.
     - Reference model cases in every run, ``test=latency``
   * - L1
     - A reset of one side left the core/fab FIFOs inconsistent, so stale ARs completed fills for reused IDs.
     - serious
     - Each FIFO is one reset unit, the side not in reset holds its port idle, and fab drops the beats of reads issued before a core reset.
     - ``test=resets_min`` (resets swept across an AR push to the last R pop)
   * - L2
     - Context valid bits were random after power-on, so an unwritten channel issued an AR to a random address.
     - serious
     - 64 context valid bits in flops, cleared by cfg_rst_n.
     - ``test=malformed`` (every unwritten channel after reset, no AR); four-state reset simulation (make xcheck)
   * - L3
     - A lane whose root gate was shut through reset was never reset, and could drive pix_valid or return credits.
     - serious
     - Every root gate and explicit clock gate is forced on while its domain's reset is asserted.
     - Netlist runs from random starts and from all ones (sign-off's gatesim): pass on the lane's synthesized and final netlists and on the top's synthesized and final netlists (sign-off run of the fe49345 top, runs/top_rebuild.rst)
   * - L4
     - The engines had no copy of the switched clock, so a second mux could switch a cycle apart and lose a request.
     - serious
     - The core root is forwarded at core_clk_out and the engines are clocked from it.
     - ``test=clock_switch``; ``make clock-switch`` on the final netlists (runs/clock_switch.rst)
   * - L5
     - A core reset that cut a context write hung AXI4-Lite or acknowledged a lost write.
     - serious
     - The pair is held in cfg until the core acknowledges it, cfg holds its readies low while the core is in reset or walking, and a cut pair is written again before B.
     - ``test=resets_alone`` (core reset from the last W to B)
   * - L6
     - A port register with synchronous reset accepted one transfer after reset asserted.
     - moderate
     - Every ready and valid output is ANDed with the asynchronously asserted reset of its domain.
     - ``test=resets_min`` (ten offsets within a period)
   * - L7
     - Back-pressured engines could pin all four ways of a set, starving a fifth engine.
     - moderate
     - A way is held only for a waiter or hit that holds its lane's credit.
     - ``test=backpressure`` (also four engines with credits whose reads hold all four ways of a set, a fifth missing there and answered after the reads end), message model (Protocol models)
   * - L8
     - With one fill register, interleaved beats of different IDs were written into the wrong slot.
     - moderate
     - Per-ID beat count and sticky error bit, the tag set on RLAST only without an error.
     - ``test=misses`` (interleaving memory model with single-beat errors)
   * - B1
     - Clock insertion missed 595 ps once the mux chain and the 5% late derate were counted.
     - serious
     - A derated budget of 130 + 225 + 30 + 165 ps, SLVT allowed in the mux chain and trunk, an ICGx8DC-class root gate and a pre-placed lane spine.
     - Constraint graph script (budgets). The lane's spine could not be built (runs/lane_clock_tree.rst). Flat at SS the latest clock pin, the scan lockup latch scan_lockup_5_8, is 697.5 ps after the PLL pin (``make flat-timing``, build/flat_eco4, runs/top_rtl25_eco4.rst). The row is open and followed under C1.
   * - B2
     - The divider flop is an early core register, 470 ps ahead of the lanes.
     - moderate
     - No change. It is a clock generator and left out of the skew population. cfg registers sit at least 75 ps ahead of the core registers they exchange data with, with hold padding.
     - Constraint graph script. Flat at SS the cfg_clk insertion is 416.6 ps against 420 ps (``make flat-timing``, build/flat_eco4, runs/top_rtl25_eco4.rst). Closed with C3.
   * - B3
     - The lane area per instance was too low, so the lane row did not fit the die.
     - moderate
     - 0.14 um2 per instance after the scan swap, lane about 50 x 115 um, die about 520 x 265 um, row clock gates in place of hold muxes.
     - First lane synthesis and the floorplan check script
   * - B4
     - A 1.5%/1.5% IR-drop split gave the top too little.
     - moderate
     - 1.0% in the lane and 2.0% at the top, an M8/M9 mesh at the top with stated sources.
     - signoff ir: lane 0.25% (build/signoff/bsm_lane, commit f70395f), top 1.99% on VDD and 1.72% on VSS (build/signoff/bsm_top, commit d6d717e, runs/top_rtl25_eco4.rst), both within the top's 2.0%; the maximum lies at the core clock's delay buffer that the second ECO round resized (1.94% after that round); closed.

Second review
-------------

These cases were found by reading the plan.
Each was added to the specification and to the test plan before the scheduler was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Four engines with no credit held resolved hits on all four ways of a set, so a fifth engine's miss either parked behind them or evicted a way that one of them was later granted, delivering the wrong tile.
     - serious
     - A resolved hit holds its way only while it holds a reserved credit of its lane. Without one it holds nothing and repeats its lookup when a credit returns.
     - ``test=backpressure`` (four stalled engines in one set, a fifth missing there); message model
   * - S2
     - An asynchronous reset assertion reached the D inputs of ordinary flops inside their setup window, so a context write could land in another channel.
     - serious
     - The asynchronously asserted reset drives only the port ANDs, and every transfer is taken from the port registers ahead of them. Synchronous resets and clock-gate force-on use a copy passed through two more flops on the free domain clock. The cfg domain sees core_rst_n only through a plain two-flop synchronizer on cfg_clk, which gates its readies and qualifies the core's ready and acknowledge.
     - ``test=resets_min`` (assertion at ten offsets); ``test=ctx_cut`` (core reset around a commit's acknowledge and an AR or AW/W transfer, zero delay); ``make cfg-reset-split`` (the cfg slave with its core-reset path in ASAP7 cells with SS delays from SDF, the reset's fall swept in 1 to 2 ps steps: split registers on the RTL before the synchronizer, none after); sign-off's gatesim on the final netlists of both levels (runs/lane_signoff.rst, runs/top_rebuild.rst)
   * - S3
     - After a cfg reset, a channel set up again with the same epoch hit its old tiles from the old base.
     - serious
     - A commit to a channel whose valid bit was clear clears the channel's tiles whatever the epoch.
     - ``test=epoch``
   * - S4
     - A stale fill that ended with an error gave a zero tile to a request accepted after B under a good context.
     - serious
     - When a stale fill ends, all its waiters repeat their lookup whatever the RRESP. The zero-tile rule applies to fills that are not stale.
     - ``test=epoch``; message model

Closure findings
----------------

These cases were found by reading the first routed databases and their sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - One TritonCTS tree over the 600 um band gave its ends long, late branches: flat at SS the latest register is 784.7 ps from the PLL pin and core-register skew 194.7 ps.
     - serious
     - A scripted trunk with matched taps under each lane and at the centre, local trees below each tap, and a budget per segment in the plan. It is built by ``TOP_TREE=top_taps``. Routed, it read 908.0 ps flat insertion and 276.7 ps skew at SS, because one crossbar gate's clock pin has 613 ps of slew, so it is not adopted.
     - runs/top_clock_taps.rst and ``make -C flow top-tree-segments`` for the trunk. Flat at SS the insertion is 697.5 ps, latest at the scan lockup latch scan_lockup_5_8 (478.1 ps at FF, latest at u_tag_pipeline/staged_tile_y[1][0]), and core-register skew is 154.5 ps at SS and 108.5 ps at FF against 100 ps (``make flat-timing``, build/flat_eco4, runs/top_rtl25_eco4.rst). Open.
   * - C2
     - The lane's tree takes 235 to 272 ps from its pin against 165 ps planned, so the lane alone uses half of the 595 ps insertion limit.
     - serious
     - Leaf buffers under each row gate, sized gates and a tree only above the gates (209 ps latest, 157 ps mean at placement), now the lane's default (``LANE_TREE=lane_leaves``). The pixel port's valid registers have a leaf of their own, a gate drives up to 12 leaves, and the hold ECO also reads func_lo and scan_shift and splits data nets near the slew limit.
     - runs/lane_clock_tree_study.rst, runs/lane_leaves_routed.rst (latest register 179.4 ps after the lane pin at SS, against 227.0 ps for the TritonCTS lane), runs/lane_leaves_adopted.rst (rebuilt: mean for the top 154.1 ps at SS, against 198.7 ps). The lane of commit f70395f, with its ECO stage and V1 repair, ends its whole sign-off run in SIGNOFF PASS with setup +2.6 ps and hold +1.1 ps (build/signoff/bsm_lane, runs/lane_v1_repair.rst); the lane segment is inside the plan's 250 ps but above the 165 ps first planned
   * - C3
     - cfg_clk reaches its registers at 491.8 ps (limit 420 ps), and the divider sat on the trunk's first buffer.
     - moderate
     - The divider group sits at the trunk's root buffer, and the cfg registers get leaf buffers below their root.
     - runs/top_clock_taps.rst. Flat at SS the cfg_clk insertion is 416.6 ps against 420 ps, after the third ECO round gave the second round's clock splits on cfg_clk the fastest threshold voltage (``make flat-timing``, build/flat_eco4, runs/top_rtl25_eco4.rst). Closed.
   * - C4
     - SRAM clock pins hung on register leaf nets added their load to those leaves: clock slew 137.9 ps (limit 60 ps) and port-register skew 60.7 ps in u_queue3.
     - moderate
     - Each SRAM has a clock driver of its own beside its pin in the default tree (SRAM clock slew at FF from 323 ps to at most 22 ps at global route). Moving the drivers up the tree to clock the SRAMs at the mean register arrival lost 31 ps of setup and was not kept; banks at the band's ends still arrive 140 to 250 ps after the mean at SS.
     - runs/top_sram_clocks.rst, runs/top_clock_taps.rst. Clock slew passes in every mode, worst 40.8 ps, after the second ECO round's 25 clock split buffers. Port-register skew on core_clk passes at every corner: 41.3 ps at SS, 33.1 ps at TT and 32.1 ps at FF against 44.4 ps, after the fourth ECO round gave the core reset synchronizer a clock feed of its own from the queues' tree, took a tree delay buffer out ahead of queue 3 and of queue 4, moved queue 0's and queue 1's early gates one stage later, and its touch-up gave queue 3's two clock buffers the fastest threshold voltage (build/signoff/bsm_top, commit d6d717e, runs/top_rtl25_eco4.rst). Closed.
   * - C5
     - Setup -132.8 ps in func_hi, with a 99 ps hold buffer on the worst launch, and 35 ps lost from global to detailed route.
     - serious
     - Parasitic estimates fitted to the extraction (not sourced by the flow yet); the tap tree takes most hold buffers away. The top's ECO stage makes the hold cells on failing setup paths plain buffers and gives their endpoints delay cells of their own (``TOP_ECO=hold``). After freeze, an input register on the AXI4 R channel takes m_axi_rid and the other R inputs off the read FIFO's entry gates (doc/plan.rst, Changes after freeze); the context SRAM's read path is not pipelined.
     - runs/rc_fit.rst, runs/top_hold_eco.rst. Setup passes in every mode: +1.0 ps in func_hi at SS and +27.3 ps in func_lo at SS, after the fourth ECO round (build/signoff/bsm_top, commit d6d717e, runs/top_rtl25_eco4.rst). Closed.
   * - C6
     - 5,609 hold buffers at the top and -61.5 ps at FF, and the lane's two hold fixes on its routed database failed.
     - serious
     - Most top hold buffers go on cfg_clk to core paths, where the cfg registers lead the core registers by 300 ps at FF. The lane's hold ECO stage (``LANE_ECO=hold``, one delay cell before each endpoint under 2 ps) gave +1.3 ps hold and +7.1 ps setup at sign-off with 59 cells when it was adopted (runs/lane_hold_eco.rst); it is the default, and the lane signs off. The top's hold is now also repaired at FF after global route (FF hold at global route from -111.8 ps on 1,221 endpoints to -67.7 ps on 142, 212 plus 793 hold buffers).
     - runs/lane_hold_eco.rst, runs/top_hold_eco.rst. The lane signs off with hold +1.1 ps (build/signoff/bsm_lane, commit f70395f), so the lane part is closed. The top meets hold in every mode and corner: +1.9 ps at FF, +4.7 ps at SS, +4.9 ps at TT, after the fourth ECO round took the reset synchronizer's branch off the net whose leaves clock the tag pipeline's staged registers (build/signoff/bsm_top, commit d6d717e, runs/top_rtl25_eco4.rst). Flat FF hold is +0.2 ps in scan_shift, against +1.1 ps in the lane alone and +1.9 ps in the top alone, and in every other mode equals the levels alone (``make flat-timing``, build/flat_eco4). Closed.
   * - C7
     - 987 ps of slew at the fab test mux input and 716 ps at the test enables of gates that the tree builder cloned.
     - moderate
     - scan_clk is buffered every 80 um to the fab test mux. In the tap tree (``TOP_TREE=top_taps``, not adopted) the tree builder runs only above the gates, so no gate is cloned; in the default flow, timing repair clones some of the queues' gates (``clone_1_u_queue0`` and others).
       In the default tree, repair_design now runs with the test pins free, which it skipped under case analysis (slew misses at global route from 174 pins to 42, worst 497 ps on bank read data).
     - runs/top_clock_taps.rst, runs/top_sram_clocks.rst. The third ECO round's 11 repeaters on long data wires took the pins over 320 ps at SS from 14 to 3, and the fourth round's sizing and 12 repeaters, selected from 270 ps, took the rest: sign-off reads no pin over 320 ps at any corner, worst 308.1 ps at SS (build/signoff/bsm_top, commit d6d717e, runs/top_rtl25_eco4.rst). Closed.
   * - C8
     - The pending row for the targets file listed no miss.
     - minor
     - The row is gone, signoff/targets.toml cites the plan's section for each value, and the README names the script for each target.
     - commit f04d5f6
