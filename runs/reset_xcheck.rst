Reset check on the elaborated RTL
=================================

The four-state reset check stopped in Icarus once ``bsm_grant`` assigned whole unpacked arrays, and ``bsm_miss_table`` an array that Icarus wants cast:

.. code-block:: text

   rtl/top/bsm_miss_table.sv:210: error: This assignment requires an explicit cast.
   rtl/top/bsm_grant.sv:163: error: Array entry_set[lane] needs 2 indices, but got only 1. (net)
   rtl/top/bsm_grant.sv:164: error: Array entry_way[lane] needs 2 indices, but got only 1. (net)
   17 error(s) during elaboration.
   reset_xcheck: compile failed

``scripts/reset_xcheck.sh`` now has Yosys elaborate the RTL with ``read_slang``, ``proc`` and ``bwmuxmap`` and write it as plain Verilog, which Icarus reads.
Registers stay always blocks and logic stays Verilog expressions, so the simulation remains four-state.
An ``if`` on an unknown condition becomes a mux, though, and gives X where the RTL takes the else branch.
The check can therefore only be more pessimistic than on the RTL itself.

That showed at once on the cfg clock divider, which has no reset and relies on the else branch to leave X:

.. code-block:: text

   XCHECK unknown cfg_clk_out at 105000
   XCHECK unknown s_axil_awready at 105000
   XCHECK samples 800 outputs 26 unknown 5600

The bench now gives the divider register a start value at time zero, 0 in one run and 1 in another, since either phase is a valid power-up state.

The bench was widened at the same time.
It checks 50 control outputs every 0.5 ns: clk_sel_ack, both forwarded clocks, the AXI4 and AXI4-Lite valid and ready outputs, req_ready, pix_valid and pix_last of all eight search ports, and scan_out.
After power-up it resets each domain alone, then all three together, for 64 ns each, with traffic running: engine 0 reads tiles of a channel whose context has been written, so it fills over AXI4, and engine 5 reads a channel without a context.
A third run releases the three resets 236 ns apart at power-up.
The runs below are on the RTL of commit 243748b.

.. code-block:: text

   run together_phase0 (+divider_start=0)
   XCHECK phase power_up samples 2192 unknown 0
   XCHECK phase core_alone samples 2000 unknown 0
   XCHECK phase cfg_alone samples 2000 unknown 0
   XCHECK phase fab_alone samples 2000 unknown 0
   XCHECK phase all_together samples 2000 unknown 0
   XCHECK outputs 50 requests 592 pixel_rows 8891 axi_reads 51 axil_responses 47
   XCHECK PASS

.. list-table::
   :header-rows: 1

   * - run
     - RTL form
     - outputs
     - result
   * - before
     - RTL in Icarus
     - 26
     - compile failed
   * - divider without start value
     - elaborated by Yosys
     - 26
     - FAIL, cfg outputs unknown
   * - together_phase0, together_phase1, staggered
     - elaborated by Yosys
     - 50
     - PASS in all three, 37 s in total

Failure on a register without reset
-----------------------------------

``tests/cases/reset_xcheck_no_reset.sh`` copies the RTL and removes the reset of ``bvalid_q`` in ``bsm_cfg``.
The check then failed in all three runs, with exit code 1:

.. code-block:: text

   tests/cases/reset_xcheck_no_reset.sh
   RTL_DIR=build/dft/cases/rtl_bvalid_no_reset XCHECK_OUT=build/dft/cases/xcheck scripts/reset_xcheck.sh

   XCHECK unknown s_axil_bvalid at 104.1 ns
   XCHECK unknown s_axil_awready at 266.1 ns
   XCHECK phase power_up samples 2192 unknown 5928
   XCHECK FAIL
   reset_xcheck: FAIL in 3 of 3 runs, report in build/dft/cases/xcheck/report.txt

A missing tool, RTL file or model, an elaboration or compile error, a run that stops or times out, or a run without a result line makes the script exit with code 2.

Not covered
-----------

The check runs on RTL only. The gate-level netlists have not been simulated in four states.
scan_out is tied low in the RTL, so its check is trivial here.
