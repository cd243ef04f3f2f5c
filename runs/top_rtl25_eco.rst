Top ECO rounds on the RTL of commit 3cf1031
===========================================

The top routed for the RTL of commit 3cf1031 (runs/top_rtl25.rst) had had no ECO round. This record follows it through the flow's default chain of two rounds (``TOP_ECO=hold2``) and what was read on the result.

Flat timing against the top's own session
-----------------------------------------

On the routed top before any ECO round, ``make flat-timing`` read func_hi setup at SS as -155.4 ps (TNS -13.84 ns, 503 endpoints) where the top's own session and sign-off read -103.1 ps (TNS -10.79 ns, 411), and func_hi setup at FF as 23.4 ps against 81.2 ps. The worst flat path ran from the input port ``srch1_req_valid`` into a cloned queue clock gate, ``clone_1_u_queue1/g_entry[3].u_gate/u_icg``, a path that lies wholly in the top.

Cause: the port delays count from the register nearest the mean clock arrival of their clock, which sign-off's constraint library picks when the constraints are read. In the top's own session the lanes and the SRAMs are macros, so their registers do not count. In the flat session every lane register counted too; the lanes' registers sit behind the lane's own tree and arrive later, so the mean, and with it the reference register and every search port's input delay, lay later. Only port paths moved; register-to-register paths read the same in both.

Change: flat_session.tcl leaves the lanes' registers and the SRAMs out of the register list while the constraints are read, so that the ports count from the reference that sign-off uses, and it records the reference chosen for each clock (``port_reference_core_clk u_grant/reserved[3][2]$_SDFF_PN0_/CLK`` and ``port_reference_fab_clk u_fill/r_stage_data[11]$_DFF_P_/CLK`` in build/flat_ref/final/func_hi.SS.figures).

Run again on the same netlists and SPEF (``make flat-timing FLAT_DIR=build/flat_ref THREADS=4``):

.. list-table::
   :header-rows: 1

   * - figure
     - flat, lanes' registers in the mean (build/flat)
     - flat, sign-off's reference (build/flat_ref)
     - top's own session, sign-off (build/signoff/bsm_top at 0c4c6bc)
   * - func_hi SS setup
     - -155.4 ps, TNS -13.84 ns, 503 endpoints
     - -103.1 ps, TNS -10.79 ns, 411 endpoints
     - -103.1 ps, TNS -10.79 ns, 411 endpoints
   * - func_hi FF setup
     - 23.4 ps
     - 81.2 ps
     - 81.2 ps
   * - func_hi FF hold
     - -45.6 ps
     - -45.6 ps
     - -37.3 ps

The figure that the constraints define is sign-off's: -103.1 ps. With the same reference, flat setup equals the top's in every mode and corner.

FF hold still reads 8.3 ps worse flat, on the crossbar's data into lane 1 (``u_crossbar/g_lane[1].data_q[10]`` to ``u_lane1/u_input/beat_data[10]``): the top's session times the lane input against the lane's fast timing view, and the flat session through the lane's own clock tree. The difference was not traced further. The second ECO round therefore aims lane input pins 10 ps higher for hold (flow/scripts/top_eco2.tcl, LANE INPUTS).
