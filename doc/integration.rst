=================
Integration notes
=================

The pre-equalizer trainer is delivered as one hard block, ``pet_trainer``, hardened flat
on IHP SG13G2 with eight SRAM macros inside. Its outline is a 1.5:1 landscape rectangle,
fixed at RTL freeze. Bins come in on the west edge from the receive FFT, taps leave on
the east edge towards the pre-equalizer, and APB, clocks, resets and scan are on the
south edge.

The physical and timing figures below come from the final layout of ECO run E8
(``build/pet_trainer/6_final.odb`` with MD5 6dd7a0d3dc24) and the parasitics extracted
from it in E8's whole sign-off run (E8s). E8 is not signed off as a whole, since E8s
failed the three checks that lacked the synthesized netlist, which passed when run again
on their own (run E8x). The figures will move with any later layout, and the delivered
views are the reference. The clock table of section Latency and skew is sign-off's (run
E8t), the IR drop comes from run E7s, and the delivered Liberty views are E8's. In E8 the
die is 2160.48 x 1440.18 um and the core 2140.32 x 1417.50 um, with the die's lower left
corner at (0, 0). The die, pin, supply strap, SRAM clock advance and scan chain figures
are printed by ``scripts/integration_figures.tcl``.

The delivered views are those of run W13, the layout of the current RTL, whose sign-off (W13s)
leaves only the size bar open (``runs/w12_w13_bank_yield.rst``). The figures below were not all
measured again on it. W13s gives a mean ``clk`` arrival of 2.859, 1.814 and 1.232 ns at slow,
typical and fast, port skew 0.332 ns at slow, where 0.5 ns is allowed, a mean ``apb_pclk`` arrival
of 0.328, 0.209 and 0.141 ns, the register clock spread that sign-off reports, 1.28 ns at slow, and
IR drop 0.16%. W13's die is 2160.48 x 1440.18 um and its core 2140.32 x 1417.50 um, as in E8. The
bank ports' arbitration changed in W13 and no port did. STATUS reads the units' state one ``clk``
cycle old (interface specification, section Status and flags).


Views
=====

``make views`` builds every view from the final routed database into
``build/pet_trainer/views/``. The LEF and the three Liberty files are committed in
``views/``, with a header line that names their generator.

==================  ==============================================================
View                Contents
==================  ==============================================================
GDS                 full layout, SRAM macros included
LEF                 abstract with the signal pins, the TopMetal1 supply pins and
                    obstructions on Metal1 to TopMetal1, nothing on TopMetal2
Liberty             timing model in ``func`` at the slow, typical and fast corners
Verilog netlist     gate-level netlist with the scan chains stitched, with and
                    without supply pins
SPEF                extracted parasitics at each corner
SDC                 constraints for ``func`` and for ``shift``
==================  ==============================================================

Each Liberty file is written in a session that loads its corner alone, from the
extracted parasitics of that corner, with ``scan_en`` and ``test_mode`` held at 0. The
SDC for the views sets no driving cell on the clock ports, so that the model does not
count that driver into its arcs. The model includes the block's clock tree, so the
latency and the SRAM clock advance of section Clocks are in its arcs.

=======  ==================  ==================
Corner   Standard cells      SRAM views
=======  ==================  ==================
slow     1.08 V, 125 C       1.08 V, 125 C
typ      1.20 V, 25 C        1.20 V, 25 C
fast     1.32 V, -40 C       1.32 V, -55 C
=======  ==================  ==================

The kit's SRAM views have no fast corner at -40 C, so the fast model pairs the cells at
-40 C with the SRAMs at -55 C, as the block's sign-off does.

The model was checked against flat timing of the routed block in OpenSTA (``make
check-views``: input setup and hold and clock to output, every arc within 2% or 10 ps). Three
points matter when it is read elsewhere:

- The output load is left out when the model is written. Its clock-to-output tables start from
  the net's own load, and OpenSTA adds the output pin's capacitance (up to 18.4 fF in E8's slow
  view, on ``m_axis_coef_tdata[19]``) to the parent's load. A timer that leaves that capacitance
  out reads those arcs early at slow, by an amount not measured on E8's views.
- Clock to output is the latest arrival only. Hold checks at the parent through these outputs are
  therefore optimistic by the spread between the earliest and latest path, which was not measured.
- The arcs hold with propagated clocks at the parent. With ideal clocks the model's clock-tree arc
  (up to 3.82 ns on ``clk`` in E8's slow view) is subtracted and clock to output turns negative.


Pins
====

Every signal pin sits on the die edge, on Metal3 on the west and east edges and on
Metal2 on the south edge. The north edge has none. A Metal3 pin is 0.72 um deep and
0.20 um wide, and a Metal2 pin 0.20 um wide and 0.72 um deep. The positions are pin
centres in E8's database. Pins are placed again in every floorplan, so the LEF of the
delivered views gives the final ones.

=====  =======  =====================================================  ====  =========================
Edge   Layer    Ports                                                  Pins  Position (um)
=====  =======  =====================================================  ====  =========================
west   Metal3   ``s_axis_bin_tdata``, ``tuser``, ``tvalid``            44    y 872.34 to 908.46
east   Metal3   ``m_axis_coef_tdata``, ``tuser``, ``tvalid``,          44    y 632.10 to 668.22
                ``tlast``, ``tready``
south  Metal2   ``scan_out[7:0]``, ``apb_paddr[1:0]``,                 22    x 795.36 to 815.52
                ``apb_pprot``, ``clk``, ``scan_in[7:0]``
south  Metal2   every other APB port, ``apb_pclk``,                    88    x 1038.24 to 1121.76
                ``apb_presetn``, ``rst_n``, ``scan_en``,
                ``test_mode``
=====  =======  =====================================================  ====  =========================

On each edge the pins stand 0.96 um (Metal2) or 0.84 um (Metal3) apart at the least.
The west pins face band A and the east pins band B, as the specification, section
Floorplan, describes. The south pins sit at the foot of the channel between PRIOR and
STATE, the only way through row 4, which stands on the core's bottom edge. The port list and the behaviour at each
port are in the interface specification, section Ports.


Supplies
========

The block has one supply, VDD and VSS. Its pins are vertical TopMetal1 straps across the
core. The block uses nothing above TopMetal1. In E8 there are 29 straps of each net, 2.2
um wide, VSS and VDD in turn 36.48 um apart. The first strap (VSS) is centred at x = 46.56 um
and the last (VDD) at x = 2125.92 um, so together they cover x = 45.46 um to 2127.02 um.
Each runs from y = 10.71 um (VSS) or 11.12 um (VDD) to y = 1429.06 um, and seven of the
VDD straps reach y = 1429.47 um.

TopMetal2 belongs to the chip, which feeds the block by dropping vias onto the TopMetal1
straps from its TopMetal2 straps, and may route TopMetal2 anywhere over the block. The
block's drop is judged with the chip grid that we assume here. Horizontal TopMetal2
straps alternate VDD and VSS every 50 um, the first VDD strap 25 um above the core's
lower edge, and each one feeds the TopMetal1 straps of its net where it crosses them
(406 feed points on each net). A chip grid with fewer or narrower straps must be checked
again with its own feed points. signoff/power_sources.toml holds the points and is
written by scripts/power_sources.tcl.

IR drop
-------

The block holds its static IR drop to 3% of the supply on each rail, measured from its
TopMetal1 pins. The chip's drop down to those pins adds to it, so the chip's budget for
the path from its supply to the block's cells is the chip's own drop plus the block's.
In run E7s (the whole sign-off of ECO run E7), with the feed points above, the block's worst
static drop was 2.36% of the supply (28.4 mV) on VSS and 0.20% (2.4 mV) on VDD, so the block
uses 2.36% of its 3%. The VSS figure is one repair buffer, ``u_mem_state/wire31704``, placed at
(2147.7, 71.5) um, beyond the last TopMetal1 strap at x = 2125.9 um; F1 read 0.31% and F4
0.20%.

TopMetal2 rules for the chip
----------------------------

The block draws no TopMetal2, so the kit's TopMetal2 rules over its area are the chip's
to meet (the kit's layout rules, section TopMetal2). Where two TopMetal2 lines over the
block run side by side for more than 50 um and one is wider than 5 um, rule TM2.bR asks
for 5 um between them, power straps included. The block's area also counts as empty in
the chip's global TopMetal2 density (TM2.c, at least 25%).


Clocks
======

The clocks and their periods are given in the specification, section Clocks. ``clk``
and ``apb_pclk`` are asynchronous, so the chip needs no phase relation between them. In
``shift`` both ports carry the shift clock. ``apb_pclk`` may stop while no APB access is
in progress and neither reset is asserted.

The block's timing assumes 0.2 ns of setup uncertainty and 50 ps of hold uncertainty at
each clock pin, driven through an sg13g2_buf_8. The chip's jitter and its skew to the
block's neighbours must fit inside that.

Latency and skew
----------------

The port budgets count from the mean clock arrival at the block's registers, so that
mean is the latency that the chip's tree must allow for at each clock pin. The table
gives sign-off's figures on the final database of ECO run E8 and its extracted parasitics
(run E8t). Port skew is the largest distance of a register on a port path from the mean, which
sign-off holds to 0.5 ns on ``clk`` and 0.75 ns on ``apb_pclk`` in ``func``.

============  ======  =================  ==============================
Clock         Corner  Mean arrival (ns)  Port skew (ns)
============  ======  =================  ==============================
``clk``       slow    2.990              0.382
``clk``       typ     1.903              0.262
``clk``       fast    1.299              0.212
``apb_pclk``  slow    0.671              0.012
``apb_pclk``  typ     0.419              0.010
``apb_pclk``  fast    0.274              0.009
============  ======  =================  ==============================

The ``clk`` registers spread over 1.61 ns at the slow corner (the clock skew that
sign-off reports). That spread lies between the block's own registers and is timed inside
the block; the ECO delays the clocks of 44 registers on purpose (useful skew, see the flow
description, section ECO). Towards the chip only the port registers count: at the slow
corner the furthest from the mean is ``u_coef_writer/last_accepted`` at 2.607 ns, 0.382 ns
early, and all 145 stay within 0.5 ns.

SRAM clock advance
------------------

Each SRAM clock pin is taken from the ``clk`` tree ahead of the registers, by 0.6 to 0.8
ns at the slow corner as designed (specification, section Timing plan), for the SRAM
read path. The chip needs to do nothing about it, since it lies inside the block and is
in the timing model. Measured with OpenSTA on E8's database and the parasitics of E8s,
without derates (the mean arrival then equals sign-off's), the advance is as below.
On pass F5's clock tree, on placement estimates at the slow corner, it was 0.668 to
0.765 ns for all eight (run C9); F5's extracted advance was not measured.

======  ================  ===================================================
Corner  Advance (ns)      Remark
======  ================  ===================================================
slow    0.714 to 1.060    STATE (0.714) to IFFT_Y (1.060), seven above 0.8 ns
typ     0.432 to 0.651    STATE (0.432) to IFFT_X (0.651)
fast    0.274 to 0.441    STATE (0.274) to AVG3 (0.441)
======  ================  ===================================================

In E8 only STATE stays inside the designed 0.6 to 0.8 ns at the slow corner, and the other
seven SRAMs are clocked 0.804 to 1.060 ns ahead. Sign-off's timing of E8 (run E8t) includes
that advance and meets setup and hold on every path.


Port budgets
============

The budgets are given as the delay outside the block, from the clock edge at the chip's
register to the block's pin, or from the pin to the chip's register. The block keeps the
rest of the period. The minimum input and output delays are zero.

=====================================  ========  ============================  ==================
Ports                                  Mode      Outside the block             Clock
=====================================  ========  ============================  ==================
``s_axis_bin_*``                       func      input 2.9 ns                  ``clk``
``m_axis_coef_tvalid``, tdata, tuser,  func      output 3.6 ns                 ``clk``
tlast
``m_axis_coef_tready``                 func      input 3.6 ns                  ``clk``
``apb_*``                              func      input and output 11 ns        ``apb_pclk``
``scan_en``, ``test_mode``,            func      40% of the period             the port's clock
``scan_in``, ``scan_out``
every port                             shift     40% of the period             shift clock
=====================================  ========  ============================  ==================

The bin inputs get little time outside because the receive FFT sits next to the west
edge, and the taps get more because the pre-equalizer sits across the die. The budgets
assume each input is driven by an sg13g2_buf_4 (an sg13g2_buf_8 on the clocks), each
output loaded with 10 fF, and the coefficient outputs with 20 fF.


Resets
======

``rst_n`` and ``apb_presetn`` are active low. Both may be asserted and released
asynchronously, since each is synchronized inside the block, and they need no order
between them. Each must stay low for at least 100 ns with both clocks running (the
specification, section Resets, gives the reason). What each reset alone does, and what
the ports show during it, are in the interface specification, section Reset behaviour at
the ports. With ``test_mode`` high the reset synchronizers are bypassed, and the resets
act directly.


APB
===

The block is an APB4 slave with a 12-bit byte address, so the chip's decoder gives it a
4 KB window and drives ``apb_psel`` for it. The register map, the access timing and the
response to an unmapped offset are in the interface specification, sections APB
interface and Registers.


Test
====

=========  ===========  =============  ====================================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ====================================================
func       0            0              ``clk`` and ``apb_pclk`` at their functional rates
shift      1            1              shift clock, 40 ns, on ``clk`` and ``apb_pclk``
=========  ===========  =============  ====================================================

The chip must hold ``scan_en`` and ``test_mode`` low in functional operation. In
``shift`` the two clock ports need no phase relation, since every chain keeps to one
clock domain. The block's clock gates pass the clock while ``scan_en`` is high, and
``test_mode`` bypasses the reset synchronizers so that the tester controls the resets
directly. Both resets must be asserted before ``scan_en`` falls (interface specification,
section Ports).

Scan chains
-----------

======  ============  =====  ===============  ================
Chain   Clock         Flops  In               Out
======  ============  =====  ===============  ================
0       ``clk``       1,152  ``scan_in[0]``   ``scan_out[0]``
1       ``clk``       1,152  ``scan_in[1]``   ``scan_out[1]``
2       ``clk``       1,152  ``scan_in[2]``   ``scan_out[2]``
3       ``clk``       1,153  ``scan_in[3]``   ``scan_out[3]``
4       ``clk``       1,152  ``scan_in[4]``   ``scan_out[4]``
5       ``clk``       1,152  ``scan_in[5]``   ``scan_out[5]``
6       ``clk``       1,153  ``scan_in[6]``   ``scan_out[6]``
7       ``apb_pclk``  88     ``scan_in[7]``   ``scan_out[7]``
======  ============  =====  ===============  ================

The chains are stitched by location after placement, so their order changes with every
placement. The scan stage writes it to ``build/pet_trainer/scan_chains.txt``, one line a
chain from ``scan_in`` to ``scan_out``, and the counts above are those of the chains in
E8's layout (stitched in run SC5 on pass F5's placement). Each chain has a buffer at each
end. In E8 the scan input of chains 0 to 6 also passes a delay cell before that buffer,
and the last flop of a chain reaches ``scan_out`` through one to three buffers.

The SRAMs have no BIST. They are tested through APB in ``func``, as the interface
specification, section Memory access, describes.
