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

- The lane signs off, but the top's run found a DRC error in its layout at a point that the lane's sampled windows miss (below). Rebuilt with leaf buffers under its row gates (`LANE_TREE=lane_leaves`, the default) and a hold ECO that reads func_lo and scan_shift as well as func_hi and splits data nets near the slew limit, its whole run with `--record` ends in SIGNOFF PASS, 28 checks. It was built again on this machine from the committed files, where its hold ECO now routes every signal net again (runs/lane_eco_reroute.rst), and signed off again with `--record` at commit 8317477 (build/signoff/bsm_lane: setup +3.3 ps, hold +1.0 ps). Its mean clock arrival for the top is 154.1 ps at SS.
- The top was built again on this machine on that lane (commit 8317477, runs/top_rebuild_leaf_lane.rst) and routed with 0 violations. Two ECO rounds followed on it, each routing every signal net again on its guide, which ended the DRT-1231 stops of earlier rounds: both routed with 0 violations at their first run, in 82 and 93 minutes (`make -C flow THREADS=8 TOP_ECO=hold top-gds top-final-timing`, then `TOP_ECO=hold2`, with the flow of commit f3caf40; runs/top_eco_full_reroute.rst). The Makefile's default is now `TOP_ECO=hold2`, so that `make signoff` builds this database; the third round (`TOP_ECO=hold3`) was not run on this top.
- The top's whole sign-off run with `--record` on the second round's database (build/signoff/bsm_top, at commit 48d9e7c) ends in SIGNOFF FAIL: 26 checks pass, among them lvs, routing, ir (1.78%), gatesim 20 of 20, bench 16 of 16, equiv, crossings 12 of 12, mutants and rebuilt 7 of 7. slack and electrical are open on their pending rows: setup -76.6 ps in func_hi at SS on 146 endpoints (TNS -2.93 ns), func_lo met; hold -11.1 ps at FF on 38 endpoints, -10.9 ps at SS on 39; slew 9 pins over 320 ps at SS. clocks failed on port-register skew (54.2 ps, listed) and on its clock-slew pending row, which matched no miss, since clock slew now passes; that row is removed. drc fails rule V1.S.2 at two markers, the same point inside the lane's layout in lanes 2 and 5: a routed via beside the clock gate cell of u_input/u_half0/g_beat[5] stands 21 nm corner to corner from the cell's own V1, against 23 nm. Every lane copy carries it. The lane's own run, which signs off, sampled 36 of its 98 windows and missed that point. It is not mended yet (runs/top_eco_full_reroute.rst).
- The project's own checks on the same final netlists: scan shift (16 chains, 66,825 scan flops), SLVT share (8.9% with eight lanes), the final floorplan check and the clock-switch test (three seeds of 88 clk_sel changes, shortest phase 0.4440 ns, 0 bench errors; pulse width at SS and FF; and the delayed run of the mux with the final database's SDF at SS and FF, 808 changes each, shortest phase 0.4390 ns at SS against its limit of 0.4375 ns) pass. Flat timing fails on insertion (799.0 ps at SS, limit 595; 527.7 ps at FF) and core-register skew (245.8 ps at SS, 157.9 ps at FF, limit 100). The second round's useful skew delayed the clocks of registers whose data missed setup, and the latest register is now one of them (u_queue3/read_pointer[0]); after the first round the figures were 673.6 and 134.1 ps. cfg_clk insertion meets its limit (418.6 ps at SS, limit 420). The flat slack rows equal the top's sign-off figures. Idle power passes at 9.2% of full load.
- signoff/pending lists the top's misses with the second round's figures. The third ECO round of the machine before (SIGNOFF OPEN, 27 checks passed, setup -65.8 ps, FF hold -8.7 ps) is described in runs/top_eco_round3.rst; its databases are gone.
- A fourth tap-tree run for the top (`TOP_TREE=top_taps`: two 150 um trunk segments, the trunk routed alone on M6 and M7) read the trunk 24 ps faster on global-route parasitics but failed at global route, and is not adopted (runs/top_clock_taps.rst, Taps 4).
- The hand-off views in views/ hold the rebuilt lane's abstract, Liberty and SDCs (commit 8317477) and the top's views of the second ECO round's database (commit 6cfce9e, `make views`); the sign-off run's rebuilt check compares them with those built from the final databases and passes.
- The locked limits leave clock insertion, skew, idle power, SLVT share, utilization and channel width to the project's own scripts, which read them from signoff/targets.toml: `make flat-timing` (insertion from either PLL pin, cfg_clk insertion and core-register skew over every lane and the top), `make idle-power`, `make slvt`, and `make floorplan-check` with `make final-floorplan-check` (utilization, channels between lanes, outline).

Each figure in the table names its run. The top's rows come from the second ECO round's database on this machine (flow of commit f3caf40, on the leaf-buffer lane and the RTL with the R channel register) and its whole sign-off run (build/signoff/bsm_top at commit 48d9e7c) unless a row names another run; the lane's rows come from the leaf-buffer lane's whole sign-off run at commit 8317477 on this machine; the die area and outline rows come from the RTL freeze.

| target | limit | measured | run |
|---|---|---|---|
| throughput, all lanes | at least 128 pixels per cycle | 128.00 on the bench's seed; 127.93 to 128.00 over seeds 1 to 6 (listed in signoff/pending) | build/signoff/bsm_top, runs/grant_phase.rst |
| hit latency | at most 18 core cycles | 17 | build/signoff/bsm_top |
| coverage | 90% of lines and branches | top 99.6% and 98.9% (also on the RTL with the R channel register), lane 100% and 100% | build/signoff/bsm_top, doc/plan.rst (Changes after freeze), build/signoff/bsm_lane |
| mutants caught (top) | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 (also on the RTL with the R channel register) | build/signoff/bsm_top, doc/plan.rst (Changes after freeze) |
| mutants caught (lane) | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 with the lane bench (29 of 30, 18 of 20 by the top's bench alone, which is what a release counts); the survivors and their reasons are in runs/mutant_survivors.rst | build/lane_tb_s19/mutants, build/mutants_s19/lane |
| lane setup, every mode at SS | no negative slack | +3.3 ps (func_hi, pix_ready into the pixel port's skid register), leaf-buffer lane with its ECO stage | build/signoff/bsm_lane (commit 8317477), runs/lane_eco_reroute.rst |
| lane hold, every mode at FF | no negative slack | +1.0 ps at FF in every mode (a scan link in the staging rows), leaf-buffer lane with its ECO stage | build/signoff/bsm_lane (commit 8317477), runs/lane_eco_reroute.rst |
| lane DRC, LVS, routing | clean | drc pass on the 36 of 98 windows that the lane's run sampled, lvs pass, 0 router violations; the top's run found one V1.S.2 marker of the lane's layout (in lanes 2 and 5) at a point those windows miss (not mended, listed) | build/signoff/bsm_lane (commit 8317477), build/signoff/bsm_top (second ECO round) |
| top DRC, LVS, routing | clean | drc fails rule V1.S.2 at two markers (397 of 1,984 windows), one point of the lane's layout seen in lanes 2 and 5 (listed under Open items), lvs and routing pass, 0 router violations after the second ECO round | build/signoff/bsm_top (second ECO round), runs/top_eco_full_reroute.rst |
| top setup after routing | no negative slack | -76.6 ps func_hi at SS (146 endpoints, TNS -2.93 ns; miss, listed), func_lo met; -172.8 ps before the ECO rounds, -65.8 ps after the third round on the machine before | build/signoff/bsm_top (second ECO round), runs/top_eco_full_reroute.rst |
| top hold after routing | no negative slack | -11.1 ps at FF on 38 endpoints, -10.9 ps at SS on 39, -4.3 ps at TT on 4, scan links (misses, listed); -45.3 ps at FF before the ECO rounds | build/signoff/bsm_top (second ECO round), runs/top_eco_full_reroute.rst |
| core-clock skew | at most 100 ps | 245.8 ps at SS, 157.9 ps at FF, flat over both levels (miss, listed); 134.1 ps at SS after the first ECO round, before the second round's useful skew | `make flat-timing` on the second ECO round's top, runs/top_eco_full_reroute.rst |
| insertion from either PLL pin | at most 595 ps | 799.0 ps at SS, 527.7 ps at FF (miss, listed), latest at u_queue3/read_pointer[0], a register whose clock the second round's useful skew delayed; 673.6 ps at SS after the first round | `make flat-timing` on the second ECO round's top, runs/top_eco_full_reroute.rst |
| cfg_clk insertion | at most 420 ps | 418.6 ps at SS, 281.9 ps at FF (met) | `make flat-timing` on the second ECO round's top, runs/top_eco_full_reroute.rst |
| idle power | at most 15% of func_hi full load | 9.2% (10.3 mW against 112.1 mW of standard cells, final netlists) | `make idle-power` on the second ECO round's top, runs/top_eco_full_reroute.rst |
| SLVT share | at most 28% of instances | 8.9% with eight lanes (top 10.0%, lane 8.6%) | `make slvt` on the second ECO round's top, runs/top_eco_full_reroute.rst |
| lane utilization | 58% at start | 57.9% at start, 61.7% final | `make final-floorplan-check` on the lane of 8317477 |
| top utilization | 52% at start | 51.8% at start, 52.7% final | `make final-floorplan-check` on the second ECO round's top, runs/top_eco_full_reroute.rst |
| channel between lanes | at most 12 um | 11.66 um | `make final-floorplan-check` on the second ECO round's top, runs/top_eco_full_reroute.rst |
| die area | top at most 191,100 um2, lane at most 8,390 um2 (locked goals) | top 191,073 um2 (614.304 x 311.040 um), lane 8,387.6 um2 (60.912 x 137.700 um) | outlines at RTL freeze, doc/plan.rst |
| outline | about 2:1, long side north | 614.304 x 311.040 um (1.98) | doc/plan.rst, RTL freeze |
| static IR drop | lane 1.0%, top 2.0% (3% per rail) | lane 0.25%; top 1.78% VDD and 1.75% VSS | build/signoff/bsm_lane (commit 8317477), build/signoff/bsm_top (second ECO round), runs/top_eco_full_reroute.rst |
| scan chains | every chain shifts | lane 2 of 2 and top 16 of 16 (66,825 scan flops), scan enables traced | `make scan-shift` on the second ECO round's top, runs/top_eco_full_reroute.rst, runs/scan_shift.rst |
| clock switch | no pixel lost, no phase under 0.443 ns | pass on the final netlists: 88 clk_sel changes a seed on seeds 1 to 3 without cell delays (shortest phase 0.4440 ns, 0 bench errors); the mux alone with the final database's SDF, 808 changes at SS and at FF (shortest 0.4390 ns at SS, limit 0.4375 ns there); static pulse width at SS and FF in both functional modes (core root slack 4.0 ps) | `make clock-switch` on the second ECO round's top, runs/top_eco_full_reroute.rst, runs/clock_switch.rst |

Open items:

- Top setup: -76.6 ps in func_hi at SS on 146 endpoints (TNS -2.93 ns) after the second ECO round, all launched by the tag pipeline's compare registers (u_tag_pipeline/compare_channel[1]) into its staged_valid registers, the request queues' read pointers and the grant's registers. The pop is decided in the compare cycle from the tag and context SRAMs' read data and crosses about 300 um to the queues at the band's ends. Threshold voltage swaps, sizing with useful skew, and useful skew for clock gates, on this top and the earlier ones, have not closed it; the previous machine's older top reached -65.8 ps after three rounds. A registered pop is an RTL change after freeze (runs/top_eco_full_reroute.rst, runs/top_eco_round3.rst). func_lo meets setup.
- Top hold: -11.1 ps at FF on 38 endpoints, -10.9 ps at SS on 39 and -4.3 ps at TT on 4, all scan links. The worst at FF is captured through one of the second round's clock split buffers. The third round's script aims its delay cells higher for this reason, and was not run on this top.
- Top slew: 9 pins over 320 ps at SS (worst 337.7 ps), 6 at TT and 6 at FF, after the second round's sizing (205 at SS before). core_clk port-register skew reaches 54.2 ps in u_queue5 (limit 44.4 ps; 65 of 897 registers over at SS). Clock slew now passes in every mode (276.7 ps at TT before the ECO rounds).
- Clock tree: flat over both levels at SS on the second round's final netlists, insertion reaches 799.0 ps (limit 595) and core-register skew 245.8 ps (limit 100; 157.9 ps at FF). The routed top before its ECO rounds read 672.5 and 132.9 ps. The second round's useful skew, which took setup from -132.8 to -76.6 ps, delayed the latest registers further, so on this design setup and the insertion and skew targets pull against each other. On the first round's worst path, the tree takes about 318 ps at SS from the PLL pin to the root of the top's register tree, three balancing buffers included, and about 300 ps through that tree's eight buffer levels. cfg_clk insertion meets its limit (418.6 ps).
- DRC: the top's run fails rule V1.S.2 (corner-to-corner spacing of V1 cuts with M2 end-caps, 23 nm) at one point of the lane's layout, lane coordinates (29.00, 34.72), seen in lanes 2 and 5 where the top's sampled windows cover it. A via that the lane's router put on a pin of the clock gate of u_input/u_half0/g_beat[5] (ICGx8DC_ASAP7_75t_L) stands about 21 nm from a V1 inside the cell. The lane's own drc passed on 36 of 98 windows, which miss that point. Mending it needs a lane ECO, the lane's sign-off and views, and the top's run again; none was run in this session (runs/top_eco_full_reroute.rst).
- Throughput reaches 128.00 pixels per cycle on the bench's seed, but 127.93 to 127.99 on three of six seeds (runs/grant_phase.rst).
- The lane's tree now reaches its latest register about 180 ps after the lane pin at SS (179.4 ps in runs/lane_leaves_routed.rst; not read again on the adopted lane), inside the plan's 250 ps for the lane segment but above the 165 ps first planned, which the budget check in constraints/budgets.tcl still uses. The rebuilt lane's setup (+3.3 ps) and hold (+1.0 ps) are thin (build/signoff/bsm_lane, commit 8317477), and flat timing inside the top has read a lane's hold 4 to 6 ps worse than the lane alone.
- The top has not been signed off: its whole run ends in SIGNOFF FAIL, with the misses above.
- The hand-off SDCs name one reference register per clock, while the sign-off constraints pick one per corner, so `make views-check` fails: on this machine's views the worst setup slack differs by 0.33 ps at SS and 0.16 ps at FF in each of the lane's six cases and by 3.16 ps in the top's func_lo at FF, against its 0.1 ps; hold agrees in all 12 (runs/top_eco_full_reroute.rst, runs/handoff_views.rst).
- The clock-switch test runs without cell delays at full size, because no simulator here holds both netlists with the kit's timing models. Static pulse-width and synchronizer timing stand in, with the delay run of the mux alone, which passes on the second round's netlists (runs/clock_switch.rst). OpenSTA drops the pulse-width checks of a clock's registers once that clock has a set_max_delay or false path from it, so sign-off's pulse-width item may be empty.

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

`make signoff` builds both levels from the checkout to GDS (`make layout`), runs the sign-off command on the lane and then the top, and runs the project's own checks: floorplan checks of the placed and final databases, the four-state reset check, the core reset's crossing into the cfg domain with SDF delays (`make cfg-reset-split`), the constraint graph, the scan shift simulation, flat timing with the clock figures, the SLVT share, the clock-switch test and idle power.
