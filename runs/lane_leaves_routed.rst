Routed lane with leaf buffers under its gates
=============================================

The lane's tree stage with scripted leaf buffers under each row gate (``LANE_TREE=lane_leaves``, runs/lane_clock_tree_study.rst) had been judged at placement only.
We took it through the whole lane flow in a build folder of its own, at 8 threads:

.. code-block:: text

   make -C flow BUILD_DIR=/var/cache/ormara/exp/lane_leaves THREADS=8 LANE_TREE=lane_leaves lane-views lane-final-timing

The stage files up to placement were copied from build/flow/bsm_lane with their stamps, so the run started at the tree stage from the same 3_place.odb as the current lane.
It ran the tree, global route, detailed route, the hold ECO (``LANE_ECO=hold``), the final stage, the three corner views and the six final timing reports, and ended without an error after 48 minutes.
Below, the current lane is the database in build/flow/bsm_lane (TritonCTS tree and the hold ECO of runs/lane_hold_eco.rst), and the leaf lane is the database in the folder above.

Flow stages
-----------

The tree stage gave the figures of the study, and global route found no overflow:

.. code-block:: text

   worst slack max -23.09      (after the tree)
   worst slack max 12.75       (after repair)
   worst slack min -15.94
   Design area 4942 um^2 62% utilization.
   Total          1039425        330247           31.77%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 253868 um
   worst slack max 6.93        (global route, after repair)
   worst slack min -13.23

The hold left at global route is ``pix_ready`` into the pixel port's skid register, which the repair cannot pad further without breaking the same path's setup (RSZ-0064).
Detailed route reached 0 violations in 22 minutes.
The hold ECO then took 160 endpoints under 2 ps at FF, nearly all scan links between staging rows, and routed again 720 nets without stopping on DRT-1231, so the committed list of reroute pins was used as it stands:

.. code-block:: text

   eco: routed database, worst hold at fast -17.97 ps, worst setup at slow 21.99 ps
   eco: 160 endpoints under 2.0 ps of hold slack at fast
   eco: u_pixel_port/skid_valid$_SDFFE_PP0P_/D HB3xp67_ASAP7_75t_L hold -17.97 to 6.20 setup 67.40 to 7.55 ps
   eco: u_pixel_port/pix_valid$_SDFFE_PN0P_/D HB2xp67_ASAP7_75t_L hold -15.12 to -0.55 setup 58.38 to 19.60 ps
   eco: delay cells HB3xp67_ASAP7_75t_L 2 HB2xp67_ASAP7_75t_L 6 BUFx2_ASAP7_75t_L 152
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - stage
     - current lane (logs in build/flow/bsm_lane)
     - leaf lane (logs in the leaf lane's folder)
   * - tree, setup WNS / TNS before repair
     - -34.3 / -658 ps
     - -23.1 / -202 ps
   * - tree, setup / hold after repair
     - +4.7 / -9.5 ps
     - +12.8 / -15.9 ps
   * - global route, setup / hold before repair
     - -7.4 / -17.4 ps
     - +8.9 / -15.6 ps
   * - global route, setup / hold after repair
     - +1.5 / -4.2 ps
     - +6.9 / -13.2 ps
   * - global route overflow, wire length
     - 0, 264,367 um
     - 0, 253,868 um
   * - detailed route, violations at the end, elapsed
     - 0, 1 h 20 min
     - 0, 22 min
   * - hold ECO, cells
     - 59 (57 BUFx2, 2 HB1xp67)
     - 160 (152 BUFx2, 6 HB2xp67, 2 HB3xp67)
   * - hold ECO route, violations at the end, elapsed
     - 0, 36 min
     - 0, 10 min

Clock tree
----------

Arrivals are the rising edge at each of the 7,273 register clock pins, from the clk pin, in one OpenSTA session per corner on each 6_final.odb with its own 6_final.spef and the flow constraints, as the views are timed.
This session is not a flow target.
Its mean of the midpoints between early and late arrival matches the figure that each lane's views wrote to ``bsm_lane_clock_<corner>.txt``.
Figures without the driver are the lane as the top sees it, and figures with the BUFx4 that the flow constraints put on the clk port are the lane alone.

.. list-table::
   :header-rows: 1

   * - figure (6_final, extracted)
     - current lane
     - leaf lane
   * - SS late arrival, latest / mean / earliest, without driver
     - 227.0 / 216.4 / 188.0 ps
     - 179.4 / 166.2 / 143.4 ps
   * - SS late arrival, latest / mean / earliest, with driver
     - 254.0 / 243.5 / 217.5 ps
     - 199.3 / 186.1 / 163.3 ps
   * - SS mean for the top (views)
     - 198.7 ps
     - 152.5 ps
   * - FF late arrival, latest / mean / earliest, without driver
     - 154.1 / 140.1 / 119.6 ps
     - 124.8 / 112.7 / 98.9 ps
   * - FF late arrival, latest / mean / earliest, with driver
     - 164.6 / 150.7 / 131.0 ps
     - 132.7 / 120.7 / 106.8 ps
   * - FF mean for the top (views)
     - 129.4 ps
     - 104.0 ps
   * - TT mean for the top (views)
     - 154.0 ps
     - 120.4 ps
   * - clock buffers
     - 1,240 LVT (858 BUFx16f, 382 BUFx12f) and 472 dummy loads
     - 270 (231 BUFx16f and 36 BUFx12f SLVT, 3 BUFx12f LVT), no dummy loads
   * - clock gates
     - 53 ICGx2
     - 52 ICGx8DC, 1 ICGx4DC
   * - worst clock slew, SS / FF
     - 105.4 / 106.3 ps (input of clkbuf_leaf_5_clk_regs)
     - 65.2 / 63.2 ps (clock pin of u_unpack/pair_offsets[8])
   * - worst slew on any pin, SS / FF
     - 302.5 / 317.9 ps
     - 286.9 / 291.2 ps

The latest register now sits 179.4 ps after the lane pin at SS, against the plan's 250 ps for this segment (Clock tree and budgets), close to the placement estimate of the study (181.2 ps without the driver, 209.0 ps with it).
The mean that the top balances to falls by 46.2 ps at SS and 25.4 ps at FF.

Final timing
------------

The leaf lane's figures are the flow's final reports in its folder (``lane-final-timing``).
build/flow/bsm_lane holds no final reports of its present database: its timing logs there were written at 04:39 on the routed database before the hold ECO, and the same reports are kept in build/lane_noeco.
We give those, and the sign-off timing groups on the present database (build/signoff/lane_eco, which read the same 6_final.odb, runs/lane_hold_eco.rst), without running either again.
Failing endpoints are counted from the reports, which list five hold paths per group, so "5 or more" is a lower bound.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - current lane before its ECO (flow reports, build/lane_noeco)
     - current lane (sign-off, build/signoff/lane_eco)
     - leaf lane (flow reports)
   * - func_hi SS setup
     - +6.6 ps, 0 failing
     - +7.1 ps, 0
     - +5.5 ps, 0
   * - func_hi FF setup
     - +149.7 ps, 0
     - +153.9 ps, 0
     - +162.6 ps, 0
   * - func_lo SS setup
     - +215.5 ps, 0
     - +216.0 ps, 0
     - +231.6 ps, 0
   * - func_lo FF setup
     - +358.6 ps, 0
     - +362.8 ps, 0
     - +371.5 ps, 0
   * - scan_shift SS setup
     - +3,710.0 ps, 0
     - +3,417.4 ps, 0
     - +3,715.3 ps, 0
   * - scan_shift FF setup
     - +3,863.5 ps, 0
     - +3,488.5 ps, 0
     - +3,885.6 ps, 0
   * - func_hi and func_lo SS hold
     - +10.9 ps, 0
     - +11.5 ps, 0
     - +12.5 ps, 0
   * - func_hi and func_lo FF hold
     - -3.3 ps, 5 or more (15 at sign-off)
     - +1.3 ps, 0
     - +1.9 ps, 0
   * - scan_shift SS hold
     - +28.1 ps, 0
     - +11.5 ps, 0
     - +27.0 ps, 0
   * - scan_shift FF hold
     - -2.5 ps, 1
     - +1.3 ps, 0
     - -4.7 ps, 1
   * - slew, capacitance and fanout violators (flow reports)
     - none
     - not read
     - none
   * - cells (no taps, fill or decaps), SLVT
     - 30,264, 7.8%
     - 30,323, 7.8% (our session)
     - 27,770, 8.6%
   * - design area, utilization (our session)
     -
     - 5,412 um2, 67%
     - 4,995 um2, 62%
   * - hold cells from repair and ECO
     - 3,476
     - 3,476 and 59
     - 2,289 and 160
   * - routed wire, vias
     - 207,367 um, 378,201
     - 207,463 um, 378,473
     - 197,496 um, 353,443

The leaf lane misses hold by 4.7 ps on one endpoint, ``pix_ready`` into ``u_pixel_port/pix_valid``, in scan_shift at FF:

.. code-block:: text

   29   20.3   13.9   19.2  111.6 ^ clock_leaf_free_10/Y (BUFx16f_ASAP7_75t_SL)
                16.9    3.5  115.1 ^ u_pixel_port/pix_valid$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                        8.0  123.1   clock uncertainty
                       -4.4  118.7   library hold time
                            -114.0   data arrival time
                              -4.7   slack (VIOLATED)

pix_valid hangs on a leaf below a stand-in and is clocked at 115.1 ps at FF, 11 ps after the lane's mean of 104.0 ps, which is the hazard that the study found at the tree stage.
The ECO selects endpoints in func_hi only, and there it stopped at HB2xp67, because the next cell left less than 5 ps of setup at SS.
The func_hi report reads +1.9 ps on the same path.
The 6.6 ps between the modes come from the register that the port delays count from, which each mode picks nearest its mean arrival: u_input/u_half0/g_beat[1].beat[57] at 102.4 ps in func_hi and u_input/tile2_lengths[0] at 95.8 ps in scan_shift.

Views for the top
-----------------

The abstract is the same file as the current lane's.
The input arcs of the crossbar pins move with the earlier registers, from bsm_lane_fast.lib and bsm_lane_slow.lib of each lane (rising data, in ps):

.. list-table::
   :header-rows: 1

   * - pin
     - FF hold, current / leaf
     - FF setup, current / leaf
     - SS setup, current / leaf
   * - xbar_data[0]
     - 79.2 / 45.8
     - -62.5 / -31.1
     - -67.8 / -15.7
   * - xbar_data[31]
     - 81.9 / 48.3
     - -65.1 / -33.8
     - -76.0 / -24.0
   * - xbar_data[64]
     - 79.7 / 43.6
     - -63.0 / -28.9
     - -66.4 / -10.8
   * - xbar_data[127]
     - 88.2 / 52.2
     - -70.9 / -37.5
     - -81.1 / -28.8
   * - all 128 pins, median change
     - -35.6
     - +33.5
     - +54.0

The top launches crossbar data from registers balanced to the lane pin plus the lane's mean, so a top rebuilt on these views would launch about 25 ps earlier at FF and 46 ps earlier at SS.
By that estimate, which no run has checked, 14 of the 128 xbar_data pins lose FF hold at the top (up to 29 ps at xbar_data[91], [114] and [122], whose hold arc rises by 3 to 4 ps), and 113 lose SS setup by up to 20 ps.

Not run or not checked
----------------------

* Sign-off was not run on the leaf lane, so its timing groups, electrical checks, DRC, LVS, equivalence and IR drop are unknown. The router and the flow's antenna check reported no violations.
* The current lane's final flow reports were not made again, so its setup and hold figures come from its sign-off run and from the reports before its ECO.
* Insertion, slew, clock cells and area come from our own OpenSTA sessions on the two final databases, not from a flow target. Clock slew was read at SS and FF only, where sign-off reads it at TT.
* The top was not rebuilt on the leaf lane's views, so flat insertion from the PLL pins, core skew and the top's slack at the lane pins were not measured.
* Power was not measured.
