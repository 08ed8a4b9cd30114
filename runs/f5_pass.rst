=======================================================================
Pass F5: retimed blend, electrical margins and the clustered clock tree
=======================================================================

Pass F5 answers the worst paths of run F4 at their causes. It started from an empty
``build/pet_trainer`` with ``make views``, ``make update-views`` and ``make signoff`` at 8 threads.
Its first invocation stopped twice at the clock tree, and the make after each fix went on from the
last published database, since a stage is redone only when its inputs' content changes. Synthesis,
floorplan and power grid are those of RTL ``757d3af``; placement P12 and scan SC5 those of flow
``b7f63e0``, whose stage scripts are unchanged in ``80d546a``; the clock tree C9 and everything after
it ran with ``80d546a``.

Causes in F4 and what changed
=============================

Read from F4's sign-off timing report (func, slow):

- ``u_compound/convolved[17]`` into ``mixed_tap[30]``, -0.993 ns: the blend, a 17-bit subtraction, a
  three-level arithmetic shift and a 16-bit addition in one stage, about 45 cell levels, with the
  launch clock 0.48 ns later than the capture clock (two clones of the compounding gate on different
  leaves of the gate tree). The subtraction now sits in the stage before, after the short
  saturation, so the blend keeps the shift and one add (RTL ``757d3af``, no added cycle: bench 16 of
  16, latency 545 and interval 400 cycles, and the same 50 mutants with the same results).
- ``u_ifft/difference_i[16]`` into ``partial_ic_high[23]``, -0.994 ns: the last xor2_1 drove 170 fF
  with a 2.18 ns slew (1.68 ns of delay and 0.70 ns of setup time at the flip-flop). The Liberty slew
  limit is 2.5 ns, so no repair touched it. The same held for the shift miss, -0.080 ns, where a
  nand3_1 of the APB read path drove 180 fF at 2.44 ns. Electrical repair now works to 50% of the slew
  and 80% of the capacitance limits in every stage (``REPAIR_SLEW_MARGIN_PCT``,
  ``REPAIR_CAP_MARGIN_PCT``).
- The clock gates: the tree builder took the 193 gate copies as macro sinks and clustered them four
  to a leaf over up to 1,649 um; one leaf net reached gates far apart and the long-net repair hung a
  buf_2 on it. The gates now cluster within 100 um (``CTS_GATE_CLUSTER_DIAMETER``).
- Trunks: with a buffer every 100 um the trunks held chains of four sg13g2_buf_16 and the mean
  register arrival at slow was 3.32 ns. The spacing is now 300 um.
- Port-register skew, 0.974 ns on ``u_mem_avg1/rdata[40]``: its leaf hung from a branch point moved
  1 mm away into the band below, with five wire buffers. Port registers further than 0.25 ns from the
  mean are moved to a nearby leaf in the same band and gating domain, at the tree and again on the
  global routes (``flow/scripts/clock_taps.tcl``). On F4's global routes that took the register from
  4.30 to 3.35 ns against a mean of 3.22 ns (trial).
- Two antenna nets after the ECO's reroute: the route stage's antenna and marker rounds now follow
  the ECO's passes.

Trials on F4's stitched database
================================

Two runs of the clock-tree stage on F4's ``4_scan.odb`` (RTL ``2be8789``, 4 threads each) judged the
tree settings before the pass reached its tree:

=====================================  ====================  ====================  ====================
Figure                                 C6 (F4)               CT1: gates 100 um     CT2: CT1 and 300 um
=====================================  ====================  ====================  ====================
Mean register arrival, slow            3.324 ns              3.229 ns              2.845 ns
Insertion at typical, skew             2.01-2.77, 0.76 ns    1.95-2.71, 0.757 ns   1.73-2.38, 0.649 ns
Worst setup slack, TNS                 -0.287, -0.487 ns     -0.188, -0.461 ns     +0.079, 0 ns
Worst hold                             +0.050 ns             +0.040 ns             +0.035 ns
Stage verdict                          pass                  fail (one SRAM        pass
                                                             clock-pin slew)
=====================================  ====================  ====================  ====================

Both trials already had the electrical margins, so the IFFT path of F4 was gone from their lists; the
worst paths left were the old RTL's blend into ``mixed_tap``.

Stages
======

=====================================  =====================  =====================================
Figure                                 F4                     F5
=====================================  =====================  =====================================
Placement WNS, TNS (slow)              -0.230 ns (P10)        +0.407 ns, 0 (P12)
Scan WNS (func), shift                 -0.092, +1.712 ns      +0.356, +1.821 ns (SC5)
scan_en buffers                        1,460                  1,468
Clock-tree WNS, TNS (slow)             -0.287, -0.487 ns      -0.097, -0.889 ns (C9)
Clock-tree shift setup (slow)          +0.049 ns              +0.276 ns
Mean register arrival at the tree      3.324 ns               2.896 ns (before the SRAM taps)
Clock insertion, skew at typical       2.01-2.77, 0.76 ns     1.72-2.52, 0.805 ns
Clock-pin slew at typical, tree        98 ps                  97 ps, 0 pins over 150 ps
SRAM clock advance (slow)              0.639-0.729 ns         0.668-0.765 ns
Hold after the tree, worst             +0.050 ns              +0.051 ns
=====================================  =====================  =====================================

P11, the first placement of the pass, gave the same figures as P12 but stopped in the global route
that placement runs for its records only: FastRoute ended extra iteration 7 of 50 with GRT-0229, an
edge usage of 65,535 on a limit of 2,800. That route checks nothing, so the stage now goes on under
the pending row ``place_record_route`` (reason ``tool:``); P12 stopped in it the same way.

C7, the first tree, failed its electrical check in both modes on STATE's clock pin (0.54 ns against
the SRAM's 0.38 ns): the SRAM's clock buffer stands an eighth of the way from its tap and drives the
wire to the pin. A tap is now kept only when the pin's slew on the tree's estimates is at most
0.30 ns. C8, with that test alone, found no tap for IFFT_Y among its 25 nearest and was stopped;
where only the slew misses, the buffer now moves to seven eighths of the way (C9: IFFT_Y, 0.657 ns
ahead, pin slew 81 ps). C7's timing matched C9's (-0.097 ns).

At the tree the worst paths are the IFFT's twiddle products (``u_ifft/difference_q[16]`` into
``partial_qs_high[22]``) and the averager's fill pointer into ``u_sequencer/drop_count``; the
compounding blend is no longer among them.

Global route
============

=====================================  =====================  =====================================
Figure                                 G4                     G5
=====================================  =====================  =====================================
Overflow, first route and after        0 and 0                0 and 0 (Metal2 55.8%, Metal3 55.9%)
the diodes
Antenna diodes                         248                    193
Port registers moved on the global     -                      1 of 3 outside 0.25 ns
routes                                                        (``u_mem_avg1/rdata[60]``, 3.596 ns
                                                              against 2.959 ns); no leaf for the
                                                              two core reset synchronizer flops
                                                              (0.32 ns early)
Setup WNS, TNS (slow)                  -0.719, -4.81 ns       -0.583, -5.14 ns
Shift setup (slow)                     +0.009 ns              +0.158 ns
Hold, worst                            +0.051 ns              +0.050 ns
Slew / capacitance / fanout            0 / 1 / 0              2 / 0 / 0 (3.05 ns at
                                                              ``u_state_port/_646_``)
Clock insertion at typical, skew       1.89-2.78, 0.90 ns     1.58-2.59, 1.02 ns
Clock-pin slew at typical              199 ps, 1 pin over     237 ps, 2 pins over
=====================================  =====================  =====================================

The worst paths at the global route are the IFFT's twiddle products and, new in the list,
``u_weight/step_product11`` into ``weight_high12_i``. On the worst one, ``u_ifft/difference_i[9]`` into
``partial_ic_high[23]``, the launching register's clock leaves its clock gate copy
(``u_ifft/u_datapath_gate/u_cell_clone_4``, an sg13g2_slgcp_1, the kit's only gate size) with a slew of
0.64 ns and 0.60 ns of delay: the gate drives four tree buffers, 0.10 pF, after the fanout split
copied the gated subtree's root buffer onto the gate's output. The register tree's skew grew from
0.81 ns on the tree's estimates to 1.02 ns on the global routes.

Detailed route
==============

=====================================  =====================  =====================================
Figure                                 R4                     R5
=====================================  =====================  =====================================
Router violations to zero              5 iterations           6 iterations (25 minutes)
Antenna nets at the starts of the      123, 13, 1; 0 left     107, 14, 2; 0 left (215 diodes)
rounds
Router markers                         0                      0
Stage time                             62 minutes             63 minutes
Extracted setup before the ECO, func   -1.010 ns              -0.793 ns
Extracted setup before the ECO, shift  -0.538 ns              -0.173 ns
Extracted hold before the ECO, worst   -0.026 ns              -0.002 ns (func and shift, fast)
=====================================  =====================  =====================================

ECO
===

The ECO stage (E5, 85 minutes) ran three passes and then the route stage's antenna rounds:

=====================================  ==========  ==========  ==========  ==========================
Figure (slow unless named)             Before      Pass 1      Pass 2      After pass 3 and the rounds
=====================================  ==========  ==========  ==========  ==========================
Setup, func                            -0.793 ns   -0.562 ns   -0.543 ns   -0.561 ns (TNS -4.16 ns)
Setup, shift                           -0.173 ns   -0.012 ns   +0.064 ns   +0.068 ns
Hold, worst (fast, both modes)         -0.002 ns   +0.035 ns   +0.035 ns   +0.035 ns
Nets routed again                      -           488         231         196
=====================================  ==========  ==========  ==========  ==========================

The reroute of pass 3 left 5 antenna nets; the rounds took them to 1 and then 0 (E4 had left two).
The stage ended with zero router markers, and with 0 slew, 5 capacitance (SRAM output pins, 0.07 pF on
their 0.06 pF limit) and 15 fanout pins over (9 to 14 loads against 8) on the flow's own check. Whether antenna diodes
are among those loads, which sign-off leaves aside, was not read. The worst paths after the ECO:

=============================================  =================================================  =========
Start                                          End                                                Slack
=============================================  =================================================  =========
``u_ifft/difference_i[9]``                     ``u_ifft/partial_ic_high[23]``                     -0.561 ns
``u_compound/g_product[2].prior_operand[7]``   ``u_compound/g_product[2].partial_high_low[13]``   -0.531 ns
``u_compound/g_product[2].prior_operand[7]``   ``u_compound/g_product[2].partial_high_low[14]``   -0.392 ns
``u_ifft/difference_q[16]``                    ``u_ifft/partial_qs_high[23]``                     -0.378 ns
=============================================  =================================================  =========

Sign-off timing group (F5t)
===========================

``signoff run signoff/pet_trainer.toml --only slack,clocks,electrical,antenna -j 6`` on F5's final
database (``6_final.odb`` of E5 and the final stage), 6 minutes. The whole sign-off of F5 (DRC, LVS,
power, IR, the bench on the netlists and the rest) has not run.

::

   SIGNOFF FAIL pet_trainer (not signed off): 0 passed; failed: antenna, slack; open: clocks, electrical

Both failures were pending rows that no longer failed: no antenna net is left, and shift setup is met.
Those rows are removed from ``signoff/pending``.

=====================================  ======================  ======================
Figure                                 F4                      F5t
=====================================  ======================  ======================
Setup func slow, endpoints, TNS        -0.994 ns, 16, -7.51    -0.561 ns, 21, -4.16
Setup func typ / fast                  +1.552 / +2.196 ns      +1.667 / +2.270 ns
Setup shift slow / typ / fast          -0.080 / +2.739 /       +0.068 / +2.811 /
                                       +4.242 ns               +4.303 ns
Hold func slow / typ / fast            +0.051 / +0.055 /       +0.118 / +0.084 /
                                       +0.024 ns               +0.035 ns
Hold shift slow / typ / fast           +0.122 / +0.084 /       +0.145 / +0.084 /
                                       +0.051 ns               +0.035 ns
Recovery func / shift (slow)           +2.998 / +0.034 ns      +3.097 / +0.197 ns
Slew / capacitance pins over, slow     23 / 51                 0 / 5 (SRAM outputs)
Capacitance pins over, typ / fast      22 / 6                  1 / 0
Clock-pin slew at typical              203 ps on 1 pin         250 ps on 1 pin
Port-register skew slow / typ / fast   0.974 / 0.582 /         0.606 / 0.380 /
                                       0.372 ns                0.269 ns
Mean clock arrival, slow (latency)     3.23 ns                 2.99 ns
Clock skew (the command's)             1.47 ns                 1.61 ns
Antenna nets                           2                       0
=====================================  ======================  ======================

What is left at sign-off:

- Setup, func slow: the IFFT's twiddle products and the compounding engine's byte products, 21
  endpoints. On the worst, the launching clock gate copy (sg13g2_slgcp_1) drives four tree buffers and
  adds 0.6 ns; the register tree's skew is 1.61 ns at slow by the command's measure.
- Five SRAM output pins over their 64 fF limit at slow, which no stage after the global route repairs.
- One register clock pin at 250 ps (``u_mem_state/rdata[41]``), and one port register,
  ``u_mem_avg1/rdata[60]``, 0.606 ns from the mean at slow: the leaf it was moved to at the global
  route arrived as late as its old one.

Views and what was not run
==========================

``make views`` built the LEF, the Liberty models at three corners, the netlists, SPEF and SDC from F5's
final database, and ``make update-views`` copied the LEF (unchanged) and the three Liberty files into
``views/``. ``make check-views`` compared 1,743 arcs at slow, typical and fast with flat timing of the
routed block: all within 2% or 10 ps (LIBERTY PASS). The layout picture ``runs/final_layout.png`` is
F5's final GDS (``make layout-picture``).

Not run on F5: the whole sign-off (``make signoff``: DRC, LVS, power, IR, gate simulation, equivalence,
the rebuilt check and the rest), the own checks of ``scripts/signoff.sh`` (scan shift, EM, margin table,
RC correlation). The global route's WNS (G5, -0.583 ns) and the extracted WNS before the ECO (R5,
-0.793 ns) lie 0.21 ns apart against the 0.2 ns target, read from the two stages' logs; the own
correlation script was not run on them.
