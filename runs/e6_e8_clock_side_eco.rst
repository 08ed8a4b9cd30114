===================================================================
ECO runs E6 to E8: useful skew and clock-side repairs on F5's route
===================================================================

Runs E6, E7 and E8 are the ECO stage (``flow/scripts/eco.tcl``) run again on pass F5's routed
database (``5_route.odb`` of R5, RTL ``757d3af``), at 8 threads, with the clock-side steps described
in ``doc/flow.rst`` (section ECO). Everything before the ECO is F5's. E7's ECO, final stage, GDS and
views ran as ``make gds views`` in the checkout; E8's ran the same stage scripts in a second work tree
of the same commit with E8's ``eco.tcl``, at the same thread count, and its databases, reports and
views were then copied into ``build/pet_trainer`` with the ECO's content stamp set to that script, so
that ``make gds views`` in the checkout found nothing to do. The committed ``eco.tcl`` is E8's
(commit ``bc858bf``); E6's and E7's versions were not committed, and each section below says how
they differ.

Causes read from F5's sign-off timing (F5t)
===========================================

- Setup: 21 endpoints missed, worst -0.561 ns. The worst path, ``u_ifft/difference_i[9]`` into
  ``u_ifft/partial_ic_high[23]``, was launched at 3.71 ns and captured at 2.70 ns: 1.0 ns of clock skew
  against it, 0.58 ns of that in the launching clock gate copy (sg13g2_slgcp_1 driving four tree
  buffers, 98 fF, at a 0.62 ns slew). With no skew the path would have had about +0.3 ns. The second,
  in the compounding engine's byte products, lost 0.65 ns the same way. Register clock arrivals at slow
  spread from 2.3 to 4.05 ns, and the clock gates' own arrivals from 1.80 to 3.22 ns (a probe that
  only read F5's final database with sign-off's slow SPEF).
- Every failing register had 0.83 ns or more of setup slack on the paths that it launches and 0.25 ns
  or more of hold slack on the paths into it (same probe), so its clock could come later.
- Port skew: ``u_mem_avg1/rdata[60]``, the last register of scan chain 6 (it drives ``scan_out[6]``),
  hung behind five wire buffers (buf_2, buf_8, buf_16, buf_8, buf_8; 1.1 ns) at the end of a long
  branch. No leaf within 250 um arrived near the mean with room for one more load.
- Clock-pin slew: ``u_mem_state/rdata[41]`` at the far end of its leaf net, 250 ps at typical.
- Capacitance: five SRAM outputs drove 65 to 73 fF against 64 fF, and repair on a routed net does not
  rebuffer.

Probes on F5's final database
=============================

With sign-off's SPEF at three corners, one delay cell at a time in front of
``u_ifft/partial_ic_high[23]/CLK`` moved its clock by 0.104, 0.196, 0.279 and 0.577 ns at slow
(0.040, 0.082, 0.121, 0.252 ns at fast) for sg13g2_buf_1, dlygate4sd1_1, dlygate4sd2_1 and
dlygate4sd3_1, with a clock-pin slew of 35 to 58 ps at typical. Applying the rule to all 21 failing
registers took the worst setup slack of that database from -0.561 to -0.024 ns before any repair, and
hold at fast to -0.042 ns, which the ECO's hold repair then mends. Resizing the five wire buffers of
``u_mem_avg1/rdata[60]`` to sg13g2_buf_16 took its arrival from 3.773 to 3.548 ns on the flow's measure.
Resizing the shared trunk above them as well (seven buffers up to the clock port) moved every
register and took ``u_sequencer/drop_count[12]`` from -0.010 to -0.124 ns, so the resizing stops at the
tree's own buffers.

The placement's records-only global route was also tried again on P12's database with the same
settings: it stopped with GRT-0229 as before (pending row ``place_record_route``).

Run E6
======

First version: useful skew chose its registers by each data pin's ``slack_max`` property, and port
registers were left out; no port-register resizing.

=====================================  ==========  ==========  ==========  ==========================
Figure (slow unless named)             Before      Pass 1      Pass 2      After pass 3 and the rounds
=====================================  ==========  ==========  ==========  ==========================
Setup, func                            -0.793 ns   -0.038 ns   -0.029 ns   -0.038 ns
Setup, shift                           -0.173 ns   +0.061 ns   +0.061 ns   +0.061 ns
Hold, worst (fast, both modes)         -0.002 ns   -0.033 ns   +0.050 ns   +0.050 ns
Registers given delay cells            -           33          0           0
Hold buffers                           -           89          2           0
Nets routed again                      -           276         10          6
=====================================  ==========  ==========  ==========  ==========================

The rounds found 4 antenna nets after the last reroute and cleared them in one; zero router markers.
In the second and third passes the selection found no register below zero while repair_timing
reported ``u_ifft/partial_ic_high[20]`` at -0.029 ns, and the stage ended at -0.038 ns there. That
register is the last of scan chain 2, a port register, which this version left out in any case. The
stage published ``5_eco.odb`` and then stopped with a Tcl error, because its script had been edited
while it ran (the interpreter reads a sourced script as it goes); the database was kept aside. The
timing group of a sign-off run on E6's final database, stopped during DRC, read setup func slow
-0.038 ns on one endpoint and no capacitance pin over.

Run E7
======

Selection by the timer's path ends (``find_timing_paths``, as repair_timing sees them) of every
register under 0.02 ns of setup slack, and the port-register resizing. Port registers still get no
delay cells.

=====================================  ==========  ==========  ==========  ==========================
Figure (slow unless named)             Before      Pass 1      Pass 2      After pass 3 and the rounds
=====================================  ==========  ==========  ==========  ==========================
Setup, func                            -0.793 ns   -0.029 ns   -0.018 ns   -0.037 ns
Setup, shift                           -0.173 ns   +0.061 ns   +0.061 ns   +0.061 ns
Hold, worst (fast, both modes)         -0.002 ns   -0.031 ns   +0.050 ns   +0.050 ns
Registers given delay cells            -           42          1           1
Hold buffers                           -           89          2           0
Nets routed again                      -           292         10          10
=====================================  ==========  ==========  ==========  ==========================

Pass 1 also resized ``wire29523``, ``wire29524``, ``wire29526`` and ``wire29527`` on the clock path of
``u_mem_avg1/rdata[60]`` (0.784 to 0.559 ns after the mean on the flow's measure), put a sg13g2_buf_4
beside ``u_mem_state/rdata[20]`` and ``rdata[41]`` (clock-pin slews of 0.179 and 0.305 ns at slow),
and one beside each of the five SRAM outputs (0.73 to 1.73 ns of setup slack before). The 44
registers got 60 cells: 40 sg13g2_buf_1, 7 dlygate4sd1_1, 10 dlygate4sd2_1 and 3 dlygate4sd3_1, from
0.09 to 0.87 ns of delay. The rounds cleared 4 antenna nets in one; zero markers. The stage took 74
minutes. Worst paths after it:

=============================================  =================================================  =========
Start                                          End                                                Slack
=============================================  =================================================  =========
``u_ifft/difference_i[10]``                    ``u_ifft/partial_ic_high[20]``                     -0.037 ns
``u_compound/g_product[3].prior_operand[13]``  ``u_compound/g_product[3].partial_high_high[14]``  +0.022 ns
``u_ifft/difference_q[16]``                    ``u_ifft/partial_qs_high[21]``                     +0.029 ns
``u_averager/fill_pointer[0]``                 ``u_sequencer/drop_count[14]``                     +0.031 ns
=============================================  =================================================  =========

The flow's electrical check after it: 0 slew, 0 capacitance and 14 fanout pins over (9 to 14 loads
against 8, antenna diodes counted as loads).

Sign-off timing group on E7 (E7t)
=================================

``signoff run signoff/pet_trainer.toml --only slack,clocks,electrical,antenna --out
build/signoff_e7t`` on E7's final database, 6 minutes:

::

   SIGNOFF FAIL pet_trainer (not signed off): 1 passed; failed: clocks, electrical; open: slack

Both failures were pending rows that no longer failed (electrical, clock slew and port skew); they are
removed from ``signoff/pending``.

=====================================  ======================  ======================
Figure                                 F5t                     E7t
=====================================  ======================  ======================
Setup func slow, endpoints             -0.561 ns, 21           -0.037 ns, 1 of 17,139
Setup func typ / fast                  +1.667 / +2.270 ns      +1.667 / +2.270 ns
Setup shift slow / typ / fast          +0.068 / +2.811 /       +0.062 / +2.786 /
                                       +4.303 ns               +4.302 ns
Hold func slow / typ / fast            +0.118 / +0.084 /       +0.117 / +0.083 /
                                       +0.035 ns               +0.048 ns
Hold shift slow / typ / fast           +0.145 / +0.084 /       +0.145 / +0.083 /
                                       +0.035 ns               +0.048 ns
Slew / capacitance / fanout pins over  0 / 5 / 0               0 / 0 / 0
Clock-pin slew at typical              250 ps                  92 ps
Port-register skew, slow               0.606 ns                0.382 ns
Mean clock arrival, slow (latency)     2.99 ns                 2.99 ns
Clock skew (the command's)             1.61 ns                 1.61 ns
Antenna nets                           0                       0
=====================================  ======================  ======================

The flow's extraction and sign-off agree on the last path to the picosecond (-0.037 ns in both).
What is left is that one endpoint: ``u_ifft/partial_ic_high[20]``, the last register of scan chain 2,
which E7 did not skew because it is a port register.

Whole sign-off of E7 (E7s)
==========================

``bash scripts/signoff.sh`` (the command with ``--record``, then the own checks) on E7's final
database, 95 minutes with other runs beside it:

::

   SIGNOFF OPEN pet_trainer (not signed off): 29 passed; open: slack; not applicable: frozen, levels, faults, record

The one open item is the setup endpoint above (-0.037 ns). DRC 0 (862 rules), LVS pass, antenna 0,
router markers 0, the rebuilt check 4 of 4 (E7's views), power 48.83 mW on the bench workload at
typical (clock network 27.80 mW), IR drop 2.36% on VSS (28.4 mV at ``u_mem_state/wire31704``, at
(2147.7, 71.5) um, beyond the last TopMetal1 strap at x = 2125.9 um) and 0.20% on VDD against 3%,
85,162 placed cells, utilization 63.6%, gate simulation, equivalence, the bench, coverage (99.3% /
98.2%) and mutants (29 of 30, 19 of 20) passed. The own checks all returned success (10 of 10): scan
shift through the eight chains, four-state check, floorplan targets, layers, EM, margin table, views
(LIBERTY PASS), clock report (no pin over 150 ps) and RC correlation. The last printed MISSED
(Metal2 +42.0%; WNS -0.583 ns at the global route against +0.132 ns extracted by the script) and
still returned success, because ``scripts/signoff.sh`` ran it without ``--strict``; the step now
runs with ``--strict``. The script's extracted WNS (+0.132 ns) differs from sign-off's (-0.037 ns) on
the same layout; that was not looked into. The record in ``runs/signoff.csv`` is E7s's.

Run E8
======

E7 with one change: a port register gets delay cells too, as far as ``PORT_CLOCK_WINDOW_NS`` (0.25 ns)
after the mean clock arrival. The ECO took 85 minutes beside E7's sign-off.

=====================================  ==========  ==========  ==========================
Figure (slow unless named)             Before      Pass 1      After pass 2 and the rounds
=====================================  ==========  ==========  ==========================
Setup, func                            -0.793 ns   +0.016 ns   +0.019 ns (TNS 0)
Setup, shift                           -0.173 ns   +0.061 ns   +0.061 ns
Hold, worst (fast, both modes)         -0.002 ns   -0.031 ns   +0.050 ns
Registers given delay cells            -           43          1
Hold buffers                           -           89          2
Nets routed again                      -           287         6
=====================================  ==========  ==========  ==========================

Pass 1 gave ``u_ifft/partial_ic_high[20]`` (setup -0.039 ns then) one sg13g2_buf_1, 0.091 ns. After
pass 2 setup and hold held, so no third pass ran. The 44 registers got the same 60 cells as in E7;
the rounds cleared 5 antenna nets in one; zero markers; the flow's electrical check again 0 slew, 0
capacitance, 14 fanout pins. Worst paths after it: ``u_averager/fill_pointer[0]`` into
``u_sequencer/drop_count[1]`` +0.019 ns, ``u_compound/g_product[3].prior_operand[13]`` into
``partial_high_high[14]`` +0.021 ns, ``u_ifft/difference_q[16]`` into ``partial_qs_high[21]`` +0.028 ns.

Sign-off timing group on E8 (E8t)
=================================

``signoff run signoff/pet_trainer.toml --only slack,clocks,electrical,antenna --out
build/signoff_e8t`` on E8's final database:

::

   SIGNOFF FAIL pet_trainer (not signed off): 3 passed; failed: slack

The one failure is the pending setup row, which no longer fails; it is removed. Antenna, electrical
(19 of 19) and clocks (16 of 16) pass.

=====================================  ======================  ======================
Figure                                 E7t                     E8t
=====================================  ======================  ======================
Setup func slow / typ / fast           -0.037 / +1.667 /       +0.019 / +1.667 /
                                       +2.270 ns               +2.269 ns
Setup shift slow / typ / fast          +0.062 / +2.786 /       +0.062 / +2.786 /
                                       +4.302 ns               +4.302 ns
Hold func slow / typ / fast            +0.117 / +0.083 /       +0.117 / +0.083 /
                                       +0.048 ns               +0.048 ns
Hold shift slow / typ / fast           +0.145 / +0.083 /       +0.145 / +0.083 /
                                       +0.048 ns               +0.048 ns
Slew / capacitance / fanout pins over  0 / 0 / 0               0 / 0 / 0
Clock-pin slew at typical              92 ps                   92 ps
Port-register skew, slow               0.382 ns                0.382 ns
Mean clock arrival, slow (latency)     2.990 ns                2.990 ns
Clock skew (the command's)             1.606 ns                1.606 ns
Antenna nets                           0                       0
=====================================  ======================  ======================

Whole sign-off of E8 (E8s) and E8x
----------------------------------

``signoff run signoff/pet_trainer.toml --record`` in the second work tree on E8's final database, with
the setup row removed from its pending list, 72 minutes:

::

   SIGNOFF FAIL pet_trainer (not signed off): 27 passed; failed: gatesim, size, equiv; not applicable: frozen, levels, faults, record

The work tree lacked the synthesized netlist (``build/pet_trainer/1_synth.v``), so size, equivalence
and the synthesized netlist's gate simulation stopped with an error. ``--only size,equiv,gatesim``
with F5's netlist copied in (run E8x) then passed all three (2 of 2, 6 of 6, 24 of 24). Every other
check of E8s passed: DRC 0 (862 rules, 72 minutes), LVS 11 of 11, rebuilt 4 of 4 on E8's views, slack
39 of 39, clocks 16 of 16, electrical 19 of 19, antenna, IR drop 2.36% VSS and 0.20% VDD, power 48.82 mW
(clock network 27.80 mW), 85,163 placed cells, utilization 63.6%, bench 16 of 16, coverage, mutants, rtl,
structure, crossings and the rest. The rows of ``signoff/pending`` that name the flow's own checks did
not fail the verdict. No single run has yet passed every check on E8; the own checks of
``scripts/signoff.sh`` have not run on E8 either. The ``runs/signoff.csv`` of this commit is E7s's.

The remaining figures (EM, RC correlation, scan shift) stand on E7s, which is not E8's layout: both ECOs started
from the same route and made the same kinds of repairs, E8 with one more delay cell in pass 1, a
different second pass and no third, so their cells and wires differ where the ECO touched them.


The whole sign-off of F5 (before these runs)
============================================

``bash scripts/signoff.sh`` on F5's final database (E5), which ran before E6: SIGNOFF OPEN, 27 checks
passed, open only slack, clocks and electrical (all pending then). DRC 0 (59 minutes), LVS pass,
antenna 0, power 48.7 mW (clock network 27.7 mW), IR drop 2.46% on VSS (29.5 mV at ``u_mem_state/wire31704``, limit 3%;
F4 read 0.20%), gate simulation, equivalence and the bench passed. Own checks: scan
shift (8 chains), xcheck, floorplan targets, layers, EM (worst 0.574 of the limit) and the margin table
passed; the clock report failed on the two clock pins over 150 ps that E7 repaired; the RC
correlation missed (Metal2 +41.9%, WNS -0.249 ns apart, pending row ``rc_correlation``); the views
check was stopped, because its make started a second ECO after ``eco.tcl`` had been edited for E6.
