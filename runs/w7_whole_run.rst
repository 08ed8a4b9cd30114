===========================================================================
Whole run W7: ``make signoff`` of the repaired RTL with each corner's RC
===========================================================================

Run W7 is ``make signoff`` of ``a507d17`` at the flow's 8 threads, started at 02:32. It is the first
layout of the averager's and the APB bridge's repairs with each corner's layer RC (the fitted
capacitance times 1.12 at slow and 0.88 at fast) and the global routes' 10% adjustment on Metal4
and Metal5, so its stage figures are judged on the slow corner's RC as sign-off extracts it, and
its RC correlation against the slow corner's extraction of the route stage's database.

How it was started
==================

W7 ran in the clone of run W6 (``runs/w6_whole_run.rst``), checked out at ``a507d17`` with an
untouched working tree, and with ``build/`` linked to a copy of W6's build folder, made with
``cp -a`` so that file times stayed as they were. From ``f6e1791`` to ``a507d17`` only
``flow/backend.mk`` changed among the flow's inputs (``GRT_ADJUSTMENT_UPPER`` 0.15 to 0.10), besides
documents and records. The flow's content stamps therefore held synthesis to scan stitching as they
were, and ``make`` began again at the clock tree, whose rule reads ``backend.mk``.

Run RP7 checked that those reused databases are what a clean checkout gives: ``make scan`` in a
fresh clone of ``a507d17`` with an empty build at 8 threads (02:34 to 03:03, beside W7's tree
stage). Its ``2_floorplan.odb``, ``3_pdn.odb``, ``4_place.odb``, ``4_scan.odb`` and
``scan_chains.txt`` have the MD5s of W6's, and its synthesized netlist equals W6's once the clone's
path is taken out of the source attributes. W7's layout is therefore the one that ``make signoff``
makes from a clean checkout of ``a507d17``; its stages from the clock tree on ran once, in W7.

Stages
======

Times are from the databases' write times and the log. Slack is at the slow corner on the flow's
layer RC, which is the fitted capacitance times 1.12.

===========  ====  ==========================================================================
Stage        Min   Result (slow corner)
===========  ====  ==========================================================================
synthesis    5     W6's (RP7: 4.4): +1.667 ns, margin held; 63,491 cells besides 4,541 buffers
floorplan,   1     W6's (RP7: 0.7)
pdn
place        11    W6's (RP7: 11.9): +0.248 ns, TNS 0 (``u_ifft/difference_q[15]`` into
                   ``partial_qs_high[20]``), pending (margin_place, 0.714 ns)
scan         14    W6's (RP7: 11.9): +0.212 ns, shift +2.046 ns, pending (margin_place)
cts          65    +0.093 ns, TNS 0; 210 clock gate copies, 77 fanout buffers, SRAM clocks
                   0.667 to 0.765 ns ahead of the registers; 71 registers given 159 skew cells
                   in two passes; pending (margin_cts, 0.428 ns). The database differs from
                   W6's, since the stage's estimates route with the new adjustment
grt          67    diode stage 36 minutes: no overflow, 306 hold buffers, 195 antenna diodes;
                   repair stage 31 minutes: the fresh route of the diode database with no
                   overflow (Metal2 57.4%, Metal3 56.2%, Metal4 20.8%, Metal5 28.5%), 52
                   registers under the margin moved by delay cells; -0.084 ns, TNS -1.045 ns,
                   pending (margin_grt, 0.214 ns)
route        104   first detailed route 43 minutes (18,675 violations after the first iteration,
                   0 after the seventh); three antenna rounds, 148, 11 and 4 nets, with 262, 30
                   and 7 diodes, each followed by a detailed route to 0 violations; 0 antenna
                   nets and 0 router markers at the end. W5's route stage took 55 minutes
eco          67    before: setup -0.033 ns at slow (``u_apb_regs/mem_rdata[8]``), hold -0.096 ns
                   at fast; pass 1: three registers of ``u_apb_regs/mem_rdata`` clocked 0.12 ns
                   later by a sg13g2_buf_4 each, four SRAM outputs buffered, 108 hold buffers;
                   pass 2: 4 hold buffers; after: setup +0.021 ns, TNS 0, shift +0.507 ns, hold
                   +0.051 ns at typical and fast; 0 slew, capacitance and fanout pins, 0
                   register clock pins over 0.15 ns at slow, 0 antenna nets, 0 markers.
                   ``u_mem_avg3/u_macro/A_DOUT[63]`` stood over 95% of its capacitance limit with
                   0.225 ns of setup slack, under the 0.3 ns that a buffer needs, and was left
final, GDS,  5     ``6_final.odb`` and GDS at 07:36, then the hand-off views
views
===========  ====  ==========================================================================

The global route's worst paths are new: ``u_averager/difference_pointer[0]`` through the
averager's forwarding compare and the bank port's grant for the register window into
``u_apb_regs/access_rdata[*]``, launched from a clock gate copy of the averager's datapath 1.25 ns
after the capturing register's clock.

The route stage took twice W5's time, most of it in the three antenna rounds' detailed routes;
the first detailed route alone took 43 minutes. Whether the global routes' 10% on Metal4 and Metal5,
which lets them carry more wire there, is the cause was not measured.

Stage margins
=============

``scripts/margin_table.py`` on W7's stage reports (slow corner, on the flow's layer RC; the
floorplan and power grid stages time the unplaced netlist and only report):

=========  ======  ===========  ========  =========  ======================
Stage      Margin  Margin (ns)  WNS (ns)  TNS (ns)   Status
=========  ======  ===========  ========  =========  ======================
synth      20%     1.428        +1.667    +0.000     held
floorplan  -       -            -13.939   -5118.833  report-only
pdn        -       -            -13.939   -5118.833  report-only
place      10%     0.714        +0.248    +0.000     pending (margin_place)
scan       10%     0.714        +0.212    +0.000     pending (margin_place)
cts        6%      0.428        +0.093    +0.000     pending (margin_cts)
grt        3%      0.214        -0.084    -1.045     pending (margin_grt)
=========  ======  ===========  ========  =========  ======================

Placement, scan and the tree stage give W6's figures, since W7's placement and scan databases are
W6's and its tree stage read the same slack. Each miss is a row of ``signoff/pending``.

RC correlation (RC7)
====================

The sign-off script's correlation step runs ``scripts/correlate_rc.py`` on ``5_grt.odb`` and
``5_route.odb``. Run beforehand on W7's two databases at 2 threads a session (run RC7, 3 minutes),
that script of ``a507d17`` stopped before its figures on a consistency bound of its own: the guides'
gcell-to-gcell wire on Metal5 came to 1,243,979 um against the global route's 1,243,886 um, where it
allowed 9 um. The guides of 12 Metal5 nets (126 on Metal3) reach 5.76 to 23 um past their route, so
``e789157`` allows 1% before it calls the guides misread. The same tables then gave (``--reuse``)::

   layer        nets   median  abs med  10 %ile  90 %ile  result
   Metal2       4142   +41.8%    43.3%    +6.3%   +97.2%  FAIL
   Metal3       6455    -3.7%    13.4%   -27.5%   +24.0%  PASS
   Metal4       4548    +5.9%    19.1%   -23.6%   +53.8%  FAIL
   Metal5       3848    +2.5%    15.3%   -19.0%   +67.5%  PASS

   layer          global  gcell wire   pin conn     routed  wire/routed median
   Metal2         402832      234475     168357     278833        -8.6% (4142)
   Metal3         692468      692412         56     743589        -1.4% (6455)
   Metal4         781286      781286          0     763490        +0.5% (4548)
   Metal5        1243886     1243979        -92    1196527        +0.4% (3848)
   pin connections: 168200 um over 9369 nets

   worst setup slack, slow corner, one netlist (target 0.2 ns)
     global route  -0.084 ns at u_apb_regs/access_rdata[19]$_DFFE_PN0P_/D
     extracted     -0.033 ns at u_apb_regs/mem_rdata[8]$_DFFE_PN0P_/D
     difference    -0.051 ns  PASS

Both sides are at the slow corner with the capacitance times 1.12, the global route on the flow's
layer RC and the extraction with the kit's rules as sign-off makes it, on one netlist (9,369 signal
nets over 100 um, all in both databases). The WNS target is met. Metal2 misses as before, from the
estimator's pin connections (168 mm). Metal4 misses by 0.9 points: its global length is within 0.5%
of the routed length on the median net, so the difference lies in the capacitance per length that
the fit gives Metal4 against this layout's extraction; the fit was not made again.

Sign-off (W7s)
==============

W7's first ``make signoff`` was stopped 10 minutes into its sign-off step at 07:50: the committed views
were still W4's, so sign-off's rebuilt check would have failed on them. ``39020f1`` commits the views
that W7 built, and ``make signoff`` ran again in the same checkout fast-forwarded to it (07:52 to
09:16). No stage input changed, so ``make`` ran only ``scripts/signoff.sh``; the sign-off step took
76 minutes, nearly all of it in DRC::

   SIGNOFF FAIL pet_trainer (not signed off): 26 passed; failed: clocks, electrical, goals;
   open: size; not applicable: frozen, levels, faults, record

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_mem_avg3/u_macro/A_DOUT[63] 64.92 fF (at most 64)
   fail port_skew/func/slow_1p08V_125C/clk: 0.86256 ns (at most 0.5), u_bin_skid/pin_data[14]$_DFF_P_/CLK
        at 2.177, mean 3.039; 3 of 145 port registers over
   fail port_skew/func/typ_1p20V_25C/clk: 0.53903 ns (at most 0.5), ... 1 of 145 port registers over
   fail die_area_um2: 3.1273e+06 (at most 3.1115e+06)

==========================================  ================================================
Figure (sign-off, W7s)                      Value
==========================================  ================================================
Setup, func slow / typ / fast               +0.021 / +1.606 / +2.234 ns
Setup, shift slow / typ / fast              +1.106 / +3.631 / +4.963 ns
Recovery, func / shift at slow              +3.216 / +0.513 ns
Hold, func slow / typ / fast                +0.077 / +0.051 / +0.051 ns
Hold, shift slow / typ / fast               +0.077 / +0.051 / +0.051 ns
Clock latency, skew, clock-pin slew         3.04 ns at slow, 2.29 ns, 77 ps at typical
Port skew, clk, slow / typ / fast           0.863 / 0.539 / 0.352 ns (at most 0.5), failed
Port skew, apb_pclk, slow                   0.013 ns (at most 0.75)
Worst slew, capacitance                     ``u_mem_avg3/u_macro/A_CLK`` 0.492 ns (0.595 ns);
                                            ``u_mem_avg3/u_macro/A_DOUT[63]`` 64.92 fF (64 fF),
                                            failed
DRC, LVS, antennas, router markers          0 on 862 rules; 11 of 11; 0 nets; 0
IR drop                                     VDD 0.20%, VSS 0.16%
Power (typical, bench workload)             49.17 mW, clock network 28.09 mW
Die, core                                   2165.76 x 1443.96 um (3,127,271 um2, at most
                                            3,111,500), failed; core 2145.60 x 1421.28 um
Cells                                       63,462 at synthesis besides buffers and ties
                                            (bar 48,000, open), 87,343 placed (64.1%)
Bench, coverage, mutants                    latency 545, interval 400 cycles, skid 1; 99.5% /
                                            98.4%; 29 of 30 and 19 of 20
==========================================  ================================================

``runs/signoff.csv`` is W7s's record (``--record``).

Causes, read from the stage logs: the floorplan sizes the outline from the synthesized area at 56%
utilization (``floorplan: die 2165.76 x 1443.96 um``), where the release's netlist gave 2160.48 x
1440.18 um; the global route stage's clock-tap step printed ``no leaf for port register
u_bin_skid/pin_data[14] (2.307 ns)`` against a mean of 3.070 ns, as for five more port registers of
the west edge; and the ECO printed ``u_mem_avg3/u_macro/A_DOUT[63] over its capacitance limit, only
0.225 ns of setup slack for a buffer``.

Own checks
==========

==============  ======  ===============================================================
Check           Time    Result
==============  ======  ===============================================================
scan shift      83 s    PASS, 8 of 8 chains return the pattern
four-state      0 s     pass
targets         15 s    all held
layers          35 s    LAYERS PASS, 0 findings
EM              81 s    EM PASS, 0 segments over, worst 0.402 of the limit
margins         0 s     table written (section Stage margins)
views           27 s    LIBERTY FAIL: no flat timing at any corner, 0 arcs compared
                        (``driver clkbuf_1_0__f_u_coef_writer\/data_clk_clone_4/X has no
                        parasitics``)
clocks          87 s    failed: 8 clock nets carry no parasitics at the fast corner, among
                        them ``clknet_1_0__leaf_u_coef_writer/data_clk_clone_7``
RC correlation  153 s   MISSED: Metal2 +41.8%, Metal4 +5.9%; WNS 0.051 ns apart, met (the
                        figures of RC7)
==============  ======  ===============================================================

The views and clocks checks read the netlist written from the final database with sign-off's or the
views' SPEF in OpenSTA. The nets they miss are the tree's nets below copies of ``u_coef_writer``'s
clock gate. Sign-off's timing, clock and rebuilt checks passed on the same layout.

Views and clock checks on W7's data
-----------------------------------

The slash in the names was not the cause. The eight nets are the leaf nets of four gate copies
(``u_coef_writer/u_data_gate/u_cell_clone_4`` to ``_7``), and each has its leaf buffer's output as
its only pin. The tree stage gave those copies 10 or 11 registers each (``Clock net
"u_coef_writer/data_clk_clone_4" has 11 sinks``). They are port registers (``m_axis_coef_tdata``,
``m_axis_coef_tuser``, ``spare_beat``), and the stage's clock-tap step then moved all 42 of them to
the leaves of other copies of the same gate::

   clock taps: port register u_coef_writer/m_axis_coef_tdata\[25\]$_DFFE_PN0P_ moved to
   clkbuf_0_u_coef_writer\/data_clk_clone_3, clock arrival 3.473 -> 3.163 ns (mean 3.169)

A net with one pin is never routed, so neither sign-off's extraction nor the views' writes a
``*D_NET`` for it (87,457 of them in both, against 87,470 extracted: these 8 and 5 unused APB
inputs). ``4_cts.odb`` already holds the eight empty leaves, and every later stage keeps them. The
four gate copies, their four root buffers and eight leaf buffers (``sg13g2_buf_16``) therefore
drive no register in W7's layout.
The clock-tap step is unchanged, so the next layout will leave such copies where a tap empties
them. Removing them in the tree stage changes the layout and was not tried here.

``scripts/check_liberty.tcl`` allowed only an unused input port to go without parasitics, and
``scripts/clock_report.tcl`` demanded wire capacitance on every clock net. Both now pass over a
net whose driver reaches no load, and list it. The clock report also requires that such a net has
no wire in the database. A net with a load and no parasitics still stops either check, which the
new ``dropped_net`` selftest cases show (the D_NET of ``clknet_leaf_0_clk`` taken out of the SPEF).
The Liberty check now prints its largest difference at each corner. The SPEF and the models needed
no change.

Both checks ran again on copies of W7's final database, views and W7s's parasitics, with the
commands of ``scripts/signoff.sh`` (the views check as ``make check-views`` runs it, without its
rebuild of the views):

==============  ===================================  ================================================
Check           W7s                                  Rerun on W7's data
==============  ===================================  ================================================
views           LIBERTY FAIL, 0 arcs compared        LIBERTY PASS, 1,746 arcs (582 at each corner),
                                                     0 outside, 0 unmatched, 53 s
clocks          stopped: 8 clock nets carry no       CLOCK SLEW PASS, 0 of 8,103 ``clk`` and 0 of
                parasitics at the fast corner        88 ``apb_pclk`` register pins over 0.150 ns,
                                                     3,024 nets checked and 8 without loads, 167 s
==============  ===================================  ================================================

The models follow flat timing closely. The largest difference is on clock-to-output at
``m_axis_coef_tdata[17]`` (rise to rise): -0.9 ps at slow and typical and -0.8 ps at fast, against
limits of 70.7, 44.5 and 30.1 ps. Every setup and hold arc agrees to within 0.05 ps. The clock
report gives a worst clock-pin slew of 107 ps at slow, 77 ps at typical and 65 ps at fast, and an
insertion delay of ``clk`` from 2.286 to 4.691 ns at slow (1.452 to 2.963 ns at typical).

Layout picture
==============

``runs/w7_layout.png`` is ``flow/scripts/layout_picture.py`` on W7's GDS.

What was not run
================

The integration notes' figures (``scripts/integration_figures.tcl``) were not measured on W7.

Selftest of the own checks
==========================

``tests/checks/selftest.sh`` ran on W7's final and global route databases and W7s's IR folder
(``ROUTED_ODB``, ``GRT_ODB``, ``IR_DIR``, ``EM_ODB``), from the checkout of ``205a379``, 10 minutes.
Every GDS, database, EM and RC case rejected its bad input, the RC correlation's included: fed W7's
global route against its final database, ``correlate_rc.py`` stopped with ``not the same netlist``
(exit 2). Four cases failed:

- ``margins_missed_route`` and ``margins_fast_corner`` put their bad values in the route and final
  stages' reports, which ``scripts/margin_table.py`` has never read (it judges the stages through the
  global route), so it passed them. They stay in, as misses, and ``4166e07`` adds the same two cases
  on the global route stage, which the table rejects (run by hand on the fixtures: exit 1 with
  ``margin_grt is not in the pending list`` and ``corner=fast``).
- ``clock_slew_bad`` and ``liberty_bad`` read ``build/`` directly and found no sign-off SPEF or views
  there, so they ran on nothing and failed.

``tests/checks/selftest.sh`` now takes ``SPEF_DIR`` and ``VIEWS_DIR`` and hands them to those two
scripts with the routed database. Each script stops at once when an input is missing. Run again
on W7's databases, W7s's IR and parasitics folders and W7's views, each case of both scripts
rejected its bad input, and the good inputs passed (``generous_limit`` and the built slow model,
``LIBERTY PASS: 582 arcs``). ``all_over`` had counted the SRAM pins into the verdict's figure,
which counts register pins alone (8,191 here), so it now counts the register pins. The two margin
cases above failed as before. ``lists_bad`` and ``rc_other_netlist`` need a platform copy in
``build/`` and failed without one. Given W7's copy, they passed when run alone (``0 failed``, and
exit 2 with ``not the same netlist``).
