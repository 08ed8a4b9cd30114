Multiplies in two stages (S2)
=============================

After the skid buffer's head register and the split of all fifteen multiplies (S1), synthesis gave a
worst setup slack of +1.94 ns in clock clk (``u_compound/partial_iq_high[22]``), which holds the
1.428 ns margin. The asynchronous group (reset recovery) read -2.84 ns, because the synchronized
reset is not buffered before placement; the synthesis check leaves recovery out, and placement, which
buffers the reset, judges every check.

The bench passed all twelve runs on the new RTL, and the unit benches matched the specification bit
for bit. Latency grew by 4 cycles in the weight pipeline, 6 in the IFFT and 1 in compounding: the
worst update latency went from 571 to 572 cycles.
