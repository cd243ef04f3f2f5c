Placement of both levels
========================

This run takes the current RTL (``STAGE_ROWS`` = 12) from synthesis through detailed placement at both levels, with the constraints of the three modes, at the slow corner.
It sets the outlines in the plan's floorplan section.

The lane synthesized to 25,603 cells and 4,039.8 um2, and 7,143 flops.
After the scan swap the cells take 4,560.5 um2, 0.178 um2 per instance against the plan's 0.14.
At 58% in the plan's shape this gives a lane of 60.480 x 136.080 um, and a top die of 609.552 x 306.720 um at 52%.
The top's own logic is 36,762 cells with the 18 blocks, which is over the specification's 32,000.

.. code-block:: text

   lane size: cells 4560.5 um2, core 58.752 x 133.920 um, die 60.480 x 136.080 um
   top size: cells 5746.1 um2, macros 88907.3 um2, taps about 460.4 um2, core 605.232 x 302.400 um, die 609.552 x 306.720 um
   bsm_lane func_hi: worst slack 30.6 ps, tns 0.0 ps, 24823 cells, 6.8% SLVT
   bsm_top func_hi: worst slack 13.3 ps, tns 0.0 ps, 40669 cells, 5.1% SLVT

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
     - +30.6
     - 0
     - 0
     - 58.0% / 57.6%
   * - bsm_lane
     - func_lo
     - +270.3
     - 0
     -
     -
   * - bsm_top
     - func_hi
     - +13.3
     - 0
     - 0
     - 52.0% / 52.3%
   * - bsm_top
     - func_lo
     - +30.7
     - 0
     -
     -

The lane's worst paths start at ``pix_ready``, whose budget leaves 408 ps in func_hi, and end in the row issue and staging counters after seven gates.
The top's worst path runs from the tag pipeline's engine state to the tag SRAM's address pins through twelve gates.
The floorplan check passed at both levels, as did the lane's early sign-off run (5 of 5 checks).

The top's timing uses the lane's Liberty view written from the placed lane with ideal clocks, so its figures are estimates.
Hold, the clock tree and the fast corner were not looked at, and nothing was routed beyond a trial global route.
