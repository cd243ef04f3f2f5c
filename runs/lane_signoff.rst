Sign-off run of the routed lane
===============================

``signoff run signoff/bsm_lane.toml -j 6 --record`` ran every check on the lane's routed database of 04:21 (commit ce64272 for the flow, frozen RTL, the bench of commit 2e8dc64), in func_hi, func_lo and scan_shift.
It passed 25 checks and failed one:

.. code-block:: text

   FAIL  slack        42 of 45 items passed
        fail hold/func_hi/FF: -0.007063 ns (at least 0), pix_ready to u_pixel_port/skid_valid$_SDFFE_PP0P_/D;
             15 of 14596 endpoints miss, by 0.02283 ns in all
   PASS  mutants      all 96.667 % (29 of 30), control 90 % (18 of 20)
   PASS  coverage     lines 100 % (220 of 220), branches 100 % (102 of 102)
   PASS  drc          ran 258 rules (36 of the die's 98 windows), 0 violations
   PASS  ir           drop/VSS 0.25371 % (at most 1)
   PASS  power        total 6.196 mW on the run test=workload, mode func_hi, corner TT
   PASS  clocks       port_skew/func_hi/SS/core_clk 0.022095 ns (at most 0.044445)
   SIGNOFF FAIL bsm_lane (not signed off): 25 passed; failed: slack

The hold misses are the same 15 endpoints in every mode, and the attempts to fix them on the routed database are in runs/lane_hold_eco.rst.
The run wrote runs/signoff.csv, which the record check compares against from now on.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup, func_hi SS
     - +8.3 ps
   * - worst setup, func_lo SS
     - +217.2 ps
   * - worst hold, every mode FF
     - -7.1 ps
   * - clock latency at SS, skew
     - 223.6 ps, 30.0 ps
   * - cells, utilization
     - 30,264, 67.4%
   * - wire length
     - 207,367 um
   * - power (workload, TT)
     - 6.20 mW
   * - static drop
     - 0.25%

DRC ran on 36 of 98 windows, as the command draws them, and 13,656 markers lie in 15 rules that stock blocks break too, which the command does not judge.
The earlier run of the same database (before the workload run was extended) had failed the control mutants with 13 of 20.
