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
Both levels are routed to GDS by `make layout`. The lane's sign-off run fails only hold at the fast corner (runs/lane_signoff.rst).
The top's sign-off run (build/signoff/bsm_top and build/signoff/bsm_top_function, on the database of commit e37312d with the final-stage net renaming of the next commit) passes 20 checks and fails gatesim, equiv, rtl, crossings, ir, slack, clocks, electrical, levels and record (runs/top_routing.rst); every failing item is in signoff/pending.
Each figure names its run. Function figures come from the sign-off command's function run on the frozen RTL.

| target | limit | measured | run |
|---|---|---|---|
| throughput, all lanes | at least 128 pixels per cycle | 128.00 on the bench's seed; 127.93 to 128.00 over seeds 1 to 6 (listed in signoff/pending) | bench `test=workload`, runs/grant_phase.rst |
| hit latency | at most 18 core cycles | 17 | bench `test=latency` |
| coverage | 90% of lines and branches | top 99.6% and 98.9%, lane 100% and 100% | build/signoff/bsm_top_function, runs/lane_signoff.rst |
| mutants caught (top) | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | build/signoff/bsm_top_function |
| mutants caught (lane) | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | runs/lane_signoff.rst |
| lane setup, every mode at SS | no negative slack | func_hi +8.3 ps, func_lo +217.2 ps | runs/lane_signoff.rst |
| lane hold, every mode at FF | no negative slack | -7.1 ps, 15 endpoints (miss, listed) | runs/lane_signoff.rst, runs/lane_hold_eco.rst |
| lane DRC, LVS, routing | clean | DRC 0 (36 of 98 windows), LVS pass, 0 router violations | runs/lane_signoff.rst |
| top DRC, LVS, routing | clean | drc, lvs and routing pass, 0 router violations | build/signoff/bsm_top, runs/top_routing.rst |
| top setup at placement | about -45 ps (placement aim) | -69.3 ps after the tree's setup repair (placement parasitics) | runs/top_routing.rst |
| top setup and hold after routing | no negative slack | setup -104.8 ps func_hi, -6.5 ps func_lo (SS); hold -31.4 ps func (FF), -210.5 ps scan_shift (SS) (misses, listed) | build/signoff/bsm_top |
| core-clock skew | at most 100 ps | lane alone 30 ps; flat figure not measured yet | runs/lane_signoff.rst |
| insertion from either PLL pin | at most 595 ps | 601 ps lane and 605 ps top registers at SS after the top's tree, placement parasitics (miss, listed); flat figure on the final netlists not measured | runs/top_clock_tree.rst |
| cfg_clk insertion | at most 420 ps | 386.7 ps after the top's tree at SS, placement parasitics; not measured on the final netlists | runs/top_clock_tree.rst |
| idle power | at most 15% of func_hi full load | 3.0% on placed netlists with estimated wires (estimate) | runs/idle_power.rst |
| SLVT share | at most 28% of instances | 7.9% with eight lanes (top 8.5%, lane 7.8%, final databases) | `make slvt` |
| lane utilization | 58% at start | 57.9% at start, 66.9% final | final floorplan check |
| top utilization | 52% at start | 51.7% at start, 52.5% final | `make final-floorplan-check` |
| channel between lanes | at most 12 um | 11.66 um | floorplan check |
| outline | about 2:1, long side north | 614.304 x 311.040 um (1.98) | doc/plan.rst, RTL freeze |
| static IR drop | lane 1.0%, top 2.0% (3% per rail) | lane 0.25%; top 8.73% VDD, 9.66% VSS (miss, listed) | runs/lane_signoff.rst, build/signoff/bsm_top |
| scan chains | every chain shifts | lane 2 of 2 and top 16 of 16 on the final netlists | `make scan-shift` on the final netlists |
| clock switch | no pixel lost, no phase under 0.443 ns | pass on the final netlists | `make clock-switch` |

Open items:

- Top setup: -104.8 ps in func_hi at SS on 310 endpoints, on the lookup path into the grant stage, tag SRAM reads into the request queues and search request valids into the queues' entry gates (some cloned by placement's repair).
- Top hold: 712 endpoints at FF in the functional modes (-31.4 ps), and -210.5 ps in scan_shift from fab_clk registers into core-side synchronizers, whose trees the shift clock reaches 257 ps apart.
- Top static IR drop 8.7% and 9.7% against 2%; slew misses (259 pins, up to 710 ps); core_clk port-register skew up to 80 ps; clock slew up to 143 ps at lane lockup latches.
- Top gatesim fails its scan run on the final netlist (a lane input assertion after shifting); rtl reads 2,104 registers differing from the RTL while equiv proves the final netlist equal to the synthesized one; equiv fails on the lane scan_in pins that stitching rewires; one synchronizer crossing entry matches nothing.
- The top's sign-off run was split in two and made no `--record` run, so record fails.
- The lane misses hold at the fast corner by 7.1 ps on 15 endpoints (runs/lane_hold_eco.rst), so the top's levels check fails too.
- Insertion is about 601 ps against 595 ps at the tree stage; neither insertion nor skew has been measured flat on the final netlists, and flat timing and idle power have not been run on them.
- Throughput reaches 128.00 pixels per cycle on the bench's seed, but 127.93 to 127.99 on three of six seeds (runs/grant_phase.rst).
- The lane's tree takes 224 ps against the plan's 165 ps, without the plan's spine (runs/lane_clock_tree.rst).
- The locked limits files do not hold the skew, insertion, idle power, SLVT and floorplan targets, so the project's scripts read them from signoff/targets.toml (listed in signoff/pending).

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

runs what CI runs: the sign-off command's lock, design, bench, coverage, mutant and goal checks for `bsm_top` and the lane's bench and coverage, synthesis and placement of `bsm_lane`, the early constraint checks of both levels (the top's on views of the placed lane), the floorplan check of the placed lane and the constraint graph check.

`make signoff` builds both levels from the checkout to GDS (`make layout`), runs the sign-off command on the lane and then the top, and runs the project's own checks: floorplan checks of the placed and final databases, the four-state reset check, the constraint graph, the scan shift simulation, flat timing with the clock figures, the SLVT share, the clock-switch test and idle power.
