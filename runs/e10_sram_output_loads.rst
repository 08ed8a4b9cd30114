=======================================================================
Trial E10: SRAM output loads on W7's final database
=======================================================================

W7's sign-off failed ``u_mem_avg3/u_macro/A_DOUT[63]`` at 64.92 fF against the SRAM's 64 fF at the
slow corner (``runs/w7_whole_run.rst``). The ECO had seen the pin over 95% of the limit but left it,
since its path had 0.225 ns of setup slack and a buffer needs 0.3 ns. E10 finds what loads the pin,
why the flow's repair and checks let it through, and tries the new repair on a copy of W7's
``6_final.odb``.

What loads the pin
==================

The net ``u_mem_avg3/macro_dout[63]`` has one sink, the wire buffer ``u_mem_avg3/wire28854``
(sg13g2_buf_4), which repair_design placed 204 um west of the pin. The pin sits on the SRAM's top edge
at the east end (x = 2144.6 um); the route goes up 8.5 um on Metal2, west 204.2 um on Metal3 and up
again to the buffer, 231.8 um in all. The path then runs through two more wire buffers to
``u_mem_avg3/rdata[63]``.

==============================  ===========================================================
Part of the load (slow corner)  fF
==============================  ===========================================================
Wire to ground                  14.35 (12.81 nominal times 1.12)
Coupling to the clock leaf      16.44 (``clknet_6_63__leaf_clk_regs``)
Coupling to other SRAM outputs  29.39 (``macro_dout[61]``, ``[51]``, ``[49]``, ``[48]``)
Other coupling                  1.11
buf_4 input pin                 3.63 (rise)
Total                           64.92
==============================  ===========================================================

The wire is 61.29 fF of the 64.92 fF, and three quarters of it is coupling to the nets that run beside
it in the same channel. The ECO's extraction and sign-off's give the same figure, since both use the
kit's rules and scale the capacitance by 1.12.

Why the repair did not hold it
==============================

The kit's SRAM Liberty gives ``max_capacitance : 0.064`` on the ``A_DOUT`` bus group and not on its
pins, and the timer does not pass it down. With the Liberty alone the timer counts no capacitance
violation on W7's final database and sign-off's extraction, so repair_design never held the SRAM
outputs to its 80% target, and the ECO's last check (``0 slew, 0 capacitance and 0 fanout
violations``) passed the layout. On the same database, the ECO's own selection (a 60.8 fF design
limit read back from ``report_check_types -violators``) listed ``A_DOUT[63]`` but missed
``u_mem_avg0/u_macro/A_DOUT[37]`` at 61.64 fF, and at a 64 fF design limit it listed no SRAM output
at all, while the verbose report of the same session gave 64.92 fF for ``A_DOUT[63]``. Why the
short report leaves them out was not found.

The global routes read these loads low. On a fresh global route of W7's ``5_grt.odb`` (the stage's
adjustments and layer RC, 6 minutes at 4 threads), the 508 outputs that the ECO left alone compare
with sign-off's loads as follows (246 outputs with an estimate of 20 fF or more):

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
Sign-off over global route, median          0.99
Sign-off over global route, 90th / max      1.28 / 1.42 (``u_mem_avg1`` ``A_DOUT[45]``)
``u_mem_avg3/u_macro/A_DOUT[63]``           48 fF estimated, 64.92 fF signed off
==========================================  ==========================================

==========  =========================  ============================================
Target      Outputs over it (global)   Outputs over 60.8 fF at sign-off not caught
==========  =========================  ============================================
80%         2                          2
75%         9                          1
70%         27                         0
65%         48                         0
==========  =========================  ============================================

Change
======

``flow/scripts/sram_outputs.tcl`` reads the limit from the SRAM Liberty files and each output's load
from ``report_net`` at every corner. It is used in two stages:

- The ECO repairs every output over 95% of the limit in every pass. With 0.3 ns of setup slack the
  output gets a buffer beside the pin as before. With less, the buffers and inverters that it drives
  move beside the pin, which adds no cell. A pass runs again while an output is over the limit, and
  the stage fails on an output over the limit after the last extraction (``eco_sram_capacitance``).
- The global route repair holds the outputs to 65% of the limit on the global routes, in the same
  way, before its setup repair. At 80%, the repair's margin for other nets, it would have missed both
  outputs over 60.8 fF.

Trial
=====

``build/trial/trial_sram.tcl`` (not committed) runs ``sram_output_repair eco 0.95`` on a copy of W7's
``6_final.odb`` with sign-off's SPEF files as the starting parasitics, then the ECO pass's steps:
legalization with the old cells locked, the touched nets unrouted, incremental global and detailed
route, fill, and the ECO's extraction. 4 threads; the repair, legalization and route took 20 minutes,
two detailed route iterations (12 violations, then 0).

::

   eco: u_mem_avg3/u_macro/A_DOUT[63] 64.92 fF, only 0.230 ns of setup slack for a buffer;
        moved beside the pin: u_mem_avg3/wire28854 (229 um)
   trial: 2 nets routed again: u_mem_avg3/macro_dout\[63\], u_mem_avg3/net28853
   trial: u_mem_avg3/wire28854 now at 2144.64 888.30

==========================================  ==================  ==================
Figure (slow corner unless given)           Before (W7 final)   After (E10)
==========================================  ==================  ==================
``u_mem_avg3/u_macro/A_DOUT[63]``           64.92 fF            6.43 fF
SRAM outputs over 64 fF, of 512             1                   0
SRAM outputs over 60.8 fF                   2                   1 (avg0 [37], 61.64)
Setup through ``A_DOUT[63]``                +0.230 ns           +0.304 ns
Worst setup, func / shift                   +0.021 / +0.507 ns  +0.021 / +0.507 ns
Worst hold, slow / typ / fast (func)        +0.077 / +0.051 /   +0.077 / +0.051 /
                                            +0.051 ns           +0.051 ns
Router markers, antenna nets                0, 0                0, 0
==========================================  ==================  ==================

The SRAM's clock-to-output delay fell from 5.700 to 5.579 ns with the lighter load, and the moved
buffer now drives 95 fF (0.248 ns, against 0.258 ns before), so the path gained 0.074 ns.

The committed check (``check_sram_outputs``) fails W7's final database with sign-off's SPEF
(``FAIL: 1 SRAM outputs over their capacitance limit``, ``A_DOUT[63]`` 64.92 fF) and passes E10's.

The global route step (``build/trial/grt_smoke.tcl``, not committed) ran on a fresh global route of
W7's ``5_grt.odb``, 4 threads, 10 minutes. Its first form stopped in ``insert_buffer`` with a
floating point exception in the legalizer, since no legalization had run in the session, so the
stage now legalizes first. It then buffered 52 outputs between 41.7 and 51.9 fF, among them
``u_mem_avg3/u_macro/A_DOUT[63]`` (47.6 fF, 0.407 ns of slack there) and
``u_mem_avg0/u_macro/A_DOUT[37]``, moved no sink, and left no output over 65% after legalization and
the incremental route. The worst setup slack on the global routes stayed at -0.160 ns (this fresh
route reads lower than the stage's -0.084 ns).

What E10 does not show
======================

The trial used the selection of the previous ECO code, which missed ``u_mem_avg0/u_macro/A_DOUT[37]``
(61.64 fF, 0.903 ns of slack), so that output got no buffer here. The whole ECO with the change was
not run, nor sign-off on E10's database. The global route step was run alone, without the stage's
later repairs, the detailed route or the ECO, so whether its 52 buffers leave the ECO nothing to do
on the SRAM outputs is not known.
