IFFT operand select (P3)
========================

With 12 taps and the registered blend, synthesis held its margin (+1.882 ns) and placement reached
-0.854 ns, TNS -3.556 ns, with no global-route overflow (Metal2 49%, Metal3 52%, Metal4 21%,
Metal5 29%, 5.38 m of wire, 1 min 51 s)::

  u_ifft/stage[0]            -> u_ifft/top0[15]                -0.854
  u_compound/operand_window[4] -> u_compound/partial_qq_high[21] -0.479
  u_ifft/stage[0]            -> u_ifft/top0[13]                -0.453

The IFFT path starts at the stage counter, whose bit 0 selects IFFT_X or IFFT_Y read data for all
64 bits (1.7 ns of buffer tree), then the operand mux and the 17-bit sums. The compounding path is a
bare 16 x 9 partial product whose operand fans out to four multipliers, with a ripple-like adder
chain of about 35 gates from ABC's area script.

The repair step removed 586 chained rebuffer cells before the timing report. Placement misses the
0.714 ns margin by 1.57 ns; the miss stands in signoff/pending as margin_place.
