=======================================================================
Run E9 and its sign-off E9s: the ECO's SRAM output margin on W2's route
=======================================================================

Run W2's sign-off failed one check (``runs/w2_release_run.rst``): ``u_mem_avg3/u_macro/A_DOUT[25]``
drove 64.71 fF against the SRAM's 64 fF at slow, a pin that the ECO's own extraction had under the
limit, so the ECO had not buffered it. Since ``c32fd0a`` the ECO buffers every SRAM output from 95% of
the limit (60.8 fF). Run E9 is that ECO on W2's routed database; E9s is the sign-off command on its
final layout.

How E9 ran
==========

E9 ran in a work tree of ``c32fd0a``, whose ``flow/`` is the same as that of ``main`` at ``5b764af``,
with a build of its own holding W2's ``5_route.odb`` (MD5 05629db1a7bb, W2's route stage at flow
``1fe6824``, whose stages up to the route are those of ``main``). The ECO, final and GDS stages ran by
the flow's own make rules for one stage (``make -C $FLOW_HOME ... run RUN_SCRIPT=flow/scripts/eco.tcl``),
since ``make`` in a build without the earlier stages' stamps would have started again from synthesis.
The ECO ran at the flow's 8 threads (66 minutes), the final stage at 6, the views by
``make views -o build/pet_trainer/6_final.odb -o build/pet_trainer/6_final.gds``. A first E9 at 6
threads, last session, was stopped in its antenna rounds and is not counted.

ECO
===

==============================  =========================================================
Figure (ECO's own extraction)   E9
==============================  =========================================================
Before the ECO                  setup -0.599 ns, shift -0.118 ns, hold -0.008 ns at fast
SRAM outputs buffered           9, among them ``u_mem_avg3/u_macro/A_DOUT[25]`` (W2 buffered 5)
Other clock-side changes        4 clock buffers resized on a late port register's leaf, 2
                                clock pins with a high slew buffered
Useful skew                     32 registers, 50 delay cells, in two passes
Hold buffers                    100 (93 and 7)
After the ECO                   setup +0.021 ns, TNS 0; shift +0.153 ns; hold +0.112 / +0.083 /
                                +0.050 ns (func) and +0.146 / +0.084 / +0.050 ns (shift) at
                                slow / typical / fast
Electrical, antennas, markers   0 slew, capacitance and fanout pins; 2, 1 and 0 antenna nets at
                                the three rounds' starts; 0 router markers
==============================  =========================================================

Sign-off (E9s)
==============

``signoff run signoff/pet_trainer.toml -j 6 --out build/signoff_e9s`` in E9's work tree, with E9's LEF
and Liberty copied into its ``views/`` first and W2's synthesized netlist (the same as that of
``main``) in the build, 60 minutes::

   SIGNOFF PASS pet_trainer: 31 passed; not applicable: frozen, levels, faults

The run did not use ``--record``, so ``runs/signoff.csv`` stays W1s's. Its figures:

==========================================  ================================================
Figure (sign-off, E9s)                      Value
==========================================  ================================================
Setup, func slow / typ / fast               +0.021 / +1.676 / +2.275 ns
Setup, shift slow / typ / fast              +0.155 / +2.827 / +4.318 ns
Hold, func slow / typ / fast                +0.112 / +0.083 / +0.050 ns
Hold, shift slow / typ / fast               +0.146 / +0.084 / +0.050 ns
Clock latency, skew, clock-pin slew         2.98 ns at slow, 1.60 ns, 92 ps at typical
Port skew, clk, slow / typ / fast           0.374 / 0.253 / 0.195 ns (at most 0.5)
Worst capacitance                           ``u_mem_avg3/u_macro/A_DOUT[45]`` 59.27 fF at slow
                                            (64 fF)
Worst slew                                  ``u_mem_avg0/u_macro/A_CLK`` 0.508 ns at slow
                                            (0.595 ns), 0.296 ns at fast (0.38 ns)
DRC, LVS, antennas, router markers          0 on 862 rules; 11 of 11; 0 nets; 0
IR drop                                     VSS 2.35% at ``u_mem_state/wire31704``, VDD 0.20%
Power (typical, bench workload)             48.78 mW, clock network 27.75 mW
Placed cells, utilisation                   85,162, 63.6%
==========================================  ================================================

The project's views check (``scripts/check_liberty.py`` on E9's views, the command of
``make check-views``) passed: 1,743 arcs at slow, typical and fast within 2% or 10 ps of flat timing.
The other own checks of ``scripts/signoff.sh`` were not run on E9.

What E9 shows and what it does not
==================================

E9 is the layout that the flow of ``main`` makes from W2's route, and sign-off passes it with every
check, so the row ``pet_trainer:electrical:capacitance/*/slow_1p08V_125C`` is removed from
``signoff/pending`` and the committed Liberty views are E9's. It is not a whole run: run W3,
``make signoff`` from a clean checkout of ``5b764af`` with an empty build, ran beside it and made the
same final DEF, with SIGNOFF PASS in its sign-off W3s (``runs/w3_whole_run.rst``).

The worst slew pins of the whole layout are SRAM clock pins (``u_mem_avg0`` at 85% of its limit at
slow). The tree stage holds their slew to 0.30 ns on the placement estimate only, and each SRAM's clock
buffer stands near its tap, up to 0.74 mm from the pin. Trials SK4 and SK5 (``runs/useful_skew_trials.rst``)
add a buffer at the pin at the global route.
