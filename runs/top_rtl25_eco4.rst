Top ECO, fourth round on the RTL of commit 3cf1031
==================================================

After its third round and threshold voltage touch-up (runs/top_rtl25_eco3.rst) the top missed sign-off's core_clk port-register skew at every corner (88.4 / 82.0 / 78.8 ps at SS / TT / FF against 44.4 ps), by more than the top before this RTL (54.2 ps at SS), and at FF by more than after its second round (72.4 ps); flat insertion and skew at FF and the three FF hold misses had been traced to the third round's reset synchronizer feed. This record gives what was read on that database, the fourth round written from it (flow/scripts/top_eco4.tcl with flow/scripts/clock_eco4.tcl, ``TOP_ECO=hold4``), and what came out.

Readings on the third round's database
--------------------------------------

Read in OpenSTA sessions of the flow's own (flow/scripts/common.tcl) on build/flow/bsm_top/6_final.odb with sign-off's SPEF of each corner (build/signoff/bsm_top/parasitics, commit 7074278) and the func_hi sign-off constraints, one corner a session. The mean of the 6,908 core_clk registers read 583.1 ps at SS and 396.4 ps at FF there (sign-off 541.7 ps at SS: its frame is about 41 ps earlier, and the differences from the mean agree within about 4 ps). Of 911 port registers, 294 lay more than 44.4 ps from the mean at SS and 2 at FF.

- Reset synchronizer (+92.4 ps at SS, +83.2 ps at FF). Its split buffer clock_split_18 hangs at (86, 293) um, 163 um from the driver of net22752 (wire22769, a BUFx16f at (234, 279) um), at the far end of a wire that also feeds six leaf buffers. No other register clock pin lies within 45 um of the synchronizer. At SS the split buffer's input read 223 ps of slew, 74 ps after the driver; the far leaves read 158 to 215 ps of slew, and their registers 67 to 115 ps after the mean (clkbuf_leaf_20 to clkbuf_leaf_22, among them the tag pipeline's staged_tile registers, the endpoints of the three FF hold misses). The synchronizer's data paths have room: from rst_n_out, setup 16.9 ps at SS (to srch7_req_ready) with the late clock, hold 119.7 ps at FF; its reset input is bounded by a set_max_delay of a period and more.
- A feed of its own from net22752's driver or from the net ahead of it was judged at global route (flow/scripts/clock_eco4_whatif.tcl): two BUFx12f over the 160 um read the synchronizer only 8 to 10 ps earlier, with 119 ps of slew at its pins, since this layout's clock wires are slow over such a length (the estimate read 28 to 39 ps for each 80 um stage). The queues' clock tree runs a chain of delay buffers 129 um south of the synchronizer (delaybuf_35 to delaybuf_38 at (83 to 107, 164) um, 456 to 525 ps at SS); tapped after delaybuf_38, the same two buffers read the synchronizer 9.8 ps after the mean at SS and 7.1 ps at FF in that estimate (after delaybuf_37: -21.7 and -11.3 ps; after delaybuf_36: -39.3 ps at SS, with a hold miss from rst_n_out into u_core_rst_hold).
- Queues 3 and 4 (+65 to +69 ps and +43 to +56 ps at SS). The east half of the queues' tree is a cascade of delay buffers, each queue's leaf one stage later than the one before: queue 7's gates at 467 ps, queue 6's 498, queue 5's 531, queue 4's gate 0 553, gates 1 to 3 572 (behind delaybuf_19), queue 3's 588 (behind delaybuf_20 and delaybuf_21). Setup from the search ports into queue 3's entry registers was 13 to 15 ps at SS and into their gates' enables 17.6 to 26.6 ps; queue 4's enables had over 190 ps.
- Queues 0 and 1 (-53 to -47 ps at SS). Queue 0's gates 0 to 2 and queue 1's gate 1 hang on clkbuf_leaf_2, fed ahead of delaybuf_42 (at the next site), which feeds the other gates of both queues; their registers came 29 ps before those others. Setup from the ports into them was 16 to 18 ps at SS, hold 43 ps at FF.

The round
---------

flow/scripts/top_eco4.tcl is the third round's stage (extraction, a measuring session at SS, an editing session at FF, the route of every signal net) on the database after the touch-up (5_6_vt.odb), with these changes:

- CLOCK EDITS (flow/scripts/clock_eco4.tcl), made first in the measuring session so that every later reading counts them, and in the editing session before its cells are locked:

  - the reset synchronizer's registers get a feed of their own: a BUFx12f beside delaybuf_38_core_clk on its output net and a second BUFx12f halfway to the registers, both of the fastest threshold voltage; clock_split_18 and its branch leave net22752;
  - delaybuf_21_core_clk and delaybuf_19_core_clk leave the tree, their loads moved to the nets that fed them (queue 3's leaf and queue 4's gates 1 to 3 one stage earlier);
  - clkbuf_leaf_2_net601 takes its input from delaybuf_42_core_clk's output (queue 0's gates 0 to 2 and queue 1's gate 1 one stage later).

- Hold cells on a path that misses setup after the clock edits become plain buffers one at a time, the slowest first, until the path has 10 ps (the third round made every hold cell on such a path a buffer).
- Data slew is selected from 270 ps at SS (300 ps before): the three pins over sign-off's 320 ps after the third round read under 300 ps in its measuring session.
- Everything else as in the third round.
