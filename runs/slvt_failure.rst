SLVT share against a tightened target
=====================================

``make slvt`` runs ``scripts/vt_share.tcl`` on each level's final database.
It counts logic instances (taps, fill and blocks left out) and those of the SLVT flavour, at each level and for the top with its eight lane copies.
The limit is ``slvt_share_pct`` of the level's table in ``signoff/targets.toml``.

No routed database existed yet, so the placed databases were counted (the top as re-placed with the registered queue heads).
With the specification's 28% every row passed:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - SLVT
     - share
   * - bsm_top
     - 41,804
     - 3,518
     - 8.4%
   * - bsm_lane
     - 25,070
     - 1,925
     - 7.7%
   * - bsm_top with 8 lanes
     - 242,364
     - 18,918
     - 7.8%

``tests/cases/slvt_tight_limits.tcl`` writes a copy of the targets file with the share set to 5% (``build/flat/cases/targets.toml``).
The script then failed every row, with exit code 1:

.. code-block:: text

   TOP_DB=build/flow/bsm_top/3_place.odb LANE_DB=build/flow/bsm_lane/3_place.odb \
     TARGETS=build/flat/cases/targets.toml \
     openroad -no_init -no_splash -exit scripts/vt_share.tcl
   bsm_top                           41804     3518     8.4%       5% FAIL
   bsm_lane                          25070     1925     7.7%       5% FAIL
   bsm_top with 8 lanes             242364    18918     7.8%       5% FAIL
   vt_share: 3 failed

Without final databases, ``make slvt`` stops with exit code 2.
