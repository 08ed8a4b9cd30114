Global route of the reworked flow (G2)
======================================

The first global route on C4's database did not converge. With the Metal2 adjustment at 0.75 the
router ran its 50 extra iterations, then began to take the clock tree's double-spacing rule off
congested nets and started over::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_compound/g_result\[9\].entry_clk_clone_2

Probes on the same database (3 threads each, no pin access, 50 extra iterations at most):

.. list-table::
   :header-rows: 1

   * - Metal2 adjustment
     - Clock nets' rule
     - Extra iterations
     - Overflow
   * - 0.75
     - tree's rule
     - over 60, not finished
     - n/a
   * - 0.65
     - tree's rule
     - over 75, not finished
     - n/a
   * - 0.75
     - default
     - 50
     - 308 (Metal4 243)
   * - 0.70
     - default
     - 50
     - 38
   * - 0.65
     - default
     - 47
     - 0

The overflowing edges lie over the STATE macro and just above row 4 (y 150 to 200 um, x 1,300 to
2,150 um), on nets of the compounding engine and on the leaf nets of its cloned clock gates. Cells
of the engine sit both in band B and in the south band under STATE, and their nets cross the macro.
Against P7's placement, which routed at 0.75 after 13 extra iterations, the tree added 232 gates and
3,382 clock nets, several of them with the wider rule.

The stage now routes the clock nets on the default rule and keeps Metal2 at 0.65. The Metal2
correction of record ``estimates.rst`` is thereby withdrawn for this placement, and the Metal2
capacitance target stays open until the placement leaves more room above row 4 (a keep-out under
STATE for the compounding engine is the next candidate).
