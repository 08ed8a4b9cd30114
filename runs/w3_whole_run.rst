===================================================================
Whole run W3: ``make signoff`` of main's flow from a clean checkout
===================================================================

Run W3 is ``make signoff`` in a fresh clone of commit ``5b764af`` with ``build/`` linked to an empty
folder, at the flow's 8 threads: the first whole run of the flow of ``main`` after release 1.0, with the
detour buffers of the global route repair (``1fe6824``), the placement's record route without the
router's critical-net mode (``7c318e2``) and the ECO's SRAM output margin (``c32fd0a``). Run E9 and its
sign-off E9s (``runs/e9_sram_output_margin.rst``), the trials RC3 and RC4 and the trials SK4 to SK6 ran
beside it.

While W3 was in its ECO stage, its checkout was fast-forwarded to ``160d784``, which changes no stage
input (the content stamps cover none of the files it changes): it brings E9's Liberty views into
``views/``, so that sign-off's rebuilt check compares the views of the layout that this flow makes, and
takes the capacitance row out of ``signoff/pending``, with records and the README. The stages, views and
sign-off ran in that one ``make`` invocation.

Stages
======

Times are from the databases' write times; the first hour overlapped E9's ECO at 8 threads.

===========  ====  ==================================  =====================================================
Stage        Min   Database                            Stage result (slow corner)
===========  ====  ==================================  =====================================================
synthesis    2     62,282 cells, as W1's               +1.934 ns, margin held
floorplan,   1
pdn
place        9     same MD5 as W1's and PX's           +0.407 ns, pending (margin_place)
scan         7     same MD5 as W1's                    +0.356 ns, shift +1.821 ns, pending (margin_place)
cts          46    same MD5 as W1's                    -0.097 ns (TNS -0.889 ns), shift +0.276 ns, hold
                                                       +0.051 ns; pending (margin_cts)
grt          22    diodes; then the repair with one    -0.583 ns (TNS -5.138 ns), shift +0.158 ns, hold
             + 16  detour buffer                       +0.050 ns; 0 electrical pins; pending (margin_grt)
route        56    same MD5 as W2's                    114, 13 and 3 antenna nets at the rounds' starts,
                                                       then 0; 0 router markers
eco          58    the same DEF as E9's                before -0.599 ns; after +0.021 ns, TNS 0, shift
                                                       +0.153 ns, hold +0.050 ns at fast; 0 electrical
                                                       pins, 0 antenna nets, 0 markers
final, GDS,  3     the same DEF as E9's                LEF and Liberty equal to the committed ones (E9's)
views
===========  ====  ==================================  =====================================================

From synthesis to the views the run took 224 minutes (W1 341, with trials beside both).

The whole ``make signoff`` took 283 minutes, sign-off and own checks included.

Sign-off (W3s)
==============

``scripts/signoff.sh`` ran the sign-off command on W3's final database (``signoff run --record``, 51
minutes, DRC the longest)::

   SIGNOFF PASS pet_trainer: 30 passed; not applicable: frozen, levels, faults, record

``runs/signoff.csv`` is W3s's record. Its figures equal E9s's, whose layout has the same DEF:

==========================================  ================================================
Figure (sign-off, W3s)                      Value
==========================================  ================================================
Setup, func slow / typ / fast               +0.021 / +1.676 / +2.275 ns, TNS 0
Setup, shift slow / typ / fast              +0.155 / +2.827 / +4.318 ns, TNS 0
Recovery, func / shift at slow              +3.092 / +0.210 ns
Hold, func slow / typ / fast                +0.112 / +0.083 / +0.050 ns
Hold, shift slow / typ / fast               +0.146 / +0.084 / +0.050 ns
Clock latency, skew, clock-pin slew         2.98 ns at slow, 1.60 ns, 92 ps at typical
Port skew, clk, slow / typ / fast           0.374 / 0.253 / 0.195 ns (at most 0.5)
Worst slew, capacitance                     ``u_mem_avg0/u_macro/A_CLK`` 0.508 ns (0.595 ns);
                                            ``u_mem_avg3/u_macro/A_DOUT[45]`` 59.27 fF (64 fF)
DRC, LVS, antennas, router markers          0 on 862 rules; 11 of 11; 0 nets; 0
IR drop                                     VSS 2.35% at ``u_mem_state/wire31704``, VDD 0.20%
Power (typical, bench workload)             48.78 mW, clock network 27.75 mW
Cells                                       66,605 synthesized, 85,162 placed (63.6%)
==========================================  ================================================

Own checks
==========

The own checks of the script followed, 9 of 10 passed:

==============  ======  ===============================================================
Check           Time    Result
==============  ======  ===============================================================
scan shift      87 s    PASS, 8 of 8 chains return the pattern (3,715 shift cycles)
four-state      1 s     pass
targets         14 s    all held, 8,154 scan flops on exactly one chain
layers          35 s    LAYERS PASS, 0 findings
EM              63 s    EM PASS, 770,620 segments, 0 over, worst 0.550 of the limit
                        (VSS Metal1 at (1366.56, 71.82) um)
margins         1 s     table written: synthesis held; placement, scan, tree and global
                        route pending (below)
views           62 s    LIBERTY PASS, 1,743 arcs within 2% or 10 ps of flat timing
clocks          91 s    CLOCK SLEW PASS; ``clk`` at slow 2.364 to 4.049 ns (skew 1.685 ns),
                        typical 1.514 to 2.594 ns (1.079 ns), fast 1.037 to 1.765 ns
                        (0.728 ns); worst register clock-pin slew 0.146 ns at slow
RC correlation  about   MISSED: Metal2 +41.6% (Metal3 -4.2%, Metal4 +2.1%, Metal5 +3.4%);
                6 min   global route -0.583 ns against +0.195 ns extracted (-0.778 ns),
                        -0.332 ns against the route stage's database
==============  ======  ===============================================================

Stage margins (``scripts/margin_table.py``):

=========  ======  ===========  ========  =========  ======================
Stage      Margin  Margin (ns)  WNS (ns)  TNS (ns)   Status
=========  ======  ===========  ========  =========  ======================
synth      20%     1.428        +1.934    +0.000     held
place      10%     0.714        +0.407    +0.000     pending (margin_place)
scan       10%     0.714        +0.356    +0.000     pending (margin_place)
cts        6%      0.428        -0.097    -0.889     pending (margin_cts)
grt        3%      0.214        -0.583    -5.138     pending (margin_grt)
=========  ======  ===========  ========  =========  ======================

The ECO takes the block from -0.599 to +0.021 ns after them.

Area and cells that closure added
=================================

``scripts/cell_budget.py`` on W3's final database against its synthesized netlist: of 66,613
synthesized instances the floorplan removed 4,353 (ABC's buffers), and 62,252 cells (8,896 of them
resized) and the 8 SRAMs stay. The flow added 22,910 cells, for 85,162 placed cells (85,170 instances
with the SRAMs, 1,929,845 um2 with them, 63.6% of the core):

=========================================  ======  =========
Added by                                   Cells   Area um2
=========================================  ======  =========
Tie cells                                  9,398   68,207
Electrical and setup repair                7,159   71,112
Clock tree: buffers and clock gate copies  2,598   115,029
Hold repair                                1,578   25,694
scan_en tree                               1,515   11,206
Antenna diodes                             409     2,226
Port buffers                               194     1,524
ECO: useful skew delay cells               50      488
ECO: SRAM output buffers                   9       131
=========================================  ======  =========

The layout picture ``runs/w3_layout.png`` is W3's GDS (``flow/scripts/layout_picture.py``), the same
layout as E9's.
