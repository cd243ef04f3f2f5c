Lane with leaf buffers, adopted
===============================

The build folder did not survive another change of machine, so the lane had to be built again from its sources.
We built it with the leaf-buffer tree (``LANE_TREE=lane_leaves``, runs/lane_leaves_routed.rst), which brings the latest register 48 ps closer to the lane pin than the TritonCTS tree, and took on the one miss that had kept it out: hold on ``pix_ready`` into ``u_pixel_port/pix_valid`` in scan_shift at FF (-4.7 ps).

.. code-block:: text

   make -C flow THREADS=8 LANE_TREE=lane_leaves lane-views lane-final-timing

Cause
-----

The path from ``pix_ready`` into the pixel port's two valid registers has a window of about 45 ps between hold at FF and setup at SS in func_hi.
Each mode counts the port delays from its own reference register, and scan_shift's reads hold on these two endpoints 6.4 ps worse than func_hi's (``5_3_eco.scan_shift.hold.txt``: skid_valid -24.40 against -17.97 ps, pix_valid -21.55 against -15.12 ps on the routed database).
The hold ECO read func_hi only, and both registers sat on a leaf clocked 11 ps after the lane's mean at FF.
A first run of the new ECO below, on the old tree, showed that no cell fitted: skid_valid reached +6.2 ps in func_hi with HB3 and 7.6 ps of setup left, and pix_valid -0.6 ps with HB2 and 19.6 ps left, where even an SLVT BUFx2 as a second cell broke the 5 ps setup floor.

Fix
---

* ``lane_leaves.tcl``: the two valid registers get a stand-in buffer of their own on the clk tree, with no leaf below it, so they are clocked before the mean and the window moves towards setup, where the path had room.
* ``hold_eco.tcl``: func_lo and scan_shift are read at FF in sessions of their own (``ECO_STEP=modes``), their endpoints under 2 ps join the list, and the edit session in func_hi aims higher by the difference for each endpoint. Where the first cell leaves an endpoint under its aim, a second, smaller cell goes in front of it if setup allows.
* ``eco_reroute_pins.txt``: the ECO's first route stopped with DRT-1231 at ``u_staging/g_slot[5].row[86]/D``, whose net is now routed again; the second run routed clean.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage, figure
     - leaf lane before (runs/lane_leaves_routed.rst)
     - adopted lane (this run)
   * - tree, setup after repair / hold after repair
     - +12.8 / -15.9 ps
     - +3.9 / +1.2 ps (1,876 hold buffers)
   * - global route after repair, setup / hold
     - +6.9 / -13.2 ps
     - +5.6 / -8.4 ps, no overflow, 253,839 um
   * - detailed route
     - 0 violations, 22 min
     - 0 violations, 23 min
   * - hold ECO
     - 160 endpoints, 160 cells, func_hi only
     - 193 endpoints (func_hi 160, func_lo and scan_shift 1 more), 193 cells (182 BUFx2, 9 HB2, 2 HB3), no second cell needed
   * - func_hi SS setup / FF hold
     - +5.5 / +1.9 ps
     - +14.3 / +1.8 ps
   * - func_lo SS setup / FF hold
     - +231.6 / +1.9 ps
     - +239.1 / +1.8 ps
   * - scan_shift FF hold
     - -4.7 ps (1 endpoint)
     - +4.2 ps
   * - cells, SLVT share
     - 27,770, 8.6%
     - 27,789, 8.6%
   * - mean clock arrival for the top at SS (views)
     - 152.5 ps
     - 152.4 ps

The figures are the flow's final reports (``lane-final-timing``, build/flow/bsm_lane/6_final.*.timing.txt), one corner and one mode a session.
The lane's abstract is the same file as before, line for line.
Its Liberty at the three corners changed, so the committed views change with it, and the top has to be built again on them.

Not run here
------------

* Sign-off on this lane is recorded in runs/signoff.csv once its whole run ends.
* Clock arrivals at each register were not read in an own session this time, so the latest and mean figures of runs/lane_leaves_routed.rst stand for the tree, apart from the two valid registers.
