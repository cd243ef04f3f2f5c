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

Second tree: one corner a session
---------------------------------

Loading the tree of the first run (``4_1_tree.odb``) once with the slow corner alone and once with both corners showed where the stuck repair came from.
With both corners loaded, OpenSTA takes the generated clocks' source latency of one corner for the other: the same ICG enable path read

.. code-block:: text

   slow alone:   u_context_port/u_request_gate/u_icg/ENA   -89.3 slack (core_clk capture latency 699 ps)
   slow + fast:  u_context_port/u_request_gate/u_icg/ENA  -235.9 slack (core_clk capture latency 563 ps)
   slow + fast, hold at FF: u_cfg/s_axil_rdata[20]$_DFFE_PP_/D  -827.95 slack

so the two-corner repair chased about 146 ps of setup on every core path, and its hold repair would have padded hundreds of cfg and core paths that no single-corner session misses.
The top's tree and repairs now load one corner each (``top_tree.tcl`` and ``top_repair.tcl``): the tree and setup repair at the slow corner, hold repair at the fast corner, and global route at the slow corner.
The lane keeps its two-corner stages, since its only clock is a primary clock at its port.

The clock path of the first tree had three faults, each read from its expanded clock path:

- The tree builder's clock-net repair moved the core test mux 266 um east, to the middle of its loads, and buffered the wire back to the OR gate (three buffers, about 100 ps). The mux chain's cells are now held in place while the tree is built.
- The cfg divider's flop was a sink of the core register tree, 759 ps after the edge, and its INVx1 and the cfg test mux drove long wires (slews of 272 and 177 ps). The divider is now clocked from the trunk's first buffer, with its inverter and the cfg test mux beside it.
- The test muxes (AO22x2) drove their trees' wires directly. Each now has a BUFx16f beside it, and the two PLL pins drive the mux's source gates without the tree builder's two buffer levels.

The mux chain and the trunk are SLVT (ICGx4, OR2x6, AO22x2, BUFx16f), as the plan allows, and the lane gates are ICGx4.

.. code-block:: text

   lane registers 605.3 ps, top registers 581.4 ps
   lane registers 601.3 ps, top registers 599.3 ps
   lane balance: 1 delay buffers
   cfg registers 386.8 ps, core registers 599.2 ps

The control-input bounds (resets, clk_sel, scan_in in the functional modes) now keep clock latency, so the capture register's arrival stands against the port reference's (constraints, asynchronous inputs); after the tree they read +158 ps and better, where they read -464 to -923 ps.

.. list-table::
   :header-rows: 1

   * - run
     - core registers, ps
     - lane registers, ps
     - cfg registers, ps
     - balance buffers
   * - first tree
     - 717.6
     - 718.6
     - 1,293.6
     - 7
   * - second tree (one corner)
     - 599.3
     - 601.3
     - 386.8
     - 1

Setup repair at the slow corner then ran to its end in about 8 minutes: from -211.8 ps (TNS -23,798 ps, 381 endpoints) to -211.8 ps (TNS -1,943 ps, 149 endpoints).
What is left:

- ``scan_out[15]`` and ``scan_out[14]``, -211.8 and -161.0 ps: the functional-mode bound from the last lane's chain end at the east end to the west-edge pins.
- Lockup latch to lane ``scan_in``, -162.5 ps and better on five lanes: the latch drives a 229 ps wire (56 fF) to the lane pin in the half cycle after the falling edge.
- Logic paths to ``u_grant`` (-67.8 ps), a bank SRAM's ``we_in`` (-60.2 ps) and ``u_tag_pipeline`` (-49.9 ps).

Hold repair at the fast corner inserted 4,372 hold buffers for 4,205 endpoints (worst -167.8 ps before, -13.3 ps after legalization), and the area is 98,093 um2 (52%).
All figures are at placement parasitics (tree stage logs ``top_tree.log``, ``top_repair.setup.log``, ``top_repair.hold.log``).
