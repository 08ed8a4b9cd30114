Scan enable timed as in sign-off (SC2)
======================================

Until G1 the flow read the functional constraints with ``scan_en`` and ``test_mode`` free, so that
shift paths would get hold repair in the same pass. That timed ``scan_en`` into every scan enable at
the 7.14 ns functional period, although it is a constant in functional mode and toggles only around
the 25 MHz shift clock. At G1 most of the TNS (-1,458 ns) was ``scan_en`` into the SCE pins::

  scan_en -> u_compound/mixed_tap[14]/SCE   -1.235

Fix
---

- ``constraints/func.sdc`` holds ``scan_en`` and ``test_mode`` low by case analysis in every stage,
  as sign-off does.
- Shift gets a pass of its own (``shift_pass`` in ``flow/scripts/stage.tcl``): ``shift.sdc`` is read,
  slew, capacitance and fanout are repaired, hold is repaired from the clock tree on, shift setup,
  electrical and hold are checked, and ``func.sdc`` is read again.
- Both modes hold the two ports constant, and under case analysis ``buffer_ports`` and
  ``repair_design`` leave the nets alone. The first placement of P6 therefore stopped on three
  2.60 ns slews at the SRAM wrappers' ``scan_en`` gates. The stage now frees the two ports while it
  buffers (``with_scan_ports_free``), so their trees are built for fanout and capacitance alone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SC1 / G1 (before)
     - SC2 (after)
   * - Buffers in the scan_en tree
     - 1,555
     - 1,477
   * - Scan stage WNS, functional, slow
     - +0.293 ns
     - +0.401 ns
   * - Scan stage WNS, shift, slow
     - not timed apart
     - +1.956 ns
   * - Slew, capacitance and fanout violations after the scan stage (func, shift)
     - not checked
     - 0, 0

The tree is still bound by Liberty's fanout limit of 8 over 16,304 scan enables, so only 78 buffers
were recovered; the rest of the gain is in sizing. Hold in shift is repaired and checked from the
clock tree on (records of the later stages).
