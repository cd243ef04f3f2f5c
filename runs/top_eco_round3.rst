Top ECO, third and fourth rounds: port register clocks, clock gate skew and hold margin
====================================================================================

Two more ECO stages were run on the second round's routed database (runs/top_eco_round2.rst), in the same three sessions as before (extraction, a measuring session at SS, an editing session at FF), 8 threads:

* the third round, ``make -C flow TOP_ECO=hold3`` (flow/scripts/top_eco3.tcl), on build/flow/bsm_top/5_4_eco.odb;
* the fourth round, ``make -C flow TOP_ECO=hold4`` (flow/scripts/top_eco4.tcl), on the third round's database, for hold only.

The third round routed with 0 violations and is the default (``TOP_ECO=hold3``). Its database was read by a whole sign-off run with ``--record`` (build/signoff/bsm_top, commit 679f95e).
The fourth round's first detailed route stopped with DRT-1231 (below). Run again with that pin's net in its reroute list (commit 679f95e), it routed with 0 violations, and sign-off's slack, electrical and clocks groups read it (build/signoff/bsm_top_eco5, section Fourth round). It is not the default, since no whole run has read it.

Causes read before the change
-----------------------------

These were read on the second round's sign-off database (build/signoff/bsm_top_eco3), in OpenSTA sessions that load its database, parasitics and constraints as sign-off does.

- FF hold at the crossbar's pins into lanes 4 to 6 (-8.2 ps). The crossbar's data registers were clocked within 0.2 ps of where they had been after the first round, but the lanes' clock pins were 7 to 10 ps later at FF. Detailed routing of the second round had lengthened the lane trees' wires, which that round did not touch: clock_trunk_4 drove 65.6 fF before and 71.7 fF after, and clock_lane_tree_1_4 22.9 fF and 32.9 fF. The editing session reads hold before routing, so it could not see this.
- SS hold at the AR FIFO's write pointer synchronizer (-0.3 ps). The second round's clock split put a BUFx6f (clock_split_4) in front of the second stage only, which clocked it about 30 ps after the first at FF.
- Port-register skew in u_queue3 (71.9 ps at SS). The late port registers hang on leaves whose buffers drive long wires, and u_queue3's leaf is fed through a repair buffer (wire22832) as well.
- The worst setup path, the tag pipeline's query_set into the miss table's field clock gates (-62.8 ps), launches from a register on clkbuf_leaf_72, whose input sees 225 ps of slew at SS from a long level-4 wire, so the register is clocked at 712 ps against 438 ps at the gate. The same leaf clocks grant entry registers that miss setup on the context SRAM's read data, so the leaf cannot move either way.

The change
----------

Third round:

- Port register clocks. Each group of core_clk port registers on one leaf net that is more than 30 ps later than the mean of the port registers at SS gets a buffer of its own at its centre, fed from the net ahead of its leaf buffer. The measuring session tries BUFx12f, BUFx6f, BUFx4f and BUFx2 and keeps the fastest that brings the group within 30 ps of the mean and leaves setup on its data pins at or above 10 ps (or no worse than before, where it was under that). A group that no buffer serves keeps its leaf.
- Useful skew as in the second round, also for clock gates together with the registers that they gate, and in two passes, the second with the first chains in.
- Sizing and threshold voltage swaps as in the second round.
- Hold: endpoints under 4 ps (was 2 ps) at FF or SS get delay cells to 10 ps (was 6 ps), and to 15 ps where setup has over 250 ps.

Fourth round: the same stage without port register clocks and useful skew, on the third round's routed database.
Its detailed route stopped 25 minutes in with ``[ERROR DRT-1231] Pin u_bank1\/bus_data\[68\]$_DFF_P_/SI does not have access point``, a scan input that no change stood beside, as in the earlier rounds. That pin's net is now in flow/bsm_top/eco4_reroute_pins.txt, and the second run routed.

.. code-block:: text

   top_eco3.measure.log
   eco: 917 port registers of core_clk, mean clock arrival 626.2 ps, latest 708.0 ps
   eco: 4 port registers on clknet_leaf_26_net604_regs at 59.9 ps from the mean kept, setup on their data 8.34 ps
   eco: 4 port registers on clknet_leaf_25_net604_regs at 59.7 ps from the mean kept, setup on their data 21.85 ps
   eco: 4 port registers on clknet_leaf_28_net604_regs fed from net22814 by BUFx12f_ASAP7_75t_L, 53.7 to 16.8 ps from the mean, setup on their data 68.54 to 37.30 ps
   eco: 3 port registers on clknet_leaf_20_net604_regs fed from net22815 by BUFx12f_ASAP7_75t_L, 81.8 to 21.5 ps from the mean, setup on their data 107.22 to 53.91 ps
   eco: 12 useful skew chains, worst setup -62.78 ps
   top_eco3.log
   eco: port register buffers in, worst hold at FF -38.08 ps
   eco: 386 endpoints under 4.0 ps of hold slack at FF or SS
   eco: delay cells in, unrouted, worst hold at FF -1.81 ps
   top_eco4.log
   eco: routed database at FF, worst hold -8.74 ps
   eco: 58 endpoints under 4.0 ps of hold slack at FF or SS
   eco: delay cells in, unrouted, worst hold at FF -1.51 ps

Result
------

The third round's detailed route took 67 minutes (peak 29.2 GB) and ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - item (sign-off)
     - second round (build/signoff/bsm_top_eco3, slack, electrical and clocks only)
     - third round (build/signoff/bsm_top, whole run)
   * - setup, func_hi SS
     - -62.8 ps, 124 endpoints, TNS -2.43 ns
     - -65.8 ps, 89 endpoints, TNS -1.86 ns
   * - setup, func_lo SS
     - -28.7 ps, 3 endpoints
     - -28.9 ps, 3 endpoints (m_axi_rid into the read FIFO's entry gates)
   * - hold, func_hi and func_lo FF
     - -8.2 ps, 112 endpoints
     - -8.7 ps, 10 endpoints, TNS -34 ps
   * - hold, scan_shift FF
     - -8.2 ps, 110 endpoints
     - -7.0 ps, 7 endpoints
   * - hold, SS and TT
     - -0.3 ps and -2.6 ps, one synchronizer
     - met
   * - slew over 320 ps, SS / TT / FF
     - 17 / 11 / 22 pins, worst 403.5 ps
     - 15 / 11 / 22 pins, worst 403.6 ps
   * - core_clk port-register skew, func_hi SS (limit 44.4 ps)
     - 71.9 ps, 20 of 897
     - 78.9 ps, 23 of 897 (u_queue3/write_pointer[1])

.. code-block:: text

   build/signoff/bsm_top
   fail setup/func_hi/SS: -0.065753 ns (at least 0), u_tag_pipeline/query_set[1]$_DFF_P_/QN to u_miss_table/g_fields[0].u_gate/u_icg/ENA; 89 of 20249 endpoints miss, by 1.857 ns in all
   fail hold/func_hi/FF: -0.008739 ns (at least 0), u_tag_pipeline/staged_tile_x[2][4]$_DFF_P_/QN to u_tag_pipeline/compare_tile_x[4]$_DFF_P_/D; 10 of 20216 endpoints miss, by 0.03423 ns in all
   fail hold/scan_shift/FF: -0.007004 ns (at least 0), u_crossbar/g_lane[4].data_q[54]$_DFF_P_/QN to u_tag_pipeline/staged_set[6][2]$_DFF_P_/SI; 7 of 9490 endpoints miss, by 0.01804 ns in all
   fail slew/func_hi/SS: 15 pins over; worst place19484/A 0.4036 ns (at most 0.32), hold24776/Y 0.3977 ns (at most 0.32)
   fail port_skew/func_hi/SS/core_clk: 0.078933 ns (at most 0.044445), u_queue3/write_pointer[1]$_SDFFE_PN0P_/CLK at 0.6676, mean 0.5887; 23 of 897 port registers over

The crossbar pins into the lanes and the AR FIFO now meet hold.
The ten FF hold misses left are the tag pipeline's staged registers and the tag SRAM's addr_in[6].
The staged registers hang on the leaves behind wire22832, whose net now also feeds two of the new port register buffers (47.7 fF against 30.7 fF), so they are clocked later than the editing session read before those buffers' wires were routed.
The tag SRAM's addr_in[6] reads -1.5 ps of hold at FF with 2.5 ps of setup at SS, so no delay cell fits there, and it was left in the second, third and fourth rounds alike.

The port register clocks did not help the worst register.
The measuring session's own set of port registers (917, timing paths from and to the ports) has a mean arrival 37 ps later than sign-off's set (897), so its 30 ps margin stood at about 67 ps in sign-off's terms.
u_queue3/write_pointer[1] and three more registers on its leaf were kept, because their data had only 8.3 ps of setup, and the extra load on their feeding net made them 7 ps later at SS.
Setup into these registers comes from srch3_req_valid against a port budget counted from the mean, so an earlier clock costs them setup that they do not have.

No clock gate got a useful skew chain: the miss table's field gates and the gated registers behind them have under 15 ps of room on the paths that they launch.
The worst setup path is now 3 ps worse, from the routing, while 35 fewer endpoints miss.

The whole run ends in SIGNOFF OPEN with 27 checks passing: lock, rebuilt, size, placement, structure, design, equiv, bench, crossings, grid, parasitics, corners, coverage, power, lvs, ir (1.69% on VDD, 1.54% on VSS), macros, rtl, gatesim, exceptions, constrained, sdc, routing, mutants, drc (397 of 1,984 windows), levels and goals. Slack, electrical and clocks are open on their pending rows.

The project's own checks on the same final netlists and SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make slvt``
     - pass: 8.5% with eight lanes (top 11.8%, lane 7.8%; limit 28%)
   * - ``make final-floorplan-check``
     - pass: top 52.7% final utilization
   * - ``make scan-shift``
     - pass: top 16 of 16 chains, lane 2 of 2
   * - ``make flat-timing``
     - fail: insertion 765.6 ps at SS, 528.5 ps at FF (limit 595; 750.3 ps at SS after the second round); core-register skew 187.1 ps at SS, 139.0 ps at FF (limit 100; 174.3 ps); cfg_clk insertion 471.6 ps at SS (limit 420); flat setup -89.3 ps in func_hi at SS, 23.5 ps worse than the top's whole run (-65.8 ps), and flat FF hold -8.8 ps, 0.1 ps worse in func_hi and func_lo and 1.8 ps in scan_shift
   * - ``make idle-power``
     - pass: 9.0% (10.6 mW idle against 118.4 mW full load, standard cells; 8.9% after the second round)
   * - ``make clock-switch``
     - pass: switch test on seeds 1 to 3 (80 switches a seed, shortest phase 0.444 ns, 0 bench errors), clock pulse checks at SS and FF in func_hi and func_lo, and the mux-delay runs with SDF delays
   * - ``make views-check``
     - fail: 11 of 12 cases pass; the top's func_hi at FF reads 99.76 ps of setup slack with the sign-off constraints and 99.08 ps with the hand-off SDC, from the reference register (listed under handoff_sdc in signoff/pending)

Flat timing puts the latest core register at a grant entry register that the useful skew delays, so every chain on the grant's leaves adds to the insertion and skew misses of C1.

Fourth round
------------

The fourth round (``make -C flow TOP_ECO=hold4``) gave 54 endpoints delay cells, and its second run routed 2,093 nets again with 0 violations, detailed routing taking 46 minutes.
Sign-off's slack, electrical and clocks groups on it (``signoff run signoff/bsm_top.toml --only slack,electrical,clocks``, build/signoff/bsm_top_eco5):

.. list-table::
   :header-rows: 1

   * - item (sign-off)
     - third round (build/signoff/bsm_top)
     - fourth round (build/signoff/bsm_top_eco5)
   * - setup, func_hi SS
     - -65.8 ps, 89 endpoints, TNS -1.86 ns
     - -65.6 ps, 93 endpoints, TNS -1.88 ns
   * - setup, func_lo SS
     - -28.9 ps, 3 endpoints
     - -29.1 ps, 3 endpoints
   * - hold, func_hi and func_lo FF
     - -8.7 ps, 10 endpoints
     - -0.8 ps, 1 endpoint (the tag SRAM's addr_in[6])
   * - hold, scan_shift FF
     - -7.0 ps, 7 endpoints
     - met
   * - slew over 320 ps, SS / TT / FF
     - 15 / 11 / 22 pins
     - 17 / 20 / 37 pins, worst 403.6 ps at SS and 370.9 ps at FF (_42656_/A2, on a bank's read data)
   * - core_clk port-register skew, func_hi SS
     - 78.9 ps, 23 of 897
     - 78.7 ps, 19 of 897

.. code-block:: text

   build/signoff/bsm_top_eco5
   fail hold/func_hi/FF: -0.000765 ns (at least 0), u_tag_pipeline/staged_set[7][6]$_DFF_P_/QN to u_tag_writer/u_tag_sram/u_macro/addr_in[6]; 1 of 20216 endpoints miss, by 0.000765 ns in all
   fail slew/func_hi/FF: 37 pins over; worst _42656_/A2 0.3709 ns (at most 0.32), _42636_/A2 0.3706 ns (at most 0.32)

The round mends every hold miss but the tag SRAM's addr_in[6], which it could not pad.
It adds slew misses on the banks' read data at TT and FF, 9 to 10 ps over the third round's on the same pins. Which change loaded those nets was not traced.
Because the slew got worse and no whole run has read this database, the default stays at the third round.

Not done or not checked
-----------------------

- The fourth round was read only by sign-off's slack, electrical and clocks groups, so drc, lvs, ir and the rest were not run on its GDS, and the project's own checks were not run on its netlists. Why the router loses access points at scan pins that no change stood beside was not found in any round.
- The measuring session's set of port registers is not sign-off's: it is read from timing paths to and from every port, and its mean differs from sign-off's by 37 ps. The port register clocks were therefore judged against the wrong mean.
- The port register buffers' input wires were not estimated before routing, so the load that they added to wire22832's net, and the hold it cost the tag pipeline's registers, were seen only at sign-off.
- The tag SRAM's addr_in[6] has both setup and hold within 3 ps. Upsizing the path into it to make room for a delay cell was not tried.
- Flat setup in func_hi at SS is 23.5 ps worse than the top's own run on the lanes' views. Which path crosses the lane boundary there was not traced.
- The leaf-buffer lane (runs/lane_leaves_routed.rst) was not used here, and the top was not rebuilt on it.
