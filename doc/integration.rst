Ormara-BSM integration notes
============================

Ormara-BSM is the background store manager of the encoder.
It serves 16x16 luma tiles of each channel's long-term background reference to the eight motion-search engines, 16 pixels per cycle per engine, and fetches missing tiles over a 256-bit AXI4 read master.
It is handed over as one hard block, ``bsm_top``, which holds the shared logic, ten SRAMs and eight copies of the hardened lane ``bsm_lane``, in ASAP7.
The block runs at 1.125 GHz from the video PLL (func_hi) or at 750 MHz from the memory PLL (func_lo), and its scan chains shift at 100 MHz (scan_shift).

The ports and registers are specified in the interface specification, and the units, clocking and floorplan in the plan.
These notes give what chip integration needs to place, clock, power and test the block.

Release
-------

These notes describe the databases whose views are committed in ``views/`` (commit 3ad3032):

* the lane, rebuilt with its hold ECO stage and the V1 corner repair (*Lane V1 corner repair*, views of commit f70395f);
* the top, built from synthesis on the RTL of commit 3cf1031, which carries the four changes after freeze, then routed and taken through the flow's default four ECO rounds with a threshold voltage touch-up after the third and after the fourth (``TOP_ECO=hold4``) with the flow scripts of commit 3ad3032 (*Top on the RTL with the three latest changes after freeze*, *Top ECO rounds on the RTL of commit 3cf1031*, *Top ECO, third round on the RTL of commit 3cf1031*, *Top ECO, fourth round on the RTL of commit 3cf1031*).

Both levels are signed off by the sign-off command; no release has been made.
The lane's whole sign-off run with ``--record`` at commit f70395f ends in SIGNOFF PASS with 28 checks (``build/signoff/bsm_lane``).
The top's whole sign-off run with ``--record`` at commit d6d717e (``build/signoff/bsm_top``) ends in SIGNOFF PASS with 30 checks, among them slack, clocks, electrical, drc on 397 of the die's 1,984 windows, lvs, routing, ir, crossings (13 of 13), power and rebuilt.
The project's own targets for flat clock insertion and core-register skew, and its hand-off SDC check, are not met (Open items).
The lane's run is part of *Lane V1 corner repair*, and the top's is recorded in *Top ECO, fourth round on the RTL of commit 3cf1031*, section Whole run.

The figures below come from these runs and from the project's own scripts on the final netlists of both levels (``make flat-timing`` in ``build/flat_eco4``, ``make scan-shift``, ``make final-floorplan-check``, ``make idle-power``, ``make views-check``, ``make clock-switch``), unless a figure names another run.
They are recorded in *Top ECO, fourth round on the RTL of commit 3cf1031*, section Sign-off and the project's checks.
The flow also holds a top clock tree from matched taps (``TOP_TREE=top_taps``), which is not in these databases, and the retired third and fourth ECO rounds of the top of the machine before (``flow/scripts/retired``, last run at commit 679f95e).

Outline and pins
----------------

The block is 614.304 x 311.040 um (191,073 um2), with its long side north.
The abstract's origin is the lower left corner of that outline.
The eight lanes sit in one row along the north edge, in engine order from west to east, 11.66 um apart.
The banks fill the middle of the block, the AXI4 master and its FIFOs sit at the south edge centre, and the clock mux, divider and AXI4-Lite slave at the west edge centre.

Pins follow the data. Positions below are read from ``views/bsm_top.lef``.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge, layer
     - place
   * - srch\ *e*\ _pix_data, srch\ *e*\ _pix_ready, srch\ *e*\ _pix_last
     - 130 per engine
     - north, M5
     - straight above lane *e*'s own pixel pins
   * - srch\ *e*\ _req_valid, _req_ready, _req_channel, _req_tile_x, _req_tile_y, srch\ *e*\ _pix_valid
     - 23 per engine
     - north, M7
     - within lane *e*'s span
   * - m_axi\_
     - 322
     - south, M7
     - x from 289.6 to 330.7 um
   * - pll_hi_clk, pll_lo_clk
     - 2
     - west, M6
     - side by side at y 155.66 and 155.41 um
   * - s_axil\_, fab_clk, scan_clk, core_clk_out, cfg_clk_out, resets, clk_sel, clk_sel_ack, scan_mode, scan_en, scan_in, scan_out
     - 149
     - west, M4
     - y from 149.5 to 164.8 um
   * - VDD, VSS
     - 56 and 57 straps
     - top face, M9
     - 1.6 um straps over the full height, one pair every 10.8 um

The search pins of each engine lie within this span of the north edge:

======  ======  ======  ======  ======  ======  ======  ======  ======
engine  0       1       2       3       4       5       6       7
======  ======  ======  ======  ======  ======  ======  ======  ======
x, um   56.9    129.5   202.0   274.6   312.8   385.4   457.9   530.5
to      83.3    155.9   228.4   301.0   372.6   445.2   517.8   590.4
======  ======  ======  ======  ======  ======  ======  ======  ======

Each engine's port logic sits below its own pins, so the engines are best placed in the same order along the north edge.
The hand-off SDC drives every input with a BUFx4 and loads every output with 5 fF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - func_hi
     - func_lo
     - scan_shift
   * - pll_hi_clk
     - in
     - 1.125 GHz, core clock
     - 1.125 GHz, may stop once clk_sel_ack is 1
     - mux synchronizers only
   * - pll_lo_clk
     - in
     - 750 MHz, mux synchronizers only
     - 750 MHz, core clock
     - mux synchronizers only
   * - fab_clk
     - in
     - 1.0 GHz, AXI4
     - 1.0 GHz, AXI4
     - not used
   * - scan_clk
     - in
     - not used
     - not used
     - 100 MHz, every scan flop
   * - core_clk_out
     - out
     - core clock, for the search engines
     - core clock, for the search engines
     - carries scan_clk
   * - cfg_clk_out
     - out
     - core clock divided by two, for AXI4-Lite
     - core clock divided by two, for AXI4-Lite
     - carries scan_clk

The two PLLs and fab_clk are asynchronous to each other.
The glitch-free mux beside the west pins selects pll_hi_clk or pll_lo_clk, and a test mux after it puts scan_clk on the core root when scan_mode is 1.
The core root drives core_clk_out, a root gate for each lane, the top's own tree and the divider that makes cfg_clk, which leaves at cfg_clk_out.
cfg_clk_out rises on every second rising edge of core_clk_out.

Insertion delays
~~~~~~~~~~~~~~~~

The clock arrivals change with every routed top, so they stand together in this one table, with those that no run has measured.

.. list-table:: Clock arrivals on the hand-off databases
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
     - source
   * - latest core clock pin after the selected PLL pin, flat over the top and eight lanes
     - 697.5 ps from pll_hi_clk, 697.0 ps from pll_lo_clk
     - 478.1 ps, 478.4 ps
     - 595 ps
     - ``make flat-timing``
   * - core-register skew over every lane and the top, flat
     - 154.5 ps
     - 108.5 ps
     - 100 ps
     - ``make flat-timing``
   * - latest cfg_clk register after the PLL pin, flat
     - 416.6 ps
     - 280.2 ps
     - 420 ps
     - ``make flat-timing``
   * - mean arrival from which sign-off measures port-register skew, func_hi, for core_clk, cfg_clk and fab_clk
     - 540.5, 337.6 and 436.9 ps
     - 368.5, 224.2 and 281.4 ps
     - none
     - top's sign-off run, clocks check
   * - pll_hi_clk to the earliest and latest register, top Liberty (rising)
     - 53.5 to 644.1 ps
     - 33.2 to 329.6 ps
     - none
     - ``views/bsm_top_slow.lib``, ``views/bsm_top_fast.lib``
   * - fab_clk to its registers, top Liberty (rising)
     - 376.0 to 544.2 ps
     - 250.0 to 362.3 ps
     - none
     - the same
   * - lane clock pin to the lane's registers, lane Liberty (rising)
     - 115.5 to 175.2 ps
     - 82.8 to 119.0 ps
     - none
     - ``views/bsm_lane_slow.lib``, ``views/bsm_lane_fast.lib``
   * - core_clk_out and cfg_clk_out at their pins after the PLL pin
     - not measured
     - not measured
     - none
     - none

``make flat-timing`` times func_hi from pll_hi_clk and func_lo from pll_lo_clk.
The PLL pins are 0.25 um apart, and the top's Liberty gives 53.5 ps from pll_hi_clk and 53.6 ps from pll_lo_clk to the mux synchronizers at SS.
The latest flat clock pin is the scan lockup latch ``scan_lockup_5_8`` at SS and the tag pipeline's ``u_tag_pipeline/staged_tile_y[1][0]`` at FF.
At SS the top Liberty's latest figure lies 53.4 ps below the flat one (table above), and the difference was not traced.
The top's Liberty models func_hi only, so it holds no insertion from pll_lo_clk to the core registers.
Clock slew in the top is at most 40.8 ps (at TT, limit 60 ps) in the top's sign-off run.

Balancing the search engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engines are clocked from core_clk_out, so they switch rate together with the block.
The search ports are timed against core_clk, which core_clk_out forwards, and their delays count from the clock arrival at one top register, ``u_queue6/g_entry[3].word_q[16]``.
The sign-off constraints take, at each corner, the register nearest the mean core-register arrival.
The hand-off SDC names this one because its arrivals come within 1.51 ps of those picks at SS and FF in func_hi and in func_lo (header of ``views/bsm_top.func_hi.sdc`` and ``views/bsm_top.func_lo.sdc``).
Each side of a search port then gets 40% of the core period, 355.6 ps in func_hi and 533.3 ps in func_lo, provided that the engine's registers are clocked at that same arrival, which is close to the core_clk mean in the table above.

core_clk_out leaves the core root ahead of the block's tree, so the engine's tree from the core_clk_out pin must add the difference between the pin's arrival and the reference register's.
An engine clocked earlier than the reference costs the block's outputs setup time and its inputs hold time by the difference, and an engine clocked later does the reverse.
No run has reported the arrival at the core_clk_out pin. It can be read with the hand-off SDC on the block's netlist and SPEF.
The specification's 595 ps is the insertion to which the engines' trees are to be balanced, and these databases miss it (Open items).
The block's own core_clk port registers lie within 41.3 ps of the mean at SS, 33.1 ps at TT and 32.1 ps at FF (limit 44.4 ps, top's sign-off run).

The AXI4-Lite ports, clk_sel_ack and the west control inputs count their delays from the arrival of cfg_clk at the cfg_clk_out pin, with 55% of the cfg_clk period on each side (977.8 ps in func_hi, 1,466.7 ps in func_lo).
The AXI4-Lite master's own tree from the cfg_clk_out pin is therefore part of its share.
The AXI4 ports count from the fab_clk arrival at ``u_fill/r_stage_data[10]``, which comes within 0.77 ps of the sign-off constraints' picks at SS and FF (header of ``views/bsm_top.func_hi.sdc`` and ``views/bsm_top.func_lo.sdc``), with 500 ps on each side.
The fabric's AXI4 registers see that budget when they are clocked at the same arrival, which is close to the fab_clk mean in the table above.

Switching the rate
------------------

clk_sel is asynchronous. It goes into a falling-edge synchronizer of two stages in each branch of the mux, and a branch starts only after the other branch's enable has fallen.
Traffic on the search, AXI4 and AXI4-Lite ports need not stop for a switch, and the tests below keep it running. The engines, clocked from core_clk_out, stop and restart with the block.
To go from func_hi to func_lo and back:

#. With both PLLs running, set clk_sel to 1 and hold it for at least 5 ns.
#. Wait until clk_sel_ack is 1 (also STATUS bit 1). pll_hi_clk may then be stopped.
#. To return, start pll_hi_clk, and once it runs steadily set clk_sel to 0, again for at least 5 ns.
#. Wait until clk_sel_ack is 0 before changing clk_sel again.

After clk_sel changes, the old clock stops low within three of its own cycles, and the new clock's first rising edge comes within three of its own cycles after the old clock's last falling edge (interface specification, Clocks).
Once the mux has settled after power-up, no phase at its output is shorter than half a pll_hi period.
clk_sel_ack follows the branch in effect through two synchronizer flops and a register on cfg_clk, so it changes within three cfg_clk cycles after the new clock starts. This count is from the RTL. No run reports the acknowledge time, and the testbench allows 500 ns.
Stopping pll_lo_clk in func_hi is not specified and was not tested.

``make clock-switch`` checked the switch on the final netlists of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - testbench switch test without cell delays, 88 clk_sel changes a seed on seeds 1 to 3, at 20 moments on and between the edges of both PLLs, 67 or 68 of them with AXI4 reads in flight and 74 or 75 with an AXI4-Lite write open
     - pass on every seed, shortest phase 0.4440 ns at the mux output and the core root (limit 0.443 ns), longest low phase 3.321 ns, 0 bench errors
   * - mux and test mux alone with SDF delays from the final database, 808 switches at each of three PLL offsets, at SS and FF
     - pass, shortest phase at the mux output 0.4380 ns at SS (limit 0.4365 ns) and 0.4430 ns at FF (limit 0.4415 ns)
   * - static phases at the mux output, func_hi at SS
     - 441.5 ps high, 430.9 ps low (limit 417.8 ps)
   * - register pulse width at SS and FF in both functional modes
     - pass, least slack 328.3 ps
   * - synchronizer resolution time, stage 1 to stage 2 at SS
     - 773.6 ps in the pll_hi branch, 1,204.8 ps in the pll_lo branch

The test and its limits are described in *Clock switch on the final netlists*.

The constraints bound the route from the clk_sel pin to the synchronizers by 1,866.7 ps in func_hi and 2,355.5 ps in func_lo, without a hold check.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - released on
     - minimum low
     - ports held idle
     - effect
   * - core_rst_n
     - core_clk
     - 64 ns
     - srch\ *e*\ _
     - Flushes the queues, lanes and fills in flight and clears the counters. req_ready stays low for a directory walk of 128 core cycles after release.
   * - cfg_rst_n
     - cfg_clk
     - 64 ns
     - s_axil\_, clk_sel_ack
     - Idles the AXI4-Lite slave and clears every context valid bit and the NEW\_ registers.
   * - fab_rst_n
     - fab_clk
     - 64 ns
     - m_axi\_
     - Loses the reads in flight, which the core issues again after release.

The resets are active low and asserted asynchronously, and each is released through a two-flop synchronizer on its domain's free clock.
They may be asserted and released at any time, alone or together, in any order.
The 64 ns cover the synchronizers, the holding flops, the reset handshake of the asynchronous FIFOs and the slowest clock of each mode, so the domain's clock must run during the reset (plan, Resets).
The glitch-free mux has no reset. Its synchronizers and gate latches power up in any state, so the resets must be held low until each PLL has run two cycles with clk_sel steady, which the 64 ns minimum covers when counted from the time both PLLs run. From then on clk_sel is honoured in every reset state.
STATUS bit 0 reads 1 once the core is out of reset and has finished the walk.
The constraints bound each reset pin's route to its synchronizer like clk_sel, without a hold check.
During scan shift the resets must be held inactive.

Scan
----

====================  =========================================================================================================================================
item                  value
====================  =========================================================================================================================================
chains                16, scan_in[k] to scan_out[k]
chain k               a segment of top flops below lane k/2, then that lane's chain k mod 2
lane chains           3,798 flops (chain 0) and 3,475 flops (chain 1)
chain lengths         4,338 flops on the even chains (4,339 on chain 10), 4,015 or 4,016 on the odd ones, 66,827 in all
non-scan flops        the mux synchronizers, the cfg divider and the reset synchronizers
lockup latches        27, one or two a chain, at each change of clock root within a top segment and ahead of each lane's scan_in, on the launching side's clock
shift clock           scan_clk, 100 MHz, on every root through the test muxes
scan_mode             1 puts scan_clk on the core, cfg and fab roots. 0 in functional use.
scan_en               1 shifts the chains and turns every clock gate on. 0 in functional use.
output polarity       each stage inverts (SDFHx1 has only QN), so a chain with an odd flop count inverts
====================  =========================================================================================================================================

The chain lengths and latch counts come from ``make scan-shift`` on the final netlists of both levels, which shifts every chain (16 of 16 top chains and 2 of 2 lane chains pass) and traces every scan enable to scan_en.
At 100 MHz the longest chain loads in about 43.4 us.

Only shift is signed off, as the scan_shift mode with scan_mode and scan_en at 1.
Its port delays are 55% of scan_clk (5.5 ns). Paths that cannot reach a chain while scan_en is 1, among them every output but scan_out, are left untimed (*Scan shift on the placed netlists*, section Scan enables and the shift-mode exceptions).
Capture, with scan_mode at 1 and scan_en at 0, has no mode of its own and is not timed.

Power and supply
----------------

Power is at the typical corner (0.7 V) on the testbench's workload, in which all eight engines take tiles back to back.

.. list-table::
   :header-rows: 1

   * - mode and activity
     - figure
     - value
     - run
   * - func_hi, workload
     - block total as the sign-off command counts it
     - 153.0 mW
     - top's sign-off run
   * - func_hi, workload
     - standard cells of the top and eight lanes
     - 112.4 mW
     - ``make idle-power``
   * - func_hi, idle, both PLLs running
     - standard cells of the top and eight lanes
     - 10.18 mW, 9.1% of full load (limit 15%)
     - ``make idle-power``
   * - func_hi, workload
     - one lane
     - 6.01 mW
     - lane's sign-off run
   * - func_lo
     - any
     - not measured
     - none
   * - scan_shift
     - any
     - not measured
     - none

The sign-off command counts each lane at its own run's figure and adds 6 mW to each bank and 2 mW to each small SRAM, as the specification does (52 mW in all).
Idle means every channel idle with both PLLs running. The lane root gates are then off, the top's register banks sit behind clock gates, the fab side is gated with no read in flight, and every SRAM is deselected.

Supply grid
~~~~~~~~~~~

The block has one supply pair, VDD and VSS, with no other domain.
Its supply pins are the M9 straps of an M8/M9 mesh over the whole block, 1.6 um wide at a 10.8 um pitch, with VSS 3.2 um west of each VDD strap.
Below them the top has M7 straps at 21.6 um that land on the lanes' M6 straps, M5 and M6 straps at 10.8 um (M6 also through the crossbar band), and M1/M2 rails.
The lanes route to M6 and the top to M7, and the M8 and M9 layers carry the supply only.
The abstract obstructs M1 to M9 over the block, so the integrator routes no signal over it and connects the supplies to the M9 straps.

Static drop
~~~~~~~~~~~

The specification allows 3% static drop per rail and shares it between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - bsm_lane
     - 1.0%
     - 0.25% VDD (1.76 mV), 0.25% VSS (1.75 mV)
     - lane's sign-off run
   * - bsm_top
     - 2.0%
     - 1.99% VDD (13.9 mV), 1.72% VSS (12.0 mV)
     - top's sign-off run

The sign-off command feeds each net at its M9 pins with an ideal supply, at the workload's power with the SRAM power above.
The block therefore takes the whole 3% from its M9 straps down, and the chip's own drop down to those straps is not counted in it.
Current density was not judged.

Views
-----

``make views`` writes every view of both levels into ``build/views`` from the final databases under ``build/flow``, and ``make views-commit`` copies the small ones into ``views/``.
The committed views were made from the databases of the Release section, and the sign-off configurations compare them with a fresh build ([[rebuilt]] entries, which pass 7 of 7 in the top's whole run).

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - committed
   * - GDS
     - copy of the flow's ``6_final.gds``
     - no
   * - netlist without physical-only cells
     - ``scripts/write_netlist.tcl``
     - no
   * - netlist with taps, fill, decaps and supplies
     - ``scripts/handoff_netlist.tcl``
     - no
   * - SPEF, slow, typical and fast
     - copies of the flow's ``6_final.spef``
     - no
   * - LEF abstract
     - ``write_abstract_lef``, top in ``scripts/top_views.tcl``, lane in the flow (``flow/scripts/lane_views.tcl``)
     - yes
   * - Liberty, slow, typical and fast
     - ``write_timing_model``, top from its func_hi hand-off SDC, lane from its own constraints
     - yes
   * - SDC, func_hi, func_lo and scan_shift
     - ``scripts/handoff_sdc.tcl``
     - yes

The lane's abstract, Liberty and hand-off SDC are those the top was built and checked with.
They serve an integrator who times the top's netlist with the lanes as blocks. The top's own views are enough to place the block.

``make views-check`` reads each hand-off SDC in OpenSTA with only the Liberty, netlist and SPEF, and compares it with the sign-off constraints on the final database at SS and FF.
On the committed views it fails. The worst setup slack differs in 9 of the 12 level, mode and corner cases, against the check's 0.1 ps:

.. list-table::
   :header-rows: 1

   * - level
     - SS
     - FF
   * - bsm_lane, each of func_hi, func_lo and scan_shift
     - 0.22 ps
     - 0.14 ps
   * - bsm_top, func_hi
     - agrees
     - 1.51 ps
   * - bsm_top, func_lo
     - 0.32 ps
     - 0.56 ps
   * - bsm_top, scan_shift
     - agrees
     - agrees

Hold agrees in all twelve cases.
The hand-off SDCs name one reference register per clock for both corners, where the sign-off constraints pick one at each corner, and in the top that register lies up to 1.51 ps from sign-off's picks in func_hi (header of ``views/bsm_top.func_hi.sdc``).

Limitations
-----------

* The ten SRAMs are the kit's abstract fakeram7 macros. They have a typical Liberty only, which the constraints derate by 10% at every corner, and the kit has no layout for them (the platform allows their GDS cells to be empty). Every timing figure through an SRAM is an estimate on that model.
* The top's Liberty models func_hi only. It has no arcs for the AXI4-Lite ports, clk_sel_ack and cfg_rst_n, because cfg_clk is a divided clock inside the block, nor for scan_in[0] to scan_in[2]. Its arcs for clk_sel, core_rst_n, fab_rst_n and the other scan ports are those of func_hi. These ports are timed with the netlist, SPEF and hand-off SDC.
* The top's Liberty relates the arcs of core_clk_out and cfg_clk_out to those ports themselves, so it does not give their delay from the PLL pins.
* ASAP7 has one set of extraction rules, so the three SPEF files of a level are one file. Sign-off extracts its own SPEF with its via resistances.
* The netlist with physical-only cells was not run through LVS, and no view was read by a tool other than OpenROAD and OpenSTA.
* The top's abstract obstructs every layer only from x = 0 to 612.144 um, leaving the east 2.16 um of the 614.304 um outline open, because ``write_abstract_lef -bloat_occupied_layers`` covers the bounding box of the block's shapes, which ends at the core edge in the east where no pin lies (the lane's abstract leaves 0.864 um open at its east and west edges alike). This was read from the LEF and the floorplan scripts and was not checked in the layout.
* The switch test runs at full size without cell delays, because no simulator here holds both netlists with the kit's timing models. Static timing and a delayed run of the mux alone stand in, and metastability is left to the synchronizers' resolution time.

Open items
----------

Each item below but the IR drop, which is met, stands in ``signoff/pending`` with its figure.

* Core clock insertion misses its limit at SS and core-register skew at SS and FF (table in Insertion delays, ``make flat-timing``); cfg_clk insertion meets its limit. These are the project's own targets, not sign-off checks.
* The top's static IR drop on VDD is 1.99% against its 2% share (top's sign-off run).
* Throughput is 128.00 pixels per cycle on the bench's seed and seeds 2, 4 and 6, but 127.98 on seeds 3 and 5 (run record *Grant phase alignment*, section *Current RTL*).
* The hand-off SDCs fail ``make views-check`` (Views).
* In CI's early run on the top's synthesized netlist, the scan port bounds of the functional modes match no path there, because the chains are stitched after global placement.
