=========================================
Placement's record route: GRT-0229 solved
=========================================

The placement stage ends with a global route whose overflow goes into the records and checks nothing.
From run P11 on it stopped in FastRoute's extra iterations, and the stage went on under the pending row
``place_record_route``::

   [INFO GRT-0102] Start extra iteration 7/50
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (199, 92) usage=65535 limit=2800

P12's database gave the same stop when it was tried again with the same settings (runs E6 to E8), and so
did the clean-checkout run W1, whose placed database is P12's byte for byte.

Cause
=====

Three routes of W1's ``4_place.odb`` with the stage's layer adjustments (Metal2 0.65, Metal3 0.5,
Metal4 and Metal5 0.15) and layers (Metal2 to Metal5), each in a session of its own at 3 or 4 threads,
separate the two things that differ from the later stages' routes:

=====  ======================================================  ===========================================
Trial  Session                                                 Result
=====  ======================================================  ===========================================
PR1    database only, no Liberty or constraints                overflow 0, 30 s
PR2    Liberty and functional constraints loaded, placement    GRT-0229 in extra iteration 7, as in the
       estimates, as in the stage                              stage
PR3    as PR2, with ``-critical_nets_percentage 0``            overflow 0 after 12 extra iterations, 23 s
=====  ======================================================  ===========================================

Without a timer the router logs GRT-0300 and routes no net as critical. With one loaded it gives the
critical nets their own cost, and that mode ran an edge's usage up to 65,535 and stopped. PR1 and PR3
ended with the same usage (2,002,034) and wire length (4,966,135 um). The route stages from the clock
tree on use the critical-net mode and have not stopped in it.

Fix and run PX
==============

The record route now runs with ``-critical_nets_percentage 0`` (``flow/scripts/place.tcl``), since
its figure is the overflow and no net's timing depends on it. Run PX is ``make place`` of commit
``7c318e2`` in a second work tree at 6 threads, synthesis included:

=========================================  =============================  =============================
Figure                                     W1 (P12's database)            PX
=========================================  =============================  =============================
``4_place.odb``                            MD5 3dc8b1a3...                the same MD5
Setup, slow                                +0.407 ns                      +0.407 ns
Record route                               GRT-0229, extra iteration 7    overflow 0 after 12 extra
                                                                          iterations (29 s)
Metal2 / Metal3 usage                      not reported                   48.0% / 49.6%
=========================================  =============================  =============================

The placed database does not depend on the thread count (6 in PX, 8 in W1). The synthesized netlists
differ only in the work tree's path inside their source attributes. The pending row
``place_record_route`` is removed.
