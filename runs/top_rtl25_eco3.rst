Top ECO, third round on the RTL of commit 3cf1031
=================================================

The top after its two ECO rounds (runs/top_rtl25_eco.rst) still missed five figures that the top before it had met or had stated lower: cfg_clk insertion, capacitance, data slew, TT hold and core_clk port-register skew. This record gives what was read on that database, the third round written from it (flow/scripts/top_eco3.tcl, ``TOP_ECO=hold3``), and what came out.

Readings on the second round's database
---------------------------------------

Read in OpenSTA sessions of the flow's own (flow/scripts/common.tcl) on build/flow/bsm_top/6_final.odb with its SPEF and the func_hi sign-off constraints, one corner a session, and on sign-off's reports of build/signoff/bsm_top (commit e5a949a).

- FF hold at the lanes' inputs. The second round aimed the lane input pins at 16 ps at FF (10 ps more than other endpoints), and 55 of them were under 12 ps when it edited. After its route, sign-off read -10.3 ps (``u_lane1/xbar_data[18]``), and 589 lane input pins read under 15 ps. The path from ``u_crossbar/g_lane[1].data_q[18]`` into lane 1, read at FF on the first round's database (with that database's SPEF) and on the second's, lost 23.5 ps: its data wire, routed again with every signal net, came out shorter (the net's wire delay 47.5 ps before, 32.0 ps after; 28.7 fF to 20.7 fF), and the clock trunk's wires to the lanes, which the round did not change, came out longer (clock_trunk_4 71.5 to 73.8 fF, clock_lane_tree_1_0 35.0 to 39.4 fF, clock_lane_tree_2_0 16.4 to 21.8 fF), which clocked lane 1 10.8 ps later. 'signoff help closing' says the same: the router moves neighbours and the clock trunks. Setup at SS on every lane input pin but the reset, ready and scan pins is over 300 ps.
- Port-register skew. The mean of the top's 6,908 core_clk registers was 583.2 ps at SS in this session (sign-off's frame is about 41 ps earlier; differences agree within about 6 ps). The latest port registers were the core reset synchronizer (686.6 ps, 103.4 ps after the mean; sign-off 97.7 ps), queue 3's entry registers (+77 to +81 ps) and queue 4's (+46 to +72 ps); the earliest, queue 0's and queue 1's (-56 to -38 ps).
  - The reset synchronizer's two registers hang on clock_split_18, fed from clkbuf_leaf_20_net601_regs, a leaf buffer whose wire to them takes 74.9 ps with the buffer. The net ahead of that leaf buffer (net22752) read 572.7 ps, 42 um from the synchronizer. From rst_n_out, setup to srch7_req_ready had 15.4 ps at SS and hold was over 120 ps at FF; into it, hold from the first stage was 17.5 ps at FF.
  - Queue 3's and queue 4's clock gates hang at the end of a chain of eight of the tree's delay buffers (delaybuf_20 to delaybuf_27, about 20 ps each at SS), whose last stages and the gates' own trees serve one queue each. Setup at queue 3's entry registers from the search ports was 24 to 27 ps on the tightest groups, so those registers could come at most about 15 ps earlier.
- Setup. The worst path, ``srch0_req_valid`` into queue 0's cloned clock gate (``clone_1_u_queue0/g_entry[0].u_gate/u_icg``, -34.2 ps), ends at a gate whose clock arrives about 52 ps before the mean. The second round's useful skew left out every path from a port.
- Data slew and capacitance. The pins over 320 ps at SS are single loads at the end of long wires from the largest drive (``place18085``, a BUFx24, to ``u_bank6/bus_data[37]/D``, 506 ps), and the one capacitance miss is a hold cell, hold24045, an HB4xp67 (the largest delay cell), driving 25.2 fF over about 77 um to u_bank3's SRAM input wd_in[10]. In the flow's session the lanes' input pins also read up to 693 ps of slew (``u_lane0/xbar_data[124]``); none of sign-off's 14 pins over its limit is a lane's or an SRAM's pin, so the round leaves nets with such loads to the capacitance rule alone. Why the lanes' pins read so high in that session was not traced.

The round
---------

flow/scripts/top_eco3.tcl is the second round's stage (extraction, a measuring session at SS, an editing session at FF, the route of every signal net) with these changes:

- REPEATERS: after the round's sizing, each data net with a pin over 300 ps at SS (leaving out nets that load a lane or an SRAM) or a driver over its capacitance limit gets a BUFx6f halfway from its driver to the centre of the loads over the limit, or of all its loads where only the driver is over; where a macro covers that point, the nearest free point between 30% and 70% of the way, on the straight line or on either right-angled way.
- RESET SYNC CLOCK: clock_split_18 is fed from the net ahead of the leaf buffer (net22752).
- LATE PORT BRANCHES: on the clock path of each core_clk port register more than 35 ps after the mean at SS, each LVT clock buffer and clock gate takes the fastest threshold voltage, from the register upwards, while every port register below it lies more than 20 ps after the mean, no lane or SRAM is below it, and setup at the data and enable pins below it stays at or above 10 ps (or no worse where it was under that).
- Useful skew also for clock gates whose enable comes from a search port, while the port registers that they gate stay within 20 ps after the mean.
- Hold: endpoints under 4 ps at FF or SS get delay cells to 10 ps, or 15 ps where setup has over 250 ps; lane input pins are selected and aimed 20 ps higher.
- The cfg_clk tree's threshold voltage swap runs again and now takes the second round's clock splits on cfg_clk, BUFx6f of the slower threshold voltage in front of the two farthest cfg registers.

The former third and fourth rounds, written for the top of the machine before, are in flow/scripts/retired, outside the build; they last ran at commit 679f95e (runs/top_eco_round3.rst).

Threshold voltage touch-up
--------------------------

Sign-off's slack, electrical, clocks, ir and crossings groups on the third round's database before the touch-up (a first run into build/signoff/top_eco3_quick, which the run after the touch-up emptied) read the reset synchronizer 99.3 ps after the mean at SS, worse than the 97.7 ps before the round: the new wire from net22752 to clock_split_18 took as long as the leaf wire that it replaced (in the flow's session, 97.8 ps from wire22769's output to the split buffer's output at SS), which the measuring session, timing the new connection without parasitics, had not seen. flow/scripts/top_vt_touch.tcl (``TOP_ECO=hold3`` runs it after the round) swaps clock_split_18 to the fastest threshold voltage on the routed database, with no wire changed: the synchronizer's clock came 11.7 ps earlier at SS (687.2 to 675.5 ps in the flow's session), and the worst FF hold elsewhere went from -7.96 to -8.05 ps. The data cells on paths under 5 ps of setup were tried in the same stage and left the worst setup at -3.38 ps, so the stage does not swap them.

Run
---

``make -C flow THREADS=8 TOP_ECO=hold3 top-eco3`` at commit 96979ba, then ``make -C flow THREADS=8 TOP_ECO=hold3 top-gds top-final-timing`` with the touch-up of d00e3b4, on the second round's routed database (build/flow/bsm_top/5_4_eco.odb):

- Measure step (top_eco3.measure.log), reading the second round's database at SS as setup -34.16 ps and hold -9.40 ps: 6 threshold voltage swaps, 45 cells sized up (42 for slew, 3 on failing setup paths), 11 repeaters (the nets into eight of the banks' bus_data registers, among them u_bank6/bus_data[37], into two buffers, place19956 and wire7559, and into u_bank3's SRAM input wd_in[10] behind hold24045), the reset synchronizer's feed, 35 clock cells of queue 3's and queue 4's branches swapped to the fastest threshold voltage, and 5 useful skew chains, two of them on the cloned queue clock gates fed from the search ports (53.5 and 37.7 ps). Its estimate of worst setup then read -4.79 ps.
- Edit step (top_eco3.log), at FF: the same changes, 2 cfg_clk tree cells (the second round's clock splits on cfg_clk) swapped to the fastest threshold voltage, no clock split (no register clock pin over 55 ps), and 1,059 delay cells on 910 hold endpoints, 735 of them lane input pins; none left short of its aim in the estimate. The step's line for the IR hot spot counts the list: ``delaybuf_49_core_clk`` was already the BUFx12f that the second round made it, and was not changed.
- Detailed route of 55,462 nets: 0 violations, 96 min, peak 29.5 GB. The V1 search found no pair.

Flow final reports (flow/scripts/timing.tcl on 6_final):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - after two rounds (runs/top_rtl25_eco.rst)
     - after three rounds and the touch-up
   * - func_hi SS setup
     - -34.2 ps (TNS -0.11 ns)
     - -3.4 ps (TNS -6.4 ps)
   * - func_hi SS hold
     - -9.4 ps
     - +3.8 ps
   * - func_hi FF hold
     - -10.3 ps
     - -8.1 ps
   * - func_lo SS setup
     - +28.4 ps
     - +28.5 ps
   * - scan_shift FF hold
     - +2.6 ps
     - +4.2 ps
   * - cells, top SLVT share
     - 52,571, 11.8%
     - 53,649, 11.6%

Sign-off and the project's checks
---------------------------------

Sign-off's slack, electrical, clocks, ir and crossings groups on the final database (``signoff run signoff/bsm_top.toml --only slack,electrical,clocks,ir,crossings -j 8 --out build/signoff/top_eco3_quick``, flow of d00e3b4), then the whole run with ``--record`` (build/signoff/bsm_top, commit 7074278, 48 minutes), which read the same figures. ``make flat-timing FLAT_DIR=build/flat_eco3 THREADS=3 TOP_REPORT=build/signoff/top_eco3_quick/report.json`` read the final netlists and SPEF of both levels.

Against the top before this RTL (its second ECO round, runs/top_eco_full_reroute.rst) and this top after its second round (runs/top_rtl25_eco.rst):

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - top before, round 2
     - this top, two rounds
     - this top, three rounds and touch-up
   * - cfg_clk insertion at SS (flat)
     - 420 ps
     - 418.6 ps
     - 421.9 ps
     - 417.0 ps, met
   * - static IR drop, VDD / VSS
     - 2%
     - 1.78%
     - 1.94% / 1.71%
     - 1.99% / 1.72%, met
   * - clock slew at TT
     - 60 ps
     - met
     - 40.9 ps
     - 40.0 ps, met
   * - capacitance
     - 23.04 fF
     - met
     - 25.2 fF at hold24045/Y
     - met
   * - setup, func_hi at SS
     - 0
     - -76.6 ps on 146
     - -34.2 ps on 13 (TNS -0.11 ns)
     - -3.4 ps on 4 (TNS -6.4 ps)
   * - hold at FF / SS / TT
     - 0
     - -11.1 / -10.9 / -4.3 ps
     - -10.3 / -9.4 / -8.7 ps
     - -8.1 ps on 3 / met / met
   * - data slew over 320 ps at SS / TT / FF
     - 0 pins
     - 9 at SS
     - 14 / 8 / 7 (worst 506.0 ps)
     - 3 / 1 / 1 (worst 343.2 ps)
   * - core_clk port-register skew at SS / TT / FF
     - 44.4 ps
     - 54.2 ps at SS
     - 97.7 / 81.9 / 72.4 ps
     - 88.4 / 82.0 / 78.8 ps
   * - crossings
     - pass
     - pass
     - pass, 13 of 13
     - pass, 13 of 13
   * - flat setup and hold against the top alone
     - equal
     - equal
     - setup equal, FF hold -12.5 against -10.3 ps
     - equal in every mode but scan_shift FF hold (+0.2 against +0.7 ps)
   * - insertion at SS / FF (flat)
     - 595 ps
     - 799.0 ps at SS
     - 722.5 / 483.7 ps
     - 719.5 / 504.3 ps
   * - core-register skew at SS / FF (flat)
     - 100 ps
     - 245.8 ps at SS
     - 182.4 / 121.2 ps
     - 178.9 / 138.9 ps

Met again: cfg_clk insertion and capacitance. Better: setup, hold at every corner, data slew, port-register skew at SS, insertion and skew at SS. Worse than after the second round: port-register skew at FF (78.8 against 72.4 ps) and TT (82.0 against 81.9 ps), flat insertion at FF (504.3 against 483.7 ps, inside its limit), flat skew at FF (138.9 against 121.2 ps) and the IR drop on VDD (1.99% against 1.94%, inside its limit). Causes, as read on the final databases:

- Reset synchronizer and net22752. The new branch from net22752 to clock_split_18 took as long as the leaf wire that it replaced, so the synchronizer's clock came only 9.5 ps earlier at SS (639.5 to 630.0 ps at sign-off, from the touch-up) and 6.3 ps later at FF (442.0 to 448.3 ps). The branch also loaded net22752, whose other leaves (clkbuf_leaf_20 to clkbuf_leaf_25) came later: u_tag_pipeline/staged_tile_y[1][0], the latest flat register at both corners, went from 478.9 to 504.3 ps at FF and from 692.8 to 719.5 ps at SS, and staged_tile_y[1][5], a hold endpoint, from 447.5 to 465.2 ps at FF (the flow's sessions on the final databases of the two rounds). That one change accounts for the worse FF figures and for the three FF hold misses, whose endpoints were over the round's selection before its route.
- Setup: the four endpoints left are the tag pipeline's compare_channel into the grant's entry_way (-3.4 ps), whose data cells all have the fastest threshold voltage, and the context port's state into the tag pipeline's compare registers (-0.3 to -1.8 ps). The useful skew on the two cloned queue gates took the search ports' paths out.
- Slew: the three pins left (u_bank6/bus_data[9]/D at 343.2 ps, _49501_/A1, place18775/A) were not over the round's 300 ps selection before its route; the route of every signal net gave them longer wires.
- IR drop: the maximum stays at delaybuf_49_core_clk; the rise from 1.94% to 1.99% was not traced.

The project's own checks on the final netlists: SLVT share 9.2% with eight lanes (top 11.6%, lane 8.6%); ``make final-floorplan-check`` passes (top 52.8% final, channel 11.66 um); ``make scan-shift`` passes through all 16 chains of the top and both of the lane; ``make idle-power`` passes at 9.1% (10.18 mW idle against 112.4 mW of standard cells); ``make clock-switch`` passes (three seeds, shortest phase 0.4440 ns, 0 bench errors; the mux alone at SS 0.4380 ns against 0.4365 ns and at FF 0.4430 ns against 0.4415 ns; least pulse slack 328.3 ps). ``make floorplan-check``, ``make xcheck``, ``make cfg-reset-split`` and ``make constraint-graph`` read the placed databases, the RTL and the constraints, which the round did not change, and were not run again. ``make views-check`` on the committed views (commit 7074278) fails: setup differs in 9 of 12 cases, by 0.22 ps at SS and 0.14 ps at FF in each of the lane's six and by 1.35 ps (func_hi FF), 0.37 ps (func_lo SS) and 0.68 ps (func_lo FF) in the top's; hold agrees in all twelve.

Whole run
---------

``signoff run signoff/bsm_top.toml --record -j 8 --out build/signoff/bsm_top`` at commit 7074278, 48 minutes: SIGNOFF OPEN, 27 checks pass (drc on 397 of the die's 1,984 windows, lvs, routing with 0 of 56,845 signal nets open, ir at 1.99% on VDD and 1.72% on VSS, crossings 13 of 13, gatesim 24 of 24, bench 18 of 18, equiv, rtl, coverage, mutants, rebuilt 7 of 7, power 153.0 mW on the workload at TT), and slack, clocks and electrical are open, every failing item on a row of signoff/pending. The run's figures are in runs/signoff.csv.

Next
----

- Take the reset synchronizer's split buffer back to its leaf, or give the branch from net22752 a buffer of its own halfway, so that net22752's other leaves come back; the measuring session times a new connection without its wire, so such a change needs a reading after the route.
- The four setup endpoints and the three slew pins need sizing or a repeater, and so a route.
- In a session of the flow's own on the final database after this record's runs, swapping clkbuf_leaf_21_net601_regs (a leaf below net22752) to the fastest threshold voltage read FF hold -4.19 ps against -8.05 ps, with SS setup unchanged at -3.38 ps; swapping the other leaves below net22752 as well made FF hold or SS setup worse (clkbuf_leaf_20 to -8.24 ps of hold, clkbuf_leaf_25 to -3.54 ps of setup). That swap needs no wire and was not made here, since a sign-off run with the project's checks on the changed netlist did not fit this session.
