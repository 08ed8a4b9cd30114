Per-layer RC fitted to OpenRCX (RC1)
====================================

Before extraction, every stage times the block on estimated parasitics. Placement uses Steiner trees
with one wire RC for signals and one for clocks, and the global route uses each layer's RC times the
route's length on that layer, with a resistance for each via. The platform's values were fitted on
other designs. We fitted them to OpenRCX on the routed database of the first detailed route (after
G1) and wrote them to ``flow/rc/layer_rc.tcl``, then held the global-route estimates of G1 against
the extraction. With the fitted values the estimated worst setup slack is within 5 ps of the
extracted one, where the platform's values read 1.07 ns optimistic. Metal2 misses its capacitance
target by +39%, and the cause is the global route's length on Metal2, not the fitted value.

Fit
---

The routed database is extracted with the flow's rules (``IHP_rcx_patterns.rules``), with one
resistor segment per wire shape and per via so that every segment can be put on its layer. Every
signal net with more than 100 um of routed wire counts, 9,124 nets and 2,999 mm here. A net's length
on a layer is the sum of its wires' centre lines there. Its extracted wire capacitance (ground and
coupling) should be the sum over layers of capacitance per um times length, and its resistance less
that of its vias the same with resistance per um.

The fit is non-negative and minimizes each net's absolute error relative to the prediction, by
reweighted least squares. Plain least squares on relative errors left the median gcd net 10% below its
extraction, and the target is on the median. The nets scatter by 9.7% (median absolute) around the
fitted capacitance and by 0.5% around the fitted resistance. Each layer's fitted value agrees within
2% with its extracted total over its total length.

Each via is extracted at the technology LEF's 20 ohm for Via1 to Via4, where the platform sets 2 ohm,
so the file takes 20 ohm. Placement estimates have no vias, so the wire RC for placement is fitted to
each net's total length with the vias' resistance included. The long nets have no Metal1 wire, and
no net uses TopVia1 or TopVia2, so those keep the platform's values.

.. list-table:: Platform and fitted values (``scripts/fit_rc.py``, run RC1)
   :header-rows: 1

   * - Layer
     - Share of wire
     - C platform (pF/um)
     - C fitted (pF/um)
     - R platform (kohm/um)
     - R fitted (kohm/um)
   * - Metal2
     - 10.0%
     - 1.691e-4
     - 1.441e-4
     - 2.535e-3
     - 4.577e-4
   * - Metal3
     - 25.9%
     - 1.828e-4
     - 1.694e-4
     - 1.543e-3
     - 4.451e-4
   * - Metal4
     - 24.7%
     - 1.665e-4
     - 1.638e-4
     - 6.314e-4
     - 4.412e-4
   * - Metal5
     - 39.4%
     - 0.857e-4
     - 1.946e-4
     - 6.841e-4
     - 4.420e-4
   * - Signal wire
     -
     - 1.731e-4
     - 1.681e-4
     - 2.073e-3
     - 1.630e-3
   * - Clock wire
     -
     - 1.448e-4
     - 1.602e-4
     - 2.486e-3
     - 3.097e-3
   * - Via1 to Via4 (kohm)
     -
     -
     -
     - 2.0e-3
     - 20.0e-3

Correlation
-----------

The global-route database is timed with an RC file in force (``estimate_parasitics
-global_routing``), and the routed one with the SPEF of a plain OpenRCX extraction with the same
rules. Both are read at the slow corner with ``constraints/func.sdc`` after ``set
::clock_tree_built 1``, in functional mode, and nets are matched by name (all 9,124 were found).

A net's estimate is put on the layers as the estimator builds it, capacitance per um times the
global route's length there. Its extraction is put on the layers segment by segment. A net counts on
a layer that carries at least 10% of its routed length, and a layer is judged with 20 nets or more.
The target is the median of (estimated - extracted) / extracted within 5% on every layer, and the
worst setup slack within 0.2 ns of the extracted one.

.. list-table:: Estimated against extracted wire capacitance, median error (``scripts/correlate_rc.py``)
   :header-rows: 1

   * - Layer
     - Nets
     - Platform values
     - Fitted values
     - 10th to 90th percentile, fitted
   * - Metal2
     - 4,210
     - +63.5% (miss)
     - +39.3% (miss)
     - +7.5% to +97.8%
   * - Metal3
     - 6,440
     - +4.8%
     - -2.9%
     - -24.7% to +23.9%
   * - Metal4
     - 4,293
     - +3.7%
     - +2.0%
     - -22.8% to +45.7%
   * - Metal5
     - 3,826
     - -55.2% (miss)
     - +1.7%
     - -18.8% to +55.6%
   * - Whole net
     - 9,124
     - +5.6%
     - +7.6%
     - -11.9% to +35.2%

.. list-table:: Worst setup slack at the slow corner (ns)
   :header-rows: 1

   * - RC file
     - Global route
     - Extracted
     - Difference
   * - Platform
     - -1.309
     - -2.379
     - +1.070 (miss)
   * - Fitted
     - -2.384
     - -2.379
     - -0.005

Both fitted figures end at the same pin, the clock gate of ``u_compound/g_result[6]``, where a
NOR2 of strength 1 drives 0.35 pF with a 4.4 ns slew::

     0.350    4.443    3.402   10.063 ^ u_compound/_23607_/Y (sg13g2_nor2_1)
              4.464    0.266   10.329 ^ u_compound/g_result[6].u_gate/u_cell/GATE (sg13g2_slgcp_1)

With the platform's values the global route put its worst path elsewhere
(``u_compound/accumulator_i[37]``) at -1.309 ns, which is the figure G1 reports. The repair at
global route therefore worked against capacitance that was 20 to 37% low on the eight nets of
largest capacitance (for example 366 fF estimated against 514 fF extracted on a 2.98 mm net).

Metal2
------

The fitted Metal2 value matches the extraction per routed um (1.441e-4 fitted, 1.426e-4 from the
totals), but the global route puts 1.45 times as much wire on Metal2 as the router does on these
nets (436 mm against 300 mm), while Metal3 to Metal5 agree within 2%. The global route also has 20%
fewer Via2 and 30% fewer Via4 cuts. Fitted to the global route's own lengths instead, Metal2 would
take 1.20e-4 pF/um. We kept the fit to routed wire, so the miss stays listed.

Corner and rules
----------------

The flow's rules hold one model, so the fit is to the nominal extraction. The sign-off timing
documentation times the slow corner with max RC, about 11% from nominal, so the fitted estimates
will read less wire delay than sign-off there. The kit also ships OpenRCX rule sets with nominal, max
and min models. On this database their nominal capacitance is 2.8 times that of the flow's rules
(signal wire 4.68e-4 against 1.68e-4 pF/um), and their max is 11.4% above their nominal. The fit
must follow whichever set sign-off extracts with, and ``scripts/fit_rc.py --rules`` takes either.

Runs and times
--------------

Both scripts ran at one thread per OpenROAD session on the databases of this run (md5 of
``6_final.odb`` aa7b68243ff1, equal to ``5_route.odb``). The fit took 1 min 39 s. The correlation took
3 to 4 minutes, most of it in the extraction session (172 to 225 s), with the estimate session
alongside (44 to 51 s).

Failures shown, the first on this run and the others on the flow's gcd example:

- With the platform's ``setRC.tcl`` as the RC file, the correlation prints three misses (Metal2,
  Metal5, slack), and ``--strict`` exits 1.
- A missing database, an RC file with an unreadable line, a placed database in place of the global
  route (``holds no global route``), a truncated table, and a database without routed nets each end
  the scripts with exit code 2 before any verdict.

Not checked
-----------

- Hold and the fast corner, and max RC at the slow corner.
- The placement estimates, which the signal and clock wire RC serve.
- Nets of 100 um or less, and clock nets, in the capacitance target.
- The port delays are set from the mean clock arrival when the SDC is read, before any parasitics,
  on both sides alike.

Final run (G4 against F4)
-------------------------

The sign-off script's correlation on the whole pass of ``b401e97`` (global route G4, routed and ECO'd
layout F4, same fitted file) gave:

::

   layer        nets   median  abs med  10 %ile  90 %ile  result
   Metal2       3915   +41.9%    43.7%    +6.9%   +99.4%  FAIL
   Metal3       6201    -3.9%    12.9%   -26.5%   +23.6%  PASS
   Metal4       4184    +3.4%    18.3%   -23.7%   +50.7%  PASS
   Metal5       3500    +4.0%    14.8%   -17.9%   +63.8%  PASS
   global route  -0.719 ns, extracted  -0.699 ns, difference -0.019 ns  PASS

Metal2 stays open for the same cause as in RC1 and F2 (the global route's length on Metal2). The
RC was not refitted on F4.

Where the Metal2 excess lies (RC2, G5 against E8)
-------------------------------------------------

We split the global route's length on each layer into wire from gcell to gcell, read from the
guides, and the rest, which is the estimator's wire from each pin to the centre of its gcell.
``scripts/correlate_rc.py`` prints the split under the layer table, and ``--before-eco`` adds the
extracted worst slack of the route stage's database, the same netlist as the global route with the
route's antenna diodes. The run below is pass F5's global route (G5) against ECO run E8's final
database and F5's routed database (R5), at one thread per session, 5 minutes::

   layer          global  gcell wire   pin conn     routed  wire/routed median
   Metal2         405628      242878     162751     279531        -7.7% (4029)
   Metal3         720461      719580        880     770954        -1.5% (6277)
   Metal4         761422      761422          0     747138        +0.2% (4212)
   Metal5        1209787     1209793         -6    1160749        +0.4% (3674)
   pin connections: 163625 um over 9056 nets

   worst setup slack, slow corner (target 0.2 ns)
     global route  -0.583 ns at u_ifft/partial_ic_high[23]$_DFF_P_/D
     extracted     +0.196 ns at u_ifft/partial_qs_high[21]$_DFF_P_/D
     difference    -0.779 ns  FAIL
     before the ECO, on the route stage's database (build/pet_trainer/5_route.odb), not judged:
     extracted     -0.337 ns at u_compound/g_product[2].partial_high_low[13]$_DFF_P_/D
     difference    -0.246 ns

The global router's own Metal2 wire is 13% short of the router's in total (243 against 280 mm) and
7.7% short on the median net, and Metal3 to Metal5 agree within 2%. The whole excess on Metal2 is
the pin connections: 163 mm over the 9,056 nets, about 3.6 um for each pin, where the router's
Metal2 beyond the gcell wire comes to about 0.8 um a pin. The estimator draws each pin's connection
as a Manhattan wire to the gcell centre on the layer above the pin, so with Metal1 pins it is all
Metal2. With 7.2 um gcells (15 Metal2 pitches, fixed in this OpenROAD) the mean distance to the
centre is about 3.6 um. Two-pin nets within one gcell row show it best: the 627 that the global
route keeps in the row have a median of 7.3 um on Metal2 and Metal4 against 2.9 um routed.

The layer adjustments and the layer assignment therefore cannot reach this miss. A higher Metal2
adjustment (0.75, run G2) overflowed, and it would have moved gcell wire, which is already short on
Metal2, not the pin connections. No setting of the installed global router changes the gcell size or
the pin model, and scaling Metal2's RC to absorb it is ruled out, so the miss stays listed with
this cause. The same pin connections add about 8% to the median net's estimated capacitance, which
is why the global route reads 0.246 ns worse than the extraction of the same netlist. Against the
final layout the difference grows to 0.779 ns, because the ECO moves 44 registers' clocks (useful
skew) after the global route. Up to F4, whose ECO moved no clocks, the two agreed within 0.019 ns.

The extracted slack here is the script's plain extraction with the nominal rules, +0.196 ns on E8,
where sign-off reads +0.019 ns with the slow corner's capacitance scaled above nominal (E8t). Both
apply the SDC's 5% derates.

Attempts at the router (RC3, RC4)
---------------------------------

Two more attempts went at the router itself, on the netlist of W2's global route stage
(``5_grt.odb``, flow ``1fe6824``). Each trial (``flow/trials/router_trial.tcl``) read that database, set the flow's layer adjustments,
routing layers and pin access, and routed every net again from the start with one other router
setting, in a work tree and build of its own at one thread (``global_route`` of OpenROAD 26Q2). The
correlation script then held each trial's estimate against W2's route stage database
(``5_route.odb``, the same netlist with the route's antenna diodes), and W2's own global route against
the same database as the baseline, at one thread per session, 4 to 5 minutes each:

==========  =========================  ========  ========  ========  =========  ===============
Run         Global route               Overflow  Metal2    Metal3    Pin conn.  WNS est. / ext.
==========  =========================  ========  ========  ========  =========  ===============
W2          the flow's (FastRoute)     0         +41.7%    -3.9%     163.7 mm   -0.583 / -0.251
RC3         CUGR (``-use_cugr``)       2,000     none      none      none       -3.409 / none
RC4         FastRoute,                 0         +36.7%    -5.8%     163.7 mm   -0.447 / -0.251
            ``-resistance_aware``
==========  =========================  ========  ========  ========  =========  ===============

Metal4 and Metal5 passed in W2 (+2.1%, +3.3%) and RC4 (+1.6%, +2.0%). W2's WNS difference on the same
netlist is -0.332 ns, RC4's -0.197 ns.

- RC3: the second global router of this OpenROAD, with its own layer assignment and pin handling, left
  a wire overflow of 2,000 at the flow's adjustments (9,451 nets with overflow after its maze stage), so
  it cannot serve the flow, and its estimate on the overflowed routes read -3.409 ns. The correlation
  script stopped on its routes with an error (the guides' Metal5 wire exceeds the route's by 31 um), so
  it has no capacitance figure. It ran in 10 s.
- RC4: layer assignment by resistance moved 19 mm of gcell-to-gcell wire off Metal2 and 24 mm off
  Metal3, onto Metal4 and Metal5, in 363 s with no overflow. The pin connections stayed at 163.7 mm, all
  on Metal2, so the Metal2 error fell by 5 points only, to +36.7%. Its layers are held against a route
  of the flow's own guides, not its own, so the Metal3 figure and the WNS difference are not those of a
  route that follows RC4; the Metal2 excess does not depend on that, since it is the pin connections.
  Its estimated WNS is 0.136 ns better than W2's on the same netlist.

With G2 (a Metal2 adjustment of 0.75, which overflowed), these are three attempts at the global
router's layer assignment and adjustments, where the Metal2 excess was first placed, and none reached
the target: the pin connections that the estimator draws are the same under every layer assignment.
