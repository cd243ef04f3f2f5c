Skid register in the lane's pixel port
======================================

A first trial of the lane's clock tree and global route (previous RTL, placed database of 00:18) repaired hold on pix_ready and then failed setup on the same input:

.. code-block:: text

   CTS, after repair     setup +11.8 ps   hold +8.0 ps (margin 8)   5,588 hold buffers
   global route          setup -203 ps    TNS -8,321 ps             at u_row_issue/reserved[4]

The lane accepts pix_ready 100 ps before its mean clock arrival, which needs about 116 ps of padding at the fast corner with uncertainty and margin.
pix_ready went through its port buffer to the output register, the staging ring's counters and the row issue's reservation counter, seven gates deep, so the padding sat on a shared net ahead of a long setup path.

We gave the pixel port a skid register behind its output register.
The port now takes a row from staging whenever the skid register is empty, and pix_ready drives only the two load enables.
The pixel interface and the hit latency are unchanged, and the bench passes 16 of 16 with the same throughput (127.7 pixels per cycle).

.. list-table::
   :header-rows: 1

   * - lane RTL
     - cells
     - WNS func_hi, ps
     - WNS func_lo, ps
     - SLVT
   * - before
     - 25,070
     - +29.3 (pix_ready to u_row_issue/reserved[4])
     - +282.6
     - 7.7%
   * - skid register
     - 25,051
     - +117.1 (u_row_issue/issue_buffer[0] to issue_widths[11])
     - +328.2
     - 8.4%

Both are detailed placements with ideal clocks at the slow corner, on the same floorplan.
The clock tree and routing of the new lane follow in the flow's later stages.
