Top on the RTL with the three latest changes after freeze
=========================================================

The RTL changes of commit 3cf1031 (the context port's cut request, the tag pipeline's kill, and the core reset's synchronizer into the cfg domain, listed in doc/plan.rst, Changes after freeze) add flops and change logic in four units, so they could not go in by a metal change on the routed top of the machine before, which was lost with that machine anyway.
The top was therefore built again from synthesis with the flow's own targets on this machine (``make -C flow THREADS=8 top-route`` at commit 2e54faf, flow scripts as of a5d5811), on the lane rebuilt with its V1 repair (runs/lane_v1_repair.rst).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures (flow's own reports)
   * - synthesis
     - 1 min
     - 38,568 cells
   * - scan, floorplan, grid, placement
     - 13 min
     -
   * - tree
     - 2 min
     - setup -379.1 ps before repair (a cloned queue gate's enable)
   * - setup repair at the tree
     - 6 min
     - -121.8 -> -28.9 ps, TNS -0.55 ns
   * - hold repair at the tree
     - 9 min
     - 2,546 hold buffers, hold -293.4 -> -5.4 ps (both corners loaded)
   * - global route, setup step
     - 30 min
     - -231.0 -> -99.6 ps, TNS -2.42 ns, no overflow
   * - global route, hold step
     - 15 min
     - 9 hold buffers, hold -30.0 ps (both corners loaded), setup -149.8 ps, TNS -21.2 ns
   * - detailed route
     - 108 min (routing 101.5 min)
     - 0 violations after 13,616, 2,739 and 152 in the first passes; peak 26.4 GB

The machine before read -192.8 ps of setup after the same global route on the RTL before these changes (runs/top_rebuild_leaf_lane.rst); global route does not repeat exactly between machines, so the difference is not put down to the RTL.

Routed database
---------------

The flow's final reports (``make -C flow THREADS=8 TOP_ECO=none top-gds top-final-timing``; ``TOP_ECO=none`` makes the final stage read the routed database, since no ECO round was run):

.. code-block:: text

   func_hi     SS setup -103.1 ps (TNS -10.79 ns)   FF hold -37.3 ps
   func_lo     SS setup  +23.5 ps                   FF hold -37.3 ps
   scan_shift  SS setup +218.2 ps                   FF hold  -3.1 ps
   51,683 cells, 10.0% SLVT
   worst setup: u_fill/r_id[1] -> u_bank0/u_sram/u_macro (we_in); srch1_req_valid -> clone_1_u_queue1/g_entry[3].u_gate

The V1 search of the ECO stages (flow/scripts/via_repair.tcl) found no pair among the top's own vias on this database.

Sign-off
--------

``signoff run signoff/bsm_top.toml --record -j 8 --out build/signoff/bsm_top`` at commit 0c4c6bc ended in SIGNOFF FAIL after 73 minutes, 25 checks passed:

.. code-block:: text

   PASS  lock, rebuilt (7 of 7), size, structure, design, placement, equiv, grid, coverage, bench (18 of 18),
         parasitics, corners, power, macros, gatesim (24 of 24), lvs, rtl, exceptions, constrained, sdc,
         routing, mutants, drc (397 of 1,984 windows), levels, goals
   OPEN  slack: setup/func_hi/SS -103.1 ps on 411 of 20,777 endpoints (u_fill/r_id[1] -> u_bank0 SRAM we_in);
         hold at FF -37.3 ps on 599 (u_crossbar/g_lane[1].data_q[56] -> u_lane1/xbar_data[56]), TT -9.4 ps on 51, SS -3.2 ps on 2
   FAIL  electrical: capacitance hold24045/Y 25.2 fF (at most 23.04) in every mode and corner; slew 159 pins at SS (on its row)
   FAIL  ir: drop/VDD 2.0151% (at most 2) at delaybuf_49_core_clk (270.972, 164.43); VSS 1.81%
   FAIL  clocks: clock slew at TT 185.93 ps (at most 60) at scan_lockup_10_19/CLK, 45 of 8720 pins;
         port skew 83.7 ps at SS (on its row)
   FAIL  crossings: the synchroniser entry's binary pointer names match no crossing

On this netlist every FIFO pointer crosses under its Gray name, and synthesis merged no top Gray bit with its binary bit, so the three binary names that the list carried for the earlier netlists matched nothing.
The list now names the Gray pointers alone (commit 5f62be9), and ``--only crossings`` on the same database passes 13 of 13 (build/signoff/top_crossings).
signoff/pending lists the other misses with these figures.

Own checks
----------

On the final netlists of this top and the rebuilt lane:

.. code-block:: text

   make slvt                    PASS  8.9% with eight lanes (top 10.0%, lane 8.6%)
   make final-floorplan-check   PASS  top 51.8% at start, 52.6% final; channel 11.66 um; outline 1.98
   make floorplan-check         PASS
   make scan-shift              PASS  lane 2 chains, top 16 chains
   make xcheck                  PASS
   make cfg-reset-split         PASS  0 of 501 and 0 of 701 offsets split
   make constraint-graph        PASS
   make flat-timing             FAIL  insertion 721.1 ps SS (limit 595), skew 184.5 ps SS / 116.0 ps FF (limit 100),
                                      cfg_clk insertion 439.5 ps SS (limit 420); flat func_hi setup -155.4 ps at SS
                                      (srch1_req_valid -> clone_1_u_queue1/g_entry[3].u_gate, -103.1 ps in the top
                                      alone) and hold -45.6 ps at FF (-37.3 ps alone); the difference was not traced
   make clock-switch            PASS  seeds 1 to 3, 88 clk_sel changes each, shortest phase 0.4440 ns, 0 bench errors;
                                      mux delay run 808 changes at three PLL offsets, SS 0.4380 ns (limit 0.4365),
                                      FF 0.4430 ns (limit 0.4415); pulse width least slack 291.8 ps
   make idle-power              PASS  8.9% (9.97 mW idle against 111.7 mW full load, standard cells)
   make views-check             FAIL  setup differs in 9 of 12 cases (lane 0.22 ps SS, 0.14 ps FF; top func_hi FF
                                      0.17 ps, func_lo SS 1.63 ps, func_lo FF 0.71 ps; limit 0.1 ps); hold agrees

Not run yet
-----------

* No ECO round was run on this top. The default ``TOP_ECO=hold2`` chains the first two rounds, about 100 minutes each on the tops before, and the V1 repair runs in each.

