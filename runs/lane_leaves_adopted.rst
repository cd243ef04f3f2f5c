Lane with leaf buffers, adopted
===============================

The build folder did not survive another change of machine, so the lane had to be built again from its sources.
We built it with the leaf-buffer tree (``LANE_TREE=lane_leaves``, runs/lane_leaves_routed.rst), which brings the latest register 48 ps closer to the lane pin than the TritonCTS tree, and took on the one miss that had kept it out: hold on ``pix_ready`` into ``u_pixel_port/pix_valid`` in scan_shift at FF (-4.7 ps).

.. code-block:: text

   make -C flow THREADS=8 LANE_TREE=lane_leaves lane-views lane-final-timing

Cause
-----

The path from ``pix_ready`` into the pixel port's two valid registers has a window of about 45 ps between hold at FF and setup at SS in func_hi.
Each mode counts the port delays from its own reference register, and scan_shift's reads hold on these two endpoints 6.4 ps worse than func_hi's (``5_3_eco.scan_shift.hold.txt``: skid_valid -24.40 against -17.97 ps, pix_valid -21.55 against -15.12 ps on the routed database).
The hold ECO read func_hi only, and both registers sat on a leaf clocked 11 ps after the lane's mean at FF.
A first run of the new ECO below, on the old tree, showed that no cell fitted: skid_valid reached +6.2 ps in func_hi with HB3 and 7.6 ps of setup left, and pix_valid -0.6 ps with HB2 and 19.6 ps left, where even an SLVT BUFx2 as a second cell broke the 5 ps setup floor.

Fix
---

* ``lane_leaves.tcl``: the two valid registers get a stand-in and a leaf of their own on the clk tree, so they are clocked before the mean and the window moves towards setup, where the path had room.
* ``hold_eco.tcl``: func_lo and scan_shift are read at FF in sessions of their own (``ECO_STEP=modes``), their endpoints under 2 ps join the list, and the edit session in func_hi aims higher by the difference for each endpoint. Where the first cell leaves an endpoint under its aim, a second, smaller cell (from an SLVT BUFx2 up) goes in front of it if setup allows.
* ``eco_reroute_pins.txt``: the ECO's route stopped twice with DRT-1231, at ``u_staging/g_slot[5].row[86]/D`` and ``u_staging/g_slot[0].row[63]/D``, whose nets are now routed again.

A first build gave the two valid registers a stand-in with no leaf.
The flow's reports met every mode (func_hi SS setup +14.3 ps, scan_shift FF hold +4.2 ps), but its sign-off run (build/signoff/bsm_lane, not recorded) failed the clocks group on two items:

.. code-block:: text

   fail port_skew/func_hi/SS/core_clk: 0.04977 ns (at most 0.044445), u_pixel_port/skid_valid$_SDFFE_PP0P_/CLK at 0.1214, mean 0.1712; 2 of 355 port registers over
   fail slew/func_hi/TT: 63.355 ps (at most 60), u_unpack/release_buffer[0]$_DFF_P_/CLK; 3 of 7273 pins over

The valid registers came 50 ps before the mean at SS, and the pair gate's 301 registers hung on 8 leaves of 38.
The second build put a leaf under the valid registers' stand-in and lets a gate drive up to 12 leaves, which gives the pair gate 10 leaves of 31.
The slew at TT had been there since the leaf tree was first routed (65.2 ps at SS in runs/lane_leaves_routed.rst), where no sign-off run had read it.

The second build's sign-off run (not recorded) passed the clocks group and failed electrical alone, on one data net:

.. code-block:: text

   fail slew/func_hi/FF: 20 pins over; worst _38697_/C 0.3354 ns (at most 0.32), _39140_/A1 0.3354 ns (at most 0.32)

The net is a placement buffer's output with 83 loads (``place3449``, fed by ``u_unpack/pair_offsets[12]`` through an inverter), which global route's repair had left under the limit and detailed routing made longer.
The hold ECO now ends with a slew step: every data net within 15 ps of the limit at either corner, on the routed database's parasitics, gets a BUFx10 in front of the half of its loads farthest from its driver.
On this database that split net3448 alone (42 of 83 loads), and the route after the ECO was clean.
The abutting cells' nets are routed again with the new cells, so the lane's Liberty changed in the last digits (the mean clock arrival by 0.003 ps), and the top was started again on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage, figure
     - leaf lane before (runs/lane_leaves_routed.rst)
     - adopted lane (second build with the slew step)
   * - tree, setup after repair / hold after repair
     - +12.8 / -15.9 ps
     - +11.5 / +1.3 ps
   * - detailed route
     - 0 violations, 22 min
     - 0 violations
   * - hold ECO
     - 160 endpoints, 160 cells, func_hi only
     - 197 endpoints, 200 cells (189 BUFx2, 8 HB2, 2 HB1, one SLVT BUFx2 as a second cell on skid_valid); skid_valid and pix_valid read 6.5 ps worse in scan_shift than in func_hi; one slew buffer
   * - func_hi SS setup / FF hold
     - +5.5 / +1.9 ps
     - +2.0 ps (pix_ready into skid_valid) / +1.9 ps
   * - func_lo SS setup / FF hold
     - +231.6 / +1.9 ps
     - +238.0 / +1.9 ps
   * - scan_shift FF hold
     - -4.7 ps (1 endpoint)
     - +3.6 ps
   * - cells, SLVT share
     - 27,770, 8.6%
     - 27,768, 8.6%
   * - mean clock arrival for the top at SS (views)
     - 152.5 ps
     - 154.1 ps

The figures are the flow's final reports (``lane-final-timing``, build/flow/bsm_lane/6_final.*.timing.txt), one corner and one mode a session.
The lane's abstract is the same file as before, line for line.
Its Liberty at the three corners changed, so the committed views change with it, and the top has to be built again on them.
The valid registers' setup from pix_ready is now the lane's worst path, at +2.0 ps, because the second cell that skid_valid needed for scan_shift costs about twice its hold gain in setup.

Not run here
------------

* Clock arrivals at each register were not read in an own session this time, so the latest and mean figures of runs/lane_leaves_routed.rst stand for the tree, apart from the two valid registers.

Sign-off
--------

The whole sign-off run with ``--record`` on this database (build/signoff/bsm_lane, commit 96aa93f) ends in SIGNOFF PASS, with 28 checks passing:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       15 of 15 items passed
   PASS  drc          3 of 3 items passed     (36 of the die's 98 windows)
   PASS  mutants      2 of 2 items passed
   figures: ... cell_area_um2=4950.1 wire_length_um=1.9766e+05 power_mw=6.0191 period_ns=0.8889 setup_slack_ns=0.001984 hold_slack_ns=0.001943 ...
   SIGNOFF PASS bsm_lane: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

Setup (+2.0 ps) and hold (+1.9 ps) are both thinner than the TritonCTS lane's (+7.1 and +1.3 ps), and flat timing inside the top reads a lane's hold 4 to 6 ps worse than the lane alone, which has still to be measured on a top built on this lane.
