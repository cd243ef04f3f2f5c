# Ormara-BSM

Ormara-BSM is the background store manager of a video recorder's encoder.
It keeps 16x16 luma tiles of each camera channel's long-term background reference in eight on-chip banks and serves them to the encoder's eight motion-search engines, 16 pixels per cycle per engine, fetching missing tiles over a 256-bit AXI4 read master.
The block is one top level, `bsm_top` (shared logic and ten SRAMs), and eight copies of the hardened lane `bsm_lane`, in ASAP7 at 1.125 GHz (func_hi) and 750 MHz (func_lo).

![bsm_top routed](doc/images/bsm_top_routed.png)

The routed lane is in doc/images/bsm_lane_routed.png and the placed top in doc/images/bsm_top_placed.png. The pictures are made by the flow's picture targets (`make -C flow pictures lane-routed-picture top-routed-picture`).

The specification is [doc/interface.rst](doc/interface.rst) (ports, registers, formats, resets) with [doc/plan.rst](doc/plan.rst) (units, clocking, floorplan, budgets).
The review findings and their tests are in [doc/design_review.rst](doc/design_review.rst), and the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst).

## Status

Not signed off. The RTL is frozen at commit 377542e (doc/plan.rst, RTL freeze).
Both levels are routed to GDS by `make layout`. The lane's sign-off run passes (runs/lane_hold_eco.rst, Adopted as the lane's default).
The top was rebuilt with a denser power grid, a synthesis that keeps the RTL's register names and buffered scan outputs (runs/top_rebuild.rst).
Its whole sign-off run on that database (build/signoff/bsm_top, scripts of commit fe49345, recorded in runs/signoff.csv) passes 22 checks, including drc, lvs, routing, equiv, gatesim, ir and the function checks, and fails slack, electrical and clocks and, through the lane, levels. rtl, ir and record failed in that run only on pending rows that covered nothing, and crossings on an entry that named too few pointer bits. The rows were removed and the entry mended, and an `--only crossings,rtl,ir,electrical` run (build/signoff/bsm_top_confirm) passed crossings, rtl and ir. record wrote the run's figures to runs/signoff.csv and is judged only in a whole run. Every failing item is in signoff/pending.
Each figure names its run. The top's rows come from the top routed by the scripts of commit b8fb13d (the ECO stage with threshold voltage swaps, runs/top_eco_swaps.rst) unless a row names another run; the die area and outline rows come from the RTL freeze.
A new clock distribution for the top (`make -C flow TOP_TREE=top_taps`, matched taps and local trees, doc/plan.rst) and a leaf-buffer tree for the lane (`LANE_TREE=lane_leaves`) are in the flow as options and are not signed off: the tap tree beat the default at the tree stage (flat insertion 746.9 ps against 796.4 ps) and lost 22.5 ps of setup at global route. Routed, the tap tree read 908.0 ps flat insertion and -123.8 ps hold at FF, against 784.7 ps and -61.5 ps for the default, because the crossbar's lane 7 data gate has 613 ps of clock slew, so it is not adopted (runs/top_clock_taps.rst, runs/lane_clock_tree_study.rst).
After a change of machine both levels were built again from the committed files (runs/machine_rebuild.rst): the lane's views and its sign-off figures came out identical, and the top repeated through hold repair, but its global route did not repeat exactly (-114.1 ps against -97.9 ps in func_hi at SS), so the fe49345 top's routed figures in the table were not reproduced.
The lane signs off: with its hold ECO stage, now the flow's default (`LANE_ECO=hold`), its whole run with `--record` ends in SIGNOFF PASS (build/signoff/bsm_lane, hold +1.3 ps at FF, setup +7.1 ps, runs/lane_hold_eco.rst).
The top was built again on that lane's views, with SRAM clock drivers of their own, hold repair at FF after global route and design-rule repair with the test pins free (runs/top_sram_clocks.rst), and routed with 0 violations.
Sign-off's timing groups on that routed top (build/signoff/bsm_top_routed, SIGNOFF PARTIAL, scripts of commit b31490a) read setup -117.6 ps in func_hi on 430 endpoints, hold -63.5 ps at FF on 929 endpoints and -70.1 ps at SS on 10, 140 slew misses, clock slew 145.9 ps and port-register skew 74.2 ps (runs/top_hold_eco.rst).
The top's ECO stage on the routed database (`make -C flow TOP_ECO=hold`, the default) first made hold cells on failing setup paths plain buffers and gave each endpoint under 2 ps of hold its own delay cells (runs/top_hold_eco.rst). It now also swaps every data cell on a path under 5 ps of setup at SS to its SLVT twin (838 cells, no cell moves) and moves the SRAM clock drivers that sit more than 3 um from a via on their supply rail beside one (six of ten), and it was run again (scripts of commit b8fb13d, runs/top_eco_swaps.rst). Sign-off's slack and electrical groups on that database (build/signoff/bsm_top_eco2) read setup -101.2 ps in func_hi on 199 endpoints (was -117.5 ps on 420) and -28.1 ps in func_lo, hold met at SS and TT in every mode and in scan_shift at FF, -1.9 ps at FF on 8 endpoints in func_hi and func_lo (was -21.3 ps on 20), and 146 slew misses at SS. The top's whole run with `--record` on that database (build/signoff/bsm_top, commit 33974f5 with the views rebuilt) ends in SIGNOFF OPEN: 27 checks pass, among them drc (397 of 1,984 windows), lvs, routing, levels, ir (1.79% on VDD, 1.61% on VSS, against 2.04% before the SRAM clock drivers moved), gatesim, equiv, crossings, bench, coverage and mutants; slack, clocks (port skew 75.5 ps, clock slew 146.2 ps) and electrical are open on their pending rows. On the same netlists scan shift, SLVT share (8.5%), idle power (8.8%), the final floorplan check and the clock-switch test pass; flat timing fails on insertion (780.8 ps at SS), core-register skew (203.8 ps) and cfg_clk insertion (471.5 ps) (runs/top_eco_swaps.rst).
The hand-off views of those databases are in views/ (`make views`, runs/handoff_views.rst), and their SDC check missed by 0.17 to 0.67 ps on the reference register on the earlier views (listed; `make views-check` was not run again on the present views).
The locked limits leave clock insertion, skew, idle power, SLVT share, utilization and channel width to the project's own scripts, which read them from signoff/targets.toml: `make flat-timing` (insertion from either PLL pin, cfg_clk insertion and core-register skew over every lane and the top), `make idle-power`, `make slvt`, and `make floorplan-check` with `make final-floorplan-check` (utilization, channels between lanes, outline).

| target | limit | measured | run |
|---|---|---|---|
| throughput, all lanes | at least 128 pixels per cycle | 128.00 on the bench's seed; 127.93 to 128.00 over seeds 1 to 6 (listed in signoff/pending) | build/signoff/bsm_top, runs/grant_phase.rst |
| hit latency | at most 18 core cycles | 17 | build/signoff/bsm_top |
| coverage | 90% of lines and branches | top 99.6% and 98.9%, lane 100% and 100% | build/signoff/bsm_top, runs/lane_signoff.rst |
| mutants caught (top) | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | build/signoff/bsm_top |
| mutants caught (lane) | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | runs/lane_signoff.rst |
| lane setup, every mode at SS | no negative slack | func_hi +7.1 ps with the hold ECO stage (+8.3 ps without it) | build/signoff/bsm_lane, runs/lane_hold_eco.rst |
| lane hold, every mode at FF | no negative slack | +1.3 ps with the hold ECO stage (-7.1 ps without it) | build/signoff/bsm_lane, runs/lane_hold_eco.rst |
| lane DRC, LVS, routing | clean | DRC 0 (36 of 98 windows), LVS pass, 0 router violations | runs/lane_signoff.rst |
| top DRC, LVS, routing | clean | drc (397 of 1,984 windows), lvs and routing pass, 0 router violations | build/signoff/bsm_top, runs/top_eco_swaps.rst |
| top setup after routing | no negative slack | -101.2 ps func_hi (199 endpoints, TNS -7.5 ns), -28.1 ps func_lo (3) at SS, with the ECO stage and its threshold voltage swaps (misses, listed); -117.5 ps on 420 before the swaps | build/signoff/bsm_top_eco2 (`--only slack,electrical`), build/signoff/bsm_top, runs/top_eco_swaps.rst |
| top hold after routing | no negative slack | met at SS and TT in every mode and in scan_shift at FF; FF -1.9 ps on 8 endpoints in func_hi and func_lo (misses, listed); -21.3 ps on 20 before the swaps, -63.5 ps on 929 before any ECO | build/signoff/bsm_top_eco2, build/signoff/bsm_top, runs/top_eco_swaps.rst, runs/top_hold_eco.rst |
| core-clock skew | at most 100 ps | 203.8 ps at SS, 163.7 ps at FF, flat over both levels (miss, listed) | `make flat-timing` on the top of b8fb13d, runs/top_eco_swaps.rst |
| insertion from either PLL pin | at most 595 ps | 780.8 ps at SS (latest at a crossbar register of lane 7), 552.0 ps at FF (miss, listed) | `make flat-timing` on the top of b8fb13d |
| cfg_clk insertion | at most 420 ps | 471.5 ps at SS, 320.3 ps at FF (miss, listed) | `make flat-timing` on the top of b8fb13d |
| idle power | at most 15% of func_hi full load | 8.8% (10.4 mW against 117.9 mW of standard cells, final netlists) | `make idle-power` on the top of b8fb13d |
| SLVT share | at most 28% of instances | 8.5% with eight lanes (top 11.8%, lane 7.8%) | `make slvt` on the top of b8fb13d |
| lane utilization | 58% at start | 57.9% at start, 66.9% final | `make final-floorplan-check` |
| top utilization | 52% at start | 51.7% at start, 52.6% final | `make final-floorplan-check` on the top of b8fb13d |
| channel between lanes | at most 12 um | 11.66 um | `make final-floorplan-check` |
| die area | top at most 191,100 um2, lane at most 8,390 um2 (locked goals) | top 191,073 um2 (614.304 x 311.040 um), lane 8,387.6 um2 (60.912 x 137.700 um) | outlines at RTL freeze, doc/plan.rst |
| outline | about 2:1, long side north | 614.304 x 311.040 um (1.98) | doc/plan.rst, RTL freeze |
| static IR drop | lane 1.0%, top 2.0% (3% per rail) | lane 0.25%; top 1.79% VDD and 1.61% VSS, with the SRAM clock drivers moved beside a rail via (2.04% VDD before, at sram_clock_8) | runs/lane_signoff.rst, build/signoff/bsm_top, runs/top_eco_swaps.rst |
| scan chains | every chain shifts | lane 2 of 2 and top 16 of 16, scan enables traced | `make scan-shift` on the top of b8fb13d, runs/scan_shift.rst |
| clock switch | no pixel lost, no phase under 0.443 ns | pass without cell delays: 80 switches a seed on seeds 1 to 3 on the final netlists (shortest phase 0.444 ns, 0 bench errors); static pulse width and the mux alone with SDF delays pass at SS and FF | `make clock-switch`, runs/clock_switch.rst, runs/top_eco_swaps.rst |

Open items:

- Top setup: -101.2 ps in func_hi at SS on 199 endpoints (TNS -7.5 ns) after the ECO's threshold voltage swaps, led by the context SRAM's read data into the grant, the tag pipeline and the queues' read pointers; the context SRAM also misses setup into it, so no clock offset of it mends both sides. func_lo -28.1 ps from m_axi_rid into the read FIFO's entry gates.
- Top hold: -1.9 ps at FF on 8 endpoints in func_hi and func_lo: the tag SRAM's addr_in[6] and one grant register, whose SS setup is negative so that no delay cell goes in, and six bank write-data pins whose r_data nets, shared by the eight banks, are routed again after the ECO stage reads them.
- Top slew misses (146 pins at SS, worst 442.5 ps; 19 at TT and 24 at FF on the banks' read data into their read registers), core_clk port-register skew up to 75.5 ps in u_queue3 (limit 44.4 ps), clock slew up to 146.2 ps at crossbar lane 1's data registers (limit 60 ps). The causes of the last two are in runs/top_eco_swaps.rst: leaf buffers of crossbar lane 1's gated tree up to 120 um from their registers, and u_queue3's leaf fed through a repair buffer over a long wire. The ECO stage keeps clock wires, so neither is mended.
- Clock tree: flat over both levels at SS, insertion reaches 780.8 ps (limit 595), core-register skew 203.8 ps (limit 100) and cfg_clk insertion 471.5 ps (limit 420), on the final netlists of the top of b8fb13d. Flat hold at FF reads -7.8 ps, 5.9 ps worse than the top's own run, inside the lanes.
- Throughput reaches 128.00 pixels per cycle on the bench's seed, but 127.93 to 127.99 on three of six seeds (runs/grant_phase.rst).
- The lane's tree read 223.6 ps of clock latency at SS in the lane's sign-off run before the hold ECO (235 to 272 ps before routing), inside the plan's 250 ps for the lane segment but above the 165 ps first planned (runs/lane_clock_tree.rst). Its cause is three buffer levels under each row gate; the leaf-buffer stage reads 209 ps latest at placement but is not routed (runs/lane_clock_tree_study.rst). The budget check in constraints/budgets.tcl still holds the lane segment to 165 ps.
- The hand-off SDCs name one reference register per clock, while the sign-off constraints pick one per corner, so `make views-check` differs by 0.17 to 0.67 ps in 7 of 12 cases (runs/handoff_views.rst).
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
