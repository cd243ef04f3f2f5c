Hold fixes on the routed lane
=============================

The lane's sign-off run on its routed database (04:21) missed hold at the fast corner on 15 endpoints, in every mode:

.. code-block:: text

   fail hold/func_hi/FF: -0.007063 ns (at least 0), pix_ready to u_pixel_port/skid_valid$_SDFFE_PP0P_/D;
        15 of 14596 endpoints miss, by 0.02283 ns in all

The worst are pix_ready to the skid register's valid flop (-7.1 ps) and to pix_valid (-4.4 ps), then scan links between staging rows (-2.8 to -1.6 ps).
Two fixes on the routed database were tried, and neither landed.

* A hold repair stage between routing and the final database (extraction, ``repair_timing -hold`` with an 8 ps margin at both corners, incremental route of the nets whose pins moved).
  It found 2,212 endpoints under the margin, inserted 1,589 hold buffers, and stopped with ``[ERROR RSZ-0060] Max buffer count reached``.
  The legalization behind it moved many neighbours, and the detailed route that followed stood at 487,249 violations at 30%, so the run was stopped and the stage taken out of the flow.
* A targeted ECO: one HB1xp67 in front of each data pin or output port with less than 2 ps of hold slack in the func_hi constraints at both corners (59 endpoints), existing cells held in place, incremental global route, fill again and detailed route.
  The buffers went in, but the detailed router crashed with a segmentation fault (exit code 139) while it set up the guides.

.. list-table::
   :header-rows: 1

   * - attempt
     - endpoints
     - buffers
     - result
   * - repair_timing -hold, 8 ps margin
     - 2,212
     - 1,589
     - RSZ-0060, then 487,249 routing violations; stopped
   * - targeted HB1xp67, 2 ps margin
     - 59
     - 59
     - detailed route crashed (exit 139)

The lane's final database is therefore the routed one without hold fixes, and its hold misses stay listed in signoff/pending.
The next attempt should destroy and reroute only the touched nets with the guides of a full global route, or add the hold margin at the clock tree stage instead, where 4 ps was used and 8 ps cost 5,588 buffers (runs/lane_clock_tree.rst).
