Clock switch on the final netlists
==================================

``make clock-switch`` checks the glitch-free mux in three ways, because no simulator on this machine can run the whole design with delays:

* the testbench's ``clock_switch`` test on the final netlists of both levels, without delays (``scripts/clock_switch.sh``);
* static timing of the mux output, of every register clock pin and of the enable synchronizers at SS and FF (``scripts/clock_pulse.sh``);
* a run of the mux alone with SDF delays from the final database at SS and FF (``scripts/clock_mux_delay.sh``).

All three read ``build/flow/bsm_top/6_final.v`` and ``build/flow/bsm_lane/6_final.v`` by default, and the last two take each level's ``6_final.spef`` from beside its netlist.
The runs below were made for commit 3e22f8c on copies of routed databases of both levels from RTL 377542e.
They came after the rebuilt top of commit fe49345 had been routed and signed off (runs/top_rebuild.rst) and before the tap tree entered the flow, but this record named only the RTL, and the logs did not survive the change of machine (runs/machine_rebuild.rst).
Which routed top they read is therefore not known.

Every run of the switch test so far, and the netlists that it read:

.. list-table::
   :header-rows: 1

   * - recorded in
     - top netlist
     - lane netlist
     - test
     - result
   * - 9c34c70
     - three placed databases (before 9b5bb32, 9b5bb32, 377542e), written with ``write_verilog``
     - placed before and after 243748b, then the routed ``6_final.v``
     - 10 round trips, 20 switches, seeds 1 to 3 on each pair
     - 12 runs pass, shortest phase 0.444 / 0.444 ns
   * - 4e2993d
     - ``6_final.v`` of the first routed top
     - ``6_final.v`` of the routed lane
     - 20 switches
     - pass in the README of that commit, no figures recorded
   * - 69d01b1
     - ``6_final.v`` of the rebuilt top (fe49345)
     - ``6_final.v`` of the lane's sign-off database
     - 20 switches, seeds not recorded
     - pass, shortest phase 0.444 ns, 0 bench errors (runs/top_rebuild.rst)
   * - 3e22f8c
     - routed top of RTL 377542e, database not recorded
     - routed lane of RTL 377542e
     - 40 round trips, 80 switches, seeds 1 to 3, with the static and delayed runs below
     - pass, see below
   * - this record, after e27cb6f
     - ``6_final.v`` of the top with its hold ECO (scripts of 6182bff, database of e27cb6f), kept under build's cache
     - ``6_final.v`` of the lane with its hold ECO (the lane's sign-off database)
     - 80 switches, seeds 1 to 3, with the static pulse and delayed mux runs
     - pass: shortest phase 0.444 / 0.444 ns on every seed, 0 bench errors, clock pulse pass in both modes
   * - this record, after b8fb13d
     - ``6_final.v`` of the top with the ECO's threshold voltage swaps (runs/top_eco_swaps.rst)
     - the same lane
     - 80 switches, seeds 1 to 3, with the static pulse and delayed mux runs
     - pass: shortest phase 0.444 / 0.444 ns on every seed, 0 bench errors, clock pulse pass in both modes at SS and FF, mux delay runs pass
   * - this record, after ff05308
     - ``6_final.v`` of the top after its second ECO round (runs/top_eco_round2.rst)
     - the same lane
     - 80 switches, seeds 1 to 3, with the static pulse and delayed mux runs
     - pass: shortest phase 0.444 / 0.444 ns on every seed, 0 bench errors, clock pulse pass in both modes at SS and FF, mux delay runs pass
   * - this record, after 679f95e
     - ``6_final.v`` of the top after its third ECO round (runs/top_eco_round3.rst)
     - the same lane
     - 80 switches, seeds 1 to 3, with the static pulse and delayed mux runs
     - pass: shortest phase 0.444 / 0.444 ns on every seed, 0 bench errors, clock pulse pass in both modes at SS and FF, mux delay runs pass
   * - this record, after 668d330
     - ``6_final.v`` of this machine's rebuilt top of 8317477, routed without an ECO round (runs/top_rebuild_leaf_lane.rst)
     - ``6_final.v`` of the rebuilt lane (its sign-off database of 8317477)
     - 88 switches, seeds 1 to 3, with the static pulse runs; the delayed mux run was stopped at the session's end
     - switch runs and clock pulse pass (shortest phase 0.4440 ns, 0 bench errors); the target gave no result as a whole
   * - this record, after 629e742
     - ``6_final.v`` of that top after its second ECO round (flow of f3caf40, runs/top_eco_full_reroute.rst)
     - the same lane
     - 88 switches a seed on seeds 1 to 3 (67 or 68 with misses in flight, 74 or 75 with an AXI4-Lite write open), with the static pulse and delayed mux runs (808 clk_sel changes at each of SS and FF, at three phase offsets of the PLLs)
     - pass: shortest phase 0.4440 ns on every seed, 0 bench errors; clock pulse pass in both modes at SS and FF (core root slack 4.0 ps, mux output 13.1 ps); mux delay runs pass (shortest 0.4390 ns at SS against 0.4375 ns, 0.4430 ns at FF against 0.4415 ns)

The last seven rows ran the test as it stands now (the last two with 88 switches a seed), and the end of the next section compares it with the earlier test.

Switch test
-----------

The eight engine models run on ``core_clk_out`` and keep requesting tiles of channels 0 to 3, a quarter of them new, so fills are in flight over AXI4 while clk_sel moves.
pix_ready is high 90% of the time and the memory model answers in 10 to 40 fab_clk cycles.
Each round trip switches to pll_lo and back.
A context commit of one of the channels 4 to 7, which no engine requests, is started two cfg_clk edges before every switch, so its AW, W and B cross the switch.
Another commit and a read-back of the contexts and STATUS come between the switches, and pll_hi is stopped for 100 core cycles in every other func_lo interval.

clk_sel moves at one of 20 moments taken from an edge of pll_hi or pll_lo on the bench's 1 ps grid:

* 1 ps before, on and 1 ps after the rising edge and the falling edge of each PLL (12 moments);
* 1/5, 2/5, 3/5 and 4/5 of a period after the rising edge of each PLL (8 moments).

Every 20 round trips use each moment once in each direction, and ``make clock-switch`` runs 40 (``ROUNDS``), so 80 clk_sel changes a seed.
The bench's own ``clock_switch`` run, which sign-off repeats, keeps 10 round trips (``+switch_rounds``) and takes 0.8 s on RTL.

``tb/bsm_switch_tb.sv`` measures every high and low phase at the mux output (``u_clocking/u_clock_mux/u_or/Y``) and at the core root (``u_clocking/u_core_tmux/u_ao/Y``).
A run passes when:

* every answer equals the reference model's, row by row in order, with pix_last on row 15 only, no row without a request and no request left unanswered;
* no phase at either net is shorter than half a pll_hi period less 1.5 ps (the grid), and no level is unknown;
* both directions are switched at least 10 times, and at least half of the switches meet an AXI4 read in flight and an AXI4-Lite write open.

.. code-block:: text

   SWITCH clk_sel changes 80 (40 to pll_lo, 40 to pll_hi), 61 with misses in flight (fewest 0), 78 with an AXI4-Lite write open
   SWITCH mux output: phases 36705 high and 36704 low, 0 unknown levels
   SWITCH mux output: shortest high 0.4440 ns, shortest low 0.4440 ns (at 33382.295 ns), limit 0.4430 ns, longest low 3.325 ns
   SWITCH rows delivered while switching 98665 (1578640 pixels), AXI4-Lite writes 600, answers checked 6257, bench errors 0
   SWITCH PASS

.. list-table::
   :header-rows: 1

   * - seed
     - switches, with reads / writes in flight
     - shortest high / low at the mux output, ns
     - longest low, ns
     - rows while switching
     - answers checked
     - fills
   * - 1
     - 80, 61 / 78
     - 0.444 / 0.444
     - 3.325
     - 98,665
     - 6,257
     - 1,691
   * - 2
     - 80, 58 / 78
     - 0.444 / 0.444
     - 3.332
     - 98,937
     - 6,275
     - 1,688
   * - 3
     - 80, 59 / 76
     - 0.444 / 0.444
     - 3.325
     - 100,248
     - 6,359
     - 1,638

Every answer of the three seeds, about 4.8 million pixels, matched the model.
The core root showed the same phases as the mux output.
The build took 8.5 minutes on 3 threads and each seed about 2.5 minutes.
``scripts/gate_build.sh`` now keeps the model when its sources and options are unchanged, so a rerun on the same netlists starts at once.

Before this change the test switched 20 times on four traffic channels, stepped the moment across a pll_hi period only and made no AXI4-Lite write between switches.

.. list-table::
   :header-rows: 1

   * - test
     - netlists
     - switches a seed
     - moments
     - AXI4-Lite writes
     - result
   * - before
     - placed top, placed and routed lane
     - 20
     - 10 steps of a pll_hi period
     - none
     - 12 runs pass, 0.444 / 0.444 ns
   * - now
     - routed top and lane
     - 80
     - 20, on both edges of both PLLs
     - 600 a seed
     - 3 runs pass, 0.444 / 0.444 ns

Delays
------

Neither simulator can run both levels with delays.

* Verilator 5.046 ignores specify blocks and ``$sdf_annotate`` (``%Warning-SPECIFYIGN``).
* OpenSTA writes the whole SDF from the netlists and SPEF (``scripts/write_sdf.tcl``) in 2.5 minutes and 2.9 GB, 478 MB with 584,550 cells.
* Icarus 13 compiling both netlists with the kit's timing models stopped with ``std::bad_alloc`` at the 8 GB limit after 80 s. Without specify blocks it compiles in 5.2 GB and simulates 300 ns of the idle design in 74 s.
* Icarus 13 cannot compile the testbench either: the reference model uses unpacked structs and ``foreach`` over an element of an array of queues.

The kit ships Verilog timing models for RVT only, so ``scripts/delay_cells.py`` makes run-time LVT and SLVT copies under the build folder.
Icarus rejects an ``ifnone`` on an edge-sensitive path, which only the set/reset flops have, and those lines are dropped.
It applies no timing checks, so setup and hold at the synchronizers, and metastability, are left to static timing.
It also reads SDF values in the unit of the cell models and ignores TIMESCALE, and it rejects OpenSTA's COND expressions, empty rise delays and empty typical values.
``scripts/clock_mux_cut.py`` therefore rewrites the SDF in ns and keeps the unconditional IOPATH of each pin pair.

The cut holds the 25 cells from the PLL, clk_sel, scan_mode and scan_clk pins to the core root: the synchronizers and their clock buffers, the request gates, both branch gates, the OR and the test mux.
``tb/bsm_mux_delay_tb.sv`` moves clk_sel from 150 ps before to 150 ps after the rising and the falling edge of each PLL in 3 ps steps, in both directions, 808 switches a run.
Each corner runs with pll_lo 0, 317 and 701 ps after pll_hi.
The reference is the same net's shortest phase with pll_hi running steadily, because the cells' rise and fall delays move the duty cycle.

.. list-table::
   :header-rows: 1

   * - corner
     - steady pll_hi phases, mux output high / low, ns
     - shortest in 2,424 switches, high / low, ns
     - steady, core root high / low, ns
     - shortest, core root, ns
     - result
   * - SS
     - 0.450 / 0.438
     - 0.450 / 0.438
     - 0.455 / 0.433
     - 0.455 / 0.433
     - pass
   * - FF
     - 0.444 / 0.444
     - 0.444 / 0.444
     - 0.445 / 0.443
     - 0.445 / 0.443
     - pass

Static timing
-------------

``scripts/clock_pulse.sh`` runs ``scripts/clock_pulse.tcl`` in OpenSTA once per corner and mode, on both netlists with their SPEF and the mode's constraints.
It fails when an input cannot be read, when a loaded driver has no parasitics, when a report cannot be parsed or when a check is violated.

OpenSTA checks the kit's minimum pulse width only at register and latch clock pins.
In OpenSTA 3.1 that check disappears for every register whose clock starts a path exception, and the constraints bound every clock crossing with ``set_max_delay -from`` a clock.
With those bounds in place ``report_check_types -min_pulse_width`` listed nothing for bsm_top, so the script removes the crossing bounds after timing the synchronizers and before the pulse width check.
Note that any other pulse width report on these constraints may be empty for the same reason.

The phases of the mux output and the core root come from their arrivals, the earliest closing edge less the latest opening edge with the 5% derates and without pessimism removal.
Their limit is half a pll_hi period less pll_hi's setup uncertainty (444.5 - 26.7 = 417.8 ps).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - mux output high / low, ps
     - core root high / low, ps
     - worst register pulse width slack, ps
     - synchronizer setup slack, stage 1 / 2 / gate enable, ps
     - hold slack, stage 2 / gate enable, ps
   * - func_hi SS
     - 441.7 / 430.9
     - 437.9 / 421.9
     - 228.8
     - 777.4 / 773.6 / 217.9
     - 51.1 / 580.5
   * - func_lo SS
     - 663.7 / 654.1
     - 659.9 / 645.1
     - 364.1
     - 758.3 / 1204.9 / 423.6
     - 50.8 / 804.4
   * - func_hi FF
     - 441.1 / 438.6
     - 437.9 / 434.3
     - 282.4
     - 831.7 / 813.7 / 313.5
     - 21.2 / 515.9
   * - func_lo FF
     - 663.1 / 661.6
     - 659.9 / 657.3
     - 392.1
     - 822.2 / 1244.9 / 520.6
     - 20.9 / 739.4

The synchronizer columns give the selected branch (pll_hi in func_hi, pll_lo in func_lo).
The other branch's stages are timed in both modes with the same slacks, and its gate enable is held off by the mode.
Stage 1 has no hold check, because clk_sel and the other branch's enable reach it under ``set_max_delay``.
The stage 1 to stage 2 slack is the time left to resolve metastability, at least 770 ps at SS.
The pulse width check covers 66,650 register clock pins.
The worst is ``u_crossbar/g_lane[7].zero_q`` in func_hi at SS, with a low phase of 378.8 ps against 150.0 ps required, where a slow clock edge raises the requirement.

.. code-block:: text

   FIGURE mux_output_high_ps 441.7
   FIGURE mux_output_low_ps 430.9
   FIGURE register_pulse_slack_ps 228.8
   FIGURE register_pulse_pin u_crossbar/g_lane[7].zero_q$_SDFF_PN0_/CLK low, actual 378.8 ps, required 150.0 ps
   CLOCK PULSE PASS func_hi SS

Bad inputs
----------

``tests/cases/clock_switch_forced_gate.tcl`` ties the enable of the pll_hi branch gate high, while the interlock still sees the real synchronizer output.
pll_lo then starts while pll_hi keeps running, and the mux output carries the OR of both clocks.
On the final top netlist the switch test fails:

.. code-block:: text

   ERROR at 39275.702 ns: core_clk_out phase shorter than half a pll_hi period (0.4445 ns)
   BENCH FAIL
   SWITCH mux output: shortest high 0.4440 ns, shortest low 0.0010 ns (at 34756.979 ns), limit 0.4430 ns, longest low 0.667 ns
   SWITCH FAIL
   CLOCK SWITCH FAIL

The same edit on the cut (``CUT_PATCH=tests/cases/clock_switch_forced_gate.tcl``) fails the delayed run at SS with a low phase of 0.017 ns at the mux output and 0.022 ns at the core root.
That run also reports an SDF error for the tied enable's wire, which no longer exists in the edited cut.
The pulse width script stops with exit 2 when a netlist or SPEF cannot be read.
Given the top's SPEF in place of the lane's, it finds 239,213 loaded drivers without parasitics and fails:

.. code-block:: text

   FIGURE unannotated_drivers 239213
   MISS 239213 loaded drivers have no parasitics
   CLOCK PULSE FAIL func_hi SS

Not checked
-----------

* Both levels together with delays. The delayed run covers the mux and the test mux, not the tree below the core root or the lane root gates.
* Metastability. No run models a synchronizer that resolves late, and static timing gives the resolution time above.
* About a quarter of the switches met no AXI4 read in flight (19 to 22 of 80 a seed).
* The runs of commit 3e22f8c do not name their top database, so the present test is not tied to the fe49345 top, whose only recorded switch run is the 20-switch one.
* No run of ``make clock-switch`` is recorded on the databases of the machine of 2026-12-25 or on the routed taps 3 top. The last two rows are this machine's rebuilt databases.
