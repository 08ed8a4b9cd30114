===============================================================================
Whole run W6: ``make signoff`` of the repaired RTL, stopped at the global route
===============================================================================

Run W6 is ``make signoff`` in a fresh clone of ``f6e1791`` with ``build/`` linked to an empty folder,
at the flow's 8 threads, started at 21:55. It is the first whole run of the averager's and the APB
bridge's repairs and of each corner's layer RC (the fitted capacitance times 1.12 at slow and 0.88 at
fast), so its stage figures are judged on the slow corner's RC as sign-off extracts it, where W5's
were on the nominal fit. It stopped in the repair stage of the global route, 160 minutes in. Run W6a,
the same command on ``74536d7`` before the fold's shift moved to the capture stage, was stopped after
its scan stage (placement +0.130 ns on the averager's write into ``u_mem_avg0/wdata_q[47]``).

Stages
======

Times are from the databases' write times and the log.

===========  ====  ==========================================================================
Stage        Min   Result (slow corner)
===========  ====  ==========================================================================
synthesis    5     +1.667 ns, margin held; 63,491 cells besides 4,541 buffers
floorplan,   1     as planned
pdn
place        11    +0.248 ns, TNS 0 (``u_ifft/difference_q[15]`` into ``partial_qs_high[20]``;
                   the averager's write into ``u_mem_avg*/wdata_q`` +0.63 ns), pending
                   (margin_place, 0.714 ns)
scan         14    +0.212 ns, shift +2.046 ns, pending (margin_place)
cts          71    +0.093 ns, TNS 0, shift +0.131 ns, hold +0.050 ns at fast; 73 registers given
                   161 skew cells in two passes; pending (margin_cts, 0.428 ns)
grt          39    first route, repair, hold, port leaves and 211 antenna diodes with no overflow
                   (``5_grt_diodes.odb`` at 00:16)
grt repair   19    the fresh global route of the diode database: overflow 6 on Metal5
                   (GRT-0116); the stage failed and ``make`` stopped at 00:35
===========  ====  ==========================================================================

The tree stage took 71 minutes against W5's 37: on the scaled RC more registers fall under the
tree's margin, and the useful-skew passes and repairs around them take longer.

The overflow
============

The repair stage routes the saved diode database afresh in a session of its own, since repairs after
the antenna pass in the same session stopped with EST-0104 (run G3). That route ended::

   Metal5          590087        181395           30.74%             1 /  0 /  6
   Total          1753150        655689           37.40%             1 /  0 /  6
   [ERROR GRT-0116] Global routing finished with congestion.

Run GD1 repeated it with ``-allow_congestion`` and a congestion report. All six overflows stand in one
column of gcells, x 1353.6 to 1360.8 um and y 0 to 72 um, each one track over (capacity 17 to 22).
The column holds the VSS TopMetal1 strap at x 1358.7 um, whose via stacks land on 1.9 by 0.6 um
Metal5 pads at every rail. The nets in it are the APB side's (``access_*``, ``u_apb_regs``,
``u_apb_bridge``, the port buffers and the ``apb_pclk`` tree), which sits in the south band below
the lower SRAM row (picture below, brown).

===========  ===========================================  ========  =======
Run          Change to the fresh route                    Overflow  Minutes
===========  ===========================================  ========  =======
GD1          none (Metal4 and Metal5 adjusted by 0.15)    6         13
GD2          100 congestion iterations in place of 50     still     stopped
                                                          over at   after
                                                          50        33
GD3          Metal4 and Metal5 adjusted by 0.10           0         13
===========  ===========================================  ========  =======

Metal4 and Metal5 are 23% and 31% used, so the flow now adjusts them by 0.10 (``8ebf12e``). No
whole run has used that setting yet, so its effect on detailed routing and timing is not known.

Layout picture
==============

``runs/w6_place_layout.png`` is ``flow/scripts/picture.py`` on the DEF of W6's
``5_grt_diodes.odb``, cells coloured by unit: the averager (red) at the top centre and right, the APB
side (brown) in the south band at the bottom centre, where the overflow stands.

What was not run
================

W6 reached neither detailed routing nor the ECO, so it has no sign-off figures, views or own checks,
and the RC correlation's new reference has not been measured. The stage margins of placement, scan
and the tree are missed, as they were in W5; their rows in ``signoff/pending`` still give W5's figures.
