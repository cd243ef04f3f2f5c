Final floorplan check on a moved lane
=====================================

``make final-floorplan-check`` runs ``scripts/check_floorplan.tcl`` with ``STAGE=final`` on each level's ``6_final.odb``.
It checks the same rules as on the placed database, now with fill left out of the utilization.
The start utilization, the outline ratio and the widest channel between lanes are read from the level's table in ``signoff/targets.toml``.

No routed database existed when the check was written, so the bad case was made from the top's placed database of the re-placed RTL.
``tests/cases/top_lane_moved.tcl`` moves ``u_lane3`` 5 um east and turns bank 0 from MY to R0, and writes ``build/flat/cases/top_lane_moved.odb``:

.. code-block:: text

   SOURCE_DB=build/flow/bsm_top/3_place.odb openroad -no_init -no_splash -exit tests/cases/top_lane_moved.tcl
   LEVEL=bsm_top STAGE=final PLACED_DB=build/flat/cases/top_lane_moved.odb \
     openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

The check failed with exit code 1:

.. code-block:: text

   widest channel between lanes 16.66 um                                 <= 12 um                 FAIL
   bank row                     3 problems                               4 mirrored pairs, 20 um  FAIL
     pair 0 channel -13.25 um
     pair 0 orientations R0 R0
     u_bank0\/u_sram\/u_macro pins face west
   rows inside halos            847                                      0                        FAIL
   check_floorplan bsm_top: 3 failed

Turning the bank in place also moves its outline over its neighbour's channel, so the halo rule fails as well.

.. list-table::
   :header-rows: 1

   * - row
     - placed database
     - bad case
   * - widest channel between lanes
     - 11.66 um, pass
     - 16.66 um, fail
   * - bank row
     - 0 problems, pass
     - 3 problems, fail
   * - rows inside halos
     - 0, pass
     - 847, fail
   * - outline ratio
     - 1.97, pass
     - 1.97, pass

The lane was not checked at the final stage, because it has no routed database yet.
