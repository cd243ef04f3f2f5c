Top ECO rounds on the RTL of commit 3cf1031
===========================================

The top routed for the RTL of commit 3cf1031 (runs/top_rtl25.rst) had had no ECO round. This record follows it through the flow's default chain of two rounds (``TOP_ECO=hold2``) and what was read on the result.

Flat timing against the top's own session
-----------------------------------------

On the routed top before any ECO round, ``make flat-timing`` read func_hi setup at SS as -155.4 ps (TNS -13.84 ns, 503 endpoints) where the top's own session and sign-off read -103.1 ps (TNS -10.79 ns, 411), and func_hi setup at FF as 23.4 ps against 81.2 ps. The worst flat path ran from the input port ``srch1_req_valid`` into a cloned queue clock gate, ``clone_1_u_queue1/g_entry[3].u_gate/u_icg``, a path that lies wholly in the top.

Cause: the port delays count from the register nearest the mean clock arrival of their clock, which sign-off's constraint library picks when the constraints are read. In the top's own session the lanes and the SRAMs are macros, so their registers do not count. In the flat session every lane register counted too; the lanes' registers sit behind the lane's own tree and arrive later, so the mean, and with it the reference register and every search port's input delay, lay later. Only port paths moved; register-to-register paths read the same in both.

Change: flat_session.tcl leaves the lanes' registers and the SRAMs out of the register list while the constraints are read, so that the ports count from the reference that sign-off uses, and it records the reference chosen for each clock (``port_reference_core_clk u_grant/reserved[3][2]$_SDFF_PN0_/CLK`` and ``port_reference_fab_clk u_fill/r_stage_data[11]$_DFF_P_/CLK`` in build/flat_ref/final/func_hi.SS.figures).

Run again on the same netlists and SPEF (``make flat-timing FLAT_DIR=build/flat_ref THREADS=4``):

.. list-table::
   :header-rows: 1

   * - figure
     - flat, lanes' registers in the mean (build/flat)
     - flat, sign-off's reference (build/flat_ref)
     - top's own session, sign-off (build/signoff/bsm_top at 0c4c6bc)
   * - func_hi SS setup
     - -155.4 ps, TNS -13.84 ns, 503 endpoints
     - -103.1 ps, TNS -10.79 ns, 411 endpoints
     - -103.1 ps, TNS -10.79 ns, 411 endpoints
   * - func_hi FF setup
     - 23.4 ps
     - 81.2 ps
     - 81.2 ps
   * - func_hi FF hold
     - -45.6 ps
     - -45.6 ps
     - -37.3 ps

The figure that the constraints define is sign-off's: -103.1 ps. With the same reference, flat setup equals the top's in every mode and corner.

FF hold still reads 8.3 ps worse flat, on the crossbar's data into lane 1 (``u_crossbar/g_lane[1].data_q[10]`` to ``u_lane1/u_input/beat_data[10]``): the top's session times the lane input against the lane's fast timing view, and the flat session through the lane's own clock tree. The difference was not traced further. The second ECO round therefore aims lane input pins 10 ps higher for hold (flow/scripts/top_eco2.tcl, LANE INPUTS).

Changes to the second round
---------------------------

Three edits went into flow/scripts/top_eco2.tcl before the chain reached its second round (commits ff33a7f and d178340), each for a miss that the rounds of the tops before had not met on this top:

- CFG CLOCK TREE: every buffer and inverter of the cfg_clk tree, from the cfg test mux to the leaves, takes the fastest threshold voltage. Tried on the routed top before any round in a session of its own, 27 cells were swapped and the latest cfg register (``u_cfg/epoch_copy[31][0]``) came 20.7 ps earlier at SS.
- IR HOT SPOT: the core clock's delay buffer ``delaybuf_49_core_clk`` at sign-off's VDD maximum (2.0151% on a few um of one M1 rail at (271.0, 164.4) um, with lane 3's clock gate beside it at 2.011%; the drop fell to 1.94% within 2 um) becomes a BUFx12f.
- LANE INPUTS: lane input pins are selected for hold 10 ps higher and aimed 10 ps higher (first section).

Run
---

``make -C flow THREADS=8 top-gds top-final-timing`` at commit 85e325f for the first round and with the second round's script of d178340 (the Makefile's default, ``TOP_ECO=hold2``), from the routed database of runs/top_rtl25.rst:

- Round 1 (build/flow/bsm_top/top_eco.measure.log, top_eco.log): 972 cells swapped to the fastest threshold voltage in the measure step (SS estimate -103.1 to -99.4 ps, and -66.4 ps once 13 hold cells on failing setup paths were made plain buffers); 744 delay cells on 707 hold endpoints, none left short; seven SRAM clock drivers moved beside a supply via. Detailed route of 54,267 nets: 0 violations, 110 min, peak 28.7 GB. The V1 search found no pair before or after the route.
- Round 2 (top_eco2.measure.log, top_eco2.log), reading round 1's database at SS as setup -63.0 ps and hold +3.4 ps: 321 cells sized up (302 for slew, 19 on failing setup paths), 4 threshold voltage swaps, 9 useful skew buffers in 5 chains, the 27 cfg_clk tree swaps and the one IR resize, 25 clock split buffers on 15 clock nets (among them the scan lockup latches' and the cfg_clk leaf with the two latest registers), and 110 delay cells on 110 hold endpoints, 55 of them lane input pins. Detailed route: 0 violations, 128 min, peak 29.5 GB. The V1 search found no pair.

Flow final reports (flow/scripts/timing.tcl on 6_final):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - routed, no ECO (runs/top_rtl25.rst)
     - after two rounds
   * - func_hi SS setup
     - -103.1 ps (TNS -10.79 ns)
     - -34.2 ps (TNS -0.11 ns)
   * - func_hi SS hold
     - -3.2 ps
     - -9.4 ps
   * - func_hi FF hold
     - -37.3 ps
     - -10.3 ps
   * - func_lo SS setup
     - +23.5 ps
     - +28.4 ps
   * - scan_shift FF hold
     - -3.1 ps
     - +2.6 ps
   * - cells, top SLVT share
     - 51,683, 10.0%
     - 52,571, 11.8%

The worst func_hi paths at SS are the search ports' req_valid into the queues' cloned clock gates (``srch0_req_valid`` to ``clone_1_u_queue0/g_entry[0].u_gate/u_icg``, -34.2 ps) and the tag pipeline's compare-to-pop path into ``u_queue4/read_pointer`` and the grant.
The worst SS hold paths are scan links between entries of the AXI4 R FIFO (``u_fill/u_r_fifo/g_entry[3].entry_data[5]`` to ``g_entry[1]``'s SI), whose two entry clocks lie 83 ps apart; the second round's edit session reads FF only, so its hold step did not see SS.
The worst FF hold paths are still the crossbar's data into lane 1. The edit step aimed those lane pins at +16 ps on estimates for the new cells' nets (the worst hold of any endpoint then read +1.3 ps at FF); after the route of every signal net they read -10.3 ps. The shift was not traced.

Sign-off and the project's checks
---------------------------------

Sign-off's slack, electrical, clocks, ir and crossings groups on the final database (``signoff run signoff/bsm_top.toml --only slack,electrical,clocks,ir,crossings -j 8 --out build/signoff/top_eco2_quick``, commit 674449b), then the whole run with ``--record`` (build/signoff/bsm_top, commit e5a949a; section Whole run below). ``make flat-timing FLAT_DIR=build/flat_eco2 THREADS=3 TOP_REPORT=build/signoff/top_eco2_quick/report.json`` read the final netlists and SPEF of both levels.

Against the top before (its second ECO round on the machine of 2026-12-26, runs/top_eco_full_reroute.rst) and this top before its rounds (runs/top_rtl25.rst):

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - top before, round 2
     - this top, no round
     - this top, two rounds
   * - cfg_clk insertion at SS (flat)
     - 420 ps
     - 418.6 ps
     - 439.5 ps
     - 421.9 ps (u_cfg/epoch_copy[49][0], behind clock_split_0)
   * - static IR drop, VDD / VSS
     - 2%
     - 1.78%
     - 2.02% / 1.81%
     - 1.94% / 1.71%
   * - clock slew at TT
     - 60 ps
     - met
     - 185.9 ps, 45 pins
     - 40.9 ps, met
   * - capacitance
     - 23.04 fF
     - met
     - 25.2 fF at hold24045/Y
     - 25.2 fF at hold24045/Y
   * - setup, func_hi at SS
     - 0
     - -76.6 ps on 146
     - -103.1 ps on 411
     - -34.2 ps on 13 (TNS -0.11 ns)
   * - hold at FF / SS / TT
     - 0
     - -11.1 / -10.9 / -4.3 ps
     - -37.3 / -3.2 / -9.4 ps
     - -10.3 / -9.4 / -8.7 ps
   * - data slew over 320 ps at SS
     - 0 pins
     - 9
     - 159
     - 14 (worst 506.0 ps)
   * - core_clk port-register skew at SS
     - 44.4 ps
     - 54.2 ps
     - 83.7 ps
     - 97.7 ps
   * - crossings
     - pass
     - pass
     - pass with the list of 5f62be9
     - pass, 13 of 13
   * - flat func_hi setup at SS
     - equal to the top alone
     - equal
     - -155.4 ps (lanes' registers in the port reference)
     - -34.2 ps, equal
   * - insertion / core-register skew at SS (flat)
     - 595 / 100 ps
     - 799.0 / 245.8 ps
     - 721.1 / 184.5 ps
     - 722.5 / 182.4 ps (121.2 ps at FF)

Better than the top before: setup, FF and SS hold, IR drop, insertion and core-register skew. Met again: clock slew and crossings. Still worse: cfg_clk insertion (by 3.3 ps; 1.9 ps over its limit), TT hold, capacitance (one pin), data slew (14 pins against 9) and port-register skew. Causes, as read on the final database:

- cfg_clk insertion: the threshold voltage swap of the cfg_clk tree brought its registers about 20 ps earlier, but the clock split that the round gave the two farthest cfg registers adds a BUFx6f of the slower threshold voltage in front of them; one of those two is the latest at 421.9 ps. The other cfg registers' arrivals were not listed on this database.
- Capacitance: hold24045, an HB4xp67 delay cell placed by hold repair before routing, drives about 77 um of wire to u_bank3's SRAM wd_in[10]. The rounds size no hold cell.
- Data slew: the worst pins are single loads 190 um and more from their drivers (place18085, a BUFx24, to u_bank6/bus_data[37]/D), where the wire's resistance sets the slew; the round's sizing made the driver larger and cannot help further. A repeater on each such wire would.
- Port-register skew: the latest port register is the core reset synchronizer's output flop, which the round's clock_split_18 serves; 299 of 897 port registers lie outside 44.4 ps, most of them the queues' entry registers (queues 0 and 1 early, queues 3 and 4 late, read on the database before the rounds).
- TT and SS hold: scan links between the AXI4 R FIFO's entries, whose entry clocks lie 83 ps apart; the second round's hold step reads FF alone.

The project's own checks on the final netlists: SLVT share 9.2% with eight lanes (top 11.8%, lane 8.6%); ``make final-floorplan-check`` and ``make floorplan-check`` pass (top 51.8% at start, 52.7% final, channel 11.66 um); ``make scan-shift`` passes through all 16 chains of the top and both of the lane; ``make xcheck``, ``make cfg-reset-split`` and ``make constraint-graph`` pass.

``make views-check`` on the committed views (commit 674449b) fails: the hand-off SDCs' worst setup slack differs from sign-off's constraints in 10 of 12 cases, by 0.22 ps at SS and 0.14 ps at FF in each of the lane's six and by 0.17 ps (func_hi SS), 2.00 ps (func_hi FF), 0.34 ps (func_lo SS) and 0.70 ps (func_lo FF) in the top's, against its 0.1 ps; the top's scan_shift and every hold case agree.

Whole run
---------

``signoff run signoff/bsm_top.toml --record -j 8 --out build/signoff/bsm_top`` at commit e5a949a, 77 minutes: SIGNOFF OPEN, 27 checks pass (drc on 397 of the die's 1,984 windows, lvs, routing with 0 of 55,767 signal nets open, ir at 1.94% on VDD and 1.71% on VSS, crossings 13 of 13, gatesim 24 of 24, bench 18 of 18, equiv, rtl, coverage, mutants, rebuilt 7 of 7, power 152.8 mW on the workload at TT), and slack, clocks and electrical are open, every failing item on a row of signoff/pending: the figures of the groups' run above, unchanged. The run's figures are in runs/signoff.csv.

``make idle-power`` on the final netlists passes at 9.1% of full load (10.16 mW idle against 112.2 mW of standard cells).

``make clock-switch`` on the final netlists passes: three seeds of 88 clk_sel changes without cell delays (shortest phase 0.4440 ns, 0 bench errors), the mux alone with the final database's SDF at SS (shortest 0.4380 ns against 0.4365 ns) and at FF (0.4430 ns against 0.4415 ns), and static pulse width at SS and FF in both functional modes (least slack 327.3 ps).
Flat FF hold on these netlists (-12.5 ps) lies on the crossbar's data into lane 3 (``u_crossbar/g_lane[3].data_q[97]`` to ``u_lane3/u_input/beat_data[97]``), 2.2 ps under the top alone's -10.3 ps, which lies on lane 1.
