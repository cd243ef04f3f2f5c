# Ormara-BSM

Ormara-BSM is the background store manager of a video recorder's encoder.
It keeps 16x16 luma tiles of each camera channel's long-term background reference in eight on-chip banks and serves them to the encoder's eight motion-search engines, 16 pixels per cycle per engine, fetching missing tiles over a 256-bit AXI4 read master.
The block is one top level, `bsm_top` (shared logic and ten SRAMs), and eight copies of the hardened lane `bsm_lane`, in ASAP7 at 1.125 GHz (func_hi) and 750 MHz (func_lo).

![bsm_top after placement](doc/images/bsm_top_placed.png)

The pictures are made by `make -C flow pictures`.

The specification is [doc/interface.rst](doc/interface.rst) (ports, registers, formats, resets) with [doc/plan.rst](doc/plan.rst) (units, clocking, floorplan, budgets).
The review findings and their tests are in [doc/design_review.rst](doc/design_review.rst), and the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst).

## Status

Not signed off. The RTL is frozen at commit 377542e (doc/plan.rst, RTL freeze).
The lane is routed to GDS and its sign-off run passes every check except three, listed below. The top is placed and its clock tree and routing are in progress, so the top has no sign-off run of its timing, layout or deck checks yet.
Each figure names its run. Bench, coverage and mutant figures come from the sign-off command on the frozen RTL.

| target | limit | measured | run |
|---|---|---|---|
| throughput, all lanes | at least 128 pixels per cycle | 128.00 on the bench's seed; 127.93 to 128.00 over seeds 1 to 6 (listed in signoff/pending) | bench `test=workload`, runs/grant_phase.rst |
| hit latency | at most 18 core cycles | 17 | bench `test=latency` |
| coverage | 90% of lines and branches | top 99.6% and 98.8%, lane 98.2% and 96.1% | `signoff run --only coverage` |
| mutants caught (top) | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | `make test` |
| mutants caught (lane) | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | `signoff run signoff/bsm_lane.toml --only bench,mutants` |
| lane setup, every mode at SS | no negative slack | func_hi +8.3 ps, func_lo +217.2 ps, scan_shift +3,415 ps | lane sign-off run |
| lane hold, every mode at FF | no negative slack | -7.1 ps, 15 endpoints (miss) | lane sign-off run |
| lane DRC, LVS, antenna, IR drop | clean, 1.0% drop | DRC 0 (36 of 98 windows), LVS pass, 0.24% drop | lane sign-off run |
| top setup at placement | about -45 ps (placement aim) | -29.8 ps func_hi in the flow's constraints | runs/grant_phase.rst |
| top hold, every mode at FF | no negative slack | not measured yet (top not routed) | |
| core-clock skew | at most 100 ps | lane alone 30 ps; flat figure not measured yet | lane sign-off run |
| insertion from either PLL pin | at most 595 ps | lane alone 224 ps from its pin at SS; flat figure not measured yet | lane sign-off run |
| cfg_clk insertion | at most 420 ps | not measured yet | |
| idle power | at most 15% of func_hi full load | 3.0% on placed netlists with estimated parasitics (estimate) | runs/idle_power.rst |
| SLVT share | at most 28% of instances | 7.8% with eight lanes, at placement | runs/slvt_failure.rst |
| lane utilization at start | 58% | 58% | floorplan check |
| top utilization at start | 52% | 52% | floorplan check |
| channel between lanes | at most 12 um | 11.66 um | floorplan check |
| outline | about 2:1, long side north | 614.304 x 311.040 um (1.98) | doc/plan.rst, RTL freeze |
| static IR drop | lane 1.0%, top 2.0% (3% per rail) | lane 0.24%; top not measured yet | lane sign-off run |

Open items:

- The lane's sign-off run fails hold at FF on pix_ready to the skid register's valid flop (-7.1 ps, 15 endpoints) and the record check, which needs a recorded run in runs/signoff.csv. It failed the control mutants too (13 of 20) until the workload run was extended, and the whole run has not been repeated since.
- Throughput reaches 128.00 pixels per cycle on the bench's seed, but 127.93 to 127.99 on three of six seeds (runs/grant_phase.rst). The remaining stalls are tiles that wait 15 to 22 cycles for a bank window.
- The top's own logic synthesizes to 37,881 cells against the plan's estimate of 16,000 (the specification's cell count of 32,000, with sign-off's 1.5 times allowance). The datapath registers (bank beat and hold registers, crossbar, FIFOs) and the inverters after the kit's QN-only flops account for most of it.
- The lane's clock tree takes 224 ps from its pin at SS against the plan's 165 ps, which leaves about 370 ps of the 595 ps insertion limit for the top's mux, trunk and lane root gates (runs/lane_clock_tree.rst).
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
