Placement at density 0.60 (P2)
==============================

On the S2 netlist the floorplan moved the south pins to the foot of the channel between the macro
columns, and global placement ran at a target density of 0.70 and then 0.60.

.. list-table::
   :header-rows: 1

   * - Placement density
     - WNS (ns)
     - TNS (ns)
     - Overflow
   * - 0.70
     - -0.65
     - -2.6
     - not run
   * - 0.60
     - +0.23 (before the last RTL edits), -0.454
     - 0, -23.7
     - 0

The die is 2154.72 x 1436.40 um (1.500:1) and the core 2134.56 x 1413.72 um at 56.1% utilization,
because the cells take about 0.89 mm2 instead of the planned 0.6 mm2. Global routing used 49% of
Metal2, 51% of Metal3, 20% of Metal4 and 25% of Metal5 with no overflow.

The worst path at -0.454 ns ran from ``u_compound/blend_prior[16]`` through the blend (subtract,
variable shift, add) into all sixteen result taps and the PRIOR write data
(``u_compound/g_result[*].entry_tap[30]``). The blended tap is now registered once before it fans out
(P3). The other groups held: asynchronous +0.45 ns, path delay +1.40 ns, apb_pclk +11.41 ns.
