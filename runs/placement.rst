Placement of both levels
========================

This run takes the RTL from synthesis through detailed placement at both levels (the lane with ``STAGE_ROWS`` = 12), with the constraints of the three modes, at the slow corner.
It sets the outlines in the plan's floorplan section.

The lane synthesized to 25,603 cells and 4,039.8 um2, and 7,143 flops.
After the scan swap the cells take 4,560.5 um2, 0.178 um2 per instance against the plan's 0.14.
At 58% in the plan's shape this gives a lane of 60.480 x 136.080 um, and a top die of 609.552 x 308.880 um at 52%.
The top's own logic is 36,844 cells with its 18 blocks, which is over the specification's 32,000.

.. code-block:: text

   lane size: cells 4560.5 um2, core 58.752 x 133.920 um, die 60.480 x 136.080 um
   top size: cells 5815.3 um2, macros 88907.3 um2, taps about 460.7 um2, core 605.232 x 304.560 um, die 609.552 x 308.880 um
   bsm_lane func_hi: worst slack 29.3 ps, tns 0.0 ps, 25070 cells, 7.7% SLVT
   bsm_top func_hi: worst slack -80.2 ps, tns -1131.0 ps, 41312 cells, 7.9% SLVT

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - WNS, ps
     - TNS, ps
     - route overflow
     - start / placed utilization
   * - bsm_lane
     - func_hi
     - +29.3
     - 0
     - 0
     - 58.0% / 59.0%
   * - bsm_lane
     - func_lo
     - +282.6
     - 0
     -
     -
   * - bsm_top
     - func_hi
     - -80.2
     - -1,131
     - 0
     - 51.7% / 52.0%
   * - bsm_top
     - func_lo
     - +17.5
     - 0
     -
     -

The lane's worst paths start at ``pix_ready``, whose budget leaves 408 ps in func_hi, and end in the row issue and staging counters after seven gates.
The top misses func_hi by 9% of the period, against the aim of about 5%.
Its worst paths run from the tag pipeline's engine state (``u_tag_pipeline/g_engine[2].state[0]``) to the address pins of the tag and context SRAMs, through nine to twelve gates and about 200 ps of wire.
The placer put the request queues and the queue-head pick in the strip above the lanes, near the request pins, so these paths cross the lane row on their way to the SRAMs at the centre of the bank row.
The run on the queues' placement records what was tried against it.
These paths move by about 20 ps with small changes elsewhere: the same netlist placed at -58.5 ps before the scan inputs got their port buffers.
An earlier netlist of the same floorplan, before the tag pipeline and context port changed, placed at +13.3 ps.

The floorplan check passed at both levels, as did the lane's early sign-off run (5 of 5 checks).
The top's timing uses the lane's Liberty view written from the placed lane with ideal clocks, so its figures are estimates.
Hold, the clock tree and the fast corner were not looked at, and nothing was routed beyond a trial global route.
