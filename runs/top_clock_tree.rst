Top clock tree and lane balance
===============================

The top's tree is built in four steps by the clock tree stage.
The eight lane root gates are placed under their lanes' clock pins and taken off the core root, and so are the ten SRAM clock pins.
TritonCTS then builds the top's own trees, and each SRAM clock pin is hung on the nearest leaf net of the core register tree.
A trunk of five BUFx12f runs from the clock mux along the band under the lanes to the die centre, and a two-tier binary tree of equal wires feeds the eight gates.
Last, delay buffers go in at the root of whichever side is early, until the top's registers are on average as late as the lanes' registers, whose insertion delay below the pin (198.5 ps at SS) comes with the lane's views.

The first run on the new netlist stopped in the leaf search for the SRAM clocks, because the tree builder's dummy loads are buffers that drive no net:

.. code-block:: text

   [INFO CTS-0037] Total number of delay buffers: 49
   Error: cts.tcl, 159 invalid command name "NULL"

The search now skips buffers without an output net.
The next run balanced the two sides with seven buffers:

.. code-block:: text

   lane registers 718.6 ps, top registers 615.8 ps
   ...
   lane registers 718.6 ps, top registers 717.6 ps
   lane balance: 7 delay buffers

So the core registers sit about 720 ps after the PLL pin at SS, against the 595 ps of the specification, and the lane pins at about 520 ps.

After the tree, cfg_clk's registers sat at 1,293.6 ps (limit 420 ps).
The cfg divider's flop is clocked by core_clk and became a sink of the core register tree, 759 ps after the edge, before an INVx1 (101 ps) and the cfg test mux (131 ps).
Clocking the divider from the first trunk buffer instead took cfg_clk to 833.5 ps in a trial on a copy, which is not yet in the flow.

After the tree the control inputs also read far worse than at placement:

.. code-block:: text

   Startpoint: scan_in[15] (input port clocked by cfg_clk_out)
   Endpoint: u_bank6/hold_data[3]$_DFF_P_
    977.8 2321.9 v input external delay
            -923.1   slack (VIOLATED)

Their delays count from ``cfg_clk_out``, which no register is clocked by, so the launch carries that clock's propagated latency (1,344 ps), while their bound to the core registers ignores clock latency.
The flow leaves these bounds out of its setup repair (a setup false path from ``scan_in*``, the resets and ``clk_sel``, top only), and they stay for the constraints to settle.

.. list-table::
   :header-rows: 1

   * - run
     - core registers, ps
     - lane registers, ps
     - cfg registers, ps
     - balance buffers
   * - trunk and tree, divider on the core tree
     - 717.6
     - 718.6
     - 1,293.6
     - 7
   * - divider on the first trunk buffer (trial)
     - about 738
     - 738.1
     - 833.5
     - 8

All figures are at SS on placement parasitics, with the routed lane's views.
The insertion limits of 595 ps and 420 ps are missed by both runs, and the path from the PLL pin to the lane pins (about 520 ps against 385 ps in the plan's budget) is not yet broken down.

Setup repair after the tree was stopped after 25 minutes without progress, at -235.7 ps on 494 endpoints.
The worst endpoints are clock-gate enables (``u_context_port/u_request_gate/u_icg/ENA``), whose gates are clocked about 220 ps before the flops that drive the enables, so no data buffering can recover them.
The top has no routed database in this run.
