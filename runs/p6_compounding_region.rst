Compounding region and functional timing in the flow (P6)
=========================================================

This run was the first on the reworked flow: functional mode with ``scan_en`` and ``test_mode`` held
low by case analysis in every stage, a shift pass of its own, electrical repair after each timing
repair with a check that fails the stage, the fitted RC (``flow/rc/layer_rc.tcl``) from placement on,
and a Metal2 adjustment of 0.75 in the global route. On top of that, the compounding engine, the ports
of PRIOR and STATE, their memory wrappers and the coefficient writer were put in a region, the lower
strip of band B above row 4, sized from their cell area (323,513 um2) at the placement density::

  floorplan: compounding region 231.1 to 484.3 um, 19066 cells of 323513 um2

Results
-------

The compounding engine left the worst paths, and the transform took its place, squeezed into the
164 um left of band B::

  place: worst setup slack -0.286 ns at the slow corner (every check), TNS -0.320 ns
    u_ifft/difference_q[7] -> u_ifft/partial_qs_low[21]  -0.286
  scan: worst setup slack -0.397 ns at the slow corner (every check), TNS -1.037 ns

The first placement stopped on three slew violations at the SRAM wrappers' ``scan_en`` gates
(2.60 ns against 2.51 ns). ``buffer_ports`` and ``repair_design`` leave a net alone while its port
is held by case analysis, so the stage now frees ``scan_en`` and ``test_mode`` while it buffers. The
second placement was clean (0 slew, 0 capacitance, 0 fanout).

The placement's global route did not converge. With Metal2 at 0.75 it ended at an overflow of 4,123
after 50 extra iterations, and a probe with Metal2 at 0.65 on the same placement still left 2,834::

  Metal2   220844  116453  52.73%   1 / 3 / 941
  Metal3   386344  218883  56.65%   3 / 1 / 345
  Metal4   544852  148626  27.28%   1 / 8 / 1279
  Total   1737658  661542  38.07%   9 / 13 / 2834

Nearly every overflowing edge lies over row 4 (y 100 to 200 um), most of them vertical, on nets of the
transform (3,485 endpoints in the report), the top level and the APB register file. With the lower
strip closed to them, those cells spilled into the south band, and their nets crossed the SRAM row.
P5 without the region routed with no overflow at 0.65 (record G1).

Decision
--------

The region is switched off in ``flow/scripts/floorplan.tcl`` (``compound_region``), and the rest of
the rework stays. The scan_en tree, built for fanout and capacitance alone, held 1,468 buffers against
1,555 in G1. A region that leaves band B's lower strip open to the control, or the register before
the accumulator that the specification allows within the latency budget, are the next candidates for
the compounding paths.
