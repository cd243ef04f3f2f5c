Top routing
===========

Runs of the top from its tree to global and detailed routing, each in a build folder of its own with the lane's routed views.

First route: incremental route after repair
-------------------------------------------

The first route of the second tree (commit 1a6a302) routed without overflow (usage 10.2%, 1,069,637 um), then read -392.6 ps of setup at the slow corner (TNS -28,404 ps).
The worst endpoint was a bank SRAM's ``ce_in``: its fan-in carried five HB4xp67 hold buffers from the hold repair at the fast corner alone, about 460 ps, put there for other endpoints of the same cone, which that session could not see were setup-critical.
Repair at global route took the worst to -196.3 ps (``scan_out[15]``, TNS -1,291 ps on 36 endpoints), and then the incremental route of the repaired nets stopped:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first route had no overflow, so the top is now routed again whole after repair (the lane keeps its incremental route).
A trial of that on the same database routed without overflow in 1 min 30 s (worst -195.2 ps, hold +3.8 ps at the slow corner).

Second route
------------

Changes, each from a reading of the first route:

- The lockup latch in front of each lane's ``scan_in`` moves under the lane pin before the tree, so that the long wire lies ahead of it, where the path has a whole period (it was -162.5 ps in func_hi with the wire after it).
- SRAM clock pins hang only on leaves of the core register tree. The tree builder's other tree, which feeds the clock gates, has leaves about 155 ps earlier, and three bank SRAMs had been hung there.
- The functional-mode bound on ``scan_out`` is one cfg_clk period after the port budget (constraints, scan ports): nothing samples scan_out outside shift, and the chain end of the east lane lies 560 um from the west-edge pins.
- Hold repair loads both corners, so that no hold buffer can break setup at the slow corner.

These changed the constraints, so the top was built again from its scan swap (placement differs from the first route).

.. code-block:: text

   tree:            lane registers 601.2 ps, top registers 604.5 ps, cfg registers 386.7 ps (1 balance buffer)
   setup repair:    -364.7 ps before, -69.3 ps after (TNS -2,956 ps, 187 endpoints), placement parasitics
   hold repair:     5,346 endpoints, -325.9 ps before (both corners), 5,161 hold buffers, area 98,196 um2
   global route:    overflow 0, -307.7 ps before repair, -152.3 ps after (TNS -13,959 ps), hold -9.6 ps (slow)

After global route the setup misses are the lookup path into the grant stage (190 endpoints from ``u_tag_pipeline`` and 35 from ``u_tag_writer`` into ``u_grant``, worst -117.9 ps), the search request valid into the request queues' entry gates (worst -162.8 ps, at gates that placement's repair had cloned), and ``u_miss_table`` to ``u_tag_pipeline`` (-65.7 ps).

A third run took the same tree and setup repair with hold repaired at the fast corner alone (5,461 hold buffers).
It came out worse after global route, -176.1 ps and TNS -14,273 ps on 373 endpoints, against -168.8 ps and -10,213 ps on 312 endpoints for the second run after the same repair, so the second run's two-corner hold repair stays.
The third run was stopped at the start of detailed routing.

Detailed route, final database and sign-off
-------------------------------------------

The second run's detailed route (8 threads) ended with no violation after five optimization iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17572.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 2935.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.

The first sign-off run on that database stopped in Yosys, because the trunk and lane tree buffers drive nets of their own names:

.. code-block:: text

   ERROR: Cannot add cell `\clock_lane_tree_1_0' because a signal with the same name was already created

and the flow's own timing read the SPEF's nodes of those nets as instance pins (STA-1652).
The final stage now renames such nets (11 at the top, none in the lane) before it writes the netlist, DEF and SPEF.

The flow's final timing (``timing.tcl``, each mode and corner in a session of its own, on the final SPEF):

.. code-block:: text

   bsm_top 6_final func_hi slow: worst slack -104.8 ps, tns -9820.0 ps, hold -25.1 ps, 49730 cells, 8.5% SLVT
   bsm_top 6_final func_hi fast: worst slack 106.1 ps, tns 0.0 ps, hold -31.4 ps
   bsm_top 6_final func_lo slow: worst slack -3.2 ps, tns -3.2 ps, hold -25.1 ps
   bsm_top 6_final scan_shift slow: worst slack 191.5 ps, tns 0.0 ps, hold -210.5 ps

The sign-off command ran in two parts on the same checkout: the function checks (``build/signoff/bsm_top_function``: lock, design, bench, coverage, mutants, goals, all pass) and every other check (``build/signoff/bsm_top``), in func_hi, func_lo and scan_shift.

.. code-block:: text

   SIGNOFF FAIL bsm_top (not signed off): 14 passed; failed: gatesim, equiv, rtl, crossings, ir, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults
   figures: synth_cells=37863 die_area_um2=1.9107e+05 wire_length_um=9.8588e+05 power_mw=153.47 setup_slack_ns=-0.10476 hold_slack_ns=-0.21054

Passing: size, structure, placement, grid, parasitics, corners, power, macros, lvs, routing, exceptions, constrained, sdc and drc (3,652 s).
Every failing item is in signoff/pending with its figure.
The scan_shift hold misses run from fab_clk registers into the core-side synchronizers' first stages: in shift every root carries scan_clk, and the fab tree reaches its registers about 257 ps before the core tree.
Not run on this database: a ``--record`` run, and the idle power and flat timing scripts (the scan shift, SLVT, final floorplan and clock-switch scripts did run on it, see the README).
