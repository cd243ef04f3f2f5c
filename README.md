# Ormara-BSM

Ormara-BSM is the background store manager of a video recorder's encoder.
It keeps 16x16 luma tiles of each camera channel's long-term background reference in eight on-chip banks and serves them to the encoder's eight motion-search engines, 16 pixels per cycle per engine, fetching missing tiles over a 256-bit AXI4 read master.
The block is one top level, `bsm_top` (shared logic and ten SRAMs), and eight copies of the hardened lane `bsm_lane`, in ASAP7 at 1.125 GHz (func_hi) and 750 MHz (func_lo).

![bsm_top routed](doc/images/bsm_top_routed.png)

The routed lane is in doc/images/bsm_lane_routed.png and the placed top in doc/images/bsm_top_placed.png. The pictures are made by the flow's picture targets (`make -C flow pictures lane-routed-picture top-routed-picture`).

The specification is [doc/interface.rst](doc/interface.rst) (ports, registers, formats, resets) with [doc/plan.rst](doc/plan.rst) (units, clocking, floorplan, budgets).
The review findings and their tests are in [doc/design_review.rst](doc/design_review.rst), and the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst).

## Status

Both levels are signed off by the sign-off command: the whole runs with `--record` end in SIGNOFF PASS for the lane (commit f70395f) and for the top (commit d6d717e). The project's own targets for flat clock insertion and core-register skew and its hand-off SDC check are not met (Open items). No release has been made. The RTL was frozen at commit 377542e (doc/plan.rst, RTL freeze). Four changes after freeze are listed there with their reasons and checks: an input register on the AXI4 R channel, and three mends of faults found on legal input (a context request cut by a cfg reset was acknowledged for the next one, a retried miss could stop two engines on one set for good, and the core reset reached cfg registers asynchronously).

- The top is built from synthesis on the RTL of commit 3cf1031 and taken through the flow's default chain (`make -C flow THREADS=8 top-gds top-final-timing`, whose default `TOP_ECO=hold4` routes the top, runs four ECO rounds on it with a threshold voltage touch-up after the third and after the fourth, which change no wire), with the flow scripts of commit 3ad3032 (runs/top_rtl25.rst, runs/top_rtl25_eco.rst, runs/top_rtl25_eco3.rst, runs/top_rtl25_eco4.rst). Detailed route and the four rounds' routes end with 0 violations. This is the database that `make layout` builds from a clean checkout; its views are committed (commit 3ad3032). The flow's final reports read func_hi setup +1.0 ps at SS, hold +1.9 ps at FF and +4.7 ps at SS, and func_lo setup +27.3 ps at SS.
- The top's whole sign-off run with `--record` on that database (build/signoff/bsm_top, commit d6d717e) ends in SIGNOFF PASS: 30 checks pass, among them slack (setup +1.0 ps, hold +1.9 ps), clocks (port-register skew 41.3 / 33.1 / 32.1 ps at SS / TT / FF, clock slew 40.8 ps), electrical (worst data slew 308.1 ps, capacitance 18.9 fF), drc (397 of 1,984 windows), lvs, routing, ir (VDD 1.99%, VSS 1.72%), crossings (13 of 13), gatesim (24 of 24), bench (18 of 18), equiv, rtl, coverage, mutants and rebuilt (7 of 7); frozen, antenna, faults and record are not applicable. No row of signoff/pending applies to this run; the one sign-off row left there (early/bsm_top:exceptions:paths) is for CI's early run on the synthesized netlist.
- The lane was rebuilt with a repair step in its ECO stage for the V1.S.2 error that the top's drc had found in every lane copy (runs/lane_v1_repair.rst). Its whole run with `--record` at commit f70395f ends in SIGNOFF PASS, 28 checks (build/signoff/bsm_lane: setup +2.6 ps, hold +1.1 ps). Sign-off's drc run again with seeds 1 to 12 passed every draw, and together the draws cover all 98 of the lane's windows.
- The project's own checks on the final netlists of this top and the lane: SLVT share 9.2% with eight lanes (top 11.7%, lane 8.6%), the floorplan check of the final databases (top 52.8% final, channel 11.66 um) and scan shift through all 16 chains of the top and both of the lane pass. `make cfg-reset-split` passes again at commit cddd185, on the RTL of commit 3cf1031 (no split in 501 ack and 701 transfer runs). The placed databases' floorplan check, the four-state reset check and the constraint graph read inputs that the third and fourth rounds did not change (the placed databases, the RTL, the constraints) and were not run again; they passed on the second round's top. Flat timing (build/flat_eco4) reads setup and hold equal to the levels alone in every mode but scan_shift FF hold (+0.2 ps flat against +1.1 ps in the lane alone), cfg_clk insertion passes at 416.6 ps, and it fails on insertion and skew (Open items). `make idle-power` passes at 9.1% of full load (10.18 mW against 112.4 mW of standard cells). `make views-check` fails on setup in 9 of 12 cases by 0.14 to 1.51 ps, with hold agreeing (Open items). `make clock-switch` passes (three seeds of 88 clk_sel changes, shortest phase 0.4440 ns, 0 bench errors; the mux's delay run at SS and FF; pulse width, least register slack 328.4 ps).
- The RTL changes pass the bench (18 of 18 runs, among them ctx_cut and fill_retry, which fail on the RTL before them), coverage (99.6% of lines, 98.9% of branches) and mutants (27 of 30, 19 of 20, the survivors of runs/mutant_survivors.rst) in build/signoff/top_rtl25. `make cfg-reset-split` shows the core reset's split across cfg registers on the RTL before the cfg synchronizer and none after.
- The top's bench has had one more step in its backpressure run since the recorded run: four engines with credits hold all four ways of a set with reads while a fifth misses there, and the fifth must be answered once the reads end. It passes on the RTL (build/signoff/bench1, 18 of 18 items), and a copy with the read-done registers' reset inverted, which passed every run before the step, fails it (runs/mutant_survivors.rst, A fault outside the draw). Sign-off's gate-level simulation of the step on the netlists was not run (Open items).
- The locked limits leave clock insertion, skew, idle power, SLVT share, utilization and channel width to the project's own scripts, which read them from signoff/targets.toml: `make flat-timing` (insertion from either PLL pin, cfg_clk insertion and core-register skew over every lane and the top), `make idle-power`, `make slvt`, and `make floorplan-check` with `make final-floorplan-check` (utilization, channels between lanes, outline).

Each figure in the table names its run. The top's rows come from the top after its four ECO rounds and threshold voltage touch-ups (flow of commit 3ad3032, RTL of commit 3cf1031) and its whole sign-off run with `--record` (build/signoff/bsm_top at commit d6d717e) unless a row names another run; the lane's rows come from the lane's whole sign-off run at commit f70395f; the die area and outline rows come from the RTL freeze.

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
| top DRC, LVS, routing | clean | drc pass on 397 of 1,984 windows, lvs and routing pass (0 of 56,894 signal nets open), 0 router violations | build/signoff/bsm_top (commit d6d717e), runs/top_rtl25_eco4.rst |
| top setup after routing | no negative slack | +1.0 ps func_hi at SS (u_fill/r_id[1] into u_bank0's SRAM ce_in), func_lo +27.3 ps, scan_shift +218.1 ps | build/signoff/bsm_top (commit d6d717e), runs/top_rtl25_eco4.rst |
| top hold after routing | no negative slack | +1.9 ps at FF, +4.7 ps at SS, +4.9 ps at TT, in every mode | build/signoff/bsm_top (commit d6d717e), runs/top_rtl25_eco4.rst |
| top slew and capacitance | 320 ps, 23.04 fF | worst 308.1 ps at SS, 292.0 ps at TT, 303.3 ps at FF; capacitance worst 18.9 fF | build/signoff/bsm_top (commit d6d717e), runs/top_rtl25_eco4.rst |
| top clock slew and port-register skew | 60 ps; 44.4 ps (func_hi) | clock slew 40.8 ps; core_clk port-register skew 41.3 ps at SS (queue 3's entry registers), 33.1 ps at TT, 32.1 ps at FF; all pass | build/signoff/bsm_top (commit d6d717e), runs/top_rtl25_eco4.rst |
| core-clock skew | at most 100 ps | 154.5 ps at SS, 108.5 ps at FF, flat over both levels, from u_fill/r_data[14] to u_tag_pipeline/staged_tile_y[1][0] (miss, listed) | `make flat-timing` on the top after its fourth ECO round (build/flat_eco4), runs/top_rtl25_eco4.rst |
| insertion from either PLL pin | at most 595 ps | 697.5 ps at SS (latest at scan_lockup_5_8), 478.1 ps at FF (miss, listed) | `make flat-timing` on the top after its fourth ECO round (build/flat_eco4), runs/top_rtl25_eco4.rst |
| cfg_clk insertion | at most 420 ps | 416.6 ps at SS, 280.2 ps at FF, passes | `make flat-timing` on the top after its fourth ECO round (build/flat_eco4), runs/top_rtl25_eco4.rst |
| idle power | at most 15% of func_hi full load | 9.1% (10.18 mW against 112.4 mW of standard cells, final netlists) | `make idle-power` on the top after its fourth ECO round |
| SLVT share | at most 28% of instances | 9.2% with eight lanes (top 11.7%, lane 8.6%) | `make slvt` on the top after its fourth ECO round |
| lane utilization | 58% at start | 57.9% at start, 61.7% final | `make final-floorplan-check` on the lane of f70395f |
| top utilization | 52% at start | 51.8% at start, 52.8% final | `make final-floorplan-check` on the top after its fourth ECO round; the placed database is the second round's |
| channel between lanes | at most 12 um | 11.66 um | `make final-floorplan-check` on the top after its fourth ECO round |
| die area | top at most 191,100 um2, lane at most 8,390 um2 (locked goals) | top 191,073 um2 (614.304 x 311.040 um), lane 8,387.6 um2 (60.912 x 137.700 um) | outlines at RTL freeze, doc/plan.rst |
| outline | about 2:1, long side north | 614.304 x 311.040 um (1.98) | doc/plan.rst, RTL freeze |
| static IR drop | lane 1.0%, top 2.0% (3% per rail) | lane 0.25%; top 1.99% VDD, 1.72% VSS | build/signoff/bsm_lane (commit f70395f), build/signoff/bsm_top (commit d6d717e), runs/top_rtl25_eco4.rst |
| scan chains | every chain shifts | lane 2 of 2 and top 16 of 16, scan enables traced | `make scan-shift` on the top after its fourth ECO round, runs/scan_shift.rst |
| clock switch | no pixel lost, no phase under 0.443 ns | pass on the final netlists: 88 clk_sel changes a seed on seeds 1 to 3 without cell delays (shortest phase 0.4440 ns, 0 bench errors); the mux alone with the final database's SDF at three PLL offsets at SS and at FF (shortest 0.4380 ns at SS against 0.4365 ns there, 0.4430 ns at FF against 0.4415 ns); static pulse width at SS and FF in both functional modes (least register slack 328.4 ps, least phase slack at the core root 4.1 ps in func_hi at SS) | `make clock-switch` on the top after its fourth ECO round, runs/clock_switch.rst |

Open items:

- Clock tree, flat over both levels (build/flat_eco4, runs/top_rtl25_eco4.rst): insertion 697.5 ps at SS (limit 595; latest at the scan lockup latch scan_lockup_5_8) and 478.1 ps at FF, core-register skew 154.5 ps at SS and 108.5 ps at FF (limit 100), from u_fill/r_data[14] to u_tag_pipeline/staged_tile_y[1][0], which hangs on a far leaf of net22752, a 150 um clock wire. These are the project's own targets, not sign-off checks. The fourth ECO round took the reset synchronizer's branch off that net and brought both figures down at both corners (from 719.5 / 504.3 ps and 178.9 / 138.9 ps); the rest was not traced. cfg_clk insertion passes at 416.6 ps.
- The top's static IR drop on VDD is 1.99% against its 2% share, at delaybuf_49_core_clk; any change near the core clock's delay chain needs a sign-off ir run.
- Throughput reaches 128.00 pixels per cycle on the bench's seed, but 127.98 on seeds 3 and 5 of six (runs/grant_phase.rst, Current RTL). The stalls behind the two misses were not traced.
- The tag pipeline may still drop a holder's compare while another engine's miss in the same set parks or allocates. Each such drop waits on an outside event (an entry freed, a read ended, a fill ended), so it is not the livelock that was mended, but no bound on it under sustained same-set traffic has been shown. The proof of the mend covers a model of the tag pipeline with an abstract miss table and two engines only.
- `make cfg-reset-split` runs in Icarus, which applies no timing checks and models no metastability, on a cut of the cfg slave without placement or clock skew, at SS delays only.
- The lane's tree reaches its latest register about 180 ps after the lane pin at SS (179.4 ps in runs/lane_leaves_routed.rst; not read again on the adopted lane), inside the plan's 250 ps for the lane segment but above the 165 ps first planned, which the budget check in constraints/budgets.tcl still uses. The rebuilt lane's setup (+2.6 ps) and hold (+1.1 ps) are thin (build/signoff/bsm_lane, commit f70395f).
- The hand-off SDCs name one reference register per clock, while the sign-off constraints pick one per corner, so `make views-check` fails on the committed views: setup differs in 9 of 12 cases, by 0.14 to 0.22 ps in the lane's and by 0.32 to 1.51 ps in the top's func_hi FF and func_lo (func_hi at FF: 125.28 ps against 123.76 ps), against the check's 0.1 ps; hold agrees in all 12.
- The clock-switch test runs without cell delays at full size, because no simulator here holds both netlists with the kit's timing models. Static pulse-width and synchronizer timing stand in, with the delay run of the mux alone (runs/clock_switch.rst). OpenSTA drops the pulse-width checks of a clock's registers once that clock has a set_max_delay or false path from it, so sign-off's pulse-width item may be empty.
- The recorded whole run of the top (commit d6d717e) ran the bench before the backpressure run's last step was added. The step was run on the RTL only; gatesim on the synthesized and final netlists was not run with it, because the routed databases were not rebuilt for it.
- flow/scripts/retired/top_eco3.tcl and top_eco4.tcl, the third and fourth ECO rounds written for the top of the machine before, are outside the build and CI; they are not the rounds of the same names in flow/scripts. They last ran at commit 679f95e (runs/top_eco_round3.rst). `TOP_ECO=none`, `hold`, `hold2` and `hold3` stop the chain earlier; flow/scripts/clock_eco4_whatif.tcl is a reading session, not a flow stage.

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
