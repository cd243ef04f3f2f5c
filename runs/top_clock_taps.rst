Top clock tree from matched taps
================================

The default top (runs/top_rebuild.rst) clocks its own registers from one TritonCTS tree over the whole die.
Flat over both levels at SS its latest register sits 784.7 ps after the PLL pin, and core-register skew is 194.7 ps, with the latest at a crossbar register of lane 7 at the band's east end.
Read on that routed database (func_hi, SS, extracted), the clock path to that register runs through three wire buffers on the core root (106 ps), six delay buffers that the tree builder put on the register branch to balance it against the clock-gate branch (130 ps) and nine tree levels (290 ps).
The lanes' side reaches the lane pins at about 482 ps, of which 374 ps is the trunk and its binary tree.

``flow/scripts/top_taps.tcl`` builds the distribution from the data flow instead, as ``TOP_TREE=top_taps`` in the flow:

- the core test mux drives a BUFx24 root, and a scripted trunk with an H-tree of equal segments reaches a tap buffer beside each lane gate, plus a centre tap and a fill-path tap;
- every top register, clock gate and lockup latch goes to its nearest tap, whose local root buffer sits at the centroid of its sinks, and the tree builder runs only below the local roots (``-clk_nets``);
- delay buffers in front of each local root bring its registers' mean arrival to the lanes' mean;
- each SRAM has its own clock driver, and the trunk is routed under a non-default rule of twice the width and spacing;
- ``make -C flow top-tree-segments`` and ``top-final-segments`` print the insertion segment by segment (flow/scripts/clock_segments.tcl).

The default flow stays on ``top_tree`` until a tap run beats it at global route.
Every figure below is a late arrival at SS with the 5% derate in func_hi, on placement parasitics (tree) or global-route parasitics (GRT), with clock wires estimated on M5.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - mux output to lane taps
     - lane registers
     - tap to top registers, latest
     - cfg_clk latest
     - setup after repair
   * - taps 1 (tree)
     - first build, gates moved to their registers, delay on a lane gate when its tap's registers were late
     - 385 ps (taps within 3 ps)
     - 687 ps, lane 1 827 ps
     - 251 to 370 ps
     - 474.7 ps
     - not run
   * - taps 2 (tree, GRT)
     - no delay on lane gates, leaf clusters of 16 within 40 um
     - 385 ps tree, 389 ps GRT
     - 684 to 691 ps tree, 690 to 698 ps GRT
     - 251 to 415 ps GRT
     - 552.7 ps tree, 627.8 ps GRT
     - -149.9 ps tree, -227.1 ps GRT (TNS -36.9 ns)
   * - taps 3 (tree, GRT)
     - trunk buffers every 75 um, leaf buffers under every gate (groups of at most 32, gate sized ICGx8DC or ICGx4DC), stand-ins for ungated registers, tree builder only above the gates, tag and context SRAMs at the mean arrival
     - 367 to 370 ps
     - 669 to 677 ps
     - 254 to 432 ps
     - 470.1 ps
     - -97.4 ps tree (TNS -14.8 ns), -120.4 ps GRT (TNS -23.4 ns)

Taps 1 showed the structure matched: the eight lane taps arrived within 3 ps of each other.
Its policy of delaying a lane gate when the top's registers under that tap were late put 142 ps on lane 1 and was dropped.
In taps 2 the leaf-cluster settings left every top register's arrival unchanged and made the cfg tree 78 ps later, so they were dropped as well.

Taps 2 was taken through setup repair, hold repair (4,121 hold buffers, against 5,609 in the default top) and global route without overflow, and stopped there:

.. code-block:: text

   segment  pll_hi_clk to mux output     69.0 ps
   segment  mux output to tap lane7       388.8 ps (tap at 457.8)
   segment    tap to gate 1.9, gate 34.1, gate to lane pin 2.2, lane pin to registers 198.5: lane registers at 694.5 ps
   segment    tap to top registers: mean 335.6, latest 414.5 ps (317 registers, mean at 794.4, latest at 873.3)
   worst slack max -227.12

Setup at global route was 129 ps worse than the default top's (-97.9 ps), and the clock was no earlier, so the run did not go on to detailed routing.
The reports gave four causes:

- The trunk's 150 um segments cost 80 to 100 ps each on both estimates, and global route left the trunk off M7 (0.7% of M7 used), so the double-width rule did not show.
- Below each clock gate the tree builder put three buffer levels with leaves of 7 to 12 registers, and the gates were ICGx2 cells with 50 to 70 ps of delay, so a gated register sat 250 to 415 ps below its tap.
- Moving each gate to its registers let the tree builder clone the request queues' gates far from their enables (``clone_1_u_queue1/g_entry[0].u_gate/u_icg/ENA``, -434.5 ps at the tree stage through a 54.6 fF enable wire).
- The tag and context SRAMs, clocked 50 ps early with the banks, missed setup on their address inputs (-149.9 ps after setup repair).

cfg_clk registers sat 300 ps ahead of the core registers they feed at FF, which is where most hold buffers went (cfg to context-port paths, -267.8 ps before repair at FF alone).

Taps 3 took the causes in turn.
Trunk buffers every 75 um gained 18 ps on the placement estimate.
The tree builder now builds only above the gates and stand-ins, so it cloned no gate, and the queue gates' enables no longer lead the setup list.
The tag and context SRAMs moved to the mean register arrival (685 ps), the banks stay 50 ps early (624 to 635 ps).
Tap means fell to 251 to 286 ps below their taps, but a few gates whose registers spread over 150 um or more now drive leaves far apart, so the latest register under lanes 1, 2 and 5 is 396 to 432 ps below its tap.

Flat timing at the tree stage
-----------------------------

``make flat-timing`` in its estimate mode (``FLAT_ESTIMATE=1``, placement parasitics, func_hi) reads the tree stage of the default top and of taps 3 with the routed lane, on the same footing.
Slack is taken with ideal clocks there, so only the clock figures count:

.. list-table::
   :header-rows: 1

   * - tree stage, flat
     - default top (fe49345)
     - taps 3
   * - insertion from pll_hi_clk, SS / FF
     - 796.4 / 555.8 ps
     - 746.9 / 506.6 ps
   * - core-register skew, SS / FF
     - 316.2 / 252.9 ps
     - 298.5 / 205.2 ps
   * - cfg_clk insertion, SS / FF
     - 488.4 / 329.8 ps
     - 424.8 / 286.6 ps

The default top's routed figures (784.7 ps insertion, 194.7 ps skew at SS) show that the tree-stage estimate reads skew about 120 ps high.
In taps 3 the latest register is a lockup latch under lane 1's scan input (``scan_lockup_1_3``), and the earliest a crossbar register of lane 1 (``u_crossbar/g_lane[1].valid_q``).

Taps 3 at global route
----------------------

Taps 3 was taken through setup repair, hold repair and global route (no overflow) with the flow's own stages.
Hold repair put in 2,176 buffers, against 4,121 in taps 2 and 5,609 in the default top.

.. code-block:: text

   segment  pll_hi_clk to mux output     69.0 ps
   segment  mux output to tap lane4       355.6 ps (tap at 424.6)
   segment    tap to gate 1.1, gate 32.0, gate to lane pin 2.5, lane pin to registers 198.5: lane registers at 658.6 ps
   segment    tap to top registers: mean 271.3, latest 461.7 ps (1633 registers, mean at 695.9, latest at 886.3)
   segment  cfg_clk registers: mean 416.3, latest 488.6 ps (385)
   worst slack max -120.44

.. list-table::
   :header-rows: 1

   * - global route, func_hi SS
     - default top (fe49345)
     - taps 3
   * - setup WNS / TNS after repair
     - -97.9 ps / -16.5 ns
     - -120.4 ps / -23.4 ns
   * - hold buffers (tree stage repair)
     - 5,609
     - 2,176
   * - overflow
     - 0
     - 0

Setup at global route is 22.5 ps worse than the default top's, and the worst paths are now the grant stage's entry registers and lane 0's scan input, not the miss-match paths.
The lane taps stay matched within 6 ps, and the tap means within 30 ps of the lanes' mean, but the latest top registers under lanes 1, 2, 4 and 5 sit 190 to 230 ps after their taps' means, behind gates whose leaves are far apart.
Taps 3 was routed to judge the structure on extracted parasitics (runs/top_clock_taps.rst, next section).

Taps 3 routed
-------------

Taps 3 was routed again on the rebuilt machine (build/try, runs/machine_rebuild.rst).
Detailed routing took 126 minutes at 27 GB peak and ended with 3 markers (Rect Only), so the database is not clean.
Sign-off's timing groups on it (``signoff run signoff/bsm_top.toml --only timing,levels -D flow=build/try``, build/signoff/taps3) and ``make flat-timing`` on its final netlist with the rebuilt lane (build/flat_taps) gave:

.. list-table::
   :header-rows: 1

   * - routed top
     - default top (fe49345, sign-off run)
     - taps 3 (build/signoff/taps3, build/flat_taps)
   * - setup func_hi SS
     - -132.8 ps, 573 endpoints
     - -132.2 ps, 648 endpoints (TNS -28.4 ns), context port state into the tag SRAM's address
   * - setup func_lo SS
     - -44.9 ps
     - met
   * - hold FF, functional modes
     - -61.5 ps, 1,077 endpoints
     - -123.8 ps, 510 endpoints (bank bus data into crossbar lane 7)
   * - slew over 320 ps at SS
     - 288 pins, worst 987 ps
     - 169 pins, worst 613 ps at the CLK pin of crossbar lane 7's data gate
   * - core_clk port-register skew at SS
     - 60.7 ps
     - 89.6 ps (u_queue3)
   * - flat insertion at SS / FF
     - 784.7 / 551.5 ps
     - 908.0 / 673.5 ps, latest at crossbar lane 7's data registers
   * - flat core-register skew at SS / FF
     - 194.7 / 161.7 ps
     - 276.7 / 223.2 ps
   * - flat cfg_clk insertion at SS / FF
     - 491.8 / 335.1 ps
     - 445.1 / 306.3 ps
   * - port buffers
     - pass
     - fail on pll_hi_clk and pll_lo_clk, whose tree buffers the tap script removes

The lane taps stay matched after routing (356.7 to 360.4 ps from the mux output, lane registers at 657.6 to 661.7 ps, ``make -C flow top-final-segments``), and cfg_clk is 47 ps earlier, but the top's own registers under lane 7 are not.
Crossbar lane 7's data gate sees 613 ps of slew on its clock pin, so its registers come 250 ps after the lanes' and set both the flat insertion and the skew, and the hold misses follow them.
Taps 3 is therefore not adopted, and the default stays ``top_tree``.
The next tap run has to drive each gate's clock pin from a buffer beside it, keep the PLL pins' input buffers, and be judged at global route on gate clock slew as well as arrivals.

Taps 4 (tree, global route)
---------------------------

The fourth tap run took the findings of taps 3 at the trunk, which placement and global route both read at 365 to 390 ps against a budget of 230 ps.
At SS a BUFx24 stage costs about 24 ps before its wire (Liberty, 23 fF load), so the trunk's time is mostly stages, and its wire is cheap only on M6 and M7 at twice the width.
Changes, all in ``top_taps.tcl`` and ``top_global_route.tcl``:

- two trunk segments of 150 um to the centre and no h0 buffer, so six buffers from the mux to a lane tap instead of nine;
- while global route runs, the nets under the trunk rule are its only clock nets, on M6 and M7, and the other clock nets route as signals (the router has one layer range for all clock nets);
- the PLL pins keep the tree builder's input buffers, which the port-buffer check asks for;
- a fanout limit of 8 instead of 4 under the local roots, whose trees were four levels deep;
- an equal delay on all eight lane gates where the top's registers come later on average than the lanes'.

The run was made in a scratch folder on the placement of the present RTL with the previous lane's committed views (the TritonCTS lane, mean 198.7 ps), at 6 threads, while the leaf-buffer lane was being routed, so its figures compare with taps 3 and not with the adopted lane.

.. code-block:: text

   segment  mux output to tap lane7       383.8 ps (tap at 451.5)       (tree stage, placement parasitics)
   segment    tap to top registers: mean 260.1, latest 409.5 ps (767 registers)   (lane5)
   segment  cfg_clk registers: mean 414.5, latest 489.2 ps (385)
   lane gates: lane registers 655.2 ps, top registers 655.5 ps, 0 delay buffers each
   worst slack min -417.73   ->  -225.03 after hold repair (363 buffers, RSZ-0066)
   worst slack max -304.46   (global route, before repair)
   [ERROR GRT-0183] Net clock_leaf_lane4_net_26: heap underflow during 3D maze routing.

The trunk's layers were judged apart from the stage, by global route and its parasitics on the run's tree-stage database, once with the trunk on M6 and M7 and once on M4 to M7 as before (an own session, not a flow target):

.. list-table::
   :header-rows: 1

   * - global-route parasitics, func_hi SS
     - trunk on M4 to M7
     - trunk on M6 and M7
   * - mux output to lane taps
     - 384.2 to 385.6 ps
     - 358.7 to 361.8 ps
   * - mux output to the centre tap
     - 314.5 ps
     - 303.8 ps
   * - cfg_clk registers, latest
     - 503.1 ps
     - 461.6 ps

The upper layers took 24 ps off the trunk on these parasitics, which do not see the double width, and the trunk stays 130 ps over its budget.
The local trees with fanout 8 brought the tap means to 233 to 287 ps, but the latest registers of lanes 1, 2 and 5 are still 380 to 470 ps below their taps, behind gates whose leaves lie far apart.
Hold at the tree stage was far worse than in taps 3 (-417.7 ps at ``u_bank1/bus_data[104]`` SI, against 2,176 buffers that cleared taps 3), setup at global route was -304 ps before repair, and the route after repair stopped with GRT-0183 on a leaf net.
Taps 4 is not adopted.
The trunk needs fewer stages than even six BUFx24 can give, or a mesh or spine on M8 and M9, and the gated registers far from their taps need gates of their own near them; neither was tried here.
