===========================================================
Trials SK1 to SK7: useful skew at the tree and global route
===========================================================

The clock tree and global route stages miss their setup margins (C9 -0.097 ns against 0.428 ns, G5
-0.583 ns against 0.214 ns), while the ECO closes the block after them by moving the clocks of the
registers that still fail (useful skew, ``doc/flow.rst`` section ECO). The trials apply the ECO's rule
in the two stages themselves, against each stage's margin. They ran on W1's stitched database
(``4_scan.odb``, the same MD5 as SC5), with the tree, global route and global route repair scripts of
branch ``useful-skew``, in work trees of their own at 3 or 4 threads beside run W2. None was routed in
detail, and the flow on ``main`` does not contain the step.

Probe
=====

A probe read W1's tree database with the stage's estimates and listed every register under the tree's
margin. There were 123, the worst ``u_ifft/partial_qs_high[22]`` (-0.097 ns). The 20 worst launched
paths with 3.88 ns or more to spare, and the least that any of the 123 had was 0.65 ns. Under the ECO's rule (a move bounded by the launched paths'
slack and by twice the hold slack above the hold margin), 113 could be moved far enough and 10 only in
part, all ten held back by hold slacks of 0.07 to 0.23 ns (``u_averager/burst_noise_init`` and
``u_sequencer/drop_count``).

Steps
=====

The rule lives in ``flow/scripts/useful_skew.tcl`` on the branch. A register below the stage's margin
gets up to four delay cells (dlygate4sd3_1, sd2_1, sd1_1, buf_1) in front of its clock pin, aiming at the
margin plus 0.08 ns, never taking the launched paths below the margin plus 0.1 ns.

- SK1 ran it once in each stage, after setup repair and before hold repair.
- SK2 ran it again after hold repair in each stage, since hold repair may take setup slack down to zero.
- SK3 is SK2 with the first pass of each stage left unbound by hold slack, because hold repair follows
  it and mends the paths that the moves shorten. Its tree stage moved the same 20 and then 87 registers
  with the same 25 and 149 cells as SK2's, since no register of the first pass was bound by hold, and
  it was stopped before the stage's checks. The registers that hold slack bounds fall below the margin
  only in hold repair, after the first pass.

Results
=======

=====================================  ===================  ===================  ===================
Figure (slow corner)                   W1 (C9, G5)          SK1                  SK2
=====================================  ===================  ===================  ===================
Tree stage setup, TNS                  -0.097 ns, -0.889    -0.004 ns, -0.004    +0.288 ns, 0
Tree stage registers moved, cells      none                 20, 25               107, 149
Tree stage shift setup                 +0.276 ns            +0.276 ns            +0.272 ns
Tree stage hold, fast                  +0.051 ns            +0.051 ns            +0.050 ns
Register skew at typical (tree)        0.805 ns             0.805 ns             0.805 ns
Global route setup, TNS                -0.583 ns, -5.14     -0.035 ns, -0.035    +0.141 ns, 0
Global route registers moved, cells    none                 33, 50               33, 48
Global route shift setup               +0.158 ns            +0.184 ns            +0.165 ns
Global route hold, fast                +0.050 ns            +0.050 ns            +0.049 ns
Global route slew pins                 2 (G5), 0 (W2)       0                    2, SRAM clock pins
Design area after the global route     1,926,278 um2 (W2)   1,928,965 um2        1,928,337 um2
=====================================  ===================  ===================  ===================

In SK1 the tree stage's misses after the step were the averager's fill pointer into
``u_sequencer/drop_count``. Those paths stood above the margin when the step ran, and hold repair took
them to zero. The second pass of SK2 moved 87 registers, and the tree stage's worst path became the
fill pointer into ``u_averager/burst_noise_init`` (+0.288 ns), whose hold slack bounds the move. At the
global route SK2's worst paths are ``u_weight/step_product11`` into ``weight_low12_i`` (+0.141 ns) and the
compounding engine's accumulator (+0.156 ns).

SK2's global route stage failed its electrical check on two SRAM clock pins, ``u_mem_avg3`` (0.43 ns
against 0.38 ns) and ``u_mem_state`` (0.39 ns), on the global routes at the fast corner's limit. The
tree's SRAM taps are the same as in W1, so the SRAM leaf nets' global routes moved; this was not looked
into further. The register skew figure at typical does not change, because the moved registers are
few and lie inside the tree's spread.

What was not done
=================

Neither stage reached its margin: the tree stage misses by 0.141 ns and the global route by 0.073 ns
in SK2. What bounds the tree stage is hold slack at ``u_averager/burst_noise_init``; a pass unbound by
hold after hold repair, with hold repair again after it, was not tried. The trials were not routed or extracted, so their effect on the ECO and sign-off is not known,
and the SRAM clock-pin slew of SK2 is not mended. The step is not in the flow of ``main``. It waits for
the SRAM clock-pin slew to be answered and for a whole run.

SRAM clock pins and resistance-aware routes (SK4 to SK6)
========================================================

SK2's global route stage failed on two SRAM clock-pin slews. A probe of W2's global route database (the
stage's estimates, slow corner) shows why: ``u_mem_avg0``'s own clock buffer, a buf_8 at (490, 645) um,
drives 0.289 pF of wire to the SRAM's clock pin at (397, 1310) um, with a slew of 0.232 ns at the buffer,
0.450 ns at the pin and 0.133 ns of wire delay; ``u_mem_state``'s drives 0.255 pF. The tree stage places
that buffer an eighth of the way from its tap and holds the pin's slew to ``SRAM_CLOCK_SLEW_NS``
(0.30 ns) on the placement estimate, which read 0.21 ns for ``u_mem_avg0``. The slowest pin on E9's final
layout is the same one, 0.508 ns at slow against 0.595 ns (``runs/e9_sram_output_margin.rst``).

The three trials ran on the branch in work trees of their own, at 4 threads beside runs E9 and W3:

- SK4 put a second buf_8 just outside the SRAM's edge, at each clock pin over 0.30 ns on the global routes,
  in the global route repair, starting from SK2's diode database. Placed after hold repair it left hold
  misses at the SRAMs' data inputs (-0.033 ns at fast, ``A_DIN``), so it moved ahead of the repairs.
  There, ``insert_buffer`` before any ``detailed_placement`` in the session stopped OpenROAD (SIGFPE in
  the legalizer), and a buffer built in odb made the next estimate stop with EST-0104. With a
  ``detailed_placement`` first, the four pins over 0.30 ns (0.419 to 0.560 ns at slow) fell to 0.052 to
  0.062 ns, but the SRAM clock advance fell to 0.484, 0.549, 0.655 and 0.426 ns (``u_mem_avg0``,
  ``avg1``, ``avg3``, ``state``), three of them below the 0.6 ns of the timing plan. The long wire now
  drives the new buffer's input, so the SRAM clock comes later by that buffer's delay at a slow input.
  The trial was stopped.
- SK5 is SK4 on resistance-aware global routes in every stage (``GRT_RESISTANCE_AWARE = 1``), from
  SK2's tree database. Its global route stage routed with no overflow and 194 antenna diodes (SK2 202).
  Only two SRAM clock pins stood over 0.30 ns at slow (``u_mem_avg0`` 0.327 ns, ``u_mem_state``
  0.386 ns), and their buffers took the advance to 0.379 and 0.473 ns. It was stopped too.
- SK6 is SK5 without the pin buffers: useful skew and resistance-aware routes alone, on SK5's diode
  database. Its global route stage passed every check but the margin: setup +0.136 ns, TNS 0, shift
  +0.245 ns, hold +0.105 / +0.081 / +0.050 ns (func) and +0.191 / +0.103 / +0.051 ns (shift), and 0 slew,
  capacitance and fanout pins in both modes, the SRAM clock pins included, with no detour buffer. It
  moved 24 registers with 30 delay cells and added 39 hold buffers; design area 1,924,222 um2 (W2
  1,926,278 um2). Register clock skew at typical on its global routes is 0.983 ns (W2 1.02 ns, SK2
  1.046 ns), with one register clock pin at 0.152 ns against 150 ps, which the ECO's clock-pin buffers
  serve. The worst paths are the IFFT's ``difference_i[3]`` into ``partial_ic_low[8]`` (+0.136 ns) and
  the blend into ``mixed_tap`` (+0.191 ns). It misses the stage's margin by 0.078 ns, as SK2 did by
  0.073 ns.

SK6's route stage (4 threads, 101 minutes) converged like W3's: 148, 19 and 4 antenna nets at the three
rounds' starts, then 0, and 0 router markers. The RC correlation script on SK6's global route against its
route stage's database, the same netlist (one thread a session, 4 threads for the extraction, about
4 minutes), gave::

   layer        nets   median  abs med  10 %ile  90 %ile  result
   Metal2       3877   +41.6%    43.4%    +6.8%   +96.8%  FAIL
   Metal3       6191    -4.2%    13.1%   -27.1%   +23.0%  PASS
   Metal4       4270    +4.5%    18.2%   -23.0%   +52.1%  PASS
   Metal5       3654    +4.3%    15.5%   -18.6%   +66.2%  PASS
   pin connections: 162601 um over 8965 nets

   worst setup slack, slow corner (target 0.2 ns)
     global route  +0.136 ns at u_ifft/partial_ic_low[8]$_DFF_P_/D
     extracted     +0.160 ns at u_compound/g_product[2].partial_high_low[14]$_DFF_P_/D
     difference    -0.023 ns  PASS

Before any ECO, SK6's routed layout reads +0.160 ns at slow on the script's extraction (nominal rules with
the SDC's derates), where W3's route stage read -0.251 ns, and the global route's estimate is within
0.023 ns of it (W3 -0.332 ns on the same comparison). Metal2 stays at +41.6%, from the same pin
connections. SK6 was not taken through the ECO or sign-off, and the stop ended the work here; its tree
stage is SK2's, whose margin it misses (+0.288 ns against 0.428 ns).

The pin buffers are taken out again on the branch (commit ``29e657d``); the resistance-aware routes
stay there (``ad6c1db``).

SK6's ECO and sign-off, and SK7
===============================

The branch was merged with ``main`` (commit ``c1ccbda``, which brings the ECO's SRAM output margin of
``c32fd0a``), and SK6's routed database was taken through that ECO, the final stage, GDS, views and
the sign-off command (``signoff run -j 6``, no ``--record``) in SK6's work tree, at 6 threads beside
run W4.

SK6's ECO (58 minutes) read -0.212 ns of setup and -0.123 ns of hold before it, on its own extraction
(W3's ECO: -0.599 ns). It resized 4 wire buffers in front of a late port register, buffered 2 register
clock pins and 12 SRAM outputs, and moved 10 registers of the compounding engine by 0.09 to 0.30 ns
with 12 cells. After the first pass hold read -0.802 ns at slow, the second pass mended it, and the
stage ended at +0.051 ns (func), +0.021 ns (shift), hold +0.050 ns at fast, with 0 electrical pins,
0 antenna nets and 0 markers.

Its sign-off (SK6s) failed two checks of 31::

   SIGNOFF FAIL pet_trainer (not signed off): 29 passed; failed: clocks, record

- clocks: two register clock pins over 150 ps at typical, the worst
  ``u_compound/g_product[2].partial_high_low[11]$_DFF_P_/CLK`` at 490.82 ps. A probe of the final
  database shows why: the ECO puts each skew cell on its register's site, and the pass's legalization
  moved eight of them 20 to 54 um away: the rows around ``partial_high_low[11]``, at the top of the
  channel between the PRIOR and STATE SRAMs, hold no free site within 15 um of it (fillers aside), the
  channel's rows below it stand empty under its placement blockage (at most 50%), which the legalizer
  does not fill, and the dlygate4sd1_1 in front of the register drives 51 um. The ECO's own checks did not see it: it buffered clock pins only in its first pass,
  before the skew cells existed, and it had no clock-pin check at its end.
- record: 2,568 excepted endpoints against the 2,544 of ``runs/signoff.csv`` (W3s); a sign-off with
  ``--record`` writes the figures anew.

Every other figure passed: setup +0.051 / +1.690 / +2.288 ns (func, slow / typ / fast) and +0.018 /
+2.796 / +4.305 ns (shift); hold +0.101 / +0.080 / +0.050 ns (func) and +0.157 / +0.097 / +0.051 ns
(shift); port skew 0.388 ns; DRC 0 on 862 rules, LVS 11 of 11, antennas 0; IR drop 2.24% (VSS);
power 48.83 mW (clock network 27.82 mW); the command's clock skew 1.99 ns (W3s 1.60 ns), the
registers that useful skew moves widening the spread that it reports.

The ECO was changed for it (commit ``10d1dee``): a sg13g2_buf_4 now drives each skew chain's clock pin,
with the delay cells in front of it and its delay counted into the move; a pass runs for clock pins
that the previous pass's extraction shows over 0.15 ns at slow, and buffers them; and the stage fails
on such a pin after its last pass. ``flow/trials/eco_clock_check.tcl`` runs that check alone with the
stage's own procedures: on SK6's ECO database and its last slow-corner extraction it found three pins
over (0.841, 0.615 and 0.152 ns) and exited 1; on W3's ECO database it found none and exited 0.

SK7 is that ECO on SK6's routed database, in a work tree and build of its own at 6 threads.
Its ECO (70 minutes) moved the same 10 registers in its first pass, with a buf_4 at the end of each chain
(0.12 to 0.31 ns, 17 cells). After the first pass three clock pins read 0.185 to 0.227 ns at
slow, ``partial_high_low[11]``, ``[13]`` and ``[14]``, whose buf_4 drivers had landed in the same far
gaps; the second pass ran for them and for hold (-0.470 ns at slow after the first pass) and buffered
the three pins, whose new buffers were legalized 59 to 78 um from their registers. The stage ended at
+0.041 ns (func), +0.017 ns (shift), hold +0.050 ns at fast, 0 register clock pins over 0.15 ns at
slow, 0 electrical pins, one antenna net mended in the first round, 0 markers. The cause, full rows
around those registers, stays: the skew cells are as far from their registers as before, and only the
stronger drivers keep the slew down.

Its sign-off (SK7s, ``signoff run -j 6``, no ``--record``) passed every check but the record::

   SIGNOFF FAIL pet_trainer (not signed off): 30 passed; failed: record

The record check compares the figures with ``runs/signoff.csv``, W3s's, and found 2,568 excepted
endpoints against 2,544 recorded (the other 17 figures within their tolerances); a sign-off with
``--record`` writes the figures anew. The clocks check passed: the worst register clock pin is 87 ps at
typical (``u_mem_prior/rdata[53]``), and the skew cells' registers are under it. Setup +0.041 / +1.690
/ +2.288 ns (func) and +0.018 / +2.796 / +4.304 ns (shift), hold +0.101 / +0.080 / +0.050 ns (func) and
+0.157 / +0.097 / +0.051 ns (shift), port skew 0.388 ns, DRC 0 on 862 rules, LVS 11 of 11, IR drop
2.24%, power 48.83 mW. SK7's final DEF is the one that run W4 made (``runs/w4_whole_run.rst``).
