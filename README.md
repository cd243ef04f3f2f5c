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

The build folder did not survive a change of machine on 2026-12-25, and twice on 2026-12-26. On this machine both levels were built again from the committed files, the top on the RTL with all four changes. The figures below name their runs.

- The lane was rebuilt with a repair step in its ECO stage for the V1.S.2 error that the top's drc had found in every lane copy (runs/lane_v1_repair.rst). Its whole run with `--record` at commit f70395f ends in SIGNOFF PASS, 28 checks (build/signoff/bsm_lane: setup +2.6 ps, hold +1.1 ps). Sign-off's drc run again with seeds 1 to 12 passed every draw, and together the draws cover all 98 of the lane's windows.
- The top was built from synthesis to detailed route on the new RTL and that lane (runs/top_rtl25.rst). Detailed route took 108 minutes and left 0 violations. The flow's final reports on the routed database, before any ECO round (`make -C flow THREADS=8 TOP_ECO=none top-gds top-final-timing`), read func_hi setup -103.1 ps at SS (TNS -10.79 ns), hold -37.3 ps at FF, and func_lo setup met (+23.5 ps at SS). The V1 search of the ECO stages finds no pair among the top's own vias. No ECO round has been run on this top yet; the Makefile's default (`TOP_ECO=hold2`) chains two rounds, about 100 minutes each on the tops before.
- The top's whole sign-off run with `--record` on this database (build/signoff/bsm_top, commit 0c4c6bc) ends in SIGNOFF FAIL: 25 checks pass, among them drc (397 of 1,984 windows), lvs, routing, gatesim (24 of 24), bench (18 of 18), equiv, rtl, coverage, mutants and rebuilt (7 of 7). slack is open on its pending rows (setup -103.1 ps in func_hi at SS on 411 endpoints, hold -37.3 ps at FF on 599). electrical fails on one hold buffer's load (hold24045/Y, 25.2 fF against 23.04 fF), with 159 pins over the slew limit at SS on their row. ir fails at 2.02% on VDD against 2% (VSS 1.81%), at a core-clock delay buffer in the band's middle. clocks fails on clock slew at TT (185.9 ps at a scan lockup latch, 45 pins) and on port-register skew (83.7 ps at SS, on its row). crossings failed on its list of FIFO pointer names, which followed the earlier netlist; with the list of commit 5f62be9 it passes alone on the same database (build/signoff/top_crossings). These misses are the kind that the ECO rounds of the tops before took out; signoff/pending now lists each of them.
- The project's own checks on the final netlists of this top and the rebuilt lane: SLVT share 8.9% with eight lanes (top 10.0%, lane 8.6%), the floorplan checks of the placed and final databases (top 51.8% at start and 52.6% final, channel 11.66 um, outline 1.98), scan shift through all 16 chains of the top and both of the lane, the four-state reset check, the core reset's crossing into the cfg domain and the constraint graph pass. Flat timing fails on insertion, skew and cfg_clk insertion (Open items), and its slack rows read worse than the top alone in two places: func_hi setup -155.4 ps at SS against -103.1 ps, on a search port's req_valid into a cloned queue gate, and hold -45.6 ps at FF against -37.3 ps (build/flat; the difference was not traced). The clock-switch test passes (three seeds of 88 clk_sel changes, shortest phase 0.4440 ns, 0 bench errors; the mux's delay run at SS and FF; pulse width). Idle power passes at 8.9% of full load (9.97 mW against 111.7 mW).
- The RTL changes pass the bench (18 of 18 runs, among them ctx_cut and fill_retry, which fail on the RTL before them), coverage (99.6% of lines, 98.9% of branches) and mutants (27 of 30, 19 of 20, the survivors of runs/mutant_survivors.rst) in build/signoff/top_rtl25. `make cfg-reset-split` shows the core reset's split across cfg registers on the RTL before the cfg synchronizer and none after.
- The locked limits leave clock insertion, skew, idle power, SLVT share, utilization and channel width to the project's own scripts, which read them from signoff/targets.toml: `make flat-timing` (insertion from either PLL pin, cfg_clk insertion and core-register skew over every lane and the top), `make idle-power`, `make slvt`, and `make floorplan-check` with `make final-floorplan-check` (utilization, channels between lanes, outline).

Each figure in the table names its run. The top's rows come from the top routed on this machine before any ECO round (`make -C flow THREADS=8 top-route`, then `TOP_ECO=none top-gds`, on the RTL of commit 3cf1031 with the flow of commit a5d5811) and its whole sign-off run with `--record` (build/signoff/bsm_top at commit 0c4c6bc) unless a row names another run; the lane's rows come from the lane's whole sign-off run at commit f70395f; the die area and outline rows come from the RTL freeze.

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
| top DRC, LVS, routing | clean | drc pass on 397 of 1,984 windows, lvs and routing pass, 0 router violations | build/signoff/bsm_top (commit 0c4c6bc), runs/top_rtl25.rst |
| top setup after routing | no negative slack | -103.1 ps func_hi at SS (411 of 20,777 endpoints, TNS -10.79 ns; miss, listed), u_fill/r_id into u_bank0's SRAM write enable; func_lo met; before any ECO round | build/signoff/bsm_top (commit 0c4c6bc), runs/top_rtl25.rst |
| top hold after routing | no negative slack | -37.3 ps at FF on 599 endpoints (u_crossbar/g_lane[1].data_q[56] into lane 1), -9.4 ps at TT on 51, -3.2 ps at SS on 2 (misses, listed); before any ECO round | build/signoff/bsm_top (commit 0c4c6bc), runs/top_rtl25.rst |
| core-clock skew | at most 100 ps | 184.5 ps at SS, 116.0 ps at FF, flat over both levels (miss, listed) | `make flat-timing` on the routed top before any ECO round, runs/top_rtl25.rst |
| insertion from either PLL pin | at most 595 ps | 721.1 ps at SS (latest at the lockup latch scan_lockup_6_10), 475.3 ps at FF (miss, listed) | `make flat-timing` on the routed top before any ECO round, runs/top_rtl25.rst |
| cfg_clk insertion | at most 420 ps | 439.5 ps at SS (miss, listed), 292.8 ps at FF | `make flat-timing` on the routed top before any ECO round, runs/top_rtl25.rst |
| idle power | at most 15% of func_hi full load | 8.9% (9.97 mW against 111.7 mW of standard cells, final netlists) | `make idle-power` on the routed top before any ECO round, runs/top_rtl25.rst |
| SLVT share | at most 28% of instances | 8.9% with eight lanes (top 10.0%, lane 8.6%) | `make slvt` on the routed top before any ECO round |
| lane utilization | 58% at start | 57.9% at start, 61.7% final | `make final-floorplan-check` on the lane of f70395f |
| top utilization | 52% at start | 51.8% at start, 52.6% final | `make final-floorplan-check` on the routed top before any ECO round |
| channel between lanes | at most 12 um | 11.66 um | `make final-floorplan-check` on the routed top before any ECO round |
| die area | top at most 191,100 um2, lane at most 8,390 um2 (locked goals) | top 191,073 um2 (614.304 x 311.040 um), lane 8,387.6 um2 (60.912 x 137.700 um) | outlines at RTL freeze, doc/plan.rst |
| outline | about 2:1, long side north | 614.304 x 311.040 um (1.98) | doc/plan.rst, RTL freeze |
| static IR drop | lane 1.0%, top 2.0% (3% per rail) | lane 0.25%; top 2.02% VDD (miss, listed) at delaybuf_49_core_clk in the band's middle, 1.81% VSS | build/signoff/bsm_lane (commit f70395f), build/signoff/bsm_top (commit 0c4c6bc) |
| scan chains | every chain shifts | lane 2 of 2 and top 16 of 16, scan enables traced | `make scan-shift` on the routed top before any ECO round, runs/scan_shift.rst |
| clock switch | no pixel lost, no phase under 0.443 ns | pass on the final netlists: 88 clk_sel changes a seed on seeds 1 to 3 without cell delays (shortest phase 0.4440 ns, 0 bench errors); the mux alone with the final database's SDF, 808 changes at each of three PLL offsets at SS and at FF (shortest 0.4380 ns at SS against 0.4365 ns there, 0.4430 ns at FF against 0.4415 ns); static pulse width at SS and FF in both functional modes (least slack 291.8 ps, at a lockup latch) | `make clock-switch` on the routed top before any ECO round, runs/clock_switch.rst |

Open items:

- The top has not been signed off. It is routed on the RTL with the four changes after freeze, and no ECO round has been run on it yet. Its sign-off run's misses are listed above.
- Top setup: the flow's final report reads -103.1 ps in func_hi at SS (TNS -10.79 ns) before any ECO round. Its worst paths are the fill's write into the bank SRAMs (u_fill/r_id to u_bank0/u_sram) and a search port's req_valid into a queue gate that the tree builder cloned. On the tops of the machines before, the ECO rounds took these and left the tag pipeline's compare-to-pop path (u_tag_pipeline/compare_channel[1] into the queues' read pointers and the grant), whose pop is decided in the compare cycle from the SRAMs' read data and crosses about 300 um; it stood at -76.6 ps after two rounds and -65.8 ps after three (runs/top_eco_full_reroute.rst, runs/top_eco_round3.rst). A registered pop would be another RTL change after freeze. func_lo meets setup.
- Top hold: -37.3 ps at FF in the flow's final report before any ECO round. The rounds before took it to -11.1 ps, on scan links (runs/top_eco_full_reroute.rst).
- Top electrical, power grid and clock slew, before any ECO round: one hold buffer drives 25.2 fF against 23.04 fF, 159 pins exceed the slew limit at SS, static IR drop on VDD reaches 2.02% against 2% at a core-clock delay buffer in the band's middle, clock slew reaches 185.9 ps at TT against 60 ps at scan lockup latches (45 pins), and core_clk port-register skew 83.7 ps against 44.4 ps. The ECO rounds of the top before met clock slew and left 9 slew pins and 54.2 ps of port skew; the IR hot spot was not examined.
- Clock tree: flat over both levels at SS on this top's final netlists, before any ECO round, insertion reaches 721.1 ps (limit 595), the latest clock pin being the lockup latch scan_lockup_6_10, core-register skew 184.5 ps (limit 100; 116.0 ps at FF), and cfg_clk insertion 439.5 ps (limit 420), which the tops before met (418.6 ps). The routed top of the machine before read 672.5 and 132.9 ps before its ECO rounds (runs/top_rebuild_leaf_lane.rst). The tree of this top was not traced further.
- Throughput reaches 128.00 pixels per cycle on the bench's seed, but 127.98 on seeds 3 and 5 of six (runs/grant_phase.rst, Current RTL). The stalls behind the two misses were not traced.
- The tag pipeline may still drop a holder's compare while another engine's miss in the same set parks or allocates. Each such drop waits on an outside event (an entry freed, a read ended, a fill ended), so it is not the livelock that was mended, but no bound on it under sustained same-set traffic has been shown. The proof of the mend covers a model of the tag pipeline with an abstract miss table and two engines only.
- `make cfg-reset-split` runs in Icarus, which applies no timing checks and models no metastability, on a cut of the cfg slave without placement or clock skew, at SS delays only.
- The lane's tree reaches its latest register about 180 ps after the lane pin at SS (179.4 ps in runs/lane_leaves_routed.rst; not read again on the adopted lane), inside the plan's 250 ps for the lane segment but above the 165 ps first planned, which the budget check in constraints/budgets.tcl still uses. The rebuilt lane's setup (+2.6 ps) and hold (+1.1 ps) are thin (build/signoff/bsm_lane, commit f70395f).
- The hand-off SDCs name one reference register per clock, while the sign-off constraints pick one per corner, so `make views-check` has failed on every set of views so far by 0.1 to 3.2 ps of setup slack against its 0.1 ps, with hold agreeing (runs/top_eco_full_reroute.rst, runs/handoff_views.rst). On this machine's views it differs in 9 of 12 cases, by 0.14 to 0.22 ps in the lane's and up to 1.63 ps in the top's func_lo at SS; hold agrees in all 12 (runs/top_rtl25.rst).
- The clock-switch test runs without cell delays at full size, because no simulator here holds both netlists with the kit's timing models. Static pulse-width and synchronizer timing stand in, with the delay run of the mux alone (runs/clock_switch.rst). OpenSTA drops the pulse-width checks of a clock's registers once that clock has a set_max_delay or false path from it, so sign-off's pulse-width item may be empty.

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
