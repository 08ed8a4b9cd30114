Estimates before extraction
===========================

Record RC1 fitted each layer's RC to OpenRCX on this block and found the global route's Metal2 estimate
39.3% over the extraction, because the global route put 1.45 times the router's length on Metal2
(436 mm against 300 mm on the nets over 100 um), while Metal3 to Metal5 agreed within 2%. With the
platform's RC, the global route read 1.07 ns optimistic against the extraction.

Changes
-------

- Every stage before extraction sources ``flow/rc/layer_rc.tcl``, from placement on (``LAYER_RC_FILE``
  in ``flow/config.mk``). The file is a content stamp of the placement stage.
- The global route's Metal2 adjustment went from 0.65 to 0.75, in the global-route stage and in the
  placement's record route alike (runs P6 to C4; withdrawn after G2, see below). The router's Metal2 use was 300/436 of the global route's, so the
  global route's Metal2 capacity is cut by about that share, and the rest of the wire goes up to
  Metal3 as the router takes it. Metal2's RC is not scaled to absorb the difference.

Figures so far
--------------

.. list-table:: Record global route of the placement
   :header-rows: 1

   * - Run
     - Metal2 adjustment
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Overflow
   * - P5
     - 0.65
     - 48%
     - 50%
     - n/r
     - n/r
     - 0
   * - P7
     - 0.75
     - 57.6% of 137,423
     - 50.8%
     - 22.3%
     - 24.9%
     - 0

The placement's worst setup slack with the fitted RC was +0.414 ns (P7) against +0.321 ns with the
platform's (P5), on the same outline. Whether the Metal2 length now follows the router, and the two
correlation targets (median capacitance error within 5% on each layer, global-route WNS within 0.2 ns
of the extracted WNS), is measured by ``scripts/correlate_rc.py`` on the next routed run; it has not
been run on this flow yet.

After the clock tree (C4) the global route did not converge at 0.75, nor at 0.70, and converged at
0.65 only with the clock nets on the default rule (record ``g2_global_route.rst``). The adjustment is
back at 0.65, so the Metal2 estimate is expected to stay over the extraction; the miss stays listed.
