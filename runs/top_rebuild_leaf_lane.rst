Top rebuilt on the leaf-buffer lane
===================================

With the build folder lost to a change of machine, the top had to be built again in any case, and we built it on the adopted leaf-buffer lane (runs/lane_leaves_adopted.rst) and on the RTL with the R channel register (doc/plan.rst, Changes after freeze), with the default tree (``TOP_TREE=top_tree``) and the flow's own targets at 8 threads:

.. code-block:: text

   make -C flow THREADS=8 top-grt

The lane's mean clock arrival for the top fell from 198.7 to 154.1 ps at SS, so the tree stage balances the top's registers to an earlier target, and the question for this run was how far the flat insertion and the setup at the tree stage and at global route move with it.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - figure, func_hi SS
     - default top on the TritonCTS lane (runs/machine_rebuild.rst, runs/top_clock_taps.rst)
     - this run
   * - lane registers and top registers, mean, after the balance
     - about 600 ps
     - 575.1 and 573.9 ps
   * - setup after the tree stage's repair
     - -76.9 ps (TNS -5.44 ns)
     - -80.0 ps (TNS -7.28 ns)
   * - hold buffers at the tree stage (both corners), hold after
     - 5,609
     - 3,524, -2.45 ps (from -288.7 ps)
   * - flat insertion from pll_hi_clk, SS / FF (estimate)
     - 796.4 / 555.8 ps
     - 722.2 / 488.6 ps
   * - flat core-register skew, SS / FF (estimate)
     - 316.2 / 252.9 ps
     - 287.8 / 206.2 ps
   * - flat cfg_clk insertion, SS / FF (estimate)
     - 488.4 / 329.8 ps
     - 475.1 / 316.3 ps

The flat figures are ``make flat-timing FLAT_ESTIMATE=1`` on the tree-stage database with the routed lane (placement parasitics; the slack rows of that mode are not judged).
The latest register at SS is a lockup latch on a lane's scan input (``scan_lockup_10_18``), and the earliest is a lane's pix_valid, which the lane now clocks about 30 ps before its mean on purpose.
The routed default top read about 120 ps less skew than this estimate (runs/top_clock_taps.rst), so the estimate places the routed skew near 170 ps, still over the limit of 100 ps, and the insertion about 125 ps over its limit of 595 ps.

Global route
------------

.. code-block:: text

   global route, setup step:  worst slack max -255.24 before repair, -205.70 after (tns max -19232.90); no overflow, 1,090,941 um
     u_tag_pipeline/compare_tile_x[6]$_DFF_P_/D   -205.70
     u_tag_pipeline/compare_error$_DFF_P_/D       -144.58
     u_tag_pipeline/compare_count$_DFF_P_/D       -132.30
   fab_clk group: worst +8.40 ps (u_fill/stale[6]), the R channel's per-ID state now fed from the input register

.. code-block:: text

   global route, hold step:  worst slack min -70.68 before repair; 1,365 hold buffers; -42.07 after (both corners loaded)
                             worst slack max -192.81, tns max -57106.09; no overflow, 1,098,033 um

The hold step loads both corners, where the divided clocks' latencies mix (runs/top_clock_tree.rst), so its hold figure is not sign-off's, and its 1,365 buffers tripled the setup TNS.
Setup after global route is worse than on the earlier run below (-192.8 against -168.2 ps after the hold step) and than on the default top of the previous machine (-114.1 ps, runs/machine_rebuild.rst), and the tag pipeline's compare registers now lead.
Global route does not repeat exactly between runs (runs/machine_rebuild.rst), and this run also has the RTL change, so the two causes were not separated.

An earlier run of the same stages on the frozen RTL and the lane's first build (whose valid registers had no leaf) went through global route, in a scratch folder.
Its tree stage needed 1,474 fewer hold buffers; the R channel register's 263 flops, which now take the m_axi_r* inputs directly, account for part of the difference, and the rest was not traced:

.. code-block:: text

   tree stage:  worst slack max -63.63 (TNS -1.73 ns) after repair; 2,050 hold buffers, worst slack min -5.57 (frozen RTL)
   global route, setup step:  worst slack max -159.72, tns max -6780.68
     clone_1_u_queue0/g_entry[0].u_gate/u_icg/ENA  -159.72   (a gate the tree builder cloned far from its enable)
     u_tag_writer/u_tag_sram/u_macro/addr_in[0]    -116.59
     u_context_port/u_context_sram/u_macro/addr_in[2]  -92.48
   global route, hold step:   844 hold buffers; worst slack min -21.83 (both corners loaded); worst slack max -168.20, tns max -10374.12
   no overflow, 1,094,109 um

The misses at global route are the ones that the ECO rounds of the previous machine met (runs/top_eco_round3.rst): the cloned queue gates, and the tag and context SRAMs' addresses.

Detailed route and the first ECO round (first machine of 2026-12-25)
-------------------------------------------------------------------

The same database went on with ``make -C flow THREADS=8 top-route`` and then ``make -C flow THREADS=8 TOP_ECO=hold top-gds``, which stops after the first ECO round (flow/scripts/top_eco.tcl); the default ``TOP_ECO=hold3`` chains two more rounds, about 80 minutes each on this top, which were not run.

.. code-block:: text

   detailed route:  73 minutes, 0 violations
   routed, before the ECO (own timing read of the routed database with its extraction):
     func_hi SS setup  -179.5 ps, TNS -46.5 ns
       u_tag_pipeline/compare_channel[1] -> u_queue7/read_pointer[2]
       launch clock 593.0 ps, capture clock 500.5 ps; two nets of 35 to 37 fF add 126 and 146 ps
     func_hi SS hold   -63.0 ps, m_axi_rdata -> u_fill/r_stage_data
       the gated fab clock's buffer clkbuf_1_1_0_u_fill/fab_gclk drives 64.2 fF at 74 ps of slew,
       84 ps after the fab reference register
     func_lo SS setup  +120.3 ps (the R channel register took the previous miss of -28.9 ps)
   first ECO round:  1,364 threshold voltage swaps (estimate -179.5 -> -160.8 ps), 751 delay cells,
                     15,964 nets routed again
     first edit run stopped about 50 minutes in: [ERROR DRT-1231] at u_grant/g_lane[4].idle_q SI,
     a scan input that no change stood beside, as in the earlier rounds; the pin is now in
     flow/bsm_top/eco_reroute_pins.txt, and the second edit run routed with 0 violations in 79 minutes

Sign-off, as far as it ran
~~~~~~~~~~~~~~~~~~~~~~~~~~

A whole run with ``--record`` on a copy of the final database (``-D flow=build/flow_r1``) was stopped by the machine's shutdown while drc, levels, goals and the record were still running, so it gave no verdict and recorded nothing in runs/signoff.csv.
The checks that had reported by then, as read from its console:

* passed: lock, size, placement, structure, design, grid, bench (16 of 16), equiv, coverage, parasitics, corners, macros, rtl, power, lvs, gatesim (20 of 20), ir, exceptions, constrained, sdc, routing;
* rebuilt: error, since the top's hand-off views had not yet been built for this database;
* crossings: failed on the crossing list. Synthesis merges the top Gray bit with the top binary bit in three of the four FIFO pointers, and on the RTL with the R channel register the three are the AR FIFO's two and the R FIFO's write pointer, no longer the R FIFO's read pointer. The list in signoff/bsm_top.toml now names ``u_fill.u_ar_fifo.write_bin[2]`` in place of ``u_fill.u_r_fifo.read_bin[2]``, and ``--only crossings`` with its own output folder then passed on the same database;
* slack: setup func_hi SS -158.0 ps on 433 of 20,772 endpoints, TNS -33.16 ns; func_lo met; hold at FF -6.2 ps on 42 endpoints in func_hi and func_lo and 35 in scan_shift (u_crossbar/g_lane[5].data_q[104] to u_lane5/xbar_data[104]); hold at SS and TT met;
* electrical: capacitance 23.74 fF on hold24206/Y (limit 23.04 fF) in every mode and corner; slew over 320 ps on 185 pins at SS in func_hi (worst 453 ps at hold24206/Y), 49 at TT and 63 at FF;
* clocks: clock slew 159.16 ps at TT on 94 register clock pins (u_crossbar/g_lane[7].data_q[124]); core_clk port-register skew 59.0 ps at SS in func_hi (u_queue0/write_pointer[0], 24 of 897 over 44.4 ps), 53.1 ps at TT and 49.95 ps at FF (4 over each).

The project's own checks on the same final netlists:

* ``make flat-timing``: insertion 733.6 ps at SS and 506.3 ps at FF (limit 595 ps), core-register skew 145.7 and 112.2 ps (limit 100 ps), cfg_clk insertion 449.8 and 300.1 ps (limit 420 ps); latest register scan_lockup_10_18, earliest u_tag_pipeline/staged_tile_y[5][5]; FF hold over both levels -17.8 ps. Fails.
* ``make scan-shift``: 16 of 16 chains shift. Passes.
* ``make slvt``: 9.0% with eight lanes (top 10.5%, lane 8.6%; limit 28%). Passes.
* ``make final-floorplan-check``: top 52.6% final, lane 61.7% final, channel 11.66 um. Passes.
* ``make idle-power``, ``make clock-switch`` and ``make views`` were running when the machine stopped and gave no result.

All of these databases and logs were lost with that machine; the figures above were copied from the consoles while the runs went on.
The next machine builds the same top again from the committed files (section below).

Compared with the previous machine's third round (runs/top_eco_round3.rst), this top after one round has a worse setup (-158.0 against -65.8 ps) and many more slew misses, which the second round's sizing and clock splits addressed there, but less flat insertion and skew (733.6 and 145.7 against 765.6 and 187.1 ps) and func_lo met.

Third build (machine of 2026-12-26)
-----------------------------------

The machine changed again before the first ECO round's sign-off run ended, so the lane was rebuilt (runs/lane_eco_reroute.rst) and signed off again, and the top was built again on it from commit 8317477 with ``make -C flow THREADS=8 top-route``.
The lane's abstract came out equal to the committed one and its Liberty did not, so the top ran from its scan swap stage again; synthesis was kept.

.. code-block:: text

   tree stage:   lane registers 552.9 ps, top registers 558.1 ps after the balance (575.1 / 573.9 ps on the first machine)
                 setup -244.3 ps before repair, -117.1 ps after the tree, -63.5 ps (TNS -6.85 ns) after setup repair
                 4,211 hold buffers (3,524 before), hold -296.2 -> -2.0 ps (both corners)
   global route, setup step:  -260.1 ps before repair (TNS -28.66 ns), -146.2 ps after (TNS -22.10 ns)
   global route, hold step:   1,024 hold buffers; worst slack min -47.6 ps (both corners loaded)
                              worst slack max -152.9 ps, tns max -28.89 ns; no overflow, 1,092,448 um
     u_queue0/read_pointer[2]$_SDFFE_PN0P_/D      -146.19
     u_queue0/read_pointer[1]$_SDFFE_PN0P_/D      -135.35
     u_queue2/read_pointer[2]$_SDFFE_PN0P_/D      -121.19
     u_grant/g_lane[2].credits[1]$_SDFF_PN1_/D    -118.75

Global route reads 40 ps less setup miss and half the TNS of the first machine's build at the same stage (-192.8 ps, TNS -57.1 ns), from the same committed files apart from the lane's new route; the stage does not repeat exactly between runs (runs/machine_rebuild.rst), so the difference is not taken as a gain of any change.
The worst paths are the tag pipeline's pop into the request queues' read pointers at the band's ends and the grant's credits, as on the routed top of the first machine.
The pop is decided in the compare cycle from the tag and context SRAMs' read data (bsm_tag_pipeline, COMPARE) and travels about 300 um to the queue at either end of the band.
Setup was not nearly met at global route; the top went on to detailed routing all the same, since the ECO rounds that follow it are where the earlier tops closed most of their setup miss (runs/top_eco_round3.rst), and they need a routed database.

Detailed route and final stage, without an ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing took 67 minutes of router time at 8 threads (18,831 markers after the first pass, 0 after the sixth stubborn-tiles pass, peak 26.0 GB).
With the lane's rebuild taking the first two and a half hours of the session, no ECO round fitted before the session had to land, so the final stage read the routed database directly (``make -C flow THREADS=8 TOP_ECO=none top-gds top-final-timing``).
The flow's final reports (flow/scripts/timing.tcl, which reads the SPEF ahead of the constraints):

.. code-block:: text

   bsm_top 6_final func_hi slow:    worst slack -172.8 ps, tns -32771.4 ps, hold -25.3 ps, 50883 cells, 8.0% SLVT
   bsm_top 6_final func_hi fast:    worst slack  114.7 ps, tns 0.0 ps,      hold -45.3 ps
   bsm_top 6_final func_lo slow:    worst slack   57.5 ps, tns 0.0 ps,      hold -25.3 ps
   bsm_top 6_final func_lo fast:    worst slack  242.8 ps, tns 0.0 ps,      hold -45.3 ps
   bsm_top 6_final scan_shift slow: worst slack  218.3 ps, tns 0.0 ps,      hold  -7.3 ps
   bsm_top 6_final scan_shift fast: worst slack  313.7 ps, tns 0.0 ps,      hold -33.9 ps

The first machine's routed top read -179.5 ps of setup before its ECO round, and its round took it to -158.0 ps at sign-off and its FF hold to -6.2 ps.

The project's own checks on these final netlists (the top's routed database with the rebuilt lane):

.. code-block:: text

   make flat-timing
     func_hi SS insertion from pll_hi_clk (65089 regs)   672.5 ps  limit 595  FAIL  latest u_counters/lane_error_q[4]
     func_hi SS core register skew                       132.9 ps  limit 100  FAIL  u_crossbar/g_lane[1].data_q[115] to u_counters/lane_error_q[4]
     func_hi SS cfg_clk insertion (383 regs)             418.3 ps  limit 420  PASS
     func_hi FF insertion / skew / cfg_clk               468.6 / 107.5 / 281.6 ps  (PASS / FAIL / PASS)
     func_lo SS insertion / skew / cfg_clk               673.0 / 132.8 / 418.8 ps
     flat setup func_hi SS -172.8 ps, hold SS -25.3 ps, hold FF -53.4 ps
   make slvt                  top 8.0%, lane 8.6%, top with 8 lanes 8.5% (limit 28%)   PASS
   make final-floorplan-check top 52.6% final, lane 61.7% final, widest channel 11.66 um  PASS
   make clock-switch          seeds 1 to 3, 88 clk_sel changes a seed, shortest phase 0.4440 ns (limit 0.4430 ns),
                              0 bench errors: PASS; pulse width at SS and FF in func_hi and func_lo: PASS
                              (register slack 200.4 ps, core root 4.1 ps); the delayed run of the mux alone was
                              stopped at the session's end, so the target as a whole gave no result

Flat timing's slack rows were read while the top's sign-off run was rewriting its report, so its comparison column for the top reads ``none`` and every slack row fails on that account; the clock figures do not depend on it.
Against the first machine's first-round top, insertion fell from 733.6 to 672.5 ps, skew from 145.7 to 132.9 ps, and cfg_clk insertion from 449.8 to 418.3 ps, which meets its limit for the first time; the latest register is now a status counter register at the top, not a lane lockup latch.
This is a routed database without the ECO round, whose delay cells and swaps moved the first machine's figures too, so the gain is not credited to any change.

Sign-off run on this database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bsm_top.toml --record -j 8 --out build/signoff/bsm_top`` started on the final database at commit 8317477 and ran for about 50 minutes; it was stopped in its drc check when the session had to land, so it gave no verdict and wrote nothing to runs/signoff.csv.
The checks that had reported:

.. code-block:: text

   PASS lock, size, placement, structure, design, crossings (12 of 12), grid, equiv, coverage, bench (16 of 16),
        parasitics, corners, macros, rtl, power, lvs, ir, gatesim (20 of 20), constrained, exceptions, sdc, routing, mutants
   ERROR rebuilt: the top's hand-off views were not built on this database
   FAIL electrical 10 of 20: slew over 320 ps on 205 pins at SS (worst _63049_/Y 462.6 ps), 41 at TT, 61 at FF, every mode;
        capacitance now meets, so its pending row went
   OPEN slack 50 of 60: setup func_hi SS -172.8 ps, u_tag_pipeline/compare_channel[1] to u_queue3/read_pointer[2], 495 of 20,770 endpoints, TNS -32.77 ns;
        hold SS -25.3 ps on 37 (u_fill/r_data[171] to the AR FIFO's entry_data[32] scan input), TT -35.6 ps on 248,
        FF -45.3 ps on 870 (u_crossbar/g_lane[1].data_q[115] to u_lane1/xbar_data[115]); func_lo setup met
   OPEN clocks 22 of 27: port skew 49.2 ps at SS (u_queue5/req_ready, 43 of 897 over), 44.6 ps at TT (1 over);
        clock slew 276.7 ps at TT on 97 pins (u_fill/u_r_fifo/g_entry[3].entry_data[126])

Not run
-------

* The second and third ECO rounds on this top.
* The segment report (``top-tree-segments``) only covers the tap tree, so this tree's segments were not printed.
