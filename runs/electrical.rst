Electrical repair after every timing repair
===========================================

F1's worst setup path ended at a clock-gate enable driven by one ``nor2_1`` through 392 fF, with a
5.0 ns slew, and 48 slew and 96 capacitance pins were over at sign-off. The global-route stage had
repaired timing after its electrical repair and never repaired slew again, and no stage checked what
it left.

Fix
---

- ``repair_electrical`` (``repair_design``) follows every timing repair in every stage, and timing
  repair ends with a pass of sizing alone, so that repair_design's fanout buffers are sized for slack.
- ``check_electrical`` counts slew, capacitance and fanout violations at every loaded corner after
  each stage from placement on, in func and in shift, writes ``reports/STAGE_electrical_MODE.rpt``
  and fails the stage unless the miss is listed in ``signoff/pending`` under ``electrical_STAGE``.
- ``scan_en`` and ``test_mode`` are let free of case analysis while buffering, since both modes hold
  them constant and the repair commands leave such nets alone (record ``scan_enable.rst``).

Figures
-------

.. list-table:: Violations left by each stage (slew / capacitance / fanout)
   :header-rows: 1

   * - Stage
     - func
     - shift
     - Run
   * - Placement, first try
     - 3 / 0 / 0 (``scan_en`` at the SRAM wrappers, 2.60 ns)
     - not checked
     - P6
   * - Placement
     - 0 / 0 / 0
     - not checked
     - P6, P7
   * - Scan stitching
     - 0 / 0 / 0
     - 0 / 0 / 0
     - SC2
   * - Clock tree
     - 0 / 0 / 3 (tree buffers with 16 loads)
     - 0 / 0 / 3
     - C3
   * - Sign-off
     - 48 / 96 / 1
     - 
     - F1

The clock tree's fanout misses are fixed in the tree stage (record ``c2_c3_gated_clock_tree.rst``).
The global-route and ECO stages carry the same check; their figures and the sign-off figure after the
fix come with the next routed run.
