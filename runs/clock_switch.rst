Clock switch on the placed netlists
===================================

``make clock-switch`` runs the testbench's ``clock_switch`` test on the netlists of both levels, with the eight engine models clocked from ``core_clk_out``.
The test keeps traffic on four channels with 10% new tiles and 90% pixel-ready, and switches from pll_hi to pll_lo and back ten times, stepping the moment of the switch across a pll_hi period.
In every other func_lo interval pll_hi is stopped for 100 core cycles.
Every answer is checked against the reference model, so a lost or corrupted row fails the bench.
A wrapper (``tb/bsm_switch_tb.sv``) measures every high and low phase at ``u_clocking/u_core_tmux/u_ao/Y`` while the bench switches.

The top is not routed yet, so we took its placed databases and wrote their netlists with ``write_verilog``.
The top's three placements are from the RTL before the queue heads were registered, from commit 9b5bb32, which registers them, and from commit 377542e (grant phase alignment).
The lane's are two placements, from before and after the pixel port's skid register (commit 243748b), and its routed ``6_final.v`` with the clock tree.
Cells are modelled from the typical Liberty through Yosys ``read_liberty``, with our own clock gate and latch models, and simulated in Verilator without delays from a random start state.

.. code-block:: text

   SWITCH clk_sel changes 20, root phases 4404 high and 4403 low, 0 unknown levels
   SWITCH shortest high 0.4440 ns, shortest low 0.4440 ns (at 4098.373 ns), limit 0.4430 ns, longest low 3.182 ns
   SWITCH rows delivered while switching 27358 (437728 pixels), answers checked 1828, bench errors 0
   SWITCH PASS

.. list-table::
   :header-rows: 1

   * - top RTL
     - lane RTL
     - seed
     - root phases
     - shortest high / low, ns
     - longest low, ns
     - rows while switching
     - answers checked
   * - before 9b5bb32
     - before 243748b
     - 1
     - 8,807
     - 0.444 / 0.444
     - 3.182
     - 27,358
     - 1,828
   * - before 9b5bb32
     - before 243748b
     - 2
     - 8,445
     - 0.444 / 0.444
     - 3.174
     - 26,542
     - 1,761
   * - before 9b5bb32
     - before 243748b
     - 3
     - 8,951
     - 0.444 / 0.444
     - 3.181
     - 28,590
     - 1,898
   * - 9b5bb32
     - before 243748b
     - 1
     - 8,679
     - 0.444 / 0.444
     - 3.239
     - 27,575
     - 1,835
   * - 9b5bb32
     - before 243748b
     - 2
     - 8,951
     - 0.444 / 0.444
     - 3.183
     - 27,696
     - 1,834
   * - 9b5bb32
     - before 243748b
     - 3
     - 8,467
     - 0.444 / 0.444
     - 3.172
     - 26,637
     - 1,775
   * - 9b5bb32
     - 243748b
     - 1
     - 8,665
     - 0.444 / 0.444
     - 3.239
     - 27,336
     - 1,817
   * - 9b5bb32
     - 243748b
     - 2
     - 8,777
     - 0.444 / 0.444
     - 3.183
     - 27,505
     - 1,825
   * - 9b5bb32
     - 243748b
     - 3
     - 8,293
     - 0.444 / 0.444
     - 3.188
     - 25,836
     - 1,719
   * - 377542e
     - 243748b, routed
     - 1
     - 8,419
     - 0.444 / 0.444
     - 3.219
     - 26,132
     - 1,748
   * - 377542e
     - 243748b, routed
     - 2
     - 8,557
     - 0.444 / 0.444
     - 3.220
     - 27,646
     - 1,835
   * - 377542e
     - 243748b, routed
     - 3
     - 8,607
     - 0.444 / 0.444
     - 3.220
     - 27,222
     - 1,810

Every run passed, with no bench error.

The limit is half a pll_hi period less 1.5 ps, because the testbench places clock edges on a 1 ps grid.
The build takes about 7 minutes on 4 threads and each run about 15 seconds.

The check was shown to fail on a netlist from ``tests/cases/clock_switch_forced_gate.tcl``, which ties the enable of the pll_hi branch gate high while the interlock still sees the real synchronizer output.
pll_lo then starts while pll_hi keeps running, and the root carries the OR of both clocks:

.. code-block:: text

   ERROR at 1395.812 ns: core_clk_out period 0.8858 ns, expected 1.3333 ns
   core_clk_out: shortest high phase 0.444 ns, shortest low phase 0.001 ns, longest low phase 0.667 ns
   BENCH FAIL
   SWITCH shortest high 0.4440 ns, shortest low 0.0010 ns (at 5066.387 ns), limit 0.4430 ns, longest low 0.667 ns
   SWITCH FAIL
   CLOCK SWITCH FAIL

The script also fails when a tool, a netlist or a cell model is missing, when the build or a run stops, and on a time-out.

In these databases the scan stitch named each lockup latch and its output net alike (``scan_lockup_3_7``), which Verilog does not allow, and Verilator stopped on it.
The stitch now names the net ``scan_lockup_3_7_q``, and the script still renames such a net in its copy of an older netlist.

Not checked: the simulation has no delays, so the phases are those of the ideal root, and the clock tree's insertion and the mux cells' own delays are left to timing.
The top's final netlist does not exist yet, and the run has to be repeated on it.
