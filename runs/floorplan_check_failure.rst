Floorplan check on a broken lane
================================

``tests/cases/floorplan_bad_lane.tcl`` takes the placed lane, moves ``pix_data[0]`` to the south edge, raises the top routing layer to M7 and cuts chain 1 after its first flop.
The check then failed as it should, with exit code 1:

.. code-block:: text

   top routing layer            M7                                       M6                       FAIL
   pin sides                    1 off their edge                         pixels north, rest south FAIL
     pix_data[0] (south)
   chain 1                      does not reach scan_in[1]                                         FAIL
   scan chains                  2 traced, 1 broken                       2 whole                  FAIL
   scan flops off chains        3466 off, 0 twice                        0                        FAIL
   check_floorplan bsm_lane: 5 failed

Without ``LEVEL``, or with a database that cannot be read, it stops with exit code 2.
The same check passed on both placed levels of the placement run.
