Head register and context valid copy
====================================

At the top's placement the worst func_hi paths ran from the lookup pipeline's engine state, through the pick and the queue head select, to the tag and context SRAM addresses (-80.2 ps on the netlist of 22:09).
The request queues sit in the strip above the lanes, next to their ports, and the SRAMs sit at the bank-row centre, so every pick crossed the lane row.

We registered each queue head in the lookup pipeline (``staged_*``), and marked the copy invalid for the cycle after a pop so that a stale head is never picked.
An assertion in the pipeline compares each held head with its queue head on every cycle of the bench.
The hit takes one more cycle, and the bench now measures 16 cycles against the limit of 18.

That moved the worst paths to the compare stage, at -55.1 ps with a TNS of -3,531 ps:

.. code-block:: text

   u_tag_pipeline/compare_channel[0]  (306.3, 124.7)
   rebuffer21410                       (178.4, 133.1)   86.0 ps
   _49802_ .. _49808_                  (155.7, 134.5)   ctx_valid select, next to the cfg unit
   _50431_                             (299.5, 116.9)   96.1 ps
   u_queue1/read_pointer[2]  /  u_grant/entry_set[156]   -55.1 / -39.8 ps

The compare channel went 130 um west to the 64-way select of the context valid bits, which the placer keeps next to their flops in the cfg unit, and came back.
We gave the pipeline a copy of the valid bits, registered on the core clock.
A valid bit changes at the cfg edge that raises B, so a request sent after B still meets the new value, and the bench's epoch and valid cases pass unchanged.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells (synthesis)
     - WNS func_hi, ps
     - TNS func_hi, ps
     - WNS func_lo, ps
     - hit latency
   * - before (22:09 netlist)
     - 36,844
     - -80.2
     - -1,131
     - +17.5
     - 15
   * - head register
     - 36,227
     - -55.1
     - -3,531
     - +62.6
     - 16
   * - head register and valid copy
     - 37,154
     - -31.1
     - -181
     - +42.7
     - 16

Both runs used the same floorplan, ideal clocks and placement parasitics at the slow corner.
The worst path is now ``u_context_port/state[9]`` to the tag SRAM address through the pick enable (-31.1 ps), with twelve more context-port paths between -23 and -6 ps.
Hold, the clock tree and routing were not run here.
The throughput figure of the bench moved from 127.43 to 127.7 pixels per cycle, within its seed-to-seed spread.
