# Ormara-BSM

Ormara-BSM is the background store manager of a video recorder's encoder.
It keeps 16x16 luma tiles of each camera channel's long-term background reference in eight on-chip banks and serves them to the encoder's eight motion-search engines, 16 pixels per cycle per engine, fetching missing tiles over a 256-bit AXI4 read master.
The block is one top level, `bsm_top` (shared logic and ten SRAMs), and eight copies of the hardened lane `bsm_lane`, in ASAP7 at 1.125 GHz (func_hi) and 750 MHz (func_lo).

![bsm_top after placement](doc/images/bsm_top_placed.png)

The pictures are made by `make -C flow pictures`.

The specification is [doc/interface.rst](doc/interface.rst) (ports, registers, formats, resets) with [doc/plan.rst](doc/plan.rst) (units, clocking, floorplan, budgets).
The review findings and their tests are in [doc/design_review.rst](doc/design_review.rst), and the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst).

## Status

Not signed off. Both levels are synthesized and placed; nothing is routed yet, so no sign-off run of the timing, layout or deck checks exists.
The figures below come from the commit that last changed this file, and each names its run. Bench and mutant figures are from `make -j3 ci` on that commit (about 12 minutes on 15 cores).

| target | limit | measured | run |
|---|---|---|---|
| throughput, all lanes | at least 128 pixels per cycle | 128.00 on the bench's seed; 127.93 to 128.00 over seeds 1 to 6 (listed in signoff/pending) | bench `test=workload`, runs/grant_phase.rst |
| hit latency | at most 18 core cycles | 17 | bench `test=latency` |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `make test` (mutants) |
| func_hi setup at SS | no negative slack | at placement with ideal clocks: lane +29.3 ps (runs/placement.rst), top -31.1 ps (within the placement aim of about -45 ps) | runs/top_head_stage.rst |
| func_lo setup at SS | no negative slack | at placement: lane +282.6 ps, top +42.7 ps | runs/placement.rst, runs/top_head_stage.rst |
| hold at FF, every mode | no negative slack | not measured yet (no clock tree) | |
| core-clock skew | at most 100 ps | not measured yet | |
| insertion from either PLL pin | at most 595 ps | not measured yet | |
| cfg_clk insertion | at most 420 ps | not measured yet | |
| idle power | at most 15% of func_hi full load | not measured yet | |
| SLVT share | at most 28% of instances | 7.7% lane, 8.4% top, at placement | runs/placement.rst, runs/top_head_stage.rst |
| lane utilization at start | 58% | 58.0% | floorplan check |
| top utilization at start | 52% | 52.0% | runs/placement.rst |
| channel between lanes | at most 12 um | 12 um by the floorplan script | runs/placement.rst |
| outline | about 2:1, long side north | 609.6 x 308.9 um (1.97) | runs/placement.rst |
| static IR drop | lane 1.0%, top 2.0% (3% per rail) | not measured yet | |

Open items:

- Throughput reaches 128.00 pixels per cycle on the bench's seed, but 127.93 to 127.99 on three of six seeds (runs/grant_phase.rst). The remaining stalls are tiles that wait 15 to 22 cycles for a bank window.
- The top's own logic synthesizes to about 37,200 cells against the plan's estimate of 16,000 (the specification's cell count of 32,000, with sign-off's 1.5 times allowance). The datapath registers (bank beat and hold registers, crossbar, FIFOs) and the inverters after the kit's QN-only flops account for most of it.
- Clock tree, routing, GDS, hand-off views and every sign-off check beyond function and early constraints are not run yet.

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

runs what CI runs: the sign-off command's lock, design, bench, mutant and goal checks for `bsm_top` and the lane's bench, synthesis and placement of `bsm_lane`, the early constraint checks of both levels, the floorplan check of the placed lane and the constraint graph check.
