=====================================================
Run W2 and release run RL1: the layout of release 1.0
=====================================================

Run W2 is ``make signoff`` at commit ``1fe6824``, in the work tree and build of the clean-checkout run
W1 (``runs/w1_whole_run.rst``), at the flow's 8 threads. The commit adds one step to the global route
repair (a buffer at each driver still over its slew limit on the incremental route's detours, trial G6b
in ``runs/g6_detour_trials.rst``). The build's content stamps therefore started W2 at the global route
repair, and every stage before it is W1's, built from an empty folder. W2 ran the repair, the route, the
ECO, the final stage, GDS, views and ``scripts/signoff.sh``. Trials SK1 to SK3 (``runs/useful_skew_trials.rst``)
and the release rehearsal RL0 ran beside it, so its stage times are longer than W1's.

Stages
======

=============  ============  ==============================================================
Stage          Time (min)    Result (slow corner unless named)
=============  ============  ==============================================================
grt repair     24            -0.583 ns (TNS -5.14 ns), pending (margin_grt); shift +0.158 ns;
                             hold +0.121 / +0.085 / +0.050 ns; one detour buffer
                             (``u_state_port/_646_``), then 0 slew, capacitance and fanout
                             pins in both modes; overflow 0
route          95            114, 13 and 3 antenna nets at the three rounds' starts, then 0;
                             0 router markers
eco            97            before it -0.599 ns, shift -0.118 ns, hold -0.008 ns at fast;
                             after two passes +0.024 ns, shift +0.153 ns, hold +0.112 /
                             +0.083 / +0.050 ns (func) and +0.146 / +0.084 / +0.050 ns
                             (shift); 0 slew, capacitance and fanout pins; 33 registers given
                             51 delay cells, 100 hold buffers, 5 SRAM outputs and 2 clock
                             pins buffered; 2, 1 and 0 antenna nets at the rounds, 0 markers
final, GDS,    4             the LEF equal to the committed one; the three Liberty models
views                        differ from E8's and were committed from W2 (``b17f556``)
=============  ============  ==============================================================

The route differs from W1's because the detour buffer changed the global route's incremental
routes (``5_route.odb`` differs from W1's). The ECO's figures before it are better than E8's (-0.599
against -0.793 ns), and it ended after its second pass at +0.024 ns (E8 +0.019 ns after three).

Sign-off (W2s) and the release bars on W2 (RL1)
===============================================

``scripts/signoff.sh`` ran the sign-off command on W2's final database (``signoff run --record``, 65
minutes) after W2's LEF and Liberty had been copied into the checkout's ``views/`` (``make update-views``
does the same), so that the rebuilt check compared W2's own views::

   SIGNOFF FAIL pet_trainer (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_mem_avg3/u_macro/A_DOUT[25] 64.71 fF (at most 64)

The same pin failed in shift mode. RL1, ``signoff run --release -j 3`` on W2's layout in a checkout of
``cba804f`` with W2's views, failed the same check and passed the other 30 (the kit's extra DRC rules are left
out at a release). Every other figure is close to W1s's:

==========================================  ==============================  ==============================
Figure (sign-off)                           W1s                             W2s
==========================================  ==============================  ==============================
Setup, func slow / typ / fast               +0.019 / +1.667 / +2.269 ns     +0.024 / +1.676 / +2.275 ns
Setup, shift slow / typ / fast              +0.062 / +2.786 / +4.302 ns     +0.156 / +2.827 / +4.318 ns
Hold, func slow / typ / fast                +0.117 / +0.083 / +0.048 ns     +0.112 / +0.083 / +0.050 ns
Hold, shift slow / typ / fast               +0.145 / +0.083 / +0.048 ns     +0.146 / +0.084 / +0.050 ns
Clock latency, skew, clock-pin slew         2.99 ns, 1.61 ns, 92 ps         2.98 ns, 1.61 ns, 92 ps
Port-register skew (slow)                   0.382 ns                        0.373 ns
Power (typical), clock network              48.82 mW, 27.80 mW              48.78 mW, 27.75 mW
IR drop, VSS                                2.36%                           2.35%
Placed cells, utilization                   85,163, 63.6%                   85,159, 63.6%
DRC, LVS                                    0 (862 rules), pass             0 (862 rules), pass
Capacitance pins over                       0                               1 (an SRAM output)
==========================================  ==============================  ==============================

W2's ECO lists SRAM outputs to buffer from its own extraction at the Liberty limit, and this pin
stood under it there. The ECO now lists them from 95% of the limit (60.8 fF, commit ``c32fd0a``). Trial
E9 runs that ECO on W2's routed database at 6 threads in a second work tree; its first pass buffered nine
SRAM outputs, ``u_mem_avg3/u_macro/A_DOUT[25]`` among them, where W2's buffered five. E9 had not finished
when this record was written, and no sign-off has read its layout.

Own checks (W2o)
================

The rest of ``scripts/signoff.sh`` followed: scan shift (112 s), four-state (1 s), targets (17 s), layers
(39 s), EM (73 s), margins (0 s), views (69 s) and clocks (126 s) passed, and the RC correlation (168 s)
missed, so the script ended with 8 of 10 steps passed (sign-off and RC correlation failed).

=========================  ===========================================  ===========================================
RC correlation             W1 (RC2's figures)                           W2
=========================  ===========================================  ===========================================
Metal2 / 3 / 4 / 5         +42.0% / -4.5% / +2.3% / +3.3%               +41.5% / -4.2% / +2.1% / +3.4%
Estimator's pin wire       163 mm over 9,056 nets                       164 mm over 9,061 nets
Global-route WNS           -0.583 ns against +0.196 ns extracted        -0.583 ns against +0.195 ns extracted
Before the ECO             -0.337 ns extracted (-0.246 ns apart)        -0.251 ns extracted (-0.332 ns apart)
=========================  ===========================================  ===========================================
