Lane hold ECO: every signal net routed again
============================================

On the machine of 2026-12-26 the lane was built again from the committed files (``make -C flow THREADS=8 lane-gds lane-views lane-final-timing``, commit 1f60605).
Synthesis to detailed route ran without an error (detailed route 23 minutes 48 seconds, 0 violations), but the routed database was not the one of the machine before: its hold ECO (flow/scripts/hold_eco.tcl) chose 219 delay cells (HB2 15, BUFx2 201, HB1 2, SLVT BUFx2 1) and one slew split, where the adopted lane had 200 and one (runs/lane_leaves_adopted.rst), and the routed database read +22.1 ps of setup at SS before the ECO.
The lane's abstract came out equal to the committed one; its Liberty did not.

The ECO's route stopped three times in a row with DRT-1231, each time at another register pin of the staging rows, which the run before had not named:

.. code-block:: text

   [ERROR DRT-1231] Pin u_staging\/g_slot\[8\].row\[106\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_staging\/g_slot\[16\].row\[82\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_staging\/g_slot\[9\].row\[82\]$_DFF_P_/SI does not have access point

Each stop came in the router's first or second optimization iteration, 10 to 20 minutes into the stage, on the net of a pin whose old wire the stage had kept.
Naming each pin in flow/bsm_lane/eco_reroute_pins.txt moved the stop to the next pin, and the list would have needed a run per pin.
The fresh detailed route of the same cells never stopped so, so the stop comes from a kept wire that the router cannot join to the access points that it computes again after the ECO, not from a pin without any access.

Change
------

The ECO now routes every signal net again on its global route guide, as the detailed route stage did, and only the clock nets (328) keep their wires, so the tree's arrivals stay those that the ECO measured.
On this database that is 27,157 nets besides the 439 of the new cells.
The first two pins above stay in the pin list, which is now redundant for the lane.

Result
------

.. code-block:: text

   ECO route (all signal nets):  23 minutes 58 seconds, peak 13.0 GB, 0 violations (DRT iterations 12,546 -> 1,404 -> ... -> 0)
   flow final reports (6_final, own parasitics):
     func_hi     SS setup  +3.3 ps    FF hold  +1.0 ps
     func_lo     SS setup  +237.4 ps  FF hold  +1.0 ps
     scan_shift  SS setup  +3713.6 ps FF hold  +3.5 ps
   27,787 cells, 8.6% SLVT; mean clock arrival for the top at SS 154.09 ps (154.1 ps before)

The ECO's own estimate before routing was +6.0 ps of setup and +2.0 ps of hold, so the new route took about 3 ps of setup and 1 ps of hold from it; both still meet.
The lane's sign-off run on this database is in runs/signoff.csv and in the README.

Not done
--------

* The cause inside the router was not traced further than the kept wire; a small case that repeats the stop was not built.
* The top's ECO stages (flow/scripts/top_eco*.tcl) still keep the wires of nets beyond their reach and the pin lists; they were not run on this machine.

Sign-off
--------

``signoff run signoff/bsm_lane.toml --record -j 8 --out build/signoff/bsm_lane`` at commit 8317477 on this database ended in SIGNOFF PASS, 28 checks passed (frozen, macros, antenna, levels, faults and record not applicable), in about 14 minutes:

.. code-block:: text

   figures: bench_pixels_per_cycle=128 synth_cells=26016 die_area_um2=8387.6 core_area_um2=8021.8 cell_area_um2=4951.4
            wire_length_um=1.9685e+05 power_mw=6.0056 period_ns=0.8889 setup_slack_ns=0.003278 hold_slack_ns=0.000995
            timed_endpoints=44193 exceptions=2 excepted_endpoints=0
   setup/func_hi/SS  0.003278 ns, pix_ready to u_pixel_port/skid_valid$_SDFFE_PP0P_/D
   hold/func_hi/FF   0.000995 ns, u_staging/g_slot[15].row[7]$_DFF_P_/QN to u_staging/g_slot[8].row[7]$_DFF_P_/SI
                     (the same in func_lo and scan_shift)
   drc on 36 of the die's 98 windows; IR drop 0.25% on each rail

runs/signoff.csv holds its figures.
