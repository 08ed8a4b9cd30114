Gated clock tree (C2, C3)
=========================

In F1 the compounding result registers hung 32 to a clock gate, and the tree below each gate ran
across 340 um of the south band. Sign-off read 1,049 ps of clock-pin slew at typical on 198 of those
pins (the limit is 150 ps). The slew came from the routed leaf nets, not from the tree's shape: one
leaf net of ``g_result[14]`` carried 0.52 pF of extracted wire for four flip-flops, 200 um apart. The
register tree's mean latency was 2.63 ns at slow, with 1.07 ns of skew (sign-off's figures).

The tree stage now builds the gated tree itself:

- Each clock gate is cloned where its registers span more than one group, and each copy is placed
  at the centre of its group, found by halving the registers along the longer side of their box.
- The tree builder then runs over the ungated registers and the gates, as before (clusters of 8,
  60 um wide, a buffer every 100 um).
- Long tree nets get buffers along their length (``repair_clock_nets``, 300 um).
- Tree buffers over the fanout limit of 8 are copied, each copy at the centre of its share of the
  loads (added after C3).
- The SRAM clocks keep their taps, 0.6 to 0.8 ns ahead, now chosen inside a 30 ps guard band.
- ``scripts/clock_report.tcl`` measures insertion delay, skew and clock-pin slew of each clock, and the
  stage fails on a register clock pin over 150 ps at typical. The global route stage reports the same.

C2: one gate for every eight registers
--------------------------------------

The first version cloned every gate into groups of 8, 734 copies in all. The enables then fanned out to
up to 150 gates each (122 for the compounding engine's datapath gate) through trees of ``buf_1`` that electrical repair had built, and the gates' own
clock arrived 0.7 ns before their registers'::

  u_sequencer/compound_start -> u_compound/u_datapath_gate/u_cell_clone_74/GATE  -1.531
     4    0.23    1.46    1.06    5.55 ^ fanout30934/X (sg13g2_buf_1)
     8    0.15    0.96    1.07    6.61 ^ fanout30933/X (sg13g2_buf_1)

The stage also failed two SRAM advances that repair moved by 3 ps out of the window (0.800 and
0.597 ns), and four register pins at 0.41 ns of slew on a tree net that ran 800 um from
(1500, 609) to (2000, 1278) across macro rows 2 and 3.

C3: at most eight copies of a gate
----------------------------------

Each gate now gets at most 8 copies (189 in all), electrical repair runs before timing repair, and
timing repair ends with a pass of sizing alone. On placement estimates at typical::

  clock_report: clk at typ: insertion 2.432 to 3.082 ns, skew 0.650 ns, worst slew 0.112 ns, 0 of 8064 register pins over 0.150 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - C1 / F1
     - C2
     - C3
   * - Clock gates (copies)
     - 43
     - 777
     - 232
   * - Worst register clock-pin slew, typical
     - 1,049 ps, 198 pins over (F1, extracted)
     - 412 ps, 4 pins over
     - 112 ps, 0 over
   * - Insertion delay, typical (min to max)
     - 1.59 to 2.42 ns (F1, extracted)
     - 1.81 to 2.29 ns
     - 2.43 to 3.08 ns
   * - Skew, typical
     - 0.83 ns (F1, extracted)
     - 0.48 ns
     - 0.65 ns
   * - Mean register arrival, slow
     - 2.63 ns (F1)
     - 2.82 ns
     - 3.89 ns
   * - Setup WNS after the tree, slow
     - -0.566 ns
     - -1.531 ns
     - -0.538 ns, TNS -1.07 ns
   * - Hold after the tree, func and shift, all corners
     - +0.050 ns (slow and fast)
     - +0.050 ns
     - +0.050 ns

C2 and C3 figures are on placement estimates with the fitted RC; F1's are sign-off's on the extracted
layout, so the columns are not strictly alike. Clock power was not measured at this stage.

C3 still failed: three tree buffers that the builder made with 16 loads (the roots of gated
subtrees of ``u_weight`` and ``u_ifft``), and setup in shift, where the reset bypass from ``rst_n``
to every register missed the 7.14 ns bound (-0.869 ns in the stage's check, -0.96 ns in a later probe
of the same database). The shift pass repaired hold and slew but not
setup. Both are fixed in the flow (fanout split, setup repair in the shift pass) and the stage runs
again. The latency rose by 1 ns with the buffers on long tree nets; a tree that reaches the far
rows with fewer levels is still to be designed.

C4: fanout split and shift setup
--------------------------------

With the tree buffers over the fanout limit copied (3 buffers added) and setup repaired in the shift
pass, the tree stage passed every check but its margin::

  cts: worst setup slack 0.009 ns at the slow corner (shift)
  cts: 0 slew, 0 capacitance and 0 fanout violations (shift)
  cts: worst hold slack 0.044 ns at the fast corner (func)
  clock_report: clk at typ: insertion 2.432 to 3.082 ns, skew 0.650 ns, worst slew 0.112 ns, 0 of 8064 register pins over 0.150 ns
  cts: worst setup slack -0.538 ns at the slow corner (every check), TNS -1.069 ns

The worst functional path is a byte product of the compounding engine
(``g_product[3].window_operand[1]`` into ``partial_low_low[14]``, -0.445 ns), and the margin miss
stays listed under ``margin_cts``. The hold slack of +0.044 ns at fast is below the 0.05 ns repair
margin and above zero.
