# Ormara-BSM

Ormara-BSM is the background store manager of a video recorder's encoder.
It keeps 16x16 luma tiles of each camera channel's long-term background reference in eight on-chip banks and serves them to the encoder's eight motion-search engines, 16 pixels per cycle per engine, fetching missing tiles over a 256-bit AXI4 read master.
The block is one top level, `bsm_top` (shared logic and ten SRAMs), and eight copies of the hardened lane `bsm_lane`, in ASAP7 at 1.125 GHz (func_hi) and 750 MHz (func_lo).

The specification is [doc/interface.rst](doc/interface.rst) (ports, registers, formats, resets) with [doc/plan.rst](doc/plan.rst) (units, clocking, floorplan, budgets).
The review findings and their tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. The figures below are from the state of the tree at the commit that last changed this file.

| target | limit | measured | run |
|---|---|---|---|
| throughput, all lanes | at least 128 pixels per cycle | not measured yet | |
| hit latency | at most 18 core cycles | not measured yet | |
| func_hi setup at SS | 0.8889 ns, no negative slack | not measured yet | |
| func_lo setup at SS | 1.3333 ns, no negative slack | not measured yet | |
| hold at FF, every mode | no negative slack | not measured yet | |
| core-clock skew | at most 100 ps | not measured yet | |
| insertion from either PLL pin | at most 595 ps | not measured yet | |
| cfg_clk insertion | at most 420 ps | not measured yet | |
| idle power | at most 15% of func_hi full load | not measured yet | |
| SLVT share | at most 28% of instances | not measured yet | |
| lane utilization at start | 58% | not measured yet | |
| top utilization at start | 52% | not measured yet | |
| channel between lanes | at most 12 um | not measured yet | |
| outline | about 2:1, long side north | not measured yet | |
| static IR drop | lane 1.0%, top 2.0% (3% per rail) | not measured yet | |

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), and the ASAP7 platform in `$FLOW_HOME`.
- Verilator 5 and Icarus Verilog.
- rumur, for the protocol models (`make model`, outside CI).

## Test

```
make ci
```

runs what CI runs: the sign-off command's lock, design, bench and mutant checks, synthesis and placement of `bsm_lane`, the early constraint checks of both levels, and the floorplan check.
