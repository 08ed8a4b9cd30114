=================================================
Trials G6a and G6b: the global route's slew pins
=================================================

The global route stage of pass F5 (G5) ends with two slew pins over in both modes, which the stage
reports against the pending row ``electrical_grt``::

   Pin                                    Limit    Slew   Slack
   u_state_port/_648_/A                    2.51    3.05   -0.55 (VIOLATED)
   u_state_port/_646_/Y                    2.51    3.05   -0.54 (VIOLATED)

Cause
=====

``u_state_port/_646_`` is a nor2_1 at (1913, 40) um, in the south band under the SRAM of
``u_mem_state``, and its only load, the nand2_1 ``_648_``, sits at (1907, 184) um, above it. The SRAM
covers x = 1365.6 to 2150.1 um, out to the core's east edge, and blocks the vertical layers, so the
global route goes round its west end: west on Metal3 to x = 1404 um, down past the SRAM between x = 1325 and 1375
um, and back east along the bottom gcell row. That is 1.4 mm of wire (1,116 um on Metal3) for 150 um
between the pins, 0.24 pF on a nor2_1. We read the guides of G5's ``5_grt.odb`` and timed the net
there with the fitted RC.

The stage repairs electrical limits and then routes the nets that repair and legalization changed,
and the check reads the routes that this last incremental route leaves.

Trials
======

Both trials ran the global route repair (``grt_repair.tcl``) again on G5's diode database
(``5_grt_diodes.odb``) in a second work tree at 6 threads, with a changed script; nothing else
differed from G5.

G6a added up to two more rounds after the last incremental route: estimate on the new routes, repair
design, legalize, route the changes. Both pins were still over before the second round, and in it
repair_design resized nothing and added no buffer. It buffers a net along its Steiner tree, which is
150 um long here, and sizing the nor2 alone does not bring 0.24 pF under the limit. The run was stopped
in its closing checks once this was clear.

G6b put a sg13g2_buf_8 next to each driver that is still over its slew limit on the new routes
(``insert_buffer -net ... -location``), then legalized and routed the changes:

============================================  ======================  ======================
Figure (slow unless named)                    G5                      G6b
============================================  ======================  ======================
Slew, capacitance, fanout pins, func          2 / 0 / 0               0 / 0 / 0
Slew, capacitance, fanout pins, shift         2 / 0 / 0               0 / 0 / 0
Setup, func, TNS                              -0.583 ns, -5.138 ns    -0.583 ns, -5.138 ns
Setup, shift                                  +0.158 ns               +0.158 ns
Hold, slow / typ / fast (func)                +0.121 / +0.085 /       +0.121 / +0.085 /
                                              +0.050 ns               +0.050 ns
Overflow after the diodes                     0                       0
============================================  ======================  ======================

G6b's first run found the buffer by the name given to ``insert_buffer``, which the command extends,
so the stage failed on that lookup although the electrical figures were already clean. The second run
looks for the buffer on the driver's net and passed.

What was not done
=================

The step is not in the flow. It changes the global route of the layout that sign-off passed, and with
it the detailed route and the ECO, whose setup margin at slow is +0.019 ns. It waits for the next
change upstream of the route, which needs a whole run anyway. G6b was not routed in detail, and no
other net of the block was checked for a detour of this kind beyond the stage's own electrical check.
