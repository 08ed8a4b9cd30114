=============================================
Shared tie cells (TS0 to TS3)
=============================================

W8's floorplan read 57.3%, 0.2 points under the check's upper bound of 57.5%, and
``repair_tie_fanout`` had given each of the 9,587 tied pins its own tie cell (1,469 sg13g2_tielo
and 8,118 sg13g2_tiehi, 7.26 um2 each, about 69,600 um2 or 2.3 points). Most tiehi loads are the
RESET_B pins of flip-flops without a reset in the RTL. These runs share the ties, at most eight
loads to one, and measure the floorplan and the placement against W8.

Every run takes W8's synthesized netlist (``55c89a0``) and runs its own stages at 4 threads, with
the flow scripts of the working tree on ``f295fb6``:

=====  ========================================================================================
Run    Flow
=====  ========================================================================================
TS0    unchanged scripts, floorplan to placement (W8 again at 4 threads)
TS1    floorplan shares the ties by module and name, placement unchanged
TS2    as TS1, and placement groups the tied pins again by position after global placement
TS3    as TS2, with the tied pins taken off their ties during global placement, then scan
=====  ========================================================================================

TS0 gave W8's figures exactly (placement +0.158 ns, design area 1,808,682 um2, 5,227,984 um of
global route), so the thread count does not move them.

Floorplan
=========

The floorplan of TS1 to TS3 is the same database. The 9,579 tied pins that are not ports share
1,214 ties (190 tielo and 1,024 tiehi, against 183 and 1,015 at the least), and the eight
``scan_out`` ports keep their own. Every tie drives at most eight loads.

::

  floorplan: 1461 loads of sg13g2_tielo shared by 190 ties
  floorplan: 8118 loads of sg13g2_tiehi shared by 1024 ties
  floorplan: die 2160.48 x 1440.18 um (1.500:1), core 2140.32 x 1417.50 um, utilization 55.3%
  floorplan: 1059564 um2 of cells and 617370 um2 of macros
  floorplan: band A 457.4 um, band B 438.5 um, south band 80.9 um high

The band heights follow the cell area, so band B lost 3.8 um and the south band gained 3.7 um
(W8: 442.3 and 77.2 um).

Placement
=========

Tie figures are from the placed databases: the tie nets' half-perimeter, and their length in a
global route of the whole database with the placement record's layer adjustments.

======  ==========  ===========  ============  =========  ========  ============  ============
Run     Setup (ns)  Design area  Global route  Route use  Tie nets  Tie nets      Tie nets
                    (um2)        (um)                               HPWL (um)     routed (um)
======  ==========  ===========  ============  =========  ========  ============  ============
W8      +0.158      1,808,682    5,227,984     30.76%     9,587     88,067        145,030
TS1     +0.326      1,749,082    6,094,296     36.39%     1,222     267,864       461,563
TS2     +0.330      1,748,826    5,824,317     34.47%     1,209     95,260        207,497
TS3     +0.597      1,743,570    5,206,190     30.55%     1,209     97,819        206,071
======  ==========  ===========  ============  =========  ========  ============  ============

Every placement route ended with no overflow. TS1's groups by name held loads that the placement
put apart, so their nets were three times W8's. Grouping again by position (TS2) brought the tie
nets back near W8's length, but the rest of the design still routed 0.5 m more: a shared tie net
pulls its loads together in global placement like a signal net, so the bits of one register were
drawn to each other instead of to their logic. With the tied pins off their ties during global
placement (TS3), the whole route is 0.4% shorter than W8's, although the tie nets are 61 mm longer.

TS3 groups 1,461 tielo pins into 184 ties and 8,118 tiehi pins into 1,017, removing 13 ties. Its
worst path runs from ``u_averager/write_pointer[0]`` into the APB registers
(``u_apb_regs/access_error``), and the IFFT twiddle paths that limited W8 are no longer among the
five worst. The slack gain of 0.44 ns over W8 comes from one placement and was not repeated.

Scan
====

TS3's scan stage passed: +0.605 ns (W8 +0.302 ns), shift +2.168 ns (W8 +2.028 ns), 1,522 buffers
in the scan_en tree (W8 1,511), 0 slew, capacitance and fanout violations. The eight port ties
were removed, which leaves 1,201 ties.

Checks
======

``scripts/check_floorplan.tcl`` on TS3's floorplan, placed and stitched databases held every target:

::

  ok:   utilization at the floorplan 55.3% (target 56%)
  ok:   floorplan: 1222 tie cells, at most 8 loads each (limit 8)
  ok:   4_scan: 1201 tie cells, at most 8 loads each (limit 8)
  ok:   4_scan: the 9579 tied pins are those of the floorplan

On W8's databases and on W7's final database the new tie checks passed as well, with every tie at
one load. The two tie cases of ``tests/checks/selftest.sh``, run on TS3's databases, were rejected
as they must be: a floorplan with one tie at 16 loads, and a stitched database with a buffer
between a tie and its eight loads.

Not run
=======

The clock tree, global route, routing and sign-off were not run on TS3, so hold, the south band's
overflow at the global route stage (W8's failure) and the antenna diodes on the longer tie nets
are not known. The first TS1 placement stopped at its end (STA-0341, incomplete command), because
``place.tcl`` was edited while it ran, and OpenROAD reads a script as it goes. TS1 was placed again
from a copy of the scripts, and its figures above are from that run.
