Top routed on the ECO'd lane, and the top's hold ECO
=====================================================

The top of runs/top_sram_clocks.rst was routed to the end (build/flow/bsm_top, scripts of commit b31490a at 8 threads), and a hold ECO stage was written for it on the routed database (``make -C flow TOP_ECO=hold``, flow/scripts/top_eco.tcl).

Routed top before the ECO
-------------------------

Detailed routing ended with 0 violations and 0 antenna violations.
The sign-off timing groups were run on its final database (``signoff run signoff/bsm_top.toml --only timing``, build/signoff/bsm_top_routed, SIGNOFF PARTIAL).

.. list-table::
   :header-rows: 1

   * - item
     - top of fe49345
     - routed top, before the ECO
   * - setup, func_hi SS
     - -132.8 ps, 573 endpoints, TNS -22.4 ns
     - -117.6 ps, 430 endpoints, TNS -11.3 ns
   * - setup, func_lo SS
     - -44.9 ps, 4 endpoints
     - -23.6 ps, 3 endpoints (m_axi_rid into the read FIFO's entry gates)
   * - hold, func_hi FF
     - -61.5 ps, 1,077 endpoints
     - -63.5 ps, 929 endpoints, TNS -12.7 ns
   * - hold, func_hi SS
     - -11.4 ps, 24 endpoints
     - -70.1 ps, 10 endpoints (scan links into bank 1's read register)
   * - slew over 320 ps at SS
     - 288 pins, worst 987 ps
     - 140 pins, worst 441.6 ps
   * - clock slew over 60 ps at TT
     - 72 pins, worst 137.9 ps
     - 68 pins, worst 145.9 ps (crossbar lane 1 data registers)
   * - core_clk port-register skew, func_hi SS
     - 60.7 ps (limit 44.4)
     - 74.2 ps, 20 of 897 in u_queue3 and u_queue4

The worst setup path runs from the context SRAM, which is clocked 108 ps after the grant registers that capture its read data, through the lookup into the queues' read pointers.
The worst path of the previous top, from srch3_req_valid into u_queue3's entry clock gates, carried four hold cells (HB4xp67, 264 ps at SS) on the input net that also feeds the queue's registers.

Cause of a false start
----------------------

The first ECO sessions read 100.1 ps of hold at FF where sign-off read 63.5 ps, at lane outputs into the grant's credit registers.
The routed database still has nets named like the trunk buffers that drive them, which the final stage renames, and the SPEF reader took those nets' nodes for the buffers' pins.
The lane clock pins then arrived 148 ps early (137 ps at lane 6 against 285.5 ps at sign-off).
Every session of the ECO now renames those nets first, and its figures then equal sign-off's: SS setup -117.62 ps and hold -70.06 ps, FF hold -63.51 ps.
A second guess, missing via resistance, was wrong: sign-off's extraction with cut resistances set writes the same SPEF as the flow's, byte for byte after the header.

The ECO stage
-------------

The stage runs in three sessions of one corner each, since OpenSTA mixes the generated clocks' source latencies when two corners are loaded:

- extract: the routed database's SPEF;
- measure, at SS: the hold cells (holdN) on paths that miss setup, which are made plain BUFx2 buffers in memory, and then the setup slack of every endpoint within 300 ps and the hold slack of every endpoint under 2 ps;
- edit, at FF: the same swaps, then delay cells in front of each endpoint under 2 ps of hold at FF or SS, up to three in a chain, until it reaches 6 ps at FF and an estimated 6 ps at SS. The SS setup that a cell costs is estimated as 2.7 times the hold it adds at FF (2.3 to 2.65 was seen), and no cell may leave an estimated 5 ps. New and swapped cells are legalized with every other cell locked, the fill goes back where it fits, and detailed routing finishes the changed nets and their neighbours.

A first version swapped the hold cells but took the setup slack from before the swaps, so ten queue registers behind the swapped input chains had no room for a delay cell and missed hold by up to 33.4 ps.
Measuring after the swaps left two endpoints without a cell.

.. code-block:: text

   top_eco.measure.log
   eco: routed database at SS, worst setup -117.62 ps, worst hold -70.06 ps
   eco: 7794 endpoints within 300.0 ps of setup, 21 under 2.0 ps of hold, 22 hold cells on failing setup paths
   top_eco.log
   eco: routed database at FF, worst hold -63.51 ps
   eco: 1045 endpoints under 2.0 ps of hold slack at FF or SS
   eco: 2 endpoints left without a delay cell, 1 short of 6.0 ps at FF or SS
   eco: delay cells BUFx2_ASAP7_75t_L 312 HB4xp67_ASAP7_75t_L 291 HB3xp67_ASAP7_75t_L 239 HB2xp67_ASAP7_75t_L 257 HB1xp67_ASAP7_75t_L 52
   eco: delay cells in, unrouted, worst hold at FF -21.61 ps

The endpoints left are bank 6's ce_in (hold -19.7 ps, setup 13.0 ps) and we_in (one cell, -21.6 ps), and the tag SRAM's addr_in[6] (hold -1.8 ps, setup -18.0 ps), where the SRAM's setup and hold windows overlap at its late clock.

The first routed ECO stopped in detailed routing with DRT-1231 (no access point) at u_miss_table/g_fields[6].tile_y_q[2]'s SI pin, a net that the ECO had not touched, as on the lane.
That pin's net is now routed again by the stage (flow/bsm_top/eco_reroute_pins.txt), and the stage was run again.
The second run stopped the same way, an hour in, at u_bank0/hold_data[81]'s SI pin, again a register that got no delay cell.
The stage now also routes again the nets of every cell within a row and 1 um of a new or swapped cell (5,458 nets, against 1,102 of the abutting cells alone), and that pin's net, so that a third stop is less likely. The router then began its first pass with 12,594 violations, against 4,485.

After the ECO
-------------

The third routed ECO ended with 0 router violations and 0 antenna violations (5,460 nets and 2,205 of new and swapped cells routed again), and the final stage, the GDS and sign-off's slack and electrical groups ran on it (``signoff run signoff/bsm_top.toml --only slack,electrical``, build/signoff/bsm_top_eco, SIGNOFF PARTIAL). ``TOP_ECO=hold`` is now the flow's default.

.. list-table::
   :header-rows: 1

   * - item
     - before the ECO
     - after the ECO
   * - hold, func_hi and func_lo FF
     - -63.5 ps, 929 endpoints, TNS -12.7 ns
     - -21.3 ps, 20 endpoints, TNS -0.13 ns (pins of the bank 6 and 7 SRAMs)
   * - hold, scan_shift FF
     - -63.5 ps, 819 endpoints
     - -0.5 ps, 1 endpoint (crossbar data into lane 5)
   * - hold, SS and TT, every mode
     - -70.1 ps (10) and -64.9 ps (76)
     - met
   * - setup, func_hi SS
     - -117.6 ps, 430 endpoints, TNS -11.3 ns
     - -117.5 ps, 420 endpoints, TNS -10.8 ns
   * - setup, func_lo SS
     - -23.6 ps, 3 endpoints
     - -27.7 ps, 3 endpoints
   * - slew over 320 ps, SS
     - 140 pins
     - 135 pins
   * - cells (flow's count, without fill)
     - 50,871
     - 52,022

.. code-block:: text

   build/signoff/bsm_top_eco
   fail hold/func_hi/FF: -0.021329 ns (at least 0), u_miss_table/g_fields[1].channel_q[0]$_DFF_P_/QN to u_bank6/u_sram/u_macro/ce_in; 20 of 20216 endpoints miss, by 0.1341 ns in all
   fail hold/scan_shift/FF: -0.000458 ns (at least 0), u_crossbar/g_lane[5].data_q[101]$_DFF_P_/QN to u_lane5/xbar_data[101]; 1 of 9490 endpoints miss
   fail setup/func_hi/SS: -0.11754 ns (at least 0), u_tag_pipeline/compare_channel[1]$_DFF_P_/QN to u_queue1/read_pointer[2]$_SDFFE_PN0P_/D; 420 of 20249 endpoints miss, by 10.76 ns in all

The misses left at FF are the SRAM pins where setup at SS and hold at FF overlap at the banks' late clock, which a delay cell cannot mend, and one crossbar bit that the stage does not read because it judges func_hi only.
Sign-off reads bank 7's worst pins 14 to 16 ps short. Which of its pins these are, and how the stage's own reading of them compared, was not looked into.

Not done or not checked
-----------------------

- The swaps help only the clock gates' enables behind the search inputs. The worst setup path has no hold cell, so the ECO does not move setup's worst slack.
- The SS setup cost of a delay cell is estimated from its FF hold gain, with setup slack capped at 300 ps, and the SS hold gain as twice the FF gain. Sign-off reads the result; the stage does not.
- The scan_shift mode is not read by the stage. Its hold misses before the ECO were on the same endpoints as func_hi's.
- The whole run with ``--record`` on the ECO'd top (build/signoff/bsm_top, 8e46554 with the views rebuilt) ends in SIGNOFF FAIL: 26 checks pass, including drc on 397 of 1,984 windows, lvs, routing, levels and the function checks; ir fails at 2.04% on VDD at the SRAM clock buffer sram_clock_8 (limit 2%, 1.76% on the fe49345 top), now a pending row; slack, clocks (port skew 76.8 ps, clock slew 147.3 ps) and electrical are open.
- Scan shift (16 of 16 top chains), SLVT share (8.2%) and the final floorplan check (52.6%) pass on its netlists. Flat timing, idle power and the clock-switch test were not run on them.
