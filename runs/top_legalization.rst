Top legalization and repair after it
====================================

On the top, repair at placement took the func_hi WNS from -188 ps to -24 ps, and detailed placement then lost 22 ps:

.. code-block:: text

   resize:        worst slack max -23.59   tns max -75.46
   detail_place:  max displacement 29.3 u
                  worst slack max -45.41   tns max -795.03

The cells that moved most were buffers that repair had put along long nets over the lanes, where there are no rows.
They were on request wires from the north pins to the queues, and on scan hops from the west edge pins.
Legalization carried them up to 29 um into the channels between lanes, on critical nets among them.

Two changes followed:

* After legalization, ``repair_timing`` runs once more on the legal placement, and a second ``detailed_placement`` moves only what it changed.
* The west edge pins (AXI4-Lite, resets, mode and scan) are held below the lane row, so their wires and buffers stay off the lanes.

.. list-table::
   :header-rows: 1

   * - run
     - WNS func_hi, ps
     - TNS func_hi, ps
   * - legalization only
     - -45.4
     - -568
   * - repair after legalization
     - -24.1
     - -106

Both lines are on the same netlist.
The next netlist, placed with the pin change as well, reached +13.3 ps in func_hi, although legalization still moved one buffer 29 um there.
