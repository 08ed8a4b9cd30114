Byte products in the compounding engine (P5)
============================================

Every worst path of P4 was a compounding partial product. Each product now registers its own copy of
its operands (kept apart in synthesis) and four byte products, then adds them. Synthesis gave 62,218
cells and 893,140 um2 besides 4,368 ABC buffers, +1.882 ns. The die grew to 2160.48 x 1440.18 um
(1.500:1, utilization 55.9%). Placement reached **+0.321 ns, TNS 0**::

  u_compound/g_product[3].prior_operand[4] -> u_compound/g_product[3].partial_low_low[15]  0.321
  u_compound/g_product[3].product[1]       -> u_compound/term_i[32]                        0.371
  u_compound/g_product[3].prior_operand[4] -> u_compound/g_product[3].partial_low_low[14]  0.407

That meets the 5% target of the trial netlist but is still 0.393 ns short of the 0.714 ns placement
margin, which stays in signoff/pending. The remaining paths are the byte products' operand fan-out
and the 33-bit sum of two products into ``term_i``. Repair removed 207 chained rebuffer cells.
Global routing had no overflow (Metal2 48%, Metal3 50%, Metal4 17%, Metal5 24%, 1 min 54 s).

The same commit was placed twice at 8 threads, once in the working tree and once in a clean clone by
the landing test; both wrote the same DEF, byte for byte.

The picture (place_layout.png) shows the plan's bands. The averager's noise logic settles in band B
beside STATE, its own memory port, and part of the compounding engine spills under row 4 into the
south band beside PRIOR. Both follow the memories they use.

The early sign-off on this database passed lock, sdc (23 items), constrained (19) and exceptions
(3), with the scan pins undriven until stitching. The floorplan check held every target. The whole
landing test passed in about 22 minutes (7 passed, 0 failed).

SRAM read paths (review finding R5)
-----------------------------------

With the SRAM clock pins 0.7 ns early before the tree, the read paths hold both margins. At
synthesis the worst is ``u_mem_ifft_x/u_macro`` to ``u_mem_ifft_x/rdata[0]``, +2.028 ns (5.407 ns
derated access, 1.428 ns margin). After placement it is ``u_mem_avg0/u_macro`` to
``u_mem_avg0/rdata[2]``, +0.866 ns against 0.714 ns (the figures below are from this run)::

  -0.700  -0.700  clock network delay (ideal)
   5.508   4.808  u_mem_avg0/u_macro/A_DOUT[2]
   0.528   5.336  u_mem_avg0/place26587/X (sg13g2_buf_2)
   0.214   5.550  u_mem_avg0/rdata[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  -0.524   6.416  library setup time (scan flop)

The placer left the read-data flop far enough from the pin to need a buffer (0.53 ns), and the scan
flop's setup is 0.32 ns longer than the plain flop's at synthesis. Placing the read-data flops at
the macro pins is open for the clock-tree stage.
