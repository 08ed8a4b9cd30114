=====================================================
Whole run W1: ``make signoff`` from a clean checkout
=====================================================

Run W1 is ``make signoff`` in a fresh clone of commit ``01096e8``, with ``build/`` linked to an
empty folder, at the flow's 8 threads. It is the first run of the whole flow from an empty build:
every stage before it was built step by step on one build folder over several sessions, pass F5
(RTL ``757d3af``, flow ``80d546a``) up to the route and ECO run E8 (flow ``bc858bf``) after it.
Commit ``01096e8`` adds two things to E8's flow that change no database: the stage checks count
fanout with antenna diodes aside, as sign-off does, and the RC correlation script prints where the
global route's length lies.

Stages
======

W1 rebuilt F5's and E8's databases. The synthesized netlist differs from F5's only in the source
paths of its attributes (``/work/clean/rtl`` for ``/work/main/rtl``). The databases of the global
route stage differ from G5's as files, but write the same DEF and the same 649,101 route guides, and
the route stage's database is again byte for byte R5's. The ECO's database writes the same DEF as E8's,
and its log gives the same figures line for line. The GDS holds E8's records in the same order, with
other creation dates in its library and structure headers (compared record by record, 9,037,698
records), and the LEF and the three Liberty views built from it are equal to the committed ones.

===========  =============  ==============================  ===============================
Stage        Time (min)     Database against F5 and E8      Stage result
===========  =============  ==============================  ===============================
synthesis    4              same netlist (paths aside)      margin +1.934 ns, held
floorplan,   1              same MD5
pdn
place        14             same MD5                        +0.407 ns, pending (margin_place)
scan         13             same MD5                        +0.356 ns, pending (margin_place)
cts          63             same MD5                        -0.097 ns, pending (margin_cts)
grt          34 + 24        same DEF and guides             -0.583 ns, pending (margin_grt); 2
                                                            slew pins, pending (electrical_grt)
route        92             same MD5                        0 markers, 0 antenna nets after
                                                            three rounds
eco          90             same DEF as E8's                setup +0.019 ns, shift +0.061 ns,
                                                            hold +0.050 ns; 0 slew, capacitance
                                                            and fanout pins (14 over only
                                                            through antenna diodes); 0 markers
final, GDS,  6              same DEF; GDS the same records  LEF and Liberty views equal to the
views                       but the time stamps             committed ones
===========  =============  ==============================  ===============================

Trials G6a and G6b ran beside the global route and route stages at 6 threads for 85 minutes, with
14 of the machine's 15 cores in use, which slowed both: F5's route stage took 63 minutes alone. The placement's global route for the records stopped with GRT-0229 as listed
(``place_record_route``), and the stage went on.

Own checks on E8 (E8o)
======================

While W1 ran, the own checks of ``scripts/signoff.sh`` ran one by one on E8's final database
(``6_final.odb`` MD5 6dd7a0d3dc24, its GDS and scan chain file) and on the currents and SPEF of E8's
whole sign-off (E8s), with the commands of the script and the paths given directly, since ``make``
would have rebuilt the checkout's stale stamps. The views' check had passed on E8's views before, and
the RC correlation is run RC2 (``runs/rc_correlation.rst``).

==============  ======  ===============================================================
Check           Time    Result
==============  ======  ===============================================================
scan shift      144 s   PASS, 8 of 8 chains return the pattern (3,715 shift cycles)
four-state      1 s     pass
targets         21 s    all held; chains of 1,152, 1,152, 1,152, 1,153, 1,152, 1,152,
                        1,153 and 88 flops, 8,154 scan flops on exactly one chain
layers          57 s    LAYERS PASS, 0 findings (85,369 routed nets, no Metal1 wire)
EM              115 s   EM PASS, 770,543 segments, 0 over, worst 0.551 of the limit
                        (VSS Metal1 at (1366.56, 71.82) um)
margins         1 s     table written (synthesis held; placement, scan, clock tree and
                        global route pending)
clocks          181 s   register clock pins 0 over 150 ps; worst 92 ps at typical;
                        ``clk`` skew 1.082 ns at typical
==============  ======  ===============================================================

The clock report also gives the SRAM clock pins, which sign-off's clock-pin slew figure (92 ps, E8t) leaves out: the
slowest, ``u_mem_state/u_macro/A_CLK``, has a 0.536 ns slew at slow against the SRAM Liberty's 0.595 ns.

Sign-off (W1s)
==============

``scripts/signoff.sh`` ran the sign-off command on W1's final database (``signoff run --record``, 82
minutes, DRC the longest at 70)::

   SIGNOFF PASS pet_trainer: 30 passed; not applicable: frozen, levels, faults, record

Every figure of its report equals E8s's, apart from the RTL simulation's run time and the figures that
E8s could not read without the synthesized netlist (62,252 logic cells, 8,154 registers, 66,605
synthesized cells). ``runs/signoff.csv`` is W1s's record.

The own checks of the script followed: scan shift (149 s), four-state (1 s), targets (22 s), layers
(60 s), EM (119 s), margins (0 s), views (110 s) and clocks (194 s) passed. The RC correlation (337 s)
missed with RC2's figures (Metal2 +42.0%, global-route WNS -0.583 ns against +0.196 ns extracted,
-0.337 ns before the ECO), so the script ended with 9 of 10 steps passed.
