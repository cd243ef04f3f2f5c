Placement of the request queues
===============================

In the top's placement the worst func_hi paths (-58.5 ps on this netlist) run from the scheduler's per-engine state to the tag and context SRAM addresses.
The placer put every request queue in the strip above the lanes, near the centre, and the pick logic with them:

.. code-block:: text

   queue 0: 119 cells, e.g. 230,285 233,287 173,305 235,305 170,306 209,304
   queue 7: 119 cells, e.g. 378,289 445,300 448,303 417,306 406,305 402,305
   _46754_ (234.1, 278.6)  _61612_ (305.3, 290.2)  _61687_ (305.4, 144.7)  u_tag_sram (314.5, 78.2)

The plan holds each queue in the band under its own lane.
We tried that and one softer form of it, and took both out again.

* Region per lane. Each lane's queue, crossbar output register and root gate went into a region 8.64 um tall just under the lane.
  Timing-driven placement first stopped with ``[CRITICAL RSZ-2008] buffering pin input425/Y: wire step options empty`` on the scan enable's port buffer (8,151 loads).
  Holding that net untouched through placement got past it, but left the scan enables unbuffered and the placement timed at -327 ps.
  Buffering the high-fanout nets on the coarse placement instead got past it too, and func_hi then placed at -236 ps.
  Engine 0's queue sits 280 um west of the tag SRAM, and the pick from its head to the compare registers (``g_engine[0].state[0]`` to ``compare_tile_x[2]``) arrives at 1,075 ps, with several stages of 65 to 137 ps that are mostly wire.
* Partial blockages at 20% over the strip and the channels between lanes, to leave room for port buffers only.
  Detailed placement treats them as hard, so it failed on 1,880 port buffers (DPL-0036), with -687 ps before it.

.. list-table::
   :header-rows: 1

   * - queues
     - WNS func_hi, ps
     - TNS func_hi, ps
     - result
   * - free (kept)
     - -58.5
     - -775
     - placed
   * - region under each lane
     - -236
     - -5,071
     - placed
   * - partial blockages
     - -687 (before legalization)
     - -34,852
     - DPL-0036

All three runs used one netlist and floorplan otherwise.
A queue under its lane only closes with a register between the queue head and the pick, or with the pick at the queues, which is for the RTL to decide.
The spare cycles of the hit latency budget leave room for such a register.
