===================================================================
Whole run W4: ``make signoff`` of the flow with useful skew
===================================================================

Run W4 is ``make signoff`` in a fresh clone with ``build/`` linked to an empty folder, at the flow's 8
threads: the first whole run of the flow with useful skew in the tree and global route stages and
resistance-aware global routes in every stage (branch ``useful-skew``, merged with ``main`` in
``c1ccbda``; trials SK1 to SK7 in ``runs/useful_skew_trials.rst``).

The clone was of ``c1ccbda``. While W4 was in its route stage, trial SK6's sign-off failed on a register
clock pin behind a skew cell of the ECO (section SK6's ECO and sign-off, and SK7, of the trial record),
and the ECO was changed for it in ``10d1dee``. W4's checkout was fast-forwarded to ``10d1dee`` before the
ECO's content stamp was taken, so the ECO stage ran that commit's script. ``10d1dee`` and the commit
before it change only ``flow/scripts/eco.tcl`` and ``doc/flow.rst``: every stage of W4 ran the scripts
and settings of ``10d1dee``, and the stages before the ECO have the same inputs at ``c1ccbda``. A later commit, ``dd482c1``, changes
comments in the ECO script only. Trials
SK6e, SK6s and SK7 ran beside it at 6 threads, and a landing test during its global route and route stages.

Stages
======

Times are from the databases' write times.

===========  ====  ==================================  =====================================================
Stage        Min   Database                            Stage result (slow corner)
===========  ====  ==================================  =====================================================
synthesis    3     as W3's (62,282 cells)              +1.934 ns, margin held
floorplan,   1
pdn
place        9     same MD5 as W3's                    +0.407 ns, pending (margin_place)
scan         8     same MD5 as W3's                    +0.356 ns, shift +1.821 ns, pending (margin_place)
cts          41    same MD5 as trial SK2's             +0.288 ns, TNS 0, shift +0.272 ns, hold +0.050 ns;
                                                       107 registers moved by 149 cells; pending
                                                       (margin_cts)
grt          25    diodes; then the repair             +0.136 ns, TNS 0, shift +0.245 ns, hold +0.050 ns;
             + 22                                      24 registers moved by 30 cells; 0 electrical pins,
                                                       no detour buffer; pending (margin_grt)
route        71    same MD5 as trial SK6's             148, 19 and 4 antenna nets at the rounds' starts,
                                                       then 0; 0 router markers
eco          57    the same DEF as trial SK7's         before -0.212 ns, hold -0.123 ns; 10 registers
                                                       moved by 17 cells, 4 wire buffers resized, 5 clock
                                                       pins and 12 SRAM outputs buffered; after +0.041 ns,
                                                       TNS 0, shift +0.017 ns, hold +0.050 ns at fast;
                                                       0 register clock pins over 0.15 ns, 0 electrical
                                                       pins, 0 antenna nets, 0 markers
final, GDS,  3     the same DEF as SK7's
views
===========  ====  ==================================  =====================================================

From synthesis to the views the run took 240 minutes; the whole ``make signoff``, sign-off and own
checks included, took 307 minutes.

Sign-off (W4s)
==============

``scripts/signoff.sh`` ran the sign-off command on W4's final database (``signoff run --record``, 58
minutes, DRC the longest)::

   SIGNOFF PASS pet_trainer: 30 passed; not applicable: frozen, levels, faults, record

``runs/signoff.csv`` is W4s's record. Its figures equal trial SK7s's, whose layout has the same DEF:

==========================================  ================================================
Figure (sign-off, W4s)                      Value
==========================================  ================================================
Setup, func slow / typ / fast               +0.041 / +1.690 / +2.288 ns, TNS 0
Setup, shift slow / typ / fast              +0.018 / +2.796 / +4.304 ns, TNS 0
Recovery, func / shift at slow              +3.022 / +0.135 ns
Hold, func slow / typ / fast                +0.101 / +0.080 / +0.050 ns
Hold, shift slow / typ / fast               +0.157 / +0.097 / +0.051 ns
Clock latency, skew, clock-pin slew         2.95 ns at slow, 1.98 ns, 87 ps at typical
                                            (``u_mem_prior/rdata[53]``)
Port skew, clk, slow / typ / fast           0.388 / 0.274 / 0.221 ns (at most 0.5)
Worst slew, capacitance                     ``u_mem_avg0/u_macro/A_CLK`` 0.505 ns (0.595 ns);
                                            ``u_mem_ifft_y/u_macro/A_DOUT[22]`` 59.56 fF (64 fF)
DRC, LVS, antennas, router markers          0 on 862 rules; 11 of 11; 0 nets; 0
IR drop                                     VSS 2.24% at ``u_mem_state/wire31850``, VDD 0.19%
Power (typical, bench workload)             48.83 mW, clock network 27.83 mW
Cells                                       66,605 synthesized, 85,109 placed (63.5%)
Timed and excepted endpoints                35,338 and 2,568 (W3s 35,326 and 2,544)
==========================================  ================================================

The command's clock skew, the spread of the register clock arrivals, rose from W3s's 1.60 ns: the tree
and global route stages clock 131 registers later on purpose. It is a reported figure; port skew and
clock-pin slew, which have limits, stay within them.

Own checks
==========

The own checks of the script followed, 9 of 10 passed:

==============  ======  ===============================================================
Check           Time    Result
==============  ======  ===============================================================
scan shift      93 s    PASS, 8 of 8 chains return the pattern (3,715 shift cycles)
four-state      0 s     pass
targets         16 s    all held
layers          36 s    LAYERS PASS, 0 findings
EM              75 s    EM PASS, 769,445 segments, 0 over, worst 0.517 of the limit
                        (VSS Metal1 at (1359.9, 71.82) um)
margins         1 s     table written: synthesis held; placement, scan, tree and global
                        route pending (below)
views           64 s    LIBERTY PASS, 1,743 arcs within 2% or 10 ps of flat timing
clocks          94 s    CLOCK SLEW PASS; ``clk`` at slow 2.363 to 4.447 ns (skew 2.084 ns),
                        typical 1.505 to 2.762 ns (1.257 ns), fast 1.023 to 1.818 ns
                        (0.796 ns); worst register clock-pin slew 0.130 ns at slow
RC correlation  130 s   MISSED: Metal2 +41.4% (Metal3 -4.4%, Metal4 +4.4%, Metal5 +4.2%);
                        global route +0.136 ns against +0.293 ns extracted (-0.156 ns,
                        within the 0.2 ns target), +0.160 ns on the route stage's database
==============  ======  ===============================================================

Stage margins (``scripts/margin_table.py``):

=========  ======  ===========  ========  =========  ======================
Stage      Margin  Margin (ns)  WNS (ns)  TNS (ns)   Status
=========  ======  ===========  ========  =========  ======================
synth      20%     1.428        +1.934    +0.000     held
place      10%     0.714        +0.407    +0.000     pending (margin_place)
scan       10%     0.714        +0.356    +0.000     pending (margin_place)
cts        6%      0.428        +0.288    +0.000     pending (margin_cts)
grt        3%      0.214        +0.136    +0.000     pending (margin_grt)
=========  ======  ===========  ========  =========  ======================

The ECO takes the block from -0.212 to +0.041 ns after them (W3: -0.599 to +0.021 ns). The global-route
WNS target of the RC correlation is met for the first time: the clocks that the ECO moved after W3's
global route (32 registers) now move in the tree and global route stages, and W4's ECO moves 10. The
Metal2 target stays missed, from the estimator's pin connections (162,688 um over 8,970 nets).

Area and cells that closure added
=================================

``scripts/cell_budget.py`` on W4's final database against its synthesized netlist: of 66,613
synthesized instances the floorplan removed 4,353 (ABC's buffers), and 62,252 cells (8,833 of them
resized) and the 8 SRAMs stay. The flow added 22,857 cells, for 85,109 placed cells (85,117 instances
with the SRAMs, 1,927,733 um2 with them):

======================================  ======  =========  ==========
Added by                                Cells   Area um2   W3 cells
======================================  ======  =========  ==========
Tie cells                               9,398   68,207     9,398
Electrical and setup repair             7,009   69,374     7,159
Clock tree: buffers and gate copies     2,598   115,029    2,598
scan_en tree                            1,512   11,157     1,515
Hold repair                             1,431   23,324     1,578
Antenna diodes                          502     2,732      409
Port buffers                            194     1,524      194
Useful skew, tree and global route      179     1,945      none
ECO: useful skew cells                  17      196        50
ECO: SRAM output buffers                12      174        9
ECO: clock-pin buffers                  5       73         (in repair)
======================================  ======  =========  ==========

Useful skew in the tree and global route stages took 179 cells, and the flow placed 147 hold buffers
fewer than W3; the ECO moved 10 registers where W3's moved 32 (with 50 cells).

The layout picture ``runs/w4_layout.png`` is W4's GDS (``flow/scripts/layout_picture.py``).
