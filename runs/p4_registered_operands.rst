Registered IFFT operands (P4)
=============================

With the IFFT's butterfly operands registered (P3), synthesis held its margin (+1.882 ns, 62,303
cells and 888,889 um2 besides 4,453 ABC buffers) and placement reached -0.290 ns, TNS -2.487 ns.
That is within 5% of the period but still 1.004 ns short of the 0.714 ns placement margin. The
worst paths are now all compounding partial products::

  u_compound/operand_window[0]  -> u_compound/partial_qi_high[22]  -0.289
  u_compound/operand_window[0]  -> u_compound/partial_qi_high[23]  -0.260
  u_compound/operand_window[17] -> u_compound/partial_iq_high[22]  -0.242

Repair started from -2.196 ns with 886 violating endpoints after global placement and removed 369
chained rebuffer cells. Global routing had no overflow (Metal2 to Metal5 as in P3, 2 min 7 s).

We also tried ORFS's wrapped arithmetic operators (Booth multipliers and parallel-prefix adders) on
this RTL. The flow needs OPENROAD_HIERARCHICAL for them, and the netlist timed worse at synthesis
(-13.6 ns on the compounding engine's prior-tap select), so it was not taken further.

Next: the compounding engine's products as four byte products with their own operand copies.
