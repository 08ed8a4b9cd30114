=================================================
W8: the layout of the averager's second repair
=================================================

Run W8 is ``make gds`` of ``55c89a0`` at 8 threads, in a clone at a path that persists
between sessions (``/var/cache/bamako-pet/w8``, its build beside it), since the content
stamps hold absolute paths. It is the first layout with the fixed outline, the port
registers' own leaves, the removal of clock cells without loads and the SRAM output
limits, and the first of the RTL with five records, skipped reads and the weight
pipeline's join rule. Three earlier starts of W8 stopped: one was stopped at placement
when the RTL changed again (``592a01d``), and two missed the synthesis margin (runs SY15a
and SY15b, ``runs/a2_bank_storms.rst``).

Stages
======

Figures are the flow's own, at the slow corner on the flow's layer RC (the fitted
capacitance times 1.12).

=================  =========================================================  ========
Stage              Figure                                                     Margin
=================  =========================================================  ========
synthesis          +1.576 ns, 65,440 cells (W7: +1.667, 63,462)               1.428
floorplan          die 2160.48 x 1440.18 um, core 2140.32 x 1417.50 um,       n/a
                   utilization 57.3% (1,120,274 um2 of cells)
placement          +0.158 ns, TNS 0 (W7: +0.248)                              0.714
scan stitching     +0.302 ns func, +2.028 ns shift; 8,382 scan flops          0.714
clock tree         -0.395 ns, TNS -9.124 ns, hold +0.050 ns (W7: +0.093)         0.428
=================  =========================================================  ========

The floorplan reads::

   floorplan: die 2160.48 x 1440.18 um (1.500:1), core 2140.32 x 1417.50 um, utilization 57.3%

so the die is the release's and within the limit of 3,111,500 um2 (3,111,480 um2). Band A,
which holds the averaging traffic, has 532,214 um2 of cells against W7's 504,271. Placement
and scan stitching miss their margin as in W7 (row ``margin_place``), bound by the IFFT's
twiddle products::

   u_ifft/cosine[3]$_DFF_P_/Q   u_ifft/partial_qc_low[21]$_DFF_P_/D   0.158

The clock tree took 53 minutes (19:06 to 19:59 UTC), beside a landing test. Its clock-tap
step found 3 of 147 port registers of ``clk`` more than 0.25 ns from the mean arrival of
3.133 ns on placement estimates and found no tap for them within half the window::

   clock taps: no tap tried lands u_mem_ifft_y/wdata_q\[49\]$_DFF_P_, u_bin_skid/pin_data\[7\]$_DFF_P_ within 0.25 ns of the target
   clock taps: no tap within 300 um and 0.25 ns of the target for u_averager/difference\[47\]$_DFFE_PP_

It removed no clock cells, since no leaf was emptied. Useful skew clocked 110 registers
later with 279 delay cells. The stage misses its margin by 0.824 ns, against W7's 0.335::

   u_averager/difference_pointer[0]$_DFFE_PP_/Q   u_apb_regs/access_rdata[16]$_DFFE_PN0P_/D   -0.395

This is W7's worst path of the tree stage, the averager's record issue through the bank
port's grant for the register window, now longer by the five-way record select
(``record[issue_pointer].bank``) in front of the bank request. The global route then ran
the router's extra iterations to remove overflow (45 of 50 at 20:20 UTC, Metal2 67%
and Metal3 52% used), which W7's did not need.

Not run yet
===========

The global route stage was still in the router's extra iterations when the session ended,
so its overflow, timing and clock taps are not known, and route, ECO, views and sign-off
were not run. The tree stage's miss on the averager's issue path points at the RTL, and a
change there would restart the run from synthesis.
