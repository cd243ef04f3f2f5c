Top ECO rounds with every signal net routed again
=================================================

The top of commit 8317477 (runs/top_rebuild_leaf_lane.rst) was routed with 0 violations and no ECO round. Every ECO round on earlier tops stopped at least once in its detailed route with DRT-1231 (a pin without an access point) at a pin that no change stood beside, each stop about an hour after the round's start (runs/top_eco_round2.rst, runs/top_eco_round3.rst), and the lane's hold ECO stopped so three times in a row on this machine until it routed every signal net again (runs/lane_eco_reroute.rst).

Change
------

The route step of each top ECO round (flow/scripts/top_eco.tcl, top_eco2.tcl, top_eco3.tcl, top_eco4.tcl) now removes the wires of every signal net and routes them again on their global route guides, as the lane's does. Clock nets keep their wires, and so do the nets of the clocking unit (u_clocking), because the cfg divider's output net is typed as a signal but carries cfg_clk to its inverter. The edits of each round are unchanged.

Round 1 (``TOP_ECO=hold``)
--------------------------

Run on this machine from the routed top of commit 8317477, with the scripts of this change:

.. code-block:: text

   make -C flow THREADS=8 TOP_ECO=hold top-gds top-final-timing

- Measure (build/flow/bsm_top/top_eco.measure.log, SS): 1,163 cells swapped to the fastest threshold voltage in four passes, which took the estimate from -172.8 to -138.4 ps.
- Edits (build/flow/bsm_top/top_eco.log): 1,179 delay cells on hold endpoints (288 BUFx2, 329 HB4, 228 HB3, 282 HB2, 52 HB1), one endpoint left without one; six SRAM clock drivers moved; the swaps' 2,250 signal nets among those routed again.
- Detailed route: 51,792 nets routed again, 0 violations after the first run, 81 min 47 s, peak 29.7 GB (against 67 min for the stage's first detailed route of the whole top).
- Flow final reports (flow/scripts/timing.tcl on 6_final, SPEF read ahead of the constraints):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - routed, no ECO (runs/top_rebuild_leaf_lane.rst)
     - round 1
   * - func_hi SS setup
     - -172.8 ps (TNS -32.8 ns)
     - -132.8 ps (TNS -17.5 ns)
   * - func_hi SS hold
     - -25.3 ps
     - +3.4 ps
   * - func_hi FF hold
     - -45.3 ps
     - -15.1 ps
   * - func_lo SS setup
     - +57.5 ps
     - +79.4 ps
   * - scan_shift FF hold
     - not read
     - +0.7 ps
   * - cells, top SLVT share
     - 50,883, 8.0%
     - 52,062, 10.0%

The worst func_hi path is unchanged in kind: u_tag_pipeline/compare_channel[1] to u_queue3/read_pointer[2], launched at 620.0 ps of clock arrival at SS.

Flat timing on round 1's final netlists and SPEF (``make flat-timing FLAT_DIR=build/flat_eco1 THREADS=4``, with the top's sign-off report of the database before, so the per-level slack columns read 'none' and fail on that account):

.. list-table::
   :header-rows: 1

   * - figure
     - routed, no ECO
     - round 1
   * - func_hi SS setup, flat
     - not read on its own
     - -132.8 ps
   * - func_hi FF hold, flat
     - not read on its own
     - -11.0 ps (-15.1 ps on the top alone)
   * - insertion from pll_hi_clk, SS / FF
     - 672.5 / 468.6 ps
     - 673.6 / 471.0 ps (limit 595)
   * - core-register skew, SS / FF
     - 132.9 / 107.5 ps
     - 134.1 / 110.8 ps (limit 100)
   * - cfg_clk insertion, SS / FF
     - 418.3 / 281.6 ps
     - 418.9 / 282.2 ps (limit 420); 419.5 ps at SS from pll_lo_clk

The round leaves the tree's structure alone, and insertion and skew stay where the tree stage put them; the latest register at SS is now a miss table field register (u_miss_table/g_fields[7].tile_x_q[1]).

Round 2 (``TOP_ECO=hold2``)
---------------------------

Started on round 1's routed database as soon as round 1 ended:

.. code-block:: text

   make -C flow THREADS=8 TOP_ECO=hold2 top-gds top-final-timing

- Measure (build/flow/bsm_top/top_eco2.measure.log, SS): 317 drivers of pins over the slew bound sized up (the worst, inverters from the crossbar's data registers to the lanes' xbar_data pins, read 664 to 903 ps there at SS before sizing), 41 useful skew chains on leaf clock nets, which took the estimate from -132.8 to -91.0 ps.
- Edits (build/flow/bsm_top/top_eco2.log, FF): 323 cells sized up, 16 swapped to the fastest threshold voltage, the 41 chains, 25 clock split buffers, 271 delay cells on hold endpoints (114 BUFx2, 58 HB4, 33 HB3, 46 HB2, 20 HB1), one endpoint left without one.
- Detailed route: 53,013 nets routed again, 0 violations after the first run, 93 min, peak 29.5 GB.
- Flow final reports:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - round 1
     - round 2
   * - func_hi SS setup
     - -132.8 ps (TNS -17.5 ns)
     - -76.6 ps (TNS -2.93 ns)
   * - func_hi SS hold
     - +3.4 ps
     - -10.9 ps
   * - func_hi FF hold
     - -15.1 ps
     - -11.1 ps
   * - func_lo SS setup
     - +79.4 ps
     - +72.1 ps
   * - scan_shift FF hold
     - +0.7 ps
     - -1.8 ps
   * - cells, top SLVT share
     - 52,062, 10.0%
     - 52,504, 10.0%

The worst func_hi path still starts at u_tag_pipeline/compare_channel[1]; its endpoints are now the tag pipeline's staged_valid[3] (-76.6 ps), the queues' read pointers (-59.7 ps) and the grant's registers (-52.8 ps). The worst hold paths, at FF and at SS, are scan links between registers of the crossbar and of the R FIFO's entries. The worst at FF (-11.1 ps, u_tag_pipeline/g_engine[2].replay_q to the scan input of u_crossbar/g_lane[6].data_q[81], through a delay cell of this round) is captured through one of this round's clock split buffers (clock_split_5, 54.3 ps at FF), which the editing session put in ahead of its hold repair; that session's own estimate before routing read -7.6 ps as the worst FF hold once its delay cells were in. The other rows were not read one by one. The third round's script aims its delay cells higher for this reason (runs/top_eco_round3.rst), and was not run on this top, since a round takes about 110 minutes from extraction to the final reports and the session's sign-off run had to follow.

Sign-off of round 2
-------------------

``make -j2 views`` and ``make views-commit`` (commit 6cfce9e), then the whole run, at commit 48d9e7c:

.. code-block:: text

   signoff run signoff/bsm_top.toml --record -j 8 --out build/signoff/bsm_top

It ends in SIGNOFF FAIL, 26 checks passed (lock, rebuilt 7 of 7, size, design, placement, structure, equiv, grid, bench 16 of 16, coverage, crossings 12 of 12, parasitics, corners, macros, power, lvs, ir, exceptions, constrained, sdc, routing, mutants, rtl, gatesim 20 of 20, levels, goals); slack and electrical open on their pending rows; clocks and drc failed. The run took 58 minutes; its drc check, which runs beside the others, took 57.8 of them.

- slack: setup -76.6 ps in func_hi at SS on 146 of 20,770 endpoints (TNS -2.93 ns), u_tag_pipeline/compare_channel[1] to u_tag_pipeline/staged_valid[3]; func_lo met. Hold -11.1 ps at FF on 38 endpoints (u_tag_pipeline/g_engine[2].replay_q to u_crossbar/g_lane[6].data_q[81]/SI), -10.9 ps at SS on 39 (u_grant/entry_set[54] to u_grant/g_lane[4].valid_q[1]/SI), -4.3 ps at TT on 4, in every mode.
- electrical: slew 9 pins over 320 ps at SS (worst 337.7 ps at _36890_/Y), 6 at TT and 6 at FF (worst 334.2 ps at _61270_/B); capacitance passes.
- clocks: clock slew passes in every mode, so the pending row for it no longer matched a miss, and the check fails on that row ('nothing fails under the pending row'); the row is now removed. Port-register skew: 54.2 ps at SS (u_queue5/write_pointer[1], 65 of 897 port registers over 44.4 ps), 49.9 ps at TT on 6, 47.4 ps at FF on 4.
- ir: 1.78% on VDD and 1.75% on VSS (limit 2.0%).
- drc: rule V1.S.2 (corner-to-corner spacing of two V1 cuts with M2 end-caps, 23 nm) fails at two markers, (196.614, 201.579) and (414.342, 201.579), on 397 of the die's 1,984 windows. Both are at the same point of a lane, lane coordinates (29.00, 34.72), in lanes 2 and 5. Read in the lane's GDS (klayout, build/flow/bsm_lane/6_final.gds): a routed via of the lane (VIA12 at 28.980 to 28.998, 34.740 to 34.758) stands about 21 nm corner to corner from a V1 inside the clock gate cell ICGx8DC_ASAP7_75t_L of u_input/u_half0/g_beat[5].u_gate/u_icg (29.008 to 29.026, 34.704 to 34.722). Read against the cell's LEF, the routed via sits on the M1 of the gate's CLK pin, which the lane's clock net clknet_5_13_0_clk reaches there, and the cell's V1 is the CLK pin's own cut to its M2 (local x 2.332 to 2.350, y 0.144 to 0.162), 10 nm across and 18 nm up from the routed via's corner. The clock net's wires come from the lane's detailed route stage, since its ECO keeps clock wires. So every lane copy carries it, and the top's run saw it where its sampled windows covered lanes 2 and 5. The lane's own whole run at commit 8317477 passed drc on 36 of its 98 windows, which did not include that point. The lane's SIGNOFF PASS therefore stands on a layout with a known DRC error. It was not mended in this session: mending it takes a lane ECO (for example a blockage or another access to that pin, then a route), the lane's sign-off, views and the top's run again.

Project checks on round 2's final netlists
------------------------------------------

Run from flow/'s final files of round 2 after the sign-off run (``make flat-timing``, ``make idle-power``, ``make slvt``, ``make final-floorplan-check``, ``make scan-shift``, ``make clock-switch``):

- Flat timing (build/flat): the setup and hold rows equal the top's sign-off figures (func_hi SS setup -76.6 ps, hold -10.9 ps at SS and -11.1 ps at FF), and func_lo and scan_shift meet setup. Insertion from pll_hi_clk is 799.0 ps at SS and 527.7 ps at FF (limit 595), core-register skew 245.8 ps at SS and 157.9 ps at FF (limit 100), both now at u_queue3/read_pointer[0], and cfg_clk insertion 418.6 ps at SS and 281.9 ps at FF (limit 420). After round 1 the insertion and skew at SS were 673.6 and 134.1 ps. Round 2's useful skew chains delay the clocks of registers whose data miss setup, such as the queues' read pointers, so the latest register moved later by about 125 ps. On this top, setup and the insertion and skew targets pull against each other.
- Idle power: 10.3 mW idle against 112.1 mW at full load for the standard cells of the top and eight lanes, 9.2% (limit 15%), PASS.
- SLVT share: 8.9% with eight lanes (top 10.0%, lane 8.6%; limit 28%), PASS.
- Final floorplan: top 51.8% at start, 52.7% final, widest channel between lanes 11.66 um; lane 57.9% and 61.7%; PASS.
- Scan shift: lane 2 chains and top 16 chains (66,825 scan flops), 0 failures, PASS.
- Clock switch: three seeds of 88 clk_sel changes on both final netlists, shortest phase 0.4440 ns, 0 bench errors; pulse width at SS and FF in func_hi and func_lo (least slack 4.0 ps at the core root, func_hi SS); the mux alone with the final database's SDF, 808 changes at each of SS and FF, shortest 0.4390 ns at SS (limit 0.4375 ns there) and 0.4430 ns at FF (limit 0.4415 ns); PASS (runs/clock_switch.rst).
- Hand-off views: ``make views-check`` FAILS. Hold agrees in all 12 level, mode and corner cases, but the worst setup slack read with the hand-off SDC differs from sign-off's constraints in 7 of them: by 0.33 ps at SS and 0.16 ps at FF in each of the lane's six (3.61 against 3.28 ps in func_hi at SS), and by 3.16 ps in the top's func_lo at FF (248.25 against 245.10 ps); the check allows 0.1 ps. The cause listed under the pending row handoff_sdc, one reference register per clock for both corners, is the likely one, but these cases were not traced one by one.
- Clocks group alone after the clock-slew row was removed (``signoff run signoff/bsm_top.toml --only clocks -j 4 --out build/signoff/bsm_top_clocks``): OPEN, 24 of 27 items passed; the three port-skew items fail on their pending row.
