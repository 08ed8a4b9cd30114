=================================================
W9: the layout of the averager's third repair
=================================================

Run W9 is ``make gds`` of ``08d3976`` at 8 threads, in a clone at a path that persists
between sessions (``/var/cache/bamako-pet/w9``, its build beside it), since the content
stamps hold absolute paths. It is the first layout of the RTL with twelve even-half copies,
dual issue and plain round-robin bank ports, and the first with shared tie cells. Earlier
starts stopped: W9a missed the synthesis margin (``5e4447d``, +0.586 ns), W9b's floorplan
read 58.6% (``bae67d2``), W9c stopped when the RTL text was fixed for Icarus, W9d ran into
the same build as orphaned synthesis processes of W9b and W9c and was restarted, and W9e
stopped when the copy ring's pointer fix went in (``runs/a3_copy_ring.rst``).

Stages
======

Figures are the flow's own, at the slow corner on the flow's layer RC (the fitted
capacitance times 1.12).

=================  =========================================================  ========
Stage              Figure                                                     Margin
=================  =========================================================  ========
synthesis          +1.759 ns, 67,740 cells (W8: +1.576, 65,440)               1.428
floorplan          die 2160.48 x 1440.18 um, utilization 57.1% (1,116,487     n/a
                   um2 of cells), 1,238 shared ties for 9,766 tied pins
placement          +0.267 ns, TNS 0 (W7: +0.248, W8: +0.158)                  0.714
scan stitching     +0.248 ns func (W7: +0.212), +1.726 ns shift; 8,980 scan     0.714
                   flops
clock tree         +0.098 ns, TNS 0, hold +0.050 ns (W7: +0.093, W8: -0.395)    0.428
=================  =========================================================  ========

The placement's worst paths are the IFFT's twiddle products again
(``u_ifft/operand_a[1]`` into ``difference_q[15]``), then the compounding engine's
accumulator into its blend difference (+0.477 ns) and the averager's capture pointer into
the fold step (+0.533 ns). The averager's bank issue, the tree stage's worst path in W7
and W8, is not among the worst placement paths. Band A holds 558,269 um2 of cells (W8
532,214), so the south band is again 77.2 um high, W8's height, where W8's global route
overflowed; placement picture ``runs/w9_place_layout.png``.

The tree stage's worst path is ``u_coef_writer/last_accepted`` into
``u_sequencer/update_count[31]`` (+0.098 ns), then the IFFT's twiddle products
(+0.149 ns). The averager's issue through the bank grant into ``u_apb_regs/access_rdata``,
W7's and W8's worst tree path, is gone, since the register file clears a command's
response data as it starts. Useful skew clocked 25 registers later with 73 delay cells.

Not run in this session: the global route was running at its end, and route, ECO, final
stage and sign-off follow. The stage databases persist in
``/var/cache/bamako-pet/w9build``.
