Top power grid: static drop
===========================

The first sign-off run of the routed top (commit 4e2993d, build/signoff/bsm_top) failed its drop check on both supplies:

.. code-block:: text

   drop/VDD  8.7274 % (at most 2), 61.1 mV at clkbuf_4_13_0_net604_regs (345.492, 164.43)
   drop/VSS  9.6639 % (at most 2), 67.6 mV at clkbuf_4_13_0_net604_regs (345.492, 164.7)
   note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9

Cause
-----

We read the run's current file (``ir/VDD.current.csv``) by layer and by place.
The worst drop sits in the band between the bank row and the lanes (y = 124 to 167 um), where the grid had no M6 straps, so that the crossbar buses had the layer to themselves.
Cells there reached the grid only over the 0.12 um M5 straps, which carried up to 1.31 mA to the nearest M6 strap below the band.
The M8 straps (1.6 um at a 43.2 um pitch) carried up to 4.5 mA and the M7 straps up to 1.56 mA over 10 um segments, which gave 10 to 37 mV across the bank row as well.
A drop map in 25 x 40 um tiles read 40 to 61 mV in the band, 5 to 37 mV over the banks and at most 13 mV over the lanes.

Trials
------

``scripts/grid_trial.tcl`` rebuilds the grid of the routed top with pdngen and solves the VDD drop with OpenROAD's analyze_power_grid, with the kit's layer resistances, each cell's power from the sign-off run's ``power/instances.tsv``, 6 mW more for each bank, 2 mW for each small SRAM and 6.2 mW for each lane (the lane's own sign-off figure).
Its figures are our own estimate on the first routed placement, not the sign-off check, and VDD only.
The unchanged grid gave 61.1 mV, the sign-off figure.

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD drop
     - worst place
   * - as routed (M8/M9 at 43.2 um, no M6 in the band)
     - 61.1 mV (8.7%)
     - crossbar band, centre
   * - M8/M9 at 10.8 um, band still without M6
     - 50.4 mV
     - crossbar band
   * - M8/M9 at 10.8 um, M6 in the band
     - 21.5 mV (3.1%)
     - tag and context SRAMs
   * - as above, M5 at 2.16 um over every SRAM
     - 17.5 mV (2.5%)
     - tag SRAM
   * - as above, M6 at 2.7 um over the two small SRAMs
     - 11.6 mV (1.66%)
     - band under lane 2
   * - as above, core M5 straps 0.216 um wide
     - 10.4 mV (1.49%)
     - band

The tag and context SRAMs draw about 5 mW each (3.2 mW from their Liberty and the 2 mW that the specification adds) on 17 x 22 um, fed over one or two M5 straps and two M6 straps each, which explains the third row.
The wider core M5 straps gained 1.2 mV for about 1% of the M5 routing tracks and were not taken.

Fix
---

``flow/scripts/top_pdn.tcl`` now builds the fifth row: M8 and M9 straps of 1.6 um at a 10.8 um pitch (the top routes no signal above M7), M6 straps through the crossbar band, a macro grid with M5 straps at 2.16 um over the banks, and one with M5 at 2.16 um and M6 at 2.7 um over the tag and context SRAMs.
The crossbar buses now share M6 in the band with four strap pairs, about 6% of its tracks there.
The top is rebuilt from its floorplan with this grid, and the sign-off figure of that build replaces the estimate here.

Not checked: the drop on VSS in the trials (it read 10% above VDD's in the sign-off run), and current density, which the sign-off check does not judge.
