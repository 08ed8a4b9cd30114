=================================================
W10 and W11: row 4 on the core's bottom edge
=================================================

Run W10 is ``make grt`` of ``847b1c0`` (RTL ``08d3976``, the flow of W9) at 8 threads in a
fresh clone at a path that persists for the session, with an empty build. It repeats W9
and its failure in a clean checkout's ``make signoff``. Run W11 is the same netlist with the
floorplan of ``ffea602`` (row 4 on the core's bottom edge) and the tie groups of
``787dfdb``, at 8 threads, from W10's synthesis, going on to ``make signoff``.

W10: the south band's overflow
==============================

Synthesis, floorplan, placement, scan stitching and the clock tree gave W9's figures to the
last digit (synthesis +1.759 ns, 67,740 cells; placement +0.267 ns; scan +0.248 ns; clock
tree +0.098 ns, hold +0.050 ns). The placement's record route had no overflow (Metal2 52%,
Metal3 55%). The first global route after the tree then ended, after the router's 50 extra
iterations, with::

   Metal2          221803        127728           57.59%             0 /  0 /  0
   Metal3          386432        236959           61.32%             1 /  0 /  1
   Metal4          585752        161902           27.64%             0 /  1 /  2
   Metal5          620010        215993           34.84%             1 /  0 /  1
   Total          1813997        742582           40.94%             2 /  1 /  4
   [ERROR GRT-0116] Global routing finished with congestion.

All four gcells of ``reports/grt_congestion.rpt`` lie in the south band at the foot of the
channel between PRIOR and STATE, x 1,245.6 to 1,368.0 um and y 28.8 to 93.6 um (row 4's
bottom edge is at 88.5 um), one track over in each. Their nets are the APB bridge's, the
register file's, the sequencer's and the compounding engine's, the clock leaves of the
register file and ``apb_pclk``'s root, for example::

   srcs: net:access_done net:access_rdata\[3\] ... net:u_compound/accumulator_i\[19\]
         net:u_sequencer/_0010_ ... net:u_sequencer/cts_skew_net_3538993
   comment: capacity:18 usage:19 overflow:1
   bbox = (1260.0000, 50.4000) - (1267.2000, 57.6000) on Layer -

Cause
=====

The cells that W10's placement put below row 4, by unit and by position (a script that sums
each cell's area by its top-level instance name on ``4_place.odb``):

=================  ===============  ================  ===============
Unit               Under PRIOR      Channel's foot    Under STATE
                   (west) um2       um2               (east) um2
=================  ===============  ================  ===============
``u_compound``     16,152           21,885            13,318
``u_apb_bridge``   15               6,102             4,551
``u_sequencer``    0                4,398             2,400
``u_apb_regs``     0                2,537             1,433
=================  ===============  ================  ===============

The floorplan sized the south band for 74,590 um2 of cells (the units of neither band A nor
band B, and the top level's own cells), but the control's units put only about 22,000 um2
there, and the rest of their cells in the bands. Band B stood at the placement density
(483,628 um2 in 379.6 um of usable height, 59.5% against 0.60), so the placer filled the
south band with 51,355 um2 of compounding cells. Their nets reach band B only through the
channel's foot, since the SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, and
that is where the south ports, the clock root and the APB side's nets enter. The tree and
the scan stitching add their nets there, and the route after the tree overflowed. W8's
route overflowed in the same place (100 overflows), W7's (80.9 um band) did not.

Fix
===

Row 4 stands on the core's bottom edge (``ffea602``), so no logic lies below it, and the
only nets through row 4 are the 110 south ports' nets, through the channel between PRIOR and
STATE. Band A's height follows its units' cell area as before and band B takes the rest of
the height; the channel beside row 4 is open to band B (it kept half its capacity for the
nets that crossed row 4). The 20 um halo under row 4 now lies outside the core, so the
placer's free area grew and the utilization it reports fell from 59.09% to 57.25%.

The floorplan reads::

   floorplan: die 2160.48 x 1440.18 um (1.500:1), core 2140.32 x 1417.50 um, utilization 57.1%
   floorplan: band A 487.6 um, band B 489.2 um high, row 4 on the core's bottom edge

W11's first placement then failed its electrical check on one pin::

   u_mem_ifft_x/u_macro/A_BIST_DIN[63]     0.38    0.42   -0.04 (VIOLATED)

The placement groups tied pins by position within each band, eight to a tie, and stops
halving a group once it holds eight, however far apart they lie. One group held BIST pins
of STATE, IFFT_Y, PRIOR and IFFT_X, with its tie in the middle of band B: 1,135 um of
bounding box. W10's placement had 13 tie nets over 400 um, the longest 1,065 um, with the
slew under the limit. Each SRAM's tied pins now form groups of their own along its pin edge,
and ties are added where the groups outnumber them (``787dfdb``); the placement was run
again.

W11's figures
=============

Figures are the flow's own, at the slow corner on the flow's layer RC (the fitted
capacitance times 1.12).

=================  ==============================================  ===============  ========
Stage              W11                                             W10 (= W9)       Margin
=================  ==============================================  ===============  ========
placement          +0.617 ns, TNS 0; record route 0 overflow        +0.267 ns        0.714
                   (Metal2 51%, Metal3 53%, total 30.8%)            (33.7%)
scan stitching     +0.703 ns func, +2.577 ns shift                  +0.248, +1.726   0.714
clock tree         +0.059 ns, TNS 0, hold +0.049 ns                 +0.098 ns        0.428
first route after  0 overflow (Metal2 60%, Metal3 59%, total       overflow 4       n/a
the tree           36.6%)
global route       +0.138 ns, TNS 0, hold +0.050 ns, 0 overflow,    not reached      0.214
stage              316 antenna diodes; shift +0.028 ns
=================  ==============================================  ===============  ========

The placement's worst path is ``u_weight/step_product11[29]`` into ``weight_high12_q[23]``
(the IFFT's twiddle products of W9 are no longer among the worst). The tree stage's worst
path is a single one, ``u_averager/job_state[1]`` into ``u_apb_regs/access_rdata[0]`` at
+0.059 ns, from band A to the register file, with the next at +0.407 ns; the clock at
typical reads 1.826 to 2.738 ns of insertion (W10 1.586 to 2.370 ns). The global-route
stage's worst paths run from ``u_bin_skid/head_user[0]`` into the averager's records, and
its clock-tap rounds left the port registers of ``clk`` within 0.337 ns of their mean. The
stage margins of placement, scan, tree and global route stay missed (rows of
``signoff/pending``); placement, scan and global route are above W7's figures, the tree
stage is below W7's +0.093 ns.

The placement picture (``runs/w11_place_layout.png``, ``flow/scripts/picture.py`` on the DEF
of W11's ``4_place.odb``) shows row 4 on the bottom edge and the APB side (brown) with the
sequencer between PRIOR and STATE.

Route, ECO and sign-off
=======================

W11's ``make signoff`` went on from the global route at 16:02 UTC. The route stage ended with
0 router markers and 0 nets over the antenna rules after three rounds (118, then 7 antenna
nets). The ECO, on the slow, typical and fast extraction, buffered 8 register clock pins
(clock-pin slew up to 0.219 ns), resized the clock buffers of port registers far from the mean and repaired hold from
+0.011 ns at fast to +0.050 ns in two passes; it ended at +0.127 ns setup (TNS 0), +0.501 ns
in shift, no slew, capacitance or fanout violation, no SRAM output over 64 fF, no clock pin
over 0.15 ns, 0 antenna nets and 0 router markers. Final stage, GDS and views followed.

Sign-off of that layout (W11s, ``scripts/signoff.sh`` in W11's checkout, ``runs/signoff.csv``)
gave::

   SIGNOFF FAIL pet_trainer (not signed off): 23 passed; failed: rtl, clocks, electrical, rebuilt, goals; open: size

drc (2,193 s), lvs, ir, routing, antenna, gatesim (24 of 24), equiv, power (52.3 mW), corners
(12 of 12), slack (39 of 39, setup +0.127 ns, hold +0.044 ns), crossings, sdc and constrained
passed. What failed was the project's set-up, not the layout:

- clocks, electrical and goals: ``nothing fails under the pending row ...: remove the row``
  for the port skew of ``clk`` at slow and typical, the SRAM output capacitance and the die
  area (3,111,480 um2 against at most 3,111,500 um2), the three targets that W7s missed;
- rebuilt: the committed views were W7's;
- rtl: ``[[retimed]] registers: 'u_averager.difference_tag[6]' matches no register of the
  RTL`` (a tag bit that this RTL no longer uses).

``72bf1db`` removes the four rows, commits W11's views and takes the stale entry off the
list. The RTL comparison alone on W11's layout with that change (run W11r, ``signoff run
--only rtl``, own output folder) then failed with 1,710 of 9,005 registers whose next states
differ, since the list was written for an earlier RTL: 62 registers of the RTL and 5 of the
netlist have no partner. That miss is a row of ``signoff/pending`` until the list is rebuilt
for this RTL.

The second sign-off of W11 with ``72bf1db``'s set-up (W11s2, ``scripts/signoff.sh`` in
W11's checkout, 2,519 s) gave::

   SIGNOFF OPEN pet_trainer (not signed off): 27 passed; open: size, rtl; not applicable: lock, frozen, levels, faults, record

and the own checks passed 9 of 10 (scan shift, four-state check, floorplan targets, layers,
EM, margins, views against flat timing, clock slew); the RC correlation missed::

   Metal2       4787   +44.6%    45.4%   +11.0%  +103.8%  FAIL
   Metal3       7436    -5.6%    12.9%   -27.2%   +20.6%  FAIL
   Metal4       5164    +6.3%    18.2%   -23.2%   +53.6%  FAIL
   Metal5       4432    +2.5%    15.0%   -19.0%   +63.1%  PASS
   difference    +0.011 ns  PASS

so ``make signoff`` would exit 1 on this layout (row ``rc_correlation``). The lock check
read N/A there, since the clone has no lock folder beside it; ``signoff lock`` in the
project's checkout passes.

Not run yet
===========

W11's synthesis is W10's, copied with its content stamps into W11's clone; every later stage ran
in W11. No ``make signoff`` of a clean checkout with an empty build has run on this flow.
