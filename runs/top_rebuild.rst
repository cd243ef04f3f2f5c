Top rebuilt with the dense grid and the renamed synthesis
=========================================================

The top was built again from synthesis with three changes, each from a reading of the first routed top's sign-off run (commit 4e2993d):

- the denser power grid of runs/top_power_grid.rst (static drop 8.7% and 9.7%),
- the synthesis that keeps the RTL's register names and state encoding (runs/rtl_names.rst, rtl check),
- a buffer at each ``scan_out`` port that stitching had joined straight to its lane's ``scan_out`` pin (electrical port_buffers, 16 ports).

The lane was not rebuilt. Its routed database, views and stamps are those of the lane's sign-off run.

We tried first to keep repair from cloning clock gates by marking the gates dont_touch ahead of placement.
global_connect then skipped their supply pins, and repair_design stopped on the scan_en net (``RSZ-3006 Failed to insert buffer before loads for net scan_en``, because the gates' SE pins were dont_touch).
The clones turned out to come from clock_tree_synthesis itself, which has no setting against it, so the attempt was dropped and the clones' test-enable slew stays open.

Stage figures (slow corner, 8 threads)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - first routed top (e37312d)
     - rebuilt top
   * - placement (after repair)
     - not recorded here
     - -41.1 ps, TNS -1,499 ps, 52% utilization
   * - tree, before repair
     - -364.7 ps
     - -317.5 ps
   * - setup repair after the tree
     - -69.3 ps, TNS -2,956 ps
     - -76.9 ps, TNS -5,442 ps
   * - hold repair (both corners)
     - 5,161 buffers
     - 5,609 buffers, 98,253 um2
   * - global route, after repair
     - overflow 0, -152.3 ps (TNS -13,959 ps)
     - overflow 0, -97.9 ps (TNS -16,514 ps), hold -5.0 ps
   * - final database, flow's own timing
     - -104.8 ps func_hi, -3.2 ps func_lo (SS); hold -31.4 ps (FF)
     - -132.8 ps func_hi, -35.8 ps func_lo (SS); hold -61.5 ps (FF)

Detailed routing ended with 0 violations and the antenna check with none, in about 70 minutes.
Setup came out 35 ps worse than at global route, where the first top had gained.

Sign-off run
------------

The whole sign-off run on the rebuilt top (build/signoff/bsm_top, commit fe49345 scripts, with ``--record``) took about an hour on 8 cores, most of it in drc (3,497 s).
It passes 22 checks, among them drc, lvs, routing, equiv, gatesim (all 20 runs, the scan run included), exceptions, constrained, sdc, coverage (99.6% and 98.9%), mutants (27 of 30 and 19 of 20) and goals (128 pixels per cycle, 17 cycles).

.. code-block:: text

   ir drop/VDD pass 1.7559 % (at most 2), 12.3 mV at delaybuf_78_core_clk (269.784, 164.43)
   ir drop/VSS pass 1.5294 % (at most 2), 10.7 mV at clkbuf_4_11__f_net604_regs (335.34, 150.12)
   setup/func_hi/SS: -0.13285 ns, u_miss_table/g_fields[3].tile_x_q[4]$_DFF_P_/QN to u_queue0/read_pointer[2]$_SDFFE_PN0P_/D; 573 of 20249 endpoints miss
   hold/func_hi/FF: -0.061515 ns, u_fill/r_data[68]$_DFF_P_/QN to u_bank7/u_sram/u_macro/wd_in[68]; 1077 of 20216 endpoints miss
   slew/func_hi/SS: 288 pins over; worst u_clocking/u_fab_tmux/u_ao/B2 0.9874 ns (at most 0.32)
   port_skew/func_hi/SS/core_clk: 0.060657 ns (at most 0.044445), u_queue3/write_pointer[1]$_SDFFE_PN0P_/CLK

rtl, ir, electrical's port buffers and scan_shift's output hold now pass; the run failed them only because their pending rows covered nothing, and the rows were removed.
crossings failed on three Gray pointer bits that this synthesis keeps under their binary names (``read_bin[2]``), so the crossing entry names them again.
The figures went to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - item
     - first routed top
     - rebuilt top
   * - static drop VDD / VSS
     - 8.73% / 9.66%
     - 1.76% / 1.53%
   * - rtl registers differing
     - 2,104
     - 0
   * - setup func_hi SS
     - -104.8 ps (310 endpoints)
     - -132.8 ps (573)
   * - hold FF
     - -31.4 ps (712)
     - -61.5 ps (1,077)
   * - hold scan_shift SS
     - -210.5 ps (320)
     - -11.4 ps (24, SI pins)
   * - slew over 320 ps (SS)
     - 259 pins
     - 288 pins
   * - power (TT, workload)
     - 153.5 mW
     - 154.0 mW

The worst setup path carries a 99 ps hold buffer on its launch (``hold25919`` after the miss table's ``tile_x_q[4]``), and then a 169 ps OR3x1 behind a 38.8 fF net, from the miss-match logic to the queues' read pointers.
Hold at FF is mostly fill data into the banks' write data and crossbar data into the lanes' pins.
Neither was worked here: a hold repair that sees the routed slow corner, or an ECO on the routed database, is the next step.

Project scripts on the rebuilt top
----------------------------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan-shift``
     - pass: top 16 of 16 chains, lane 2 of 2, 66,562 scan flops on chains, 0 scan enables from elsewhere
   * - ``make flat-timing``
     - fails as the levels do: setup -132.8 ps func_hi and -44.9 ps func_lo at SS, hold -11.4 ps SS and -68.2 ps FF (6.7 ps worse than the top's own run, inside the lanes); insertion 784.7 ps at SS (limit 595), skew 194.7 ps (limit 100), cfg_clk insertion 491.8 ps (limit 420); at FF insertion 551.5 ps and cfg_clk 335.1 ps pass
   * - ``make idle-power``
     - pass: 8.7% (10.2 mW idle against 117.6 mW of standard cells at full load)
   * - ``make slvt``
     - pass: 8.3% with eight lanes, top 10.5%
   * - ``make final-floorplan-check``
     - pass at both levels, top utilization 52.5% final
   * - ``make clock-switch``
     - pass: shortest phase 0.444 ns (limit 0.443 ns), 20 switches, 0 bench errors

The latest core clock now arrives at a crossbar register of lane 7, at the east end of the band under the lanes.
