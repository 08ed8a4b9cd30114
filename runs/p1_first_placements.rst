First placements (P1)
=====================

The first floorplans were placed on the S1 netlist to settle the channels beside the macro rows.
Each run changed one thing in the floorplan or the placement steps.

.. list-table::
   :header-rows: 1

   * - Attempt
     - WNS (ns)
     - TNS (ns)
     - Overflow
   * - channel beside rows 2 and 3 at half capacity, sizing only
     - -4.25
     - -949
     - not finished
   * - no cells in that channel
     - -3.45
     - -491
     - 1,758, in the south band and over row 4
   * - port buffering and repair, rebuffer chains removed
     - -2.97
     - -485
     - 6,233

The worst paths were the unsplit multiplies of the compounding engine. Timing repair had strung
chains of up to 50 ``rebuffer`` buf_1 cells on them, for example ``u_compound/product_ii[1]`` to
``u_compound/term_i[8]``, where about 1.9 ns of logic arrived at 7.24 ns. The place stage now
removes such chains after repair. The RTL fixes of S2 moved the slack more than any of these
settings, so the table does not isolate each one.
