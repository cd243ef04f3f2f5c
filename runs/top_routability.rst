Top global placement without routability mode
=============================================

The first global placement of ``bsm_top`` ran timing and routability driven.
The placer's own congestion estimate never came down to its target, and the run ended after 2,450 iterations and 12.7 minutes on 4 threads:

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 980.9338
   [INFO GPL-0042] Number of overflowed tiles: 152952 (29.58%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1012] Total routability artificial inflation: 990.69 (+13.86%)

A trial global route of the same placement found no overflow on any layer, with M6 the fullest at 20% usage.
The estimate counts the tiles over the lanes, whose abstract blocks M1 to M6, as full, and those tiles are about a third of the die.
The inflation it added only spread the cells.

We now place the top timing driven only, and keep routability mode in the lane, where it reached its target in one pass.
Congestion at the top is judged by the trial route of the placed design (``make -C flow top-congestion``).

.. list-table::
   :header-rows: 1

   * - global placement of the top
     - iterations
     - time (4 threads)
     - WNS, ps
     - TNS, ps
     - placer overflow
     - route overflow
   * - timing and routability driven
     - 2,450
     - 12.7 min
     - -192
     - -18,787
     - 29.6% of tiles
     - 0
   * - timing driven
     - 399
     - about 5 min
     - -188
     - -5,747
     - not computed
     - 0

Both runs were on the same netlist and floorplan, and the slack is the placement estimate before repair.
