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
(``record[issue_pointer].bank``) in front of the bank request.

The global route stage's first route then failed with congestion after the router's 50
extra iterations (20:22 UTC), where W7's routed without overflow::

   Metal2          220704        126884           57.49%             0 /  1 / 24
   Metal3          386455        231136           59.81%             3 /  1 / 23
   Metal4          585008        137833           23.56%             0 /  3 / 32
   Metal5          619651        185794           29.98%             3 /  0 / 21
   Total          1811818        681647           37.62%             6 /  5 / 100
   [ERROR GRT-0116] Global routing finished with congestion.

60 of the 78 regions of ``reports/grt_congestion.rpt`` lie in the south band between x =
1,200 and 1,400 um and y below 100 um, on ``u_ifft`` nets and its datapath clock. The
south band is 77.2 um high against W7's 80.9 um: the fixed outline is smaller than W7's,
and band A, with the averager's larger area, takes a larger share of the height. W8's
placement picture (``runs/w8_place_layout.png``, ``make picture`` on its ``4_place.odb``,
cells coloured by unit) shows the compounding engine's cells (purple) and the IFFT's
(blue) spilling from band B into the south band under the bottom macro row, where the
control logic sits, and the overflow lies under the IFFT's part of it. The placement
density there was not measured.

Not run yet
===========

The global route stage stopped on the congestion, so its timing and clock taps are not
known, and route, ECO, views and sign-off were not run. The tree stage's miss on the
averager's issue path points at the RTL, and a change there would restart the run from
synthesis; the congestion points at the bands' heights under the fixed outline.
