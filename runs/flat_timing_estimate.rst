Flat timing of the placed levels
================================

Sign-off times the top through the lane's Liberty view, so paths that cross the lane boundary are timed only as the view describes them.
``make flat-timing`` links the lane's netlist under each of the eight ``u_laneN`` instances, reads the top's SPEF and each lane copy's with ``read_spef -path u_laneN``, and times every mode at SS and FF in sessions of one mode and one corner.
It then takes the clock insertion and skew over every core register of the top and the lanes.

No routed database existed yet, so this run used ``FLAT_ESTIMATE=1``.
Both levels' placed databases were written out with ``write_verilog``, and their parasitics were estimated from placement (``estimate_parasitics -placement``, clock nets on M5, as in the flow's placement timing).
The top was the placement of 01:54 with the registered queue heads, and the lane the placement of the 22:03 netlist.
Slack was taken with ideal clocks, so hold and the clock figures say little until the tree is built.
Six sessions took 8 min 42 s at four threads and about 4.4 GB.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - flat setup, ps
     - top alone, ps
     - lane alone, ps
     - flat hold, ps
   * - func_hi
     - SS
     - -269.3 (17 endpoints)
     - -31.1
     - +29.3
     - +18.6
   * - func_lo
     - SS
     - -269.3 (4 endpoints)
     - +42.7
     - +282.6
     - +18.6
   * - scan_shift
     - SS
     - -222.6
     - not run
     - not run
     - +18.6
   * - func_hi and func_lo
     - FF
     - -191.1
     - not run
     - not run
     - -8.2 (46 endpoints)
   * - scan_shift
     - FF
     - +352.0
     - not run
     - not run
     - -8.2

The top and lane figures are the flow's placement reports of the same databases, which give setup at the slow corner only.

Flat timing adds four failing endpoints in the functional modes, the scan outputs that lanes 6 and 7 drive:

.. code-block:: text

   Startpoint: u_lane7/u_pixel_port/pix_data[20]$_DFF_P_
   Endpoint: scan_out[15] (output port clocked by cfg_clk_out)
        1  120.4   37.0   49.0  156.8 ^ u_lane7/wire4043/Y (BUFx16f_ASAP7_75t_L)
                3014.4 1001.5 1158.2 ^ scan_out[15] (out)
                              -269.3   slack (VIOLATED)

The lane's scan output reaches the west-edge pin over more than 500 um of top wire with no buffer, 3.0 ns of slew.
The top alone reads the same path at +362.8 ps, because it times the lane's ``clk`` to ``scan_out[1]`` arc at -150.7 ps, while the lane's slow view gives 190 to 441 ps in its tables and the flat netlist reaches the lane's last buffer at 157 ps.
Behind these four endpoints the flat worst path is the top's own, ``u_context_port/state[9]`` to the tag SRAM at -31.1 ps.
The scan_shift miss is the unbuilt core root (2,267 loads, 9.7 ns slew) on its way to ``core_clk_out``, and the FF hold misses are SRAM address and data inputs (50 ps of library hold), both expected before the tree and hold repair.

The SPEF row fails at every corner on 27 partially annotated drivers.
They are the lockup latches, whose output net carries the instance's own name, so that a node such as ``scan_lockup_15_27:0`` is read as a pin of the latch and the net keeps only part of its wire.

Clock figures were taken on nets without a tree (insertion 28.4 ns at SS, skew 21.2 ns), so they fail and mean nothing yet.
The divider was left out of the population, which held 64,011 core registers and 389 cfg_clk registers.

Bad case
--------

``tests/cases/flat_lane_far.tcl`` puts ``u_lane0`` on top of ``u_lane7`` in a copy of the top's placed database, so its crossbar and pixel nets cross the die.
Timed the same way, func_lo at SS failed far worse:

.. code-block:: text

   FLAT_DIR=build/flat/cases/lane_far TOP_PLACED=build/flat/cases/flat_lane_far.odb FLAT_MODES=func_lo FLAT_CORNERS=SS \
     FLAT_ESTIMATE=1 tclsh scripts/flat_timing.tcl
   func_lo     SS     setup      -523.8       none      282.6   -806.4 >= 0     FAIL

.. list-table::
   :header-rows: 1

   * - func_lo, SS
     - placed database
     - lane 0 moved
   * - worst setup
     - -269.3 ps
     - -523.8 ps
   * - failing endpoints
     - 4
     - 178
   * - total negative slack
     - -657.5 ps
     - -57,224.8 ps

The worst paths then run from ``srch0_pix_ready`` into lane 0's row issue and staging registers.

Without routed inputs, ``make flat-timing`` stops with exit code 2 (``cannot read build/flow/bsm_top/6_final.v``).
The clock limits come from ``signoff/targets.toml``.
No routed run, no comparison with sign-off's level reports and no flat hold with a built tree have been made.

First routed top
----------------

``make flat-timing`` on the final netlists and SPEF of commit 4e2993d (the first routed top and the routed lane) agreed with the top's own sign-off run in every mode and corner (change 0.0) except scan_shift setup, where the flat run reads the lanes' inner paths too.
It failed, as the levels do, on setup in func_hi (-104.8 ps) and func_lo (-6.5 ps), on hold at both corners, and on the clock figures:

.. code-block:: text

   func_hi SS insertion from pll_hi_clk (65122 regs)         780.7        595 FAIL
     latest at scan_lockup_8_15/CLK
   func_hi SS core register skew                             172.4        100 FAIL
   func_hi SS cfg_clk insertion (390 regs)                   444.2        420 FAIL
   func_hi FF insertion from pll_hi_clk (65122 regs)         537.3        595 PASS
   func_hi FF core register skew                             128.3        100 FAIL

The latest core clock arrives at a lockup latch that sits under its lane's scan_in pin, one long clock wire from its leaf; the script counts lockup latches among the core registers.
