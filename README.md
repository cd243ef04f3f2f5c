# Ormara-BSM

Ormara-BSM is the background store manager of a video recorder's encoder.
It keeps 16x16 luma tiles of each camera channel's long-term background reference in eight on-chip banks and serves them to the encoder's eight motion-search engines, 16 pixels per cycle per engine, fetching missing tiles over a 256-bit AXI4 read master.
The block is one top level, `bsm_top` (shared logic and ten SRAMs), and eight copies of the hardened lane `bsm_lane`, in ASAP7 at 1.125 GHz (func_hi) and 750 MHz (func_lo).

![bsm_top after placement](doc/images/bsm_top_placed.png)

The routed lane is in doc/images/bsm_lane_routed.png. The pictures are made by the flow's picture targets (`make -C flow pictures lane-routed-picture`).

The specification is [doc/interface.rst](doc/interface.rst) (ports, registers, formats, resets) with [doc/plan.rst](doc/plan.rst) (units, clocking, floorplan, budgets).
The review findings and their tests are in [doc/design_review.rst](doc/design_review.rst), and the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst).

## Status

Not signed off. The RTL is frozen at commit 377542e (doc/plan.rst, RTL freeze).
The lane is routed to GDS, and its whole sign-off run fails only hold at the fast corner (runs/lane_signoff.rst).
The top is placed, but its setup repair after the clock tree did not converge and was stopped, so the top has no routed database, no GDS and no sign-off run of its timing, layout or deck checks yet (runs/top_clock_tree.rst).
Each figure names its run. Function figures come from the sign-off command on the frozen RTL and the bench of commit 2e8dc64.

| target | limit | measured | run |
|---|---|---|---|
| throughput, all lanes | at least 128 pixels per cycle | 128.00 on the bench's seed; 127.93 to 128.00 over seeds 1 to 6 (listed in signoff/pending) | bench `test=workload`, runs/grant_phase.rst |
| hit latency | at most 18 core cycles | 17 | bench `test=latency` |
| coverage | 90% of lines and branches | top 99.6% and 98.9%, lane 100% and 100% | `make test` (CI rehearsal on commit 9aad2c1) |
| mutants caught (top) | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | `make test` (CI rehearsal on commit 9aad2c1) |
| mutants caught (lane) | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | runs/lane_signoff.rst |
| lane setup, every mode at SS | no negative slack | func_hi +8.3 ps, func_lo +217.2 ps | runs/lane_signoff.rst |
| lane hold, every mode at FF | no negative slack | -7.1 ps, 15 endpoints (miss, listed) | runs/lane_signoff.rst, runs/lane_hold_eco.rst |
| lane DRC, LVS, routing | clean | DRC 0 (36 of 98 windows), LVS pass, 0 router violations | runs/lane_signoff.rst |
| top setup at placement | about -45 ps (placement aim) | -29.8 ps func_hi in the flow's constraints | runs/grant_phase.rst |
| top setup and hold after routing | no negative slack | not measured (top not routed); -235.7 ps after the tree, before repair stopped | runs/top_clock_tree.rst |
| core-clock skew | at most 100 ps | lane alone 30 ps; flat figure not measured yet | runs/lane_signoff.rst |
| insertion from either PLL pin | at most 595 ps | about 720 ps after the top's tree at SS (miss, listed); lane alone 224 ps | runs/top_clock_tree.rst |
| cfg_clk insertion | at most 420 ps | 1,294 ps after the top's tree (miss, listed) | runs/top_clock_tree.rst |
| idle power | at most 15% of func_hi full load | 3.0% on placed netlists with estimated wires (estimate) | runs/idle_power.rst |
| SLVT share | at most 28% of instances | 7.8% with eight lanes (routed lane, placed top) | `make slvt` on those databases |
| lane utilization | 58% at start | 57.9% at start, 66.9% final | final floorplan check |
| top utilization at start | 52% | 52% | floorplan check |
| channel between lanes | at most 12 um | 11.66 um | floorplan check |
| outline | about 2:1, long side north | 614.304 x 311.040 um (1.98) | doc/plan.rst, RTL freeze |
| static IR drop | lane 1.0%, top 2.0% (3% per rail) | lane 0.25%; top not measured yet | runs/lane_signoff.rst |
| scan chains | every chain shifts | lane 2 of 2 on its final netlist, top 16 of 16 on its placed netlist with the final lanes | runs/scan_shift.rst |
| clock switch | no pixel lost, no phase under 0.443 ns | pass, shortest phase 0.444 ns (placed top, routed lane) | runs/clock_switch.rst |

Open items:

- The top's clock tree puts the core and lane registers about 720 ps after the PLL pin (limit 595 ps) and cfg_clk's registers at 1,294 ps (limit 420 ps), because the cfg divider's flop became a sink of the core tree. Setup repair after the tree then stopped at -235.7 ps on clock-gate enables, whose gates are clocked about 220 ps before the flops that drive them.
- The top's control inputs count from cfg_clk_out, which clocks no register, so after the tree their launch carries its latency (about 1.3 ns) and their bounds to the core registers read -520 to -923 ps. The flow leaves those bounds out of its setup repair, and the constraints must settle them.
- The lane misses hold at the fast corner by 7.1 ps on 15 endpoints. A hold repair stage and a targeted ECO on the routed lane both failed (runs/lane_hold_eco.rst).
- Throughput reaches 128.00 pixels per cycle on the bench's seed, but 127.93 to 127.99 on three of six seeds (runs/grant_phase.rst). The remaining stalls are tiles that wait 15 to 22 cycles for a bank window.
- The lane's tree takes 224 ps from its pin at SS against the plan's 165 ps, and the plan's spine from the south pin could not be built, because the tree builder skips a net that a placed buffer already drives (runs/lane_clock_tree.rst).
- The lane's detailed routing took 95 minutes at 67% final utilization (runs/lane_routing.rst).
- The top's own logic synthesizes to 37,881 cells against the plan's estimate of 16,000 (the specification's cell count of 32,000, with sign-off's 1.5 times allowance).
- The locked limits files do not hold the skew, insertion, idle power, SLVT and floorplan targets, so the project's scripts read them from signoff/targets.toml (listed in signoff/pending).
- Not run yet: the top's routing, GDS and sign-off run, flat timing and the clock figures on final netlists, idle power and the scan shift on the final top netlist.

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
