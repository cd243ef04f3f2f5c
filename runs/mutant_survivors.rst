Surviving mutants of the lane and the top
=========================================

The lane's mutant check (``signoff run signoff/bsm_lane.toml --only mutants``, build/mutants_s19/lane) and the top's (build/mutants_s19/top) both met their bars but left survivors.
Until now the lane had no bench of its own.
It was tested by the top's bench as dut.u_lane0 to dut.u_lane7, where lane_idle reaches the ports only through the lane's root gate in the grant, and the bench may not probe inside dut.

.. code-block:: text

   build/mutants_s19/lane
   PASS  mutants      2 of 2 items passed, 217 s
     all      96.667 % (at least 85), 29 of 30 caught
     control  90 % (at least 70), 18 of 20 caught
        note: survivor 8 (all): rtl/lane/bsm_lane.sv:179: '|tile_held' stuck at 0 in 'beat_valid | (|tile_held)', in the logic of lane_idle
        note: survivor 102 (control): rtl/lane/bsm_lane_unpack.sv:127: '~rst_n' stuck at 1 in 'pair_valid | ~rst_n', in the logic of u_unpack.u_residual_gate.enable
        note: survivor 106 (control): rtl/lane/bsm_lane.sv:179: '|tile_held' inverted, in the logic of lane_idle

   build/mutants_s19/top
   PASS  mutants      2 of 2 items passed, 655 s
     all      90 % (at least 85), 27 of 30 caught (2 set aside)
     control  95 % (at least 70), 19 of 20 caught (1 proved equivalent)
        note: survivor 15 (all): rtl/top/bsm_tag_pipeline.sv:436: u_clocking.u_core_rst_hold.sync_stage2 inverted in 'victim_pointer[set] <= '0', in the logic of u_tag_pipeline.victim_pointer
        note: survivor 19 (all): rtl/top/bsm_crossbar.sv:55: '~rst_n' stuck at 0, in the logic of u_crossbar.g_lane[6].u_data_gate.enable
        note: survivor 28 (all): rtl/lib/bsm_reset_sync.sv:11: u_clocking.u_fab_rst_sync.sync_stage1 stuck at 1
        note: survivor 92 (control): rtl/lane/bsm_lane.sv:179: u_lane4.u_input.beat_valid stuck at 0 in 'beat_valid | (|tile_held)', in the logic of u_lane4.lane_idle

Mutant 8 clears lane_idle's term for a held tile, and mutant 106 inverts it.
A scratch count over the top's workload run (build/mutants_s19/scratch/count) found that mutant 8 changes lane_idle in 3 cycles in each of lanes 2, 4 and 7 and in none of the other five, and mutant 106 in 463 to 481 cycles per lane.
Neither reaches the top's ports, because the grant keeps a lane's root gate open while any of its credits is out.

Lane testbench
--------------

We wrote a lane testbench, tb/bsm_lane_tb.sv, whose dut is bsm_lane itself, and added it to signoff/bsm_lane.toml as an extra bench with two runs (+seed=1 and +seed=2).
It drives the crossbar port as the top does and checks the lane at its own ports, from the interface specification (Lane interface, Search ports, Tile format) and the plan (Hit path):

* tiles of eight beats in consecutive cycles and one-beat zero commands, each against a credit, with the three credits that the lane holds after reset, and random data on the port between beats
* the twelve hand-worked tiles against their worked rows, and random, malformed and full-budget tiles against the reference model
* pix_ready back-pressure, from always high to 15% and bursts of 10 to 80 cycles low, with pix_valid and its row held until taken
* every row and pix_last, one lane_error pulse for each malformed tile before its last row, and no credit beyond three
* row 0 valid 7 edges after beat 0 reaches an empty lane, and one row per cycle when every credit is used 27 cycles after it is returned
* the lane reset at the core reset's minimum (64 ns) in mid-traffic, with beat 0 on the port at the first edge after it ends

The specification defines lane_idle as no tile held and no row staged, and gives it no latency.
The bench takes the bound from the rule that the lane's ports are registered on both sides of its boundary.
A beat passes the lane's input register, and lane_idle is a port register of the lane's state, so lane_idle must be low from the second edge after beat 0 until the edge at which the last row is taken.
It must be high from the second edge after the last row of the last tile owed until the edge after the next beat 0.
Both bounds are tight on the present RTL.

Results
-------

``signoff run signoff/bsm_lane.toml --only bench,coverage --out build/lane_tb_s19/bench`` passed.
The bench check runs only the design's own bench, and the lane bench's runs appear under coverage:

.. code-block:: text

   PASS  bench        4 of 4 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 96 s
     lines     100 % (at least 90), 220 of 220 covered
     branches  100 % (at least 90), 102 of 102 covered
   coverage/line1/seed=1.log   bsm_lane_tb: 0 errors, 647 tiles checked, 28811 cycles   BENCH PASS
   coverage/line1/seed=2.log   bsm_lane_tb: 0 errors, 643 tiles checked, 30070 cycles   BENCH PASS

Each run took 0.13 to 0.14 s of wall time in that check.
``signoff run signoff/bsm_lane.toml --only mutants --out build/lane_tb_s19/mutants`` drew the same 50 mutants as build/mutants_s19/lane and caught 8 and 106:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 173 s
     all      100 % (at least 85), 30 of 30 caught
     control  95 % (at least 70), 19 of 20 caught
        note: all: 96.7% by the design's own bench alone, which is what binds at a release
        note: control: 90.0% by the design's own bench alone, which is what binds at a release
        note: survivor 102 (control): rtl/lane/bsm_lane_unpack.sv:127: '~rst_n' stuck at 1 in 'pair_valid | ~rst_n', in the logic of u_unpack.u_residual_gate.enable

   runs/8.log     ERROR at 374.292 ns: lane_idle high while a tile is owed (13 started, 12 delivered)
   runs/106.log   ERROR at 68.820 ns: lane_idle low with nothing owed and no beat in flight

.. list-table::
   :header-rows: 1

   * - lane mutant check
     - all
     - control
     - survivors
   * - before (build/mutants_s19/lane)
     - 29 of 30
     - 18 of 20
     - 8, 102, 106
   * - with the lane bench (build/lane_tb_s19/mutants)
     - 30 of 30
     - 19 of 20
     - 102

Survivors
---------

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - outcome
   * - lane 8
     - ``|tile_held`` stuck at 0 in lane_idle
     - caught by the lane bench, run bsm_lane_tb.seed=2 (build/lane_tb_s19/mutants)
   * - lane 106
     - ``|tile_held`` inverted in lane_idle
     - caught by the lane bench, run bsm_lane_tb.seed=2 (build/lane_tb_s19/mutants)
   * - lane 102
     - residual gate enable with ``~rst_n`` stuck at 1
     - changes only pix_data while pix_valid is low, around a reset
   * - top 15
     - victim_pointer reset inverted
     - changes only the way choice, which the specification leaves free
   * - top 19
     - lane 6 crossbar data gate enable with ``~rst_n`` stuck at 0
     - changes only pix_data while pix_valid is low after reset
   * - top 28
     - u_fab_rst_sync.sync_stage1 stuck at 1
     - the fab reset releases one fab_clk edge sooner
   * - top 92
     - beat_valid stuck at 0 in u_lane4's lane_idle
     - no change at the top's ports; the lane bench catches the same change in a lane

**Lane 102.**
The residual registers of u_unpack (residual, bases, residual_buffer, residual_index and residual_blank) load in every cycle instead of only with pair_valid or in reset.
The extra loads happen only in cycles with pair_valid low.
In operation every reader of these registers is qualified by residual_valid (row_write, release_valid and release_buffer), and residual_valid is pair_valid one cycle later, so whenever a row is written both designs loaded them in the same cycle from the same pair.
In reset, however, the staging slots and the pixel output register load whatever row_data shows, and the check's own search found a trace on which an output differs in the fifth cycle (build/lane_tb_s19/mutants/mutants/proofs/spread102.log).
We ran the design and the mutant side by side in a scratch copy of the lane bench (build/lane_tb_s19/scratch/cosim102, results.log).
Over both seeds of the lane bench no output differed.
With the first tile after reset and a second reset starting 0 to 2 edges after its beat 0, pix_data differed while pix_valid was low, for one cycle inside resets of 3, 4, 8 and 72 cycles and for seven cycles from a reset of 2 cycles (a reset of 1 cycle changed nothing).
No other output differed, and in these runs pix_data never differed with pix_valid high.
The specification does not define pix_data while pix_valid is low, so no behaviour that it defines changes, and the mutant otherwise changes only the clock power of one gate.

**Top 15.**
With the reset condition inverted, every set's victim_pointer is cleared in every cycle outside reset.
The victim search then starts at way 0 in every set, still taking an invalid way first and still skipping ways with a fill pending, a read scheduled or a pin, so only the choice among candidates changes.
The interface specification (Directory) states that the way a tile takes, and the tile it evicts, is not visible at the ports and that the testbench must not depend on it.
Which later requests hit, which are fetched again and the HITS and MISSES counts follow from that choice, and all of them stay within what the specification allows.

**Top 19.**
Lane 6's crossbar data register (data_q) has no reset and no longer loads during reset.
After reset it differs from the design's only until the first beat to lane 6, which loads it in both.
The lane registers xbar_data in every cycle but uses it only under a valid beat (tile buffer loads, the header checks and the row bypass, each qualified by beat_valid).
The only trace is pix_data while pix_valid is low after reset, which the specification does not define.

**Top 28.**
With the first stage of the fab reset synchronizer stuck at 1, the fab reset is still asserted asynchronously and is released one fab_clk edge earlier, and both the asynchronous and the held fab reset move together.
The mutant therefore behaves as the design does with fab_rst_n released one fab_clk period (1 ns) earlier.
The specification gives a minimum reset length and no latency from a release to the first transfer, so no behaviour that it defines changes.
For a reset of exactly the minimum, the matching input of the design is 1 ns shorter than the minimum. The top's resets_min run, which applies that minimum, passed on the mutant (build/mutants_s19/top/mutants/runs/28.log).
The first stage guards against metastability, which RTL simulation does not model.

**Top 92.**
The mutant lets u_lane4's lane_idle rise while a beat is in the lane's input register and no tile is held or staged.
The grant opens a lane's root gate with ``(credits != 3) | ~idle``.
A beat is sent only against a credit, and that credit returns to the grant two core cycles after tile_held clears, so the gate stays open whatever lane_idle says during the beat.
A scratch probe over all ten runs of the top's bench found no cycle in which a lane held a tile or a beat while its credit count was three two cycles later, and the same probe at three cycles fired 441 times in the workload run alone (build/mutants_s19/scratch).
At the top's ports nothing changes.
At the lane's ports the change is visible, because lane_idle rises while beat 0 (and for a tile also beat 1) sits in the input register of an empty lane.
A copy of the lane RTL with this change, built against the lane bench in build/lane_tb_s19/scratch/m92, failed both runs with "lane_idle high while a tile is owed", so the lane bench would catch the same change in the lane's own draw.

A fault outside the draw: the end of a bank read lost
------------------------------------------------------

This fault is not in the mutant check's draw.
In rtl/top/bsm_grant.sv, section READ DONE, the reset condition of late_done_valid and read_done_valid is inverted (``if (!(!rst_n))``).
Outside reset both registers are then cleared in every cycle, so the tag pipeline never sees the end of a bank read.
A parked lookup is then woken only by a fill's tag write in its set, against the rule in the protocol models (Rules that had to be decided) that the end of a bank read wakes it too.
A lookup that parks while reads alone hold every way of its set, with no fill of the set in flight, is never answered.

A copy of the checkout at commit e1dd1af with only this change passed all twelve runs of the top's bench (``signoff run signoff/bsm_top.toml --only bench``, build/fault_read_done/signoff/bench_before: 18 of 18 items).
So in no run of that bench did a lookup wait on the end of a read alone.

The bench's backpressure run now has a step for this case, after the step with four engines held off.
In each of three rounds it loads four tiles of channel 6 that were never fetched, all in one random set, through engine 7, one at a time.
Engines 0 to 3, with their credits, then ask for three of them each (engine e for tiles e, e+1 and e+2, modulo 4), so reads hold all four ways of the set over some 20 cycles.
2, 6 and 10 core cycles later (round 0, 1 and 2) engine 4 asks for a fifth tile of the set that was never fetched.
The step fails if engine 4 is not answered within 2,000 core cycles, or if any of the five tiles is fetched other than once.

Results:

* The design passes all twelve runs (build/signoff/bench1: bench 18 of 18 items). The backpressure run takes 1.66 s of wall time against 1.31 s before the step; all runs together simulate for about 26 s (rtl_simulation_s 25.71 before the step).
* The copy with the fault and the new step fails the backpressure run in all three rounds, each with "engine 4: request unanswered after 2000 core cycles" (build/fault_read_done/signoff/bench: bench 17 of 18 items). The other eleven runs pass.
* The backpressure run alone with Verilator seeds 2 to 7 and random initial values (``+verilator+rand+reset+2``): the design passes every seed, and the copy with the fault misses the fifth answer in three of three rounds on every seed.

Not checked
-----------

* The top's configuration has no lane bench, and we did not rerun the top's mutant check. Top 92 stays a survivor of the top's draw, and every top figure above is from build/mutants_s19/top.
* An extra bench does not count at a release. There the lane stands at 29 of 30 and 18 of 20 by the top's bench alone, as the notes above say, which still meets both bars.
* The arguments for lane 102 and top 15, 19 and 28 rest on reading the RTL, and for lane 102 also on the scratch co-simulation, not on a proof.
* Only the bench, coverage and mutant checks were run with the lane bench. Gate-level simulation was not.
* The specification gives lane_idle no latency. The bench's bound of two edges comes from the port registering rule.
* Scratch copies of the lane RTL in build/lane_tb_s19/scratch, each with one fault (a flipped pixel bit, pix_last on row 14, no lane_error, STAGE_ROWS of 2, and mutants 8, 92 and 106), failed both runs of the lane bench, and the copy with mutant 102 passed. A copy of the bench that uses each credit 28 cycles after its return found gaps in the pixel stream, so the plan's 27 cycles is exact.
* The backpressure run's new step was run on the RTL only. Sign-off's gate-level simulation of it on the synthesized and final netlists was not run, because the routed databases were not rebuilt for it; the top's recorded whole run (commit d6d717e) ran the bench as it was before the step.
* The top's mutant check was run with the new step only as CI runs it (``make ci`` on a clean clone of commit 1445cc7, build/signoff/ci_top there): 27 of 30 and 19 of 20 caught, with the same survivors as before (15, 19, the fab synchronizer's first stage, numbered 26 in this draw, and 92), and coverage 99.6% of lines and 98.9% of branches. The step catches none of them.
