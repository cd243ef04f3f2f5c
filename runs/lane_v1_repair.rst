Lane V1 corner repair
=====================

The top's drc on the second ECO round's database failed rule V1.S.2 (corner-to-corner spacing of V1 cuts, 23 nm) at lane point (29.00, 34.72), in every lane copy that its windows covered.
The lane's own drc had sampled 36 of its 98 windows and missed that point.

Cause
-----

The router put a V1 via on the M1 of the CLK pin of the clock gate u_input/u_half0/g_beat[5].u_gate/u_icg (ICGx8DC_ASAP7_75t_L), on the clock net clknet_5_13_0_clk.
The pin's own V1 cut in the cell lies 20.6 nm away, corner to corner.
The kit's technology LEF gives V1 a spacing of 18 nm only, so the router sees no violation.
The lane's ECO keeps the wires of clock nets, so the via came from the detailed route stage.

Fix
---

flow/scripts/via_repair.tcl is read by every ECO stage (the lane's hold ECO and the top's four rounds).
Before the ECO's route it looks for router V1 cuts under 23 nm corner to corner from a V1 shape of a cell (pin or obstruction), puts a V1 blockage over each such cell cut, grown by 5 nm so that the router's 18 nm becomes 23 nm, and routes those nets again with the others.
After the route it searches again and repairs any new pair in a pass of its own, up to two passes, and stops the stage if one is left.
The blockages are removed before the database is written.
The search reads only V1 cuts and corner distances; it is a repair step of the flow and does not stand in for sign-off's drc.

Runs
----

The lane was built again on this machine from the committed files (``make -C flow THREADS=8 lane-route``, then ``lane-gds lane-views lane-final-timing`` at commit a5d5811).
The detailed route repeated the via of the machine before, and the search found that one pair and no other in the lane:

.. code-block:: text

   v1 repair: 1 router cuts under 0.023 um from a cell's V1 before the route
   v1 repair: clknet_5_13_0_clk cut 28980 34740 28998 34758 near u_input\/u_half0\/g_beat\[5\].u_gate\/u_icg
   eco: 27177 more nets to route again
   v1 repair: after route 0, 0 router cuts under 0.023 um from a cell's V1

A scratch session had first repaired the routed database alone in one pass (8 minutes, 0 router violations after three iterations, no pair left) before the search went into the ECO stage.

.. list-table::
   :header-rows: 1

   * - figure
     - lane of 8317477 (machine before)
     - this lane
   * - ECO delay cells and splits
     - 200 and 1
     - 200 and 1
   * - ECO route
     - 23 min 58 s, 13.0 GB, 0 violations
     - 26 min 51 s, 13.1 GB, 0 violations
   * - func_hi setup at SS (flow)
     - +3.3 ps
     - +2.6 ps
   * - hold at FF, every mode (flow)
     - +1.0 ps
     - +1.1 ps
   * - cells, SLVT
     - 27,787, 8.6%
     - 27,768, 8.6%
   * - mean clock arrival at SS
     - 154.09 ps
     - 154.07 ps
   * - V1 pairs under 23 nm
     - 1 (found by the top's drc)
     - 0

The lane's abstract is unchanged; its Liberty and hand-off SDCs were committed again (f70395f).
The lane's sign-off run on this database is in runs/signoff.csv.

Every window
------------

Sign-off's drc runs the deck on 36 of the lane's 98 windows of about 10 um, drawn anew by ``--seed``.
It was run again on this database with seeds 1 to 12 (``signoff run signoff/bsm_lane.toml --only drc --seed N -j 2 --out build/signoff/lane_drc_seedN``, about 13 to 15 minutes each).
Every run passed, with no marker outside the rules that stock blocks break too.
The windows each run drew were read off its window layouts: together with the whole run's draw they cover all 98 windows, and the window holding the former marker (lane point 29.00, 34.72) was drawn by seeds 1, 6, 9, 10, 11 and 12.

Not checked
-----------

* The search was not run on the top's own cells before its ECO; it runs there in each ECO round.
* The window reading is a count made for this record, not a check of the project. The top's own layout was not drawn window by window.
