Top rebuilt with the dense grid and the renamed synthesis
=========================================================

The top was built again from synthesis with three changes, each from a reading of the first routed top's sign-off run (commit 4e2993d):

- the denser power grid of runs/top_power_grid.rst (static drop 8.7% and 9.7%),
- the synthesis that keeps the RTL's register names and state encoding (runs/rtl_names.rst, rtl check),
- a buffer at each ``scan_out`` port that stitching had joined straight to its lane's ``scan_out`` pin (electrical port_buffers, 16 ports).

The lane was not rebuilt. Its routed database, views and stamps are those of the lane's sign-off run.

We tried first to keep repair from cloning clock gates by marking the gates dont_touch ahead of placement.
global_connect then skipped their supply pins, and repair_design stopped on the scan_en net (``RSZ-3006 Failed to insert buffer before loads for net scan_en``, because the gates' SE pins were dont_touch).
The clones turned out to come from clock_tree_synthesis itself, which has no setting against it, so the attempt was dropped and the clones' test-enable slew stays open.

Stage figures (slow corner, 8 threads)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - first routed top (e37312d)
     - rebuilt top
   * - placement (after repair)
     - not recorded here
     - -41.1 ps, TNS -1,499 ps, 52% utilization
   * - tree, before repair
     - -364.7 ps
     - -317.5 ps
   * - setup repair after the tree
     - -69.3 ps, TNS -2,956 ps
     - -76.9 ps, TNS -5,442 ps
   * - hold repair (both corners)
     - 5,161 buffers
     - 5,609 buffers, 98,253 um2
   * - global route, after repair
     - overflow 0, -152.3 ps (TNS -13,959 ps)
     - overflow 0, -97.9 ps (TNS -16,514 ps), hold -5.0 ps
