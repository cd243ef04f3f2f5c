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

- The top is built from synthesis on the RTL of commit 3cf1031 and taken through the flow's default chain (`make -C flow THREADS=8 top-gds top-final-timing`, whose default `TOP_ECO=hold2` routes the top and then runs two ECO rounds on it), with the flow scripts of commit d178340 (runs/top_rtl25.rst, runs/top_rtl25_eco.rst). Detailed route and both rounds' routes end with 0 violations. This is the database that `make layout` builds from a clean checkout; its views are committed (commit 674449b). The flow's final reports read func_hi setup -34.2 ps at SS (TNS -0.11 ns), hold -10.3 ps at FF and -9.4 ps at SS, and func_lo setup met (+28.4 ps at SS).
- The top's whole sign-off run with `--record` on that database (build/signoff/bsm_top, commit e5a949a): ends in SIGNOFF OPEN: 27 checks pass, among them drc (397 of 1,984 windows), lvs, routing, ir (VDD 1.94%, VSS 1.71%), crossings (13 of 13), gatesim (24 of 24), bench (18 of 18), equiv, rtl, coverage, mutants and rebuilt (7 of 7). slack, clocks and electrical are open, each failure on a row of signoff/pending (Open items): setup -34.2 ps in func_hi at SS on 13 endpoints, hold -10.3 ps at FF, port-register skew 97.7 ps, 14 slew pins at SS and one capacitance pin. Clock slew passes (40.9 ps).
- The lane was rebuilt with a repair step in its ECO stage for the V1.S.2 error that the top's drc had found in every lane copy (runs/lane_v1_repair.rst). Its whole run with `--record` at commit f70395f ends in SIGNOFF PASS, 28 checks (build/signoff/bsm_lane: setup +2.6 ps, hold +1.1 ps). Sign-off's drc run again with seeds 1 to 12 passed every draw, and together the draws cover all 98 of the lane's windows.
- The project's own checks on the final netlists of this top and the lane: SLVT share 9.2% with eight lanes (top 11.8%, lane 8.6%), the floorplan checks of the placed and final databases (top 51.8% at start and 52.7% final, channel 11.66 um, outline 1.98), scan shift through all 16 chains of the top and both of the lane, the four-state reset check, the core reset's crossing into the cfg domain (`make cfg-reset-split`) and the constraint graph pass. Flat timing (build/flat_eco2) reads setup and SS hold equal to the top alone in every mode, FF hold -12.5 ps against -10.3 ps, and fails on insertion, skew and cfg_clk insertion (Open items). `make idle-power` passes at 9.1% of full load (10.16 mW against 112.2 mW of standard cells). `make views-check` fails on setup in 10 of 12 cases by 0.14 to 2.00 ps, with hold agreeing (Open items). `make clock-switch` passes (three seeds of 88 clk_sel changes, shortest phase 0.4440 ns, 0 bench errors; the mux's delay run at SS and FF; pulse width).
- The RTL changes pass the bench (18 of 18 runs, among them ctx_cut and fill_retry, which fail on the RTL before them), coverage (99.6% of lines, 98.9% of branches) and mutants (27 of 30, 19 of 20, the survivors of runs/mutant_survivors.rst) in build/signoff/top_rtl25. `make cfg-reset-split` shows the core reset's split across cfg registers on the RTL before the cfg synchronizer and none after.
- The locked limits leave clock insertion, skew, idle power, SLVT share, utilization and channel width to the project's own scripts, which read them from signoff/targets.toml: `make flat-timing` (insertion from either PLL pin, cfg_clk insertion and core-register skew over every lane and the top), `make idle-power`, `make slvt`, and `make floorplan-check` with `make final-floorplan-check` (utilization, channels between lanes, outline).

Each figure in the table names its run. The top's rows come from the top after its two ECO rounds (flow of commit d178340, RTL of commit 3cf1031) and its whole sign-off run with `--record` (build/signoff/bsm_top at commit e5a949a) unless a row names another run; the lane's rows come from the lane's whole sign-off run at commit f70395f; the die area and outline rows come from the RTL freeze.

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
| top DRC, LVS, routing | clean | drc pass on 397 of 1,984 windows, lvs and routing pass, 0 router violations | build/signoff/bsm_top (commit e5a949a), runs/top_rtl25_eco.rst |
| top setup after routing | no negative slack | -34.2 ps func_hi at SS (13 of 20,777 endpoints, TNS -0.11 ns; miss, listed), srch0_req_valid into a cloned queue clock gate, then the compare-to-pop path; func_lo met | build/signoff/bsm_top (commit e5a949a), runs/top_rtl25_eco.rst |
| top hold after routing | no negative slack | -10.3 ps at FF on 45 endpoints (the crossbar's data into lane 1), -9.4 ps at SS and -8.7 ps at TT on 17 (scan links in the AXI4 R FIFO) (misses, listed) | build/signoff/bsm_top (commit e5a949a), runs/top_rtl25_eco.rst |
| top slew and capacitance | 320 ps, 23.04 fF | 14 pins over 320 ps at SS (worst 506.0 ps), 8 at TT, 7 at FF; one pin at 25.2 fF (misses, listed) | build/signoff/bsm_top (commit e5a949a), runs/top_rtl25_eco.rst |
| top clock slew and port-register skew | 60 ps; 44.4 ps (func_hi) | clock slew 40.9 ps, passes; port-register skew 97.7 ps at SS (miss, listed) | build/signoff/bsm_top (commit e5a949a), runs/top_rtl25_eco.rst |
| core-clock skew | at most 100 ps | 182.4 ps at SS, 121.2 ps at FF, flat over both levels (miss, listed) | `make flat-timing` on the top after its two ECO rounds (build/flat_eco2), runs/top_rtl25_eco.rst |
| insertion from either PLL pin | at most 595 ps | 722.5 ps at SS (latest at the lockup latch scan_lockup_6_10), 483.7 ps at FF (miss, listed) | `make flat-timing` on the top after its two ECO rounds (build/flat_eco2), runs/top_rtl25_eco.rst |
| cfg_clk insertion | at most 420 ps | 421.9 ps at SS (miss, listed; u_cfg/epoch_copy[49][0] behind a clock split buffer), 282.2 ps at FF | `make flat-timing` on the top after its two ECO rounds (build/flat_eco2), runs/top_rtl25_eco.rst |
| idle power | at most 15% of func_hi full load | 9.1% (10.16 mW against 112.2 mW of standard cells, final netlists) | `make idle-power` on the top after its two ECO rounds |
| SLVT share | at most 28% of instances | 9.2% with eight lanes (top 11.8%, lane 8.6%) | `make slvt` on the top after its two ECO rounds |
| lane utilization | 58% at start | 57.9% at start, 61.7% final | `make final-floorplan-check` on the lane of f70395f |
| top utilization | 52% at start | 51.8% at start, 52.7% final | `make final-floorplan-check` on the top after its two ECO rounds |
| channel between lanes | at most 12 um | 11.66 um | `make final-floorplan-check` on the top after its two ECO rounds |
| die area | top at most 191,100 um2, lane at most 8,390 um2 (locked goals) | top 191,073 um2 (614.304 x 311.040 um), lane 8,387.6 um2 (60.912 x 137.700 um) | outlines at RTL freeze, doc/plan.rst |
| outline | about 2:1, long side north | 614.304 x 311.040 um (1.98) | doc/plan.rst, RTL freeze |
| static IR drop | lane 1.0%, top 2.0% (3% per rail) | lane 0.25%; top 1.94% VDD | build/signoff/bsm_lane (commit f70395f), build/signoff/bsm_top (commit e5a949a), runs/top_rtl25_eco.rst |
| scan chains | every chain shifts | lane 2 of 2 and top 16 of 16, scan enables traced | `make scan-shift` on the top after its two ECO rounds, runs/scan_shift.rst |
| clock switch | no pixel lost, no phase under 0.443 ns | pass on the final netlists: 88 clk_sel changes a seed on seeds 1 to 3 without cell delays (shortest phase 0.4440 ns, 0 bench errors); the mux alone with the final database's SDF at three PLL offsets at SS and at FF (shortest 0.4380 ns at SS against 0.4365 ns there, 0.4430 ns at FF against 0.4415 ns); static pulse width at SS and FF in both functional modes (least slack 327.3 ps) | `make clock-switch` on the top after its two ECO rounds, runs/clock_switch.rst |

Open items:

- The top has not been signed off. Its misses after the flow's two ECO rounds, each in signoff/pending with its cause (build/signoff/bsm_top (commit e5a949a), runs/top_rtl25_eco.rst):
  - Setup in func_hi at SS: -34.2 ps on 13 endpoints. The search ports' req_valid reach the queues' cloned clock gates, which are clocked ahead of the registers behind them; next come the tag pipeline's compare-to-pop paths into the queues' read pointers and the grant, whose pop is decided in the compare cycle from the SRAMs' read data. A registered pop would be another RTL change after freeze.
  - Hold: -10.3 ps at FF on 45 endpoints, the crossbar's data into lane 1, which the second round's edit step had aimed at +16 ps before its route (not traced); -9.4 ps at SS and -8.7 ps at TT on 17 scan links in the AXI4 R FIFO, whose two entry clocks lie 83 ps apart, since the second round's hold step reads FF only. The top before met TT hold to -4.3 ps; this one is worse there.
  - Slew: 14 pins over 320 ps at SS, against 9 on the top before. The worst are single loads about 190 um from their drivers (u_bank6/bus_data[37] at 506.0 ps), where the wire's resistance sets the slew; they need repeaters, which no round adds.
  - Capacitance: the hold delay cell hold24045 drives 25.2 fF over about 77 um to u_bank3's SRAM write data; the rounds size no hold cell.
  - Port-register skew: 97.7 ps at SS (limit 44.4 ps; 54.2 ps on the top before). The queues' entry registers are port registers, and the tree clocks queues 0 and 1 about 60 ps before the mean and queues 3 and 4 about 70 ps after it; the latest is the core reset synchronizer, behind one of the second round's clock splits.
- Clock tree, flat over both levels at SS (build/flat_eco2): insertion 722.5 ps (limit 595, latest at the lockup latch scan_lockup_6_10 behind queue 3's entry gate), core-register skew 182.4 ps (limit 100; 121.2 ps at FF), and cfg_clk insertion 421.9 ps (limit 420; 418.6 ps on the top before), at two cfg registers that the second round's clock split serves. The second round's swap of the cfg_clk tree to the fastest threshold voltage took 439.5 ps to this; the split buffer's own threshold voltage was not changed.
- Flat timing reads FF hold 2.2 ps worse than the top alone, on the crossbar's data into lane 3 (u_crossbar/g_lane[3].data_q[97] into u_lane3); the second round aims lane inputs 10 ps higher for that reason (runs/top_rtl25_eco.rst).
- Throughput reaches 128.00 pixels per cycle on the bench's seed, but 127.98 on seeds 3 and 5 of six (runs/grant_phase.rst, Current RTL). The stalls behind the two misses were not traced.
- The tag pipeline may still drop a holder's compare while another engine's miss in the same set parks or allocates. Each such drop waits on an outside event (an entry freed, a read ended, a fill ended), so it is not the livelock that was mended, but no bound on it under sustained same-set traffic has been shown. The proof of the mend covers a model of the tag pipeline with an abstract miss table and two engines only.
- `make cfg-reset-split` runs in Icarus, which applies no timing checks and models no metastability, on a cut of the cfg slave without placement or clock skew, at SS delays only.
- The lane's tree reaches its latest register about 180 ps after the lane pin at SS (179.4 ps in runs/lane_leaves_routed.rst; not read again on the adopted lane), inside the plan's 250 ps for the lane segment but above the 165 ps first planned, which the budget check in constraints/budgets.tcl still uses. The rebuilt lane's setup (+2.6 ps) and hold (+1.1 ps) are thin (build/signoff/bsm_lane, commit f70395f).
- The hand-off SDCs name one reference register per clock, while the sign-off constraints pick one per corner, so `make views-check` fails on the committed views: setup differs in 10 of 12 cases, by 0.14 and 0.22 ps in the lane's and by 0.17 to 2.00 ps in the top's functional modes (func_hi at FF: 108.03 ps against 110.03 ps), against the check's 0.1 ps; hold agrees in all 12.
- The clock-switch test runs without cell delays at full size, because no simulator here holds both netlists with the kit's timing models. Static pulse-width and synchronizer timing stand in, with the delay run of the mux alone (runs/clock_switch.rst). OpenSTA drops the pulse-width checks of a clock's registers once that clock has a set_max_delay or false path from it, so sign-off's pulse-width item may be empty.
- flow/scripts/top_eco3.tcl and top_eco4.tcl, a third and a fourth ECO round (`TOP_ECO=hold3`, `hold4`), are outside the default build and CI. They last ran on the top of the machine before, at commit 679f95e (runs/top_eco_round3.rst), and were not run on this top. `TOP_ECO=none` and `TOP_ECO=hold` stop the chain earlier.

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
