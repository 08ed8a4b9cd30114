====================================================================
Whole run W5: ``make signoff`` of ``main``'s head from a clean clone
====================================================================

Run W5 is ``make signoff`` in a fresh clone of ``3ba04dd``, ``main``'s head when it started, with
``build/`` linked to an empty folder, at the flow's 8 threads. The checkout was not touched during
the run: one ``make signoff`` of one commit, from synthesis to GDS, the hand-off views, the sign-off
command and the own checks. Beside it ran only the short database comparisons of the table below,
at 2 threads.

Run W4 (``runs/w4_whole_run.rst``) had made the same flow's layout in a checkout that was
fast-forwarded from ``c1ccbda`` to ``10d1dee`` during its route stage. ``3ba04dd`` differs from
``10d1dee`` in the ECO script by comments only (``dd482c1``) and otherwise in documents and
records. W5 reproduces W4 stage by stage.

Stages
======

Times are from the databases' write times; the run started at 05:53:06.

===========  ====  ==========================================================================
Stage        Min   Result, against W4
===========  ====  ==========================================================================
synthesis    2.5   netlist equal to W4's but for the source paths in its attributes;
                   +1.934 ns, margin held
floorplan,   0.5   databases with W4's MD5s
pdn
place        8.7   database with W4's MD5; +0.407 ns, pending (margin_place)
scan         8.3   database with W4's MD5; +0.356 ns, shift +1.821 ns, pending (margin_place)
cts          36.8  database with W4's MD5; +0.288 ns, TNS 0, pending (margin_cts)
grt          36.5  diodes 19.0 and repair 17.5 minutes; the two databases differ from W4's in
                   their MD5s, while the DEF written from each equals W4's, and so do the
                   repair database's route guides; every report equals W4's but for the
                   router's run time; +0.136 ns, TNS 0, pending (margin_grt)
route        54.9  databases with W4's MD5s (first route and antenna rounds)
eco          51.0  database MD5 not W4's; every ECO report equals W4's: before -0.212 ns,
                   after +0.041 ns, TNS 0, shift +0.017 ns, hold +0.050 ns at fast; 0
                   electrical pins, 0 antenna nets, 0 markers
final, GDS,  4.0   6_final.def and 6_final.v with W4's MD5s (DEF
views              ``2bea7840749875b8f804d74c38f08098``); GDS records equal to W4's but for the
                   dates in its library and structure headers (compared record by record
                   with a short script outside the project); LEF and Liberty views equal to
                   the committed ones (W4's), so the checkout stayed unchanged
===========  ====  ==========================================================================

From synthesis to the views the run took 203 minutes (W4: 240, with trials and a landing test
beside it).

Sign-off (W5s)
==============

``scripts/signoff.sh`` ran the sign-off command on W5's final database (``signoff run --record``, 57
minutes)::

   SIGNOFF PASS pet_trainer: 30 passed; not applicable: frozen, levels, faults, record

Every figure and every item text of W5s's report equals W4s's, but for the RTL simulation's run time
(2.786 s against 2.738 s) and the folder that holds the DRC markers. The record that ``--record``
wrote is byte for byte the committed ``runs/signoff.csv``, which is therefore W5s's record as well
as W4s's. The figures, all from W5s:

==========================================  ================================================
Figure (sign-off, W5s)                      Value
==========================================  ================================================
Setup, func slow / typ / fast               +0.041 / +1.690 / +2.288 ns, TNS 0
Setup, shift slow / typ / fast              +0.018 / +2.796 / +4.304 ns, TNS 0
Recovery, func / shift at slow              +3.022 / +0.135 ns
Hold, func slow / typ / fast                +0.101 / +0.080 / +0.050 ns, TNS 0
Hold, shift slow / typ / fast               +0.157 / +0.097 / +0.051 ns, TNS 0
Clock latency, skew, clock-pin slew         2.95 ns at slow, 1.98 ns, 87 ps at typical
                                            (``u_mem_prior/rdata[53]``)
Port skew, clk, slow / typ / fast           0.388 / 0.274 / 0.221 ns (at most 0.5)
Worst slew, capacitance                     ``u_mem_avg0/u_macro/A_CLK`` 0.505 ns (0.595 ns);
                                            ``u_mem_ifft_y/u_macro/A_DOUT[22]`` 59.56 fF (64 fF)
DRC, LVS, antennas, router markers          0 on 862 rules; 11 of 11; 0 nets; 0
IR drop                                     VSS 2.24% at ``u_mem_state/wire31850``, VDD 0.19%
Power (typical, bench workload)             48.83 mW, clock network 27.83 mW
Cells                                       66,605 synthesized, 85,109 placed (63.5%)
Bench                                       latency 545 cycles, interval 400 cycles
==========================================  ================================================

Own checks
==========

The own checks of the script followed, 9 of 10 passed (``make signoff`` exit 2 from the failed
step). Their logs equal W4's but for run times:

==============  ======  ===============================================================
Check           Time    Result
==============  ======  ===============================================================
scan shift      100 s   PASS, 8 of 8 chains return the pattern
four-state      0 s     pass
targets         17 s    all held
layers          42 s    LAYERS PASS, 0 findings
EM              78 s    EM PASS, 0 segments over, worst 0.517 of the limit
margins         0 s     table written: synthesis held; placement, scan, tree and global
                        route pending (below)
views           64 s    LIBERTY PASS, 1,743 arcs within 2% or 10 ps of flat timing
clocks          105 s   CLOCK SLEW PASS; ``clk`` at slow 2.363 to 4.447 ns (skew 2.084 ns),
                        typical 1.505 to 2.762 ns (1.257 ns), fast 1.023 to 1.818 ns
                        (0.796 ns); worst register clock-pin slew 0.130 ns at slow
RC correlation  139 s   MISSED: Metal2 +41.4% (Metal3 -4.4%, Metal4 +4.4%, Metal5 +4.2%);
                        global route +0.136 ns against +0.293 ns extracted (-0.156 ns,
                        within the 0.2 ns target)
==============  ======  ===============================================================

Stage margins (``scripts/margin_table.py``, slow corner):

=========  ======  ===========  ========  =========  ======================
Stage      Margin  Margin (ns)  WNS (ns)  TNS (ns)   Status
=========  ======  ===========  ========  =========  ======================
synth      20%     1.428        +1.934    +0.000     held
place      10%     0.714        +0.407    +0.000     pending (margin_place)
scan       10%     0.714        +0.356    +0.000     pending (margin_place)
cts        6%      0.428        +0.288    +0.000     pending (margin_cts)
grt        3%      0.214        +0.136    +0.000     pending (margin_grt)
=========  ======  ===========  ========  =========  ======================

The whole ``make signoff`` took 269 minutes: 203 to the views, 57 of sign-off and 9 of own checks.

What stays open
===============

Every miss of W5 is a row of ``signoff/pending`` with at least three attempts: the placement margin
(P6, P9, P12), the tree margin (C2, C6, C9, and useful skew in SK2), the global route margin (the
F4 and F5 passes, W2, useful skew in SK2 and SK6) and the RC correlation's Metal2 target (G2, RC3,
RC4; the estimator's pin connections, 162,688 um over 8,970 nets, the same as W4's). The design is
therefore not signed off as a whole, while the sign-off command gives SIGNOFF PASS.

Area and cells
==============

W5's final DEF is W4's, so the cells that closure added are those of ``runs/w4_whole_run.rst``
section Area and cells that closure added (``scripts/cell_budget.py`` on W4's database): 22,857
added to 62,252 kept cells, for 85,109 placed cells.

Layout picture
==============

``flow/scripts/layout_picture.py`` on W5's GDS wrote a PNG byte for byte equal to
``runs/w4_layout.png``, which is therefore W5's picture as well; no second copy is committed.
