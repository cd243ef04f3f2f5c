# Ormara-BSM

Ormara-BSM is the background store manager of a video recorder's encoder.
It keeps 16x16 luma tiles of each camera channel's long-term background reference in eight on-chip banks and serves them to the encoder's eight motion-search engines, 16 pixels per cycle per engine, fetching missing tiles over a 256-bit AXI4 read master.
The block is one top level, `bsm_top` (shared logic and ten SRAMs), and eight copies of the hardened lane `bsm_lane`, in ASAP7 at 1.125 GHz (func_hi) and 750 MHz (func_lo).

![bsm_top routed](doc/images/bsm_top_routed.png)

The routed lane is in doc/images/bsm_lane_routed.png and the placed top in doc/images/bsm_top_placed.png. The pictures are made by the flow's picture targets (`make -C flow pictures lane-routed-picture top-routed-picture`).

The specification is [doc/interface.rst](doc/interface.rst) (ports, registers, formats, resets) with [doc/plan.rst](doc/plan.rst) (units, clocking, floorplan, budgets).
The review findings and their tests are in [doc/design_review.rst](doc/design_review.rst), and the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst).

## Status

Not signed off. The RTL was frozen at commit 377542e (doc/plan.rst, RTL freeze); one change after freeze, an input register on the AXI4 R channel, is listed there with its reason and checks.

The build folder did not survive a change of machine on 2026-12-25, and again on 2026-12-26, when the routed first-round top's sign-off run was in flight. Both levels were built again on this machine from the committed files, on the leaf-buffer lane and the RTL with the R channel register. The figures below name their runs; those of the lost databases say so.

- The lane signs off. Rebuilt with leaf buffers under its row gates (`LANE_TREE=lane_leaves`, the default) and a hold ECO that reads func_lo and scan_shift as well as func_hi and splits data nets near the slew limit, its whole run with `--record` ends in SIGNOFF PASS, 28 checks. It was built again on this machine from the committed files, where its hold ECO now routes every signal net again (runs/lane_eco_reroute.rst), and signed off again with `--record` at commit 8317477 (build/signoff/bsm_lane: setup +3.3 ps, hold +1.0 ps; the lane of commit 96aa93f read +2.0 and +1.9 ps, runs/lane_leaves_adopted.rst). Its mean clock arrival for the top is 154.1 ps at SS, against 198.7 ps for the TritonCTS lane signed off before.
- The top was built again on this machine on that lane (commit 8317477, `make -C flow THREADS=8 top-route`, then `make -C flow THREADS=8 TOP_ECO=none top-gds top-final-timing`): global route without overflow, detailed route with 0 violations, and no ECO round, since each takes about 80 minutes on this top and the lane's rebuild took the session's first two and a half hours. Its whole sign-off run with `--record` (build/signoff/bsm_top, commit 8317477 with the records of this session) was stopped in its drc check when the session had to end, so it has no verdict and recorded nothing; of the checks that had reported, lock, size, placement, structure, design, crossings, grid, equiv, coverage, bench, parasitics, corners, macros, rtl, power, lvs, ir, gatesim, constrained, exceptions, sdc, routing and mutants pass, and slack, electrical and clocks are open on their pending rows. Setup misses by 172.8 ps in func_hi at SS on 495 endpoints (TNS -32.8 ns), from the tag pipeline's compare registers to the request queues' read pointers; func_lo meets setup; hold misses by 45.3 ps at FF on 870 endpoints, 35.6 ps at TT and 25.3 ps at SS; slew (205 pins at SS), clock slew (276.7 ps at TT) and port-register skew (49.2 ps) are open; rebuilt is an error, because the top's hand-off views were not built on this database before the session ended; lvs, routing, ir, gatesim, bench, equiv and crossings pass (runs/top_rebuild_leaf_lane.rst).
- The project's own checks on the same final netlists: scan shift (16 chains), SLVT share (8.5% with eight lanes), the final floorplan check and the clock-switch simulation (three seeds, shortest phase 0.4440 ns, 0 bench errors) with its pulse-width checks at SS and FF pass; the target's delayed run of the mux alone was stopped at the session's end. Flat timing fails on insertion (672.5 ps at SS, limit 595) and core-register skew (132.9 ps at SS, 107.5 ps at FF, limit 100); cfg_clk insertion meets its limit for the first time (418.3 ps at SS, limit 420). Idle power was not run on it.
- The first machine's top of 2026-12-25, with the first ECO round, was lost before its sign-off verdict; the checks that had reported read setup -158.0 ps and FF hold -6.2 ps (runs/top_rebuild_leaf_lane.rst). The ECO round is the next step on this top.
- signoff/pending lists the top's misses with this machine's routed top's figures, and the lost first-round top's where they were better. The third ECO round of the machine before (SIGNOFF OPEN, 27 checks passed, setup -65.8 ps) is described in runs/top_eco_round3.rst, and its databases are gone too; the table below still gives its figures where no later whole run has measured the item.
- A fourth tap-tree run for the top (`TOP_TREE=top_taps`: two 150 um trunk segments, the trunk routed alone on M6 and M7) read the trunk 24 ps faster on global-route parasitics but failed at global route, and is not adopted (runs/top_clock_taps.rst, Taps 4).
- The hand-off views in views/ hold the rebuilt lane's abstract, Liberty and SDCs (commit 8317477), and the top views of the third ECO round of the machine before, built on the TritonCTS lane; the top's views were not built on this machine's top, and are rebuilt with the top (`make views`, runs/handoff_views.rst).
- The locked limits leave clock insertion, skew, idle power, SLVT share, utilization and channel width to the project's own scripts, which read them from signoff/targets.toml: `make flat-timing` (insertion from either PLL pin, cfg_clk insertion and core-register skew over every lane and the top), `make idle-power`, `make slvt`, and `make floorplan-check` with `make final-floorplan-check` (utilization, channels between lanes, outline).

Each figure in the table names its run. The top's rows come from the third ECO round's database of the previous machine (scripts of commit 679f95e, on the TritonCTS lane and the frozen RTL) and its whole sign-off run (build/signoff/bsm_top on that machine) unless a row names another run; the lane's rows come from the leaf-buffer lane's whole sign-off run at commit 8317477 on this machine; the die area and outline rows come from the RTL freeze.

| target | limit | measured | run |
|---|---|---|---|
| throughput, all lanes | at least 128 pixels per cycle | 128.00 on the bench's seed; 127.93 to 128.00 over seeds 1 to 6 (listed in signoff/pending) | build/signoff/bsm_top, runs/grant_phase.rst |
| hit latency | at most 18 core cycles | 17 | build/signoff/bsm_top |
| coverage | 90% of lines and branches | top 99.6% and 98.9% (also on the RTL with the R channel register), lane 100% and 100% | build/signoff/bsm_top, doc/plan.rst (Changes after freeze), build/signoff/bsm_lane |
| mutants caught (top) | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 (also on the RTL with the R channel register) | build/signoff/bsm_top, doc/plan.rst (Changes after freeze) |
| mutants caught (lane) | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 with the lane bench (29 of 30, 18 of 20 by the top's bench alone, which is what a release counts); the survivors and their reasons are in runs/mutant_survivors.rst | build/lane_tb_s19/mutants, build/mutants_s19/lane |
| lane setup, every mode at SS | no negative slack | +3.3 ps (func_hi, pix_ready into the pixel port's skid register), leaf-buffer lane with its ECO stage | build/signoff/bsm_lane (commit 8317477), runs/lane_eco_reroute.rst |
| lane hold, every mode at FF | no negative slack | +1.0 ps at FF in every mode (a scan link in the staging rows), leaf-buffer lane with its ECO stage | build/signoff/bsm_lane (commit 8317477), runs/lane_eco_reroute.rst |
| lane DRC, LVS, routing | clean | drc pass (36 of 98 windows), lvs pass, 0 router violations | build/signoff/bsm_lane (commit 8317477) |
| top DRC, LVS, routing | clean | drc pass (397 of 1,984 windows), lvs and routing pass, 0 router violations after the third ECO round | build/signoff/bsm_top, runs/top_eco_round3.rst |
| top setup after routing | no negative slack | -65.8 ps func_hi (89 endpoints, TNS -1.86 ns), -28.9 ps func_lo (3) at SS, with three ECO rounds (misses, listed); -62.8 ps on 124 after the second round | build/signoff/bsm_top, runs/top_eco_round3.rst |
| top hold after routing | no negative slack | FF -8.7 ps on 10 endpoints in func_hi and func_lo (7 in scan_shift), the tag pipeline's staged registers and the tag SRAM's addr_in[6]; SS and TT met (misses, listed); -8.2 ps on 112 after the second round | build/signoff/bsm_top, runs/top_eco_round3.rst |
| core-clock skew | at most 100 ps | 132.9 ps at SS, 107.5 ps at FF, flat over both levels (miss, listed); 187.1 ps at SS on the third ECO round of the machine before | `make flat-timing` on the top of 8317477, routed without an ECO round, runs/top_rebuild_leaf_lane.rst |
| insertion from either PLL pin | at most 595 ps | 672.5 ps at SS (latest at a status counter register), 468.6 ps at FF (miss, listed); 765.6 ps at SS on the third ECO round of the machine before | `make flat-timing` on the top of 8317477, routed without an ECO round, runs/top_rebuild_leaf_lane.rst |
| cfg_clk insertion | at most 420 ps | 418.3 ps at SS, 281.6 ps at FF (met; 471.6 ps at SS on the third ECO round of the machine before, which had its ECO rounds) | `make flat-timing` on the top of 8317477, routed without an ECO round, runs/top_rebuild_leaf_lane.rst |
| idle power | at most 15% of func_hi full load | 9.0% (10.6 mW against 118.4 mW of standard cells, final netlists) | `make idle-power` on the top of 679f95e |
| SLVT share | at most 28% of instances | 8.5% with eight lanes (top 8.0%, lane 8.6%) | `make slvt` on the top of 8317477, routed without an ECO round, runs/top_rebuild_leaf_lane.rst |
| lane utilization | 58% at start | 57.9% at start, 61.7% final | `make final-floorplan-check` on the lane of 8317477 |
| top utilization | 52% at start | 51.8% at start, 52.6% final | `make final-floorplan-check` on the top of 8317477, routed without an ECO round, runs/top_rebuild_leaf_lane.rst |
| channel between lanes | at most 12 um | 11.66 um | `make final-floorplan-check` on the top of 8317477, routed without an ECO round, runs/top_rebuild_leaf_lane.rst |
| die area | top at most 191,100 um2, lane at most 8,390 um2 (locked goals) | top 191,073 um2 (614.304 x 311.040 um), lane 8,387.6 um2 (60.912 x 137.700 um) | outlines at RTL freeze, doc/plan.rst |
| outline | about 2:1, long side north | 614.304 x 311.040 um (1.98) | doc/plan.rst, RTL freeze |
| static IR drop | lane 1.0%, top 2.0% (3% per rail) | lane 0.25%; top 1.69% VDD and 1.54% VSS | build/signoff/bsm_lane (commit 8317477), build/signoff/bsm_top of the machine before |
| scan chains | every chain shifts | lane 2 of 2 and top 16 of 16 (66,825 scan flops), scan enables traced | `make scan-shift` on the top of 8317477, routed without an ECO round, runs/top_rebuild_leaf_lane.rst, runs/scan_shift.rst |
| clock switch | no pixel lost, no phase under 0.443 ns | pass without cell delays: 88 clk_sel changes a seed on seeds 1 to 3 on the final netlists (shortest phase 0.444 ns, 0 bench errors); static pulse width at SS and FF in both functional modes passes (core root slack 4.1 ps) | `make clock-switch` on the top of 8317477, routed without an ECO round, runs/top_rebuild_leaf_lane.rst, runs/clock_switch.rst |

Open items:

- Top setup on this machine's routed top without an ECO round: -172.8 ps in func_hi at SS on 495 endpoints, the tag pipeline's pop into the request queues' read pointers (build/signoff/bsm_top). Best so far: -65.8 ps in func_hi at SS on 89 endpoints (TNS -1.86 ns) after the third ECO round, led by the miss table's field clock gates, whose enables launch from the tag pipeline's query registers on a leaf behind about 70 ps of level-4 wire (clocked 274 ps after the gates at SS), the grant's entry registers on the same leaf, which miss on the context SRAM's read data, and the context SRAM's address. Three ECO attempts (threshold voltage swaps, useful skew with sizing, useful skew for clock gates) have not closed it; the context SRAM's read path needs pipelining, or the tree a rebuild. func_lo misses by -28.9 ps on m_axi_rid into the read FIFO's entry gates (runs/top_eco_round3.rst).
- Top hold on this machine's routed top without an ECO round: -45.3 ps at FF on 870 endpoints, -25.3 ps at SS on 37 (build/signoff/bsm_top). Best so far: -8.7 ps at FF on 10 endpoints (7 in scan_shift): the tag pipeline's staged registers on the leaves whose feeding net the third round's port register buffers loaded, and the tag SRAM's addr_in[6] (-1.5 ps at FF with 2.5 ps of setup at SS, so no delay cell fits). The fourth round, not the default, mends all but addr_in[6] (-0.8 ps) and adds slew misses on the banks' read data at TT and FF (runs/top_eco_round3.rst).
- Top slew misses: 15 pins at SS (worst 403.6 ps), 11 at TT and 22 at FF, on nets whose driver has no larger drive or is an SRAM (the banks' read data). core_clk port-register skew is up to 78.9 ps in u_queue3 (limit 44.4 ps): the third round's port register buffers moved 12 late registers but kept u_queue3/write_pointer[1] and three more, whose data have only 8.3 ps of setup (runs/top_eco_round3.rst).
- Clock tree: flat over both levels at SS, insertion reaches 672.5 ps (limit 595) and core-register skew 132.9 ps (limit 100, 107.5 ps at FF) on the final netlists of the routed top of 8317477; cfg_clk insertion meets its limit there (418.3 ps), where the third ECO round of the machine before read 471.6 ps.
- Throughput reaches 128.00 pixels per cycle on the bench's seed, but 127.93 to 127.99 on three of six seeds (runs/grant_phase.rst).
- The lane's tree now reaches its latest register about 180 ps after the lane pin at SS (179.4 ps in runs/lane_leaves_routed.rst; not read again on the adopted lane), inside the plan's 250 ps for the lane segment but above the 165 ps first planned, which the budget check in constraints/budgets.tcl still uses. The adopted lane's setup (+2.0 ps) and hold (+1.9 ps) are thin, and flat timing inside the top has read a lane's hold 4 to 6 ps worse than the lane alone.
- The top has not been signed off. This machine's top is routed without any ECO round (figures above), so the table's top rows stay those of the third ECO round of the machine before, on the TritonCTS lane and the frozen RTL, the best figures measured so far.
- The hand-off SDCs name one reference register per clock, while the sign-off constraints pick one per corner, so `make views-check` differs by 0.68 ps in one of 12 cases, the top's func_hi at FF (runs/top_eco_round3.rst, runs/handoff_views.rst).
- The clock-switch test runs without cell delays at full size, because no simulator here holds both netlists with the kit's timing models. Static pulse-width and synchronizer timing stand in, with a delay run of the mux alone (runs/clock_switch.rst). OpenSTA drops the pulse-width checks of a clock's registers once that clock has a set_max_delay or false path from it, so sign-off's pulse-width item may be empty.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), and the ASAP7 platform in `$FLOW_HOME`.
- Verilator 5 and Icarus Verilog.
- tclsh with tcllib.
- rumur, for the protocol models (`make model`, outside CI).

## Test

```
make -j3 ci
```

runs what CI runs: the sign-off command's lock, design, bench, coverage and mutant checks for `bsm_top` and the lane's bench and coverage, synthesis and placement of `bsm_lane`, the early constraint checks of both levels (the top's on views of the placed lane), the floorplan check of the placed lane and the constraint graph check.
The goals check is left to whole runs, because the locked die-area goals take their figure from the placement check of the routed database, which CI does not build.
The throughput and hit-latency goals therefore are judged in whole sign-off runs, such as the one recorded for the top.

`make signoff` builds both levels from the checkout to GDS (`make layout`), runs the sign-off command on the lane and then the top, and runs the project's own checks: floorplan checks of the placed and final databases, the four-state reset check, the constraint graph, the scan shift simulation, flat timing with the clock figures, the SLVT share, the clock-switch test and idle power.
