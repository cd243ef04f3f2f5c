# Ormara-BSM

Ormara-BSM is the background store manager of a video recorder's encoder.
It keeps 16x16 luma tiles of each camera channel's long-term background reference in eight on-chip banks and serves them to the encoder's eight motion-search engines, 16 pixels per cycle per engine, fetching missing tiles over a 256-bit AXI4 read master.
The block is one top level, `bsm_top` (shared logic and ten SRAMs), and eight copies of the hardened lane `bsm_lane`, in ASAP7 at 1.125 GHz (func_hi) and 750 MHz (func_lo).

![bsm_top routed](doc/images/bsm_top_routed.png)

The routed lane is in doc/images/bsm_lane_routed.png and the placed top in doc/images/bsm_top_placed.png. The pictures are made by the flow's picture targets (`make -C flow pictures lane-routed-picture top-routed-picture`).

The specification is [doc/interface.rst](doc/interface.rst) (ports, registers, formats, resets) with [doc/plan.rst](doc/plan.rst) (units, clocking, floorplan, budgets).
The review findings and their tests are in [doc/design_review.rst](doc/design_review.rst), and the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst).

## Status

Not signed off. The RTL is frozen at commit 377542e (doc/plan.rst, RTL freeze), and both levels are routed to GDS by `make layout`.

- The lane signs off. With its hold ECO stage (`LANE_ECO=hold`, the default) its whole run with `--record` ends in SIGNOFF PASS (build/signoff/bsm_lane, hold +1.3 ps at FF, setup +7.1 ps, runs/lane_hold_eco.rst).
- The top is built on the lane's views with SRAM clock drivers of their own (runs/top_sram_clocks.rst), routed with 0 violations, and then taken through three ECO stages on the routed database, all in the default flow (`make -C flow TOP_ECO=hold3`). The first gives delay cells to the hold misses, swaps the cells of failing setup paths to SLVT and moves the SRAM clock drivers beside a supply via (runs/top_hold_eco.rst, runs/top_eco_swaps.rst). The second sizes up drivers for slew and setup, delays the clocks of registers whose data misses setup where the paths after them have room (useful skew), splits clock nets with long leaf wires and repairs hold again (runs/top_eco_round2.rst). The third gives late port registers clock buffers of their own, extends the useful skew to clock gates and repairs hold with a wider margin (runs/top_eco_round3.rst). A fourth round, mainly for hold (`TOP_ECO=hold4`), routed on its second run and is not the default: sign-off's slack, electrical and clocks groups on it read FF hold -0.8 ps on one endpoint, the tag SRAM's addr_in[6], and scan_shift hold met, but 17, 20 and 37 slew misses at SS, TT and FF (build/signoff/bsm_top_eco5, runs/top_eco_round3.rst). No whole run has read it.
- The top's whole sign-off run with `--record` on the third round's database (build/signoff/bsm_top, scripts of commit 679f95e) ends in SIGNOFF OPEN: 27 checks pass, among them drc (397 of 1,984 windows), lvs, routing, levels (the lane's PASS), ir (1.69% on VDD, 1.54% on VSS), gatesim, equiv, crossings, bench, coverage, mutants and goals. Slack, electrical and clocks are open on their pending rows: setup -65.8 ps in func_hi at SS on 89 endpoints (TNS -1.86 ns; -62.8 ps on 124 after the second round) and -28.9 ps in func_lo, hold -8.7 ps at FF on 10 endpoints (the tag pipeline's staged registers and the tag SRAM's addr_in[6]; -8.2 ps on 112 before), SS and TT hold met, 15 slew misses at SS (worst 403.6 ps), and core_clk port-register skew 78.9 ps in u_queue3 (71.9 ps before; limit 44.4 ps). Clock slew passes.
- The project's own checks on the third round's final netlists: the SLVT share (8.5% with eight lanes), the final floorplan check (52.7%) and scan shift (16 of 16 top chains, 2 of 2 lane chains) pass. Flat timing fails on insertion (765.6 ps at SS, limit 595), core-register skew (187.1 ps, limit 100) and cfg_clk insertion (471.6 ps, limit 420); flat setup reads -89.3 ps (23.5 ps worse than the top's own run) and flat FF hold -8.8 ps. The clock-switch test passes on seeds 1 to 3 (80 switches a seed, shortest phase 0.444 ns, 0 bench errors), with the clock pulse checks at SS and FF in both modes and the mux-delay runs with SDF delays. Idle power passes at 9.0%.
- A new clock distribution for the top (`make -C flow TOP_TREE=top_taps`, matched taps and local trees, doc/plan.rst) and a leaf-buffer tree for the lane (`LANE_TREE=lane_leaves`) are in the flow as options and are not signed off. Routed, the tap tree read 908.0 ps flat insertion and -123.8 ps hold at FF, against 784.7 ps and -61.5 ps for the default, because the crossbar's lane 7 data gate has 613 ps of clock slew (runs/top_clock_taps.rst). The leaf-buffer lane, routed in a build folder of its own, puts its latest register 179.4 ps after the lane pin at SS (227.0 ps now) and meets setup in every mode, but misses hold by 4.7 ps on pix_valid in scan_shift at FF (runs/lane_leaves_routed.rst, runs/lane_clock_tree_study.rst).
- After a change of machine both levels were built again from the committed files (runs/machine_rebuild.rst): the lane's views and sign-off figures came out identical, and the top repeated through hold repair, but its global route did not repeat exactly (-114.1 ps against -97.9 ps in func_hi at SS).
- The hand-off views in views/ are built from the third round's database by `make views` (runs/handoff_views.rst). `make views-check` on them passes 11 of 12 level, mode and corner cases and misses the top's func_hi at FF by 0.68 ps of setup slack, from the reference register (runs/top_eco_round3.rst).
- The locked limits leave clock insertion, skew, idle power, SLVT share, utilization and channel width to the project's own scripts, which read them from signoff/targets.toml: `make flat-timing` (insertion from either PLL pin, cfg_clk insertion and core-register skew over every lane and the top), `make idle-power`, `make slvt`, and `make floorplan-check` with `make final-floorplan-check` (utilization, channels between lanes, outline).

Each figure in the table names its run. The top's rows come from the third ECO round's database (scripts of commit 679f95e) and its whole sign-off run (build/signoff/bsm_top) unless a row names another run; the die area and outline rows come from the RTL freeze.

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
| top DRC, LVS, routing | clean | drc pass (397 of 1,984 windows), lvs and routing pass, 0 router violations after the third ECO round | build/signoff/bsm_top, runs/top_eco_round3.rst |
| top setup after routing | no negative slack | -65.8 ps func_hi (89 endpoints, TNS -1.86 ns), -28.9 ps func_lo (3) at SS, with three ECO rounds (misses, listed); -62.8 ps on 124 after the second round | build/signoff/bsm_top, runs/top_eco_round3.rst |
| top hold after routing | no negative slack | FF -8.7 ps on 10 endpoints in func_hi and func_lo (7 in scan_shift), the tag pipeline's staged registers and the tag SRAM's addr_in[6]; SS and TT met (misses, listed); -8.2 ps on 112 after the second round | build/signoff/bsm_top, runs/top_eco_round3.rst |
| core-clock skew | at most 100 ps | 187.1 ps at SS, 139.0 ps at FF, flat over both levels (miss, listed); 174.3 ps at SS after the second round | `make flat-timing` on the top of 679f95e, runs/top_eco_round3.rst |
| insertion from either PLL pin | at most 595 ps | 765.6 ps at SS (latest at a grant entry register that the useful skew delays), 528.5 ps at FF (miss, listed); 750.3 ps at SS after the second round | `make flat-timing` on the top of 679f95e |
| cfg_clk insertion | at most 420 ps | 471.6 ps at SS, 320.4 ps at FF (miss, listed) | `make flat-timing` on the top of 679f95e |
| idle power | at most 15% of func_hi full load | 9.0% (10.6 mW against 118.4 mW of standard cells, final netlists) | `make idle-power` on the top of 679f95e |
| SLVT share | at most 28% of instances | 8.5% with eight lanes (top 11.8%, lane 7.8%) | `make slvt` on the top of 679f95e |
| lane utilization | 58% at start | 57.9% at start, 66.9% final | `make final-floorplan-check` |
| top utilization | 52% at start | 51.7% at start, 52.7% final | `make final-floorplan-check` on the top of 679f95e |
| channel between lanes | at most 12 um | 11.66 um | `make final-floorplan-check` |
| die area | top at most 191,100 um2, lane at most 8,390 um2 (locked goals) | top 191,073 um2 (614.304 x 311.040 um), lane 8,387.6 um2 (60.912 x 137.700 um) | outlines at RTL freeze, doc/plan.rst |
| outline | about 2:1, long side north | 614.304 x 311.040 um (1.98) | doc/plan.rst, RTL freeze |
| static IR drop | lane 1.0%, top 2.0% (3% per rail) | lane 0.25%; top 1.69% VDD and 1.54% VSS | runs/lane_signoff.rst, build/signoff/bsm_top |
| scan chains | every chain shifts | lane 2 of 2 and top 16 of 16, scan enables traced | `make scan-shift` on the top of 679f95e, runs/scan_shift.rst |
| clock switch | no pixel lost, no phase under 0.443 ns | pass without cell delays: 80 switches a seed on seeds 1 to 3 on the final netlists (shortest phase 0.444 ns, 0 bench errors); static pulse width and the mux alone with SDF delays pass at SS and FF | `make clock-switch` on the top of 679f95e, runs/clock_switch.rst, runs/top_eco_round3.rst |

Open items:

- Top setup: -65.8 ps in func_hi at SS on 89 endpoints (TNS -1.86 ns) after the third ECO round, led by the miss table's field clock gates, whose enables launch from the tag pipeline's query registers on a leaf behind about 70 ps of level-4 wire (clocked 274 ps after the gates at SS), the grant's entry registers on the same leaf, which miss on the context SRAM's read data, and the context SRAM's address. Three ECO attempts (threshold voltage swaps, useful skew with sizing, useful skew for clock gates) have not closed it; the context SRAM's read path needs pipelining, or the tree a rebuild. func_lo misses by -28.9 ps on m_axi_rid into the read FIFO's entry gates (runs/top_eco_round3.rst).
- Top hold: -8.7 ps at FF on 10 endpoints (7 in scan_shift): the tag pipeline's staged registers on the leaves whose feeding net the third round's port register buffers loaded, and the tag SRAM's addr_in[6] (-1.5 ps at FF with 2.5 ps of setup at SS, so no delay cell fits). The fourth round, not the default, mends all but addr_in[6] (-0.8 ps) and adds slew misses on the banks' read data at TT and FF (runs/top_eco_round3.rst).
- Top slew misses: 15 pins at SS (worst 403.6 ps), 11 at TT and 22 at FF, on nets whose driver has no larger drive or is an SRAM (the banks' read data). core_clk port-register skew is up to 78.9 ps in u_queue3 (limit 44.4 ps): the third round's port register buffers moved 12 late registers but kept u_queue3/write_pointer[1] and three more, whose data have only 8.3 ps of setup (runs/top_eco_round3.rst).
- Clock tree: flat over both levels at SS, insertion reaches 765.6 ps (limit 595), core-register skew 187.1 ps (limit 100) and cfg_clk insertion 471.6 ps (limit 420), on the final netlists of the top of 679f95e.
- Throughput reaches 128.00 pixels per cycle on the bench's seed, but 127.93 to 127.99 on three of six seeds (runs/grant_phase.rst).
- The lane's tree read 223.6 ps of clock latency at SS in the lane's sign-off run before the hold ECO (235 to 272 ps before routing), inside the plan's 250 ps for the lane segment but above the 165 ps first planned (runs/lane_clock_tree.rst). Its cause is three buffer levels under each row gate. The leaf-buffer stage, routed in a build folder of its own, reads 179.4 ps latest at SS, but misses hold by 4.7 ps in scan_shift at FF and is not adopted (runs/lane_leaves_routed.rst). The budget check in constraints/budgets.tcl still holds the lane segment to 165 ps.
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
