=====================================
Whole pass of the reworked flow (F4)
=====================================

Runs P10 to F4 are one ``make views``, ``make update-views`` and ``make signoff`` from an empty
``build/pet_trainer`` with the flow of ``b401e97`` and RTL ``2be8789``, 8 threads. It is the first
pass in which every stage was published by the flow itself, and the first with the band-aware clock
tree, the repair after the antenna diodes and the ECO as a stage.

Placement and scan stitching reproduced P8 and SC3 to the picosecond (-0.230 ns and -0.092 ns), so
those runs are not repeated in the tables.

Stages
======

=====================================  =====================  =====================================
Figure                                 Before (C5, G3, R2)    This pass (C6, G4, R4, E4)
=====================================  =====================  =====================================
Clock-tree WNS, TNS (slow)             -0.284, -1.70 ns       -0.287, -0.487 ns
Clock insertion, skew at typical       2.07-2.87, 0.81 ns     2.01-2.77, 0.76 ns
Clock-pin slew at typical, tree        99 ps                  98 ps, 0 pins over 150 ps
SRAM clock advance (slow)              0.652-0.731 ns         0.639-0.729 ns
Global route, first and after diodes   overflow 0             overflow 0 and 0 (Metal2 55.6%)
Antenna diodes at the global route     220 (with jumpers)     248 (with jumpers)
Global-route WNS, TNS (slow)           -1.612, -44.9 ns       -0.719, -4.81 ns
Global-route hold, worst               -0.202 ns              +0.051 ns (func and shift)
Global-route shift setup               -0.338 ns              +0.009 ns
Global-route slew / cap / fanout       11 / 5 / 11            0 / 1 / 0
Clock-pin slew at typical, global      316 ps, 40 pins over   199 ps, 1 pin over
route
Route: iterations to zero markers      4                      5 (26 minutes)
Route rounds: antenna nets             28, 7, 1 left          123, 13, 1, 0 left (254 diodes)
Extracted WNS before the ECO, func     -1.893 ns              -1.010 ns
Extracted WNS before the ECO, shift    -0.731 ns              -0.538 ns
Extracted hold before the ECO, worst   -0.155 ns              -0.026 ns
=====================================  =====================  =====================================

The repair after the diodes is what moved the global route. On the fresh global route of the saved
database, setup started at -0.729 ns with 105 endpoints under the margin, and one setup pass (73
buffers, 66 cells resized), 29 hold buffers and the shift pass left 17 endpoints under it. The
antenna rounds of the route stage had more to do than in R2 (123 nets against 28), because the diodes
were placed on the antenna pass's own route, which the repair session routed again.

ECO
===

The ECO stage ran three passes on OpenRCX extraction (E4, 54 minutes):

=====================================  ==========  ==========  ==========  ==========
Figure (slow unless named)             Before      Pass 1      Pass 2      Pass 3
=====================================  ==========  ==========  ==========  ==========
Setup, func                            -1.010 ns   -0.992 ns   -0.981 ns   -0.994 ns
Setup, shift                           -0.538 ns   -0.084 ns   -0.160 ns   -0.080 ns
Hold, worst (func fast)                -0.026 ns   +0.024 ns   +0.024 ns   +0.024 ns
Nets routed again                      -           361         182         86
=====================================  ==========  ==========  ==========  ==========

The first pass resized 34 cells for func setup (estimate -1.010 to -0.724 ns, worst at
``u_compound/mixed_tap``), 3 for shift setup and added 44 hold buffers. Each reroute took back most of
the sizing gain. The router ended each pass at zero markers, and the stage ended with 23 slew, 51
capacitance and 11 fanout violations and two antenna nets on nets that the ECO had routed again, all
under their pending rows.

Sign-off
========

``signoff run`` on the final layout, from ``scripts/signoff.sh`` (F4, 66 minutes, DRC 64 minutes of it):

::

   SIGNOFF FAIL pet_trainer (not signed off): 26 passed; failed: slack; open: antenna, clocks, electrical

The slack group failed only on two pending rows that no longer fail: hold is met at every corner in
both modes (worst +0.024 ns, func fast) and recovery in shift is +0.034 ns. With those rows removed,
``signoff run --only slack`` on the same layout (F4s) reads OPEN.

=====================================  ======================  ======================
Figure                                 F2                      F4
=====================================  ======================  ======================
Setup func slow, endpoints, TNS        -1.893 ns, 168, -57.1   -0.994 ns, 16, -7.51
Setup shift slow                       -0.731 ns (18)          -0.080 ns (1)
Recovery shift slow                    -0.059 ns               +0.034 ns
Hold func slow / typ / fast            -0.028 / -0.104 /       +0.051 / +0.055 /
                                       -0.155 ns               +0.024 ns
Hold shift slow / typ / fast           +0.044 / -0.104 /       +0.122 / +0.084 /
                                       -0.155 ns               +0.051 ns
Slew / capacitance pins over, slow     29 / 57                 23 / 51
Clock-pin slew at typical              279 ps on 36 pins       203 ps on 1 pin
Port-register skew, slow               0.823 ns                0.974 ns
Clock latency, skew (the command's)    3.42, 1.44 ns           3.23, 1.47 ns
Antenna nets                           1                       2
DRC, LVS                               0, pass                 0, pass
IR drop VSS / VDD                      0.34% / 0.19%           0.20% / 0.18%
Power, clock network (typical)         53.2, 32.2 mW           52.2, 31.2 mW
Placed cells, utilization              84,890, 64.0%           84,814, 63.7%
=====================================  ======================  ======================

The own checks of the sign-off script passed (scan shift 8 of 8 chains, four-state check, floorplan
targets, layers, EM with 0 over and 0.340 of the limit at worst, margin table, Liberty views against
flat timing) except the clock report, which failed on the clock-pin slew under its pending row
(2 register pins over 150 ps at slow, one at typical and fast), and the correlation of estimated and extracted wire capacitance, which missed on Metal2 (+41.9%; Metal3
-3.9%, Metal4 +3.4%, Metal5 +4.0%) under its pending row. The global-route WNS came within 0.019 ns
of the extracted WNS (-0.719 against -0.699 ns).

What is left and why
====================

The two setup classes left at the global route are both in band B:

- ``u_ifft/partial_ic_high[23]``, a scan-chain end placed at y = 1402 um above AVG0 and AVG1, 745 um
  above its driver across rows 2 and 3. Its functional load is an XOR at y = 1289 um, so part of the
  IFFT's adder tree sits in band A.
- The compounding blend into ``u_compound/mixed_tap``: a 17-bit subtraction, a three-level shift and a
  16-bit addition in about 40 levels of small NAND cells, with no detour. Sizing alone in the ECO gains
  about 0.3 ns on the extraction and loses most of it again when the resized cells are routed.

A count of cell area by band on the placed database (one-off query) shows how far the units spread
across the macro rows: ``u_averager`` has 16.8% of its 194,000 um2 in band B, ``u_compound`` 19.0% of
295,000 um2 in the south band below row 4, ``u_sequencer`` 18.3% in band A and ``u_apb_regs`` 9.8%
in band A. Nets between those parts have to detour through the central channel.

ECO with buffering
==================

Sizing alone cannot fix a long wire, so three ways of letting the ECO buffer were tried on R3's
database (runs E3a to E3c, 4 threads, on a copy of the flow). None ran:

- Placement estimates read before the extraction's SPEF, then ``repair_timing`` with buffering:
  EST-0104 (inconsistent parasitics state) at the first move, because the fill removed after the
  estimate had changed the design.
- The same with the estimate read after the fill was removed: RSZ-0074, no tree from the global
  routes that ``global_route -start_incremental`` had loaded for a net (found route to 1 pin of 2).
- Repair before the incremental global route, then a full global route for the changed nets: a
  crash (signal 11) in the global router's callback at the first resized cell.

What was not checked
====================

Placement and scan stitching were not recorded again beyond their margins, which match P8 and SC3.
The ECO trials E3 ran on R3's database of the older flow. The area count by band is a one-off query
(cell area by the cell's centre) that is not part of the flow. The landing test was timed on this
machine while the sign-off ran beside it. No whole sign-off ran on the pending list as committed.
