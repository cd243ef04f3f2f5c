Grant phase alignment
=====================

The sustained workload gave 127.2 to 127.7 pixels per cycle on random resident tiles over seeds 1 to 6, against the goal of 128, while one tile position over eight channels gave 128.00.
A monitor in a private copy of the bench traced every cycle in which a lane had no row to deliver back to its tile's credit, lookup and grant.

A tile's credit returns 34 cycles before its row 0 is needed, and the fixed pipeline takes 16 of them, so a tile may wait about 17 cycles in the grant's lane queue.
Every late tile waited 14 to 41 cycles (21 on average).

.. list-table::
   :header-rows: 1

   * - main cause of a stall episode
     - episodes
     - stall cycles
   * - no bank window free (start_ok low)
     - 160
     - 702
   * - behind the lane's own late tile
     - 3
     - 10
   * - round-robin loss, lane spacing, slow lookup
     - 0
     - 0

Of the 2,644 cycles that late tiles spent blocked by bank windows, 1,526 (58%) were blocked only by a tile granted one cycle out of phase.
A tile holds each bank bus for two cycles, so grants of mixed parity leave one-cycle holes that no later tile can use.

The grant now schedules every bank load on one parity: a grant made in the other cycle starts one cycle later on a delay line of its own.
The window check then looks at the exact edge only, which is shallower than the three-step check before.
A returned credit is offered in the cycle it arrives, and the round-robin pointer jumps to a lane whose head has waited eight cycles (thresholds of 4 and 12 were worse).

.. list-table::
   :header-rows: 1

   * - seed
     - before
     - after
   * - 1
     - 127.70
     - 128.00
   * - 2
     - 127.22
     - 128.00
   * - 3
     - 127.67
     - 127.99
   * - 4
     - 127.29
     - 127.97
   * - 5
     - 127.38
     - 128.00
   * - 6
     - 127.64
     - 127.93

Stall episodes over the six seeds fell from 163 (712 cycles) to 6 (24 cycles), all bank-window waits of 15 to 22 cycles.
The bench's seed now gives 128.00, and the other seeds' misses stay listed in signoff/pending.
A hit granted in the late phase takes one cycle more, so the latency run measures 17 cycles (limit 18).
A standalone synthesis of the grant went from 3,134 to 3,696 cells (517 to 588 flops); its timing at the top is judged at placement.
Oldest-first arbitration might remove the last episodes, but it puts an age compare into the grant choice, which was near-critical at placement, and it was not tried.

The top was synthesized (37,881 cells) and placed again on this RTL with the routed lane's views.
Detailed placement reads -29.8 ps (TNS -154 ps) in the flow's constraints with ideal clocks, against -31.1 ps before the change, at 52% utilization on a die of 614.304 x 311.040 um.
The worst endpoints are the grant's entry registers (``u_grant/entry_way[42]``), fed from the lookup pipeline's compare stage.

Current RTL
-----------

The RTL of commit 3cf1031 (the grant above, and the changes after freeze that the plan lists) was run on the sustained workload over seeds 1 to 6, with the bench executable that sign-off's bench check built for the run ``signoff run signoff/bsm_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/top_rtl25``, from the project's root:

.. code-block:: text

   prlimit --core=0 --stack=1000000000 build/signoff/top_rtl25/bench/obj/bench \
       +verilator+seed+1 +test=workload +seed=N +period_ns=0.8889

.. list-table::
   :header-rows: 1

   * - seed
     - random resident tiles, pixels per cycle
   * - 1
     - 128.00
   * - 2
     - 128.00
   * - 3
     - 127.98
   * - 4
     - 128.00
   * - 5
     - 127.98
   * - 6
     - 128.00

One position over eight channels gives 128.00 on every seed, and every run ends in BENCH PASS with 0 errors.
Stall episodes were not counted on this RTL, so the causes of the two misses are not known.
