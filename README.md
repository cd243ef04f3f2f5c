# Ormara-BSM

Ormara-BSM is the background store manager of a video recorder's encoder.
It keeps 16x16 luma tiles of each camera channel's long-term background reference in eight on-chip banks and serves them to the encoder's eight motion-search engines, 16 pixels per cycle per engine, fetching missing tiles over a 256-bit AXI4 read master.
The block is one top level, `bsm_top` (shared logic and ten SRAMs), and eight copies of the hardened lane `bsm_lane`, in ASAP7 at 1.125 GHz (func_hi) and 750 MHz (func_lo).

![bsm_top routed](doc/images/bsm_top_routed.png)

The routed lane is in doc/images/bsm_lane_routed.png and the placed top in doc/images/bsm_top_placed.png. The pictures are made by the flow's picture targets (`make -C flow pictures lane-routed-picture top-routed-picture`).

The specification is [doc/interface.rst](doc/interface.rst) (ports, registers, formats, resets) with [doc/plan.rst](doc/plan.rst) (units, clocking, floorplan, budgets).
The review findings and their tests are in [doc/design_review.rst](doc/design_review.rst), and the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst).

## Status

Not signed off. The RTL was frozen at commit 377542e (doc/plan.rst, RTL freeze). Four changes after freeze are listed there with their reasons and checks: an input register on the AXI4 R channel, and three mends of faults found on legal input (a context request cut by a cfg reset was acknowledged for the next one, a retried miss could stop two engines on one set for good, and the core reset reached cfg registers asynchronously).

- The top is built from synthesis on the RTL of commit 3cf1031 and taken through the flow's default chain (`make -C flow THREADS=8 top-gds top-final-timing`, whose default `TOP_ECO=hold3` routes the top, runs three ECO rounds on it and then a threshold voltage touch-up that changes no wire), with the flow scripts of commit d00e3b4 (runs/top_rtl25.rst, runs/top_rtl25_eco.rst, runs/top_rtl25_eco3.rst). Detailed route and the three rounds' routes end with 0 violations. This is the database that `make layout` builds from a clean checkout; its views are committed (commit 7074278). The flow's final reports read func_hi setup -3.4 ps at SS (TNS -6.4 ps), hold -8.1 ps at FF and +3.8 ps at SS, and func_lo setup met (+28.5 ps at SS).
- The top's whole sign-off run with `--record` on that database (build/signoff/bsm_top, commit 7074278): ends in SIGNOFF OPEN: 27 checks pass, among them drc (397 of 1,984 windows), lvs, routing, ir (VDD 1.99%, VSS 1.72%), crossings (13 of 13), gatesim (24 of 24), bench (18 of 18), equiv, rtl, coverage, mutants and rebuilt (7 of 7). slack, clocks and electrical are open, each failure on a row of signoff/pending (Open items): setup -3.4 ps in func_hi at SS on 4 endpoints, hold -8.1 ps at FF on 3, port-register skew 88.4 ps at SS, and 3 slew pins at SS. Capacitance and clock slew pass (40.0 ps).
- The lane was rebuilt with a repair step in its ECO stage for the V1.S.2 error that the top's drc had found in every lane copy (runs/lane_v1_repair.rst). Its whole run with `--record` at commit f70395f ends in SIGNOFF PASS, 28 checks (build/signoff/bsm_lane: setup +2.6 ps, hold +1.1 ps). Sign-off's drc run again with seeds 1 to 12 passed every draw, and together the draws cover all 98 of the lane's windows.
- The project's own checks on the final netlists of this top and the lane: SLVT share 9.2% with eight lanes (top 11.6%, lane 8.6%), the floorplan check of the final databases (top 52.8% final, channel 11.66 um) and scan shift through all 16 chains of the top and both of the lane pass. The placed databases' floorplan check, the four-state reset check, the core reset's crossing into the cfg domain (`make cfg-reset-split`) and the constraint graph read inputs that the third round did not change (the placed databases, the RTL, the constraints) and were not run again; they passed on the second round's top. Flat timing (build/flat_eco3) reads setup and hold equal to the top alone in every mode but scan_shift FF hold (+0.2 ps against +0.7 ps), cfg_clk insertion passes at 417.0 ps, and it fails on insertion and skew (Open items). `make idle-power` passes at 9.1% of full load (10.18 mW against 112.4 mW of standard cells). `make views-check` fails on setup in 9 of 12 cases by 0.14 to 1.35 ps, with hold agreeing (Open items). `make clock-switch` passes (three seeds of 88 clk_sel changes, shortest phase 0.4440 ns, 0 bench errors; the mux's delay run at SS and FF; pulse width, least slack 328.3 ps).
- The RTL changes pass the bench (18 of 18 runs, among them ctx_cut and fill_retry, which fail on the RTL before them), coverage (99.6% of lines, 98.9% of branches) and mutants (27 of 30, 19 of 20, the survivors of runs/mutant_survivors.rst) in build/signoff/top_rtl25. `make cfg-reset-split` shows the core reset's split across cfg registers on the RTL before the cfg synchronizer and none after.
- The locked limits leave clock insertion, skew, idle power, SLVT share, utilization and channel width to the project's own scripts, which read them from signoff/targets.toml: `make flat-timing` (insertion from either PLL pin, cfg_clk insertion and core-register skew over every lane and the top), `make idle-power`, `make slvt`, and `make floorplan-check` with `make final-floorplan-check` (utilization, channels between lanes, outline).

Each figure in the table names its run. The top's rows come from the top after its three ECO rounds and threshold voltage touch-up (flow of commit d00e3b4, RTL of commit 3cf1031) and its whole sign-off run with `--record` (build/signoff/bsm_top at commit 7074278) unless a row names another run; the lane's rows come from the lane's whole sign-off run at commit f70395f; the die area and outline rows come from the RTL freeze.

| target | limit | measured | run |
|---|---|---|---|
| throughput, all lanes | at least 128 pixels per cycle | 128.00 on the bench's seed; 127.98 on seeds 3 and 5 of 1 to 6 (listed in signoff/pending) | build/signoff/top_rtl25, runs/grant_phase.rst |
| hit latency | at most 18 core cycles | 17 | build/signoff/top_rtl25 |
| coverage | 90% of lines and branches | top 99.6% and 98.9% on the RTL with the four changes after freeze, lane 100% and 100% | build/signoff/top_rtl25, build/signoff/bsm_lane (commit f70395f) |
| mutants caught (top) | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 on the RTL with the four changes after freeze, the survivors of runs/mutant_survivors.rst | build/signoff/top_rtl25, doc/plan.rst (Changes after freeze) |
| mutants caught (lane) | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 with the lane bench (29 of 30, 18 of 20 by the top's bench alone, which is what a release counts); the survivors and their reasons are in runs/mutant_survivors.rst | build/lane_tb_s19/mutants, build/mutants_s19/lane |
| lane setup, every mode at SS | no negative slack | +2.6 ps (func_hi), leaf-buffer lane with its ECO stage and V1 repair | build/signoff/bsm_lane (commit f70395f), runs/lane_v1_repair.rst |
| lane hold, every mode at FF | no negative slack | +1.1 ps at FF in every mode, leaf-buffer lane with its ECO stage and V1 repair | build/signoff/bsm_lane (commit f70395f), runs/lane_v1_repair.rst |
| lane DRC, LVS, routing | clean | drc pass on the run's 36 of 98 windows and on the draws of seeds 1 to 12, which together cover all 98 (the former V1.S.2 point among them), lvs pass, 0 router violations | build/signoff/bsm_lane (commit f70395f), build/signoff/lane_drc_seed1 to lane_drc_seed12, runs/lane_v1_repair.rst |
| top DRC, LVS, routing | clean | drc pass on 397 of 1,984 windows, lvs and routing pass (0 of 56,845 signal nets open), 0 router violations | build/signoff/bsm_top (commit 7074278), runs/top_rtl25_eco3.rst |
| top setup after routing | no negative slack | -3.4 ps func_hi at SS (4 of 20,777 endpoints, TNS -6.4 ps; miss, listed), the tag pipeline's compare_channel into the grant and the context port's state into the compare registers; func_lo met | build/signoff/bsm_top (commit 7074278), runs/top_rtl25_eco3.rst |
| top hold after routing | no negative slack | -8.1 ps at FF on 3 endpoints in func_hi and func_lo (the tag pipeline's staged registers fed from queue 1; miss, listed); SS, TT and scan_shift met | build/signoff/bsm_top (commit 7074278), runs/top_rtl25_eco3.rst |
| top slew and capacitance | 320 ps, 23.04 fF | 3 pins over 320 ps at SS (worst 343.2 ps), 1 at TT, 1 at FF (miss, listed); capacitance met | build/signoff/bsm_top (commit 7074278), runs/top_rtl25_eco3.rst |
| top clock slew and port-register skew | 60 ps; 44.4 ps (func_hi) | clock slew 40.0 ps, passes; port-register skew 88.4 ps at SS, 82.0 ps at TT, 78.8 ps at FF (miss, listed) | build/signoff/bsm_top (commit 7074278), runs/top_rtl25_eco3.rst |
| core-clock skew | at most 100 ps | 178.9 ps at SS, 138.9 ps at FF, flat over both levels (miss, listed) | `make flat-timing` on the top after its third ECO round (build/flat_eco3), runs/top_rtl25_eco3.rst |
| insertion from either PLL pin | at most 595 ps | 719.5 ps at SS (latest at u_tag_pipeline/staged_tile_y[1][0]), 504.3 ps at FF (miss, listed) | `make flat-timing` on the top after its third ECO round (build/flat_eco3), runs/top_rtl25_eco3.rst |
| cfg_clk insertion | at most 420 ps | 417.0 ps at SS, 280.5 ps at FF, passes | `make flat-timing` on the top after its third ECO round (build/flat_eco3), runs/top_rtl25_eco3.rst |
| idle power | at most 15% of func_hi full load | 9.1% (10.18 mW against 112.4 mW of standard cells, final netlists) | `make idle-power` on the top after its third ECO round |
| SLVT share | at most 28% of instances | 9.2% with eight lanes (top 11.6%, lane 8.6%) | `make slvt` on the top after its third ECO round |
| lane utilization | 58% at start | 57.9% at start, 61.7% final | `make final-floorplan-check` on the lane of f70395f |
| top utilization | 52% at start | 51.8% at start, 52.8% final | `make final-floorplan-check` on the top after its third ECO round; the placed database is the second round's |
| channel between lanes | at most 12 um | 11.66 um | `make final-floorplan-check` on the top after its third ECO round |
| die area | top at most 191,100 um2, lane at most 8,390 um2 (locked goals) | top 191,073 um2 (614.304 x 311.040 um), lane 8,387.6 um2 (60.912 x 137.700 um) | outlines at RTL freeze, doc/plan.rst |
| outline | about 2:1, long side north | 614.304 x 311.040 um (1.98) | doc/plan.rst, RTL freeze |
| static IR drop | lane 1.0%, top 2.0% (3% per rail) | lane 0.25%; top 1.99% VDD, 1.72% VSS | build/signoff/bsm_lane (commit f70395f), build/signoff/bsm_top (commit 7074278), runs/top_rtl25_eco3.rst |
| scan chains | every chain shifts | lane 2 of 2 and top 16 of 16, scan enables traced | `make scan-shift` on the top after its third ECO round, runs/scan_shift.rst |
| clock switch | no pixel lost, no phase under 0.443 ns | pass on the final netlists: 88 clk_sel changes a seed on seeds 1 to 3 without cell delays (shortest phase 0.4440 ns, 0 bench errors); the mux alone with the final database's SDF at three PLL offsets at SS and at FF (shortest 0.4380 ns at SS against 0.4365 ns there, 0.4430 ns at FF against 0.4415 ns); static pulse width at SS and FF in both functional modes (least slack 328.3 ps) | `make clock-switch` on the top after its third ECO round, runs/clock_switch.rst |

Open items:

- The top has not been signed off. Its misses after the flow's three ECO rounds and the touch-up, each in signoff/pending with its cause (build/signoff/bsm_top (commit 7074278), runs/top_rtl25_eco3.rst):
  - Setup in func_hi at SS: -3.4 ps on 4 endpoints, the tag pipeline's compare_channel into the grant's entry_way, whose data cells all have the fastest threshold voltage, and the context port's state into the tag pipeline's compare registers (-0.3 to -1.8 ps). A registered pop would be another RTL change after freeze.
  - Hold at FF: -8.1 ps on 3 endpoints in func_hi and func_lo, the tag pipeline's staged registers fed from queue 1. Their registers hang on leaves below net22752, which the third round loaded with a long branch to the core reset synchronizer's split buffer; they are clocked about 18 ps later at FF than before the round.
  - Slew: 3 pins over 320 ps at SS (worst u_bank6/bus_data[9] at 343.2 ps), 1 at TT and at FF. The round's 11 repeaters took the pins over from 14 to 3; these three were under its 300 ps selection before its route.
  - Port-register skew: 88.4 ps at SS, 82.0 ps at TT and 78.8 ps at FF (limit 44.4 ps; the top before this RTL read 54.2 ps at SS, and this top after its second round 97.7 ps at SS, 81.9 ps at TT and 72.4 ps at FF). The latest is still the core reset synchronizer: the round fed its split buffer ahead of its late leaf, but the new wire took as long as the old one, so the synchronizer's clock came 9.5 ps earlier at SS (639.5 to 630.0 ps, from the touch-up's threshold voltage swap) and 6.3 ps later at FF (442.0 to 448.3 ps), and the branch made the other leaves of that net later. Queue 3's and queue 4's entry registers came about 13 ps earlier at SS, as far as their setup from the search ports allowed.
- Clock tree, flat over both levels (build/flat_eco3): insertion 719.5 ps at SS (limit 595; latest at u_tag_pipeline/staged_tile_y[1][0], on a leaf below net22752) and 504.3 ps at FF, core-register skew 178.9 ps at SS and 138.9 ps at FF (limit 100; 121.2 ps at FF after the second round), from queue 0's entry registers to that tag pipeline register. cfg_clk insertion passes at 417.0 ps (421.9 ps after the second round).
- Worse than after the second round, each with its cause above: port-register skew at FF (78.8 against 72.4 ps) and at TT (82.0 against 81.9 ps), flat insertion at FF (504.3 against 483.7 ps, within its limit) and flat skew at FF (138.9 against 121.2 ps), all from the reset synchronizer's new branch on net22752; static IR drop on VDD 1.99% against 1.94% (limit 2%, at the same delay buffer, not traced). Each of these figures has had two attempts (the second and the third round), not three.
- Throughput reaches 128.00 pixels per cycle on the bench's seed, but 127.98 on seeds 3 and 5 of six (runs/grant_phase.rst, Current RTL). The stalls behind the two misses were not traced.
- The tag pipeline may still drop a holder's compare while another engine's miss in the same set parks or allocates. Each such drop waits on an outside event (an entry freed, a read ended, a fill ended), so it is not the livelock that was mended, but no bound on it under sustained same-set traffic has been shown. The proof of the mend covers a model of the tag pipeline with an abstract miss table and two engines only.
- `make cfg-reset-split` runs in Icarus, which applies no timing checks and models no metastability, on a cut of the cfg slave without placement or clock skew, at SS delays only.
- The lane's tree reaches its latest register about 180 ps after the lane pin at SS (179.4 ps in runs/lane_leaves_routed.rst; not read again on the adopted lane), inside the plan's 250 ps for the lane segment but above the 165 ps first planned, which the budget check in constraints/budgets.tcl still uses. The rebuilt lane's setup (+2.6 ps) and hold (+1.1 ps) are thin (build/signoff/bsm_lane, commit f70395f).
- The hand-off SDCs name one reference register per clock, while the sign-off constraints pick one per corner, so `make views-check` fails on the committed views: setup differs in 9 of 12 cases, by 0.14 to 0.22 ps in the lane's and by 0.37 to 1.35 ps in the top's func_hi FF and func_lo (func_hi at FF: 120.30 ps against 118.95 ps), against the check's 0.1 ps; hold agrees in all 12.
- The clock-switch test runs without cell delays at full size, because no simulator here holds both netlists with the kit's timing models. Static pulse-width and synchronizer timing stand in, with the delay run of the mux alone (runs/clock_switch.rst). OpenSTA drops the pulse-width checks of a clock's registers once that clock has a set_max_delay or false path from it, so sign-off's pulse-width item may be empty.
- flow/scripts/retired/top_eco3.tcl and top_eco4.tcl, the third and fourth ECO rounds written for the top of the machine before, are outside the build and CI. They last ran at commit 679f95e (runs/top_eco_round3.rst). `TOP_ECO=none`, `hold` and `hold2` stop the chain earlier.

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
