Top synthesis keeps the RTL's register names
============================================

The first sign-off run of the routed top (commit 4e2993d) failed its rtl check, while equiv proved the final netlist equal to the synthesized one:

.. code-block:: text

   registers  2104 of 8263 registers' next states differ from the RTL: u_bank0.data_lane[0], ...
   macros     29 of 3396 macro inputs differ from the RTL: u_tag_writer.u_tag_sram.u_macro/addr_in[0], ...
   note: 223 registers of the RTL have no partner: u_grant.reserved[7][6], ...
   note: 252 registers of the final netlist have no partner: _63112_, _63113_, ...

The check pairs registers by name, so the fault lay between the RTL and synthesis.

Cause
-----

We read the synthesis log and ran Yosys on the top's RTL with the flow's script.

- The slang frontend makes every unpacked array a memory, and the memory passes (memory_share, opt_mem_widen) merge words that are written at fixed indices into wider words. ``reserved`` in ``bsm_grant`` went from 8 words of 8 bits to 2 words of 32, so that the netlist's ``reserved[0][12]`` was the RTL's ``reserved[1][4]`` and its ``reserved[1][0]`` to ``[7]`` were the RTL's ``reserved[4]``. ``tap_lane``, ``tap_way``, ``staged_set``, ``staged_channel`` and ``u_counters.step`` were widened the same way. Registers paired under the wrong names made everything that reads them differ, down to the bank data and the tag SRAM address.
- memory_dff folded the address register in front of the ``epoch_copy`` read into the read port, and memory_map rebuilt it as six unnamed flops (``_63112_`` to ``_63117_``).
- fsm_recode made the search engines' state registers one-hot (3 bits to 6), so the netlist's ``state[0..2]`` carried the RTL's names with another meaning. Three other state machines were recoded too.
- The remaining names (``head_age``, ``wait_count``, ``hold_lane`` and others) were listed only because their next states read the wrongly paired registers, or were merges of registers with equal next states, which the check accepts once the rest pairs.

Fix
---

The top's synthesis now runs with ``-nofsm`` and maps register arrays to flops in the canonicalization hook (``flow/bsm_top/synth_names.tcl``: memory_collect, memory_map), before the memory passes can widen them.
The lane's synthesis is unchanged.
Since ORFS judges its results by date, which a changed setting or hook does not move, the flow now clears the ORFS folder whenever a stamp asks for synthesis.

.. list-table::
   :header-rows: 1

   * - top synthesized netlist
     - before
     - after
   * - cells
     - 37,881
     - 37,635
   * - standard-cell and macro area
     - 28,073.0 um2
     - 28,063.2 um2
   * - flops
     - 8,455
     - 8,416

The 39 fewer flops are the state machines back in binary (34) and the address register copy (6), less one.
The sign-off rtl check, run on that synthesized netlist after the flow's scan swap through a copy of the configuration, proved all 8,467 registers and all 3,396 macro inputs equal to the RTL, in 106 s where the failing run had taken 1,336 s.
Timing with the binary state machines is measured by the rebuilt top (runs/top_rebuild.rst).
