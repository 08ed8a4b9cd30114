==============================
ECO on the saved routed design
==============================

The layout of run F3 broke the minimum-area rules on Metal2 to Metal4 in 76,414 places after the
ECO, and the layout before it (F2) did not. Runs E1 and E2 found the cause and made the ECO a stage
of its own; the buffering trials E3 are in the record of the whole pass (F4). Each read R3's routed database before its ECO (``5_route_rounds.odb``, RTL ``2be8789``,
flow ``81bb07b``) from disk and ran on a copy of the flow with 4 threads.

Cause
=====

OpenRCX reorders every net's wire when it extracts, and the reordered wires lose the router's
patches, the small rectangles that meet the minimum-area rules. On R3's database:

=======================================  ==============  ============
DEF written from                         RECT shapes     NETS lines
=======================================  ==============  ============
the routed database                      129,599         1,255,424
the same database after one extraction   2               330,603
=======================================  ==============  ============

The ECO extracted the design in the router's session before repairing it, so every net of F3's
layout was written back without its patches. The same reordering explains why a routed database
read back after an extraction could not be routed again in earlier trials (DRT-1010 on
non-orthogonal wires at SRAM pins, and over 700,000 shorts). The ECO now copies each wire to the
net's global-wire slot before the extraction and back afterwards. The nets section of the DEF is
then identical to the one written before the extraction.

Runs
====

===================================  ================  ================  ================
Figure                               Before the ECO    E1 (one pass)     E2 (second pass)
===================================  ================  ================  ================
Setup, slow, func                    -1.893 ns         -1.244 ns         -1.274 ns
Setup, slow, shift                   -0.731 ns         -0.155 ns         -0.155 ns
Hold, fast, func / shift             -0.155 / -0.155   -0.007 / +0.025   +0.050 / +0.050
Cells resized, hold buffers          -                 71, 10            28, 4 more
Nets routed again                    -                 504               358 (pass 2)
Router violations at the end         -                 0 (5 iterations)  0
RECT shapes in the written DEF       129,599           129,446           not written
Slew / capacitance / fanout          -                 21 / 53 / 14      not checked
===================================  ================  ================  ================

E1 was the ECO of the route stage with the wires kept through the extraction, run from disk. The
router needed pin access again but started from 1,220 violations, against 2,276 in R3's in-session
ECO, and ended at zero. Setup repair by sizing alone stalled at -0.858 ns on the extraction (71 cells
resized, 144 pin swaps) and came back to -1.244 ns once the changed nets were routed and extracted
again. The worst path is now the compounding blend into ``u_compound/mixed_tap[31]``, about 40 logic
levels of small NAND cells with no detour. E2 ran the stage as committed, which repeats the pass:
the second pass closed hold at both modes, and setup did not move.

What was not checked
====================

E1 and E2 ran on a database of the older flow and were not signed off. Minimum area was judged by
the patches in the DEF, not by the sign-off's DRC. E2 was stopped in its third pass, which the stage
now skips when setup does not improve and hold is met.
