Top ECO with threshold voltage swaps and SRAM clock driver moves
================================================================

The top's ECO stage (``make -C flow TOP_ECO=hold``, flow/scripts/top_eco.tcl, commit b8fb13d) was given two more changes and run again on the same routed database as in runs/top_hold_eco.rst (build/flow/bsm_top/5_2_route.odb, 8 threads).
Its final database was read by sign-off's slack and electrical groups (``signoff run signoff/bsm_top.toml --only slack,electrical``, build/signoff/bsm_top_eco2, SIGNOFF PARTIAL).

Causes read before the change
-----------------------------

These were read on the previous ECO'd top (build/signoff/bsm_top, commit 8e46554), from sign-off's per-endpoint timing facts and reports and from the routed database.

- Setup, func_hi SS, 420 endpoints: 139 inside the tag pipeline (worst -31.5 ps), 128 from the context SRAM into the grant (worst -75.8 ps), and the worst, from the tag pipeline's compare_channel register into the queues' read pointers (-117.5 ps), whose launch register is clocked 66 ps after the capturing registers and whose data crosses about 250 um through placement buffers. Many cells on these paths were LVT.
- The context SRAM misses setup both ways: into it by up to -57.1 ps (miss table to its inputs) and out of it by up to -84.9 ps. A clock offset of that SRAM moves slack from one side to the other, so it cannot mend both.
- Hold at FF on the SRAM write data of banks 6 and 7 (-18.0 ps at wd_in[207], read the same by the flow's own session): the SRAM clocks of banks 6 and 7 come from sram_clock_7 and sram_clock_8, which hang on a repair buffer's net (wire22833, ten loads over 206 um). Bank 6's SRAM clock pin is reached at 573.5 ps at FF, against 336.0 ps at the fill's r_data registers. Each r_data bit drives the same bit of all eight banks, so a delay cell in front of one bank's pin, and the rerouting of that net, changes the hold of the other banks' pins after the stage has read them.
- Static IR drop 2.04% on VDD at sram_clock_8: it sits at the east end of a 16 um row between two SRAMs, whose rails have one via stack, at x = 523.45 um, 10.7 um away. The drop grows along that rail from 0.697 V at the via to 0.686 V at the buffer. The other SRAM clock drivers read 1.6% or less.
- Clock slew over 60 ps at TT on 67 register clock pins, 36 of them crossbar lane 1's data registers: the level-4 buffers of that gated tree all sit at x = 159 to 165 um, and drive tight groups of registers (5 um across) up to 120 um away, so the leaf wire's resistance gives 147 ps of slew at the pins while the buffer's output has 12 ps. Bank 3's beat-clock leaves are 45 to 60 um from their registers.
- Port-register skew 76.8 ps in u_queue3: its 20 port registers are on clkbuf_leaf_20_net604_regs, which is fed through a repair buffer (wire22832) over a long wire; the leaf reads 77 ps at SS.

The change
----------

- Threshold voltage swaps, measure step at SS: every data cell on a path with less than 5 ps of setup slack, registers included and clock and delay cells left out, takes the SLVT twin of its cell, in rounds. Twins have the same outline and pins, so no cell moves. 838 cells were swapped, and the edit step at FF makes the same swaps before it chooses the hold cells, so the hold that the swaps cost is repaired with the rest.
- SRAM clock drivers, edit step: a driver more than 3 um from the nearest via on its VDD rail moves beside that via on its own row, and its nets are routed again. Six of ten moved (sram_clock_8 by 7.4 um).
- A first run stopped in detailed routing, 80 minutes in, with DRT-1231 at u_crossbar/g_lane[4].data_q[50]'s D pin, a register 1.5 um from a swapped cell in the next row that the stage had not touched. The swapped cells now count as changed: their signal nets are routed again, and the reach for neighbours' nets is 2 um instead of 1 (15,215 nets against 5,609), and that pin is listed in flow/bsm_top/eco_reroute_pins.txt. The second run routed with 0 violations in 74 minutes.
- Two reads of the paths in the measure step first ended in the timer's path expansion (an abort in Path::prevArc, then a segmentation fault in PathExpanded::expand). The first version read the clocks at each cell's output while it still expanded the paths of the same search; taken as the cause (not proven), since reading a pin's clocks can bring the clock arrivals up to date, the stage now reads the clocks only after every path is expanded, and then ran.

.. code-block:: text

   top_eco.measure.log
   eco: routed database at SS, worst setup -117.62 ps, worst hold -70.06 ps
   eco: threshold voltage round 1, 798 cells swapped, worst setup -98.50 ps
   eco: threshold voltage round 2, 13 cells swapped, worst setup -92.56 ps
   eco: threshold voltage round 3, 19 cells swapped, worst setup -92.56 ps
   eco: threshold voltage round 4, 8 cells swapped, worst setup -92.56 ps
   eco: hold cells swapped at SS, worst setup -92.10 ps, worst hold -70.06 ps
   top_eco.log
   eco: 1057 endpoints under 2.0 ps of hold slack at FF or SS
   eco: 3 endpoints left without a delay cell, 2 short of 6.0 ps at FF or SS
   eco: delay cells in, unrouted, worst hold at FF -16.05 ps

Result
------

.. list-table::
   :header-rows: 1

   * - item (sign-off's groups)
     - previous ECO (build/signoff/bsm_top_eco)
     - this ECO (build/signoff/bsm_top_eco2)
   * - setup, func_hi SS
     - -117.5 ps, 420 endpoints, TNS -10.8 ns
     - -101.2 ps, 199 endpoints, TNS -7.5 ns
   * - setup, func_lo SS
     - -27.7 ps, 3 endpoints
     - -28.1 ps, 3 endpoints (m_axi_rid into the read FIFO's entry gates)
   * - hold, func_hi and func_lo FF
     - -21.3 ps, 20 endpoints
     - -1.9 ps, 8 endpoints, TNS -8.7 ps
   * - hold, scan_shift FF
     - -0.5 ps, 1 endpoint
     - met
   * - hold, SS and TT, every mode
     - met
     - met
   * - slew over 320 ps, SS / TT / FF
     - 135 / 9 / 15 pins
     - 146 / 19 / 24 pins, worst 442.5 ps at SS, 386.1 ps at TT (bank 6's read data)

.. code-block:: text

   build/signoff/bsm_top_eco2
   fail setup/func_hi/SS: -0.10116 ns (at least 0), u_context_port/u_context_sram/u_macro/rd_out[24] to u_queue1/read_pointer[2]$_SDFFE_PN0P_/D; 199 of 20249 endpoints miss, by 7.51 ns in all
   fail hold/func_hi/FF: -0.001934 ns (at least 0), u_tag_pipeline/staged_set[7][6]$_DFF_P_/QN to u_tag_writer/u_tag_sram/u_macro/addr_in[6]; 8 of 20216 endpoints miss, by 0.008729 ns in all
   fail setup/func_lo/SS: -0.02814 ns (at least 0), m_axi_rid[0] to u_fill/u_r_fifo/g_entry[1].u_entry_gate/u_icg/ENA; 3 of 20249 endpoints miss, by 0.06434 ns in all

The eight hold misses are the tag SRAM's addr_in[6] and one grant register, both left without a delay cell because their SS setup is negative, and six bank write-data pins fed by shared r_data nets (the cause above).
The setup misses are now led by the context SRAM's read data: 137 into the grant (worst -75.8 ps), 22 into the tag pipeline and 9 into the queues' read pointers (worst -101.2 ps).
The flow's own final report on the same database reads func_hi SS -101.2 ps and FF hold -6.3 ps (flow/scripts/timing.tcl, which reads the constraints before the SPEF).

Not done or not checked
-----------------------

- The clock slew and port-skew causes above are not mended: the stage keeps the clock wires. A second ECO round that would give each clock net with a register pin over 55 ps of slew at SS a buffer at the centre of its registers, and measure hold again on the first round's routed database, was written but not run in this session, so it is not in the repository.
- The slew misses rose by 11 at SS; which nets they are was not looked into.
- The flow's final report reads FF hold -6.3 ps where sign-off reads -1.9 ps; the difference was not looked into.

Whole run and own checks on this database
-----------------------------------------

The top's whole run with ``--record`` (``signoff run signoff/bsm_top.toml -j 6 --record``, build/signoff/bsm_top, commit 33974f5 with the views rebuilt) ends in SIGNOFF OPEN: 27 checks pass, among them drc (397 of 1,984 windows), lvs, routing, levels, gatesim, equiv, crossings, bench, coverage and mutants.
ir passes at 1.79% on VDD and 1.61% on VSS (limit 2%), against 2.04% on VDD before the SRAM clock drivers moved; the worst point is now at a clock delay buffer (delaybuf_79_core_clk), and the ir pending row is removed.
slack, clocks and electrical are open on their pending rows: port-register skew 75.5 ps in u_queue3 (limit 44.4 ps), clock slew 146.2 ps at TT on 67 pins (limit 60 ps).

.. code-block:: text

   SIGNOFF OPEN bsm_top (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, faults, record

The project's own checks on the same final netlists and SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make slvt``
     - pass: 8.5% with eight lanes (top 11.8%, lane 7.8%; limit 28%)
   * - ``make final-floorplan-check``
     - pass: top 52.6% final utilization
   * - ``make scan-shift``
     - pass: top 16 of 16 chains, lane 2 of 2
   * - ``make idle-power``
     - pass: 8.8% (10.4 mW idle against 117.9 mW full load, standard cells)
   * - ``make clock-switch``
     - pass: 80 switches on each of seeds 1 to 3, shortest phase 0.444 ns, 0 bench errors; clock pulse and mux delay runs pass (runs/clock_switch.rst)
   * - ``make flat-timing``
     - fail (13 items): insertion 780.8 ps at SS, 552.0 ps at FF (limit 595); core-register skew 203.8 ps at SS, 163.7 ps at FF (limit 100); cfg_clk insertion 471.5 ps at SS (limit 420); flat setup -101.2 ps; flat hold at FF -7.8 ps, 5.9 ps worse than the top alone, inside the lanes

The same clock-switch, pulse and mux-delay runs, and flat timing (insertion 791.0 ps, skew 214.2 ps at SS) and idle power (8.7%), were also run on the previous ECO'd top's netlists (database of e27cb6f) at the start of this work; all but flat timing passed there too.
