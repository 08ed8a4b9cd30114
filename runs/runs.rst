====
Runs
====

Every run that decided something, newest last. Slack is setup slack at the slow corner (1.08 V,
125 C) with 5% derates and 0.2 ns uncertainty, from the stage's own report. Before the clock tree
the clocks are ideal and the SRAM clock pins carry the planned -0.7 ns. Hold, DRC and LVS are not
judged before routing (n/r). Cells are the synthesized netlist's, ABC's buffers included, and area is
its standard-cell area without the 617,370 um2 of the eight SRAMs. From the scan stage on, area is the
stage's design area (cells and SRAMs) and hold is the stage's worst over its corners (slow and fast until C1, slow, typical and fast in both modes from C2 on).

.. list-table::
   :header-rows: 1
   :widths: 6 22 10 9 9 7 9 7 11 25

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells, area (um2)
     - Record
   * - S1
     - first full RTL, 16 taps
     - synthesis
     - +0.37
     - 0
     - n/r
     - n/r
     - n/r
     - 66,555; 910,357
     - `First synthesis <s1_first_synthesis.rst>`_
   * - P1
     - as S1, first floorplan
     - placement
     - -3.45
     - -491
     - n/r
     - 1,758
     - n/r
     - n/a
     - `First placements <p1_first_placements.rst>`_
   * - S2
     - multiplies split, skid head registered
     - synthesis
     - +1.94
     - 0
     - n/r
     - n/r
     - n/r
     - 66,328; 939,162
     - `Multiplies in two stages <s2_multiply_split.rst>`_
   * - S3
     - as S2, WINDOW_TAPS 12
     - synthesis
     - n/a
     - n/a
     - n/r
     - n/r
     - n/r
     - 66,027; 932,380
     - `Window length and size <s3_window_length.rst>`_
   * - P2
     - as S2, placement density 0.60
     - placement
     - -0.454
     - -23.7
     - n/r
     - 0
     - n/r
     - 66,897; 891,235 without buffers
     - `Placement at density 0.60 <p2_density.rst>`_
   * - P3
     - WINDOW_TAPS 12, blend registered
     - placement
     - -0.854
     - -3.56
     - n/r
     - 0
     - n/r
     - 66,746; 935,745
     - `IFFT operand select <p3_ifft_select.rst>`_
   * - P4
     - IFFT operands registered
     - placement
     - -0.290
     - -2.49
     - n/r
     - 0
     - n/r
     - 66,756; 888,889 without buffers
     - `Registered IFFT operands <p4_registered_operands.rst>`_
   * - P5
     - compounding byte products
     - placement
     - +0.321
     - 0
     - n/r
     - 0
     - n/r
     - 66,586; 893,140 without buffers
     - `Byte products in the compounding engine <p5_byte_products.rst>`_
   * - SC1
     - as P5, scan stitched
     - scan
     - +0.293
     - 0
     - n/r
     - n/r
     - n/r
     - 1,765,109 design area
     - `Scan chains and the first clock tree <c1_scan_and_clock_tree.rst>`_
   * - C1
     - as SC1, clock tree
     - clock tree
     - -0.566
     - -1.53
     - +0.050
     - n/r
     - n/r
     - 1,879,276 design area
     - `Scan chains and the first clock tree <c1_scan_and_clock_tree.rst>`_
   * - G1
     - as C1, global route
     - global route
     - -1.309
     - -1458
     - -0.226
     - 0
     - n/r
     - 1,901,553 design area
     - `First global route <g1_first_global_route.rst>`_
   * - R1
     - as G1, fill and detailed route
     - detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 2 markers, 20 antenna nets
     - 93,881 fill cells
     - `First detailed route and whole sign-off <f1_first_full_pass.rst>`_
   * - RC1
     - R1's database, RC fit
     - correlation
     - -2.379 extracted
     - n/a
     - n/r
     - n/a
     - n/a
     - 9,124 nets over 100 um
     - `Per-layer RC fitted to OpenRCX <rc_correlation.rst>`_
   * - F1
     - R1, whole sign-off
     - sign-off
     - -3.223
     - -49.2
     - -0.141
     - n/a
     - 1 (M2.b), LVS pass
     - n/a
     - `First detailed route and whole sign-off <f1_first_full_pass.rst>`_
   * - P6
     - RTL 2be8789, flow 5661d58 with the compounding region on: func with scan held, fitted RC, electrical checks
     - placement, scan
     - -0.286; -0.397 after scan
     - -0.32; -1.04
     - n/r
     - 4,123 (Metal2 at 0.75), 2,834 (0.65)
     - n/r
     - 1,766,535 (design)
     - `Compounding region and functional timing in the flow <p6_compounding_region.rst>`_
   * - P7
     - as P6, region off
     - placement
     - +0.414
     - 0
     - n/r
     - 0 (Metal2 at 0.75)
     - n/r
     - n/r
     - `Estimates before extraction <estimates.rst>`_
   * - SC2
     - P7, scan_en tree for fanout and capacitance, shift pass
     - scan
     - +0.401; shift +1.956
     - 0
     - n/r
     - n/r
     - n/r
     - 1,477 scan_en buffers
     - `Scan enable timed as in sign-off <scan_enable.rst>`_
   * - C2
     - SC2, gates cloned into groups of 8, three corners
     - clock tree (failed)
     - -1.531
     - -47.0
     - +0.050
     - n/r
     - n/r
     - 777 clock gates
     - `Gated clock tree <c2_c3_gated_clock_tree.rst>`_
   * - C3
     - SC2, at most 8 copies of a gate, long tree nets buffered
     - clock tree (failed: fanout 16 on 3 buffers, shift setup -0.869)
     - -0.538
     - -1.07
     - +0.050
     - n/r
     - n/r
     - 232 clock gates
     - `Gated clock tree <c2_c3_gated_clock_tree.rst>`_
   * - C4
     - as C3 with the tree fanout split and setup repair in the shift pass
     - clock tree
     - -0.538; shift +0.009
     - -1.07
     - +0.044
     - n/r
     - n/r
     - 232 clock gates, 3 tree buffers copied
     - `Gated clock tree <c2_c3_gated_clock_tree.rst>`_
   * - G2
     - C4, flow af1f378: clock nets on the default rule, Metal2 at 0.65
     - global route (first route only; repair routes not finished)
     - n/a
     - n/a
     - n/a
     - 0 (probes: 308 at Metal2 0.75, 38 at 0.70)
     - n/r
     - n/a
     - `Global route of the reworked flow <g2_global_route.rst>`_
   * - P8
     - every SRAM on its row's bottom edge (flow 81bb07b)
     - placement
     - -0.230
     - -0.23
     - n/r
     - 0
     - n/r
     - n/a
     - `Global route across the macro rows <g3_macro_rows.rst>`_
   * - SC3
     - P8
     - scan
     - -0.092; shift +1.712
     - -0.09
     - n/r
     - n/r
     - n/r
     - 1,460 scan_en buffers
     - `Global route across the macro rows <g3_macro_rows.rst>`_
   * - C5
     - SC3
     - clock tree
     - -0.284; shift +0.043
     - -1.70
     - +0.050
     - n/r
     - n/r
     - 232 clock gates
     - `Global route across the macro rows <g3_macro_rows.rst>`_
   * - G3
     - C5, antenna margin 30%
     - global route (failed: hold, shift setup, electrical)
     - -1.612; shift -0.338
     - -44.9
     - -0.202
     - 0 (first route at once)
     - n/r
     - 220 antenna diodes
     - `Global route across the macro rows <g3_macro_rows.rst>`_
   * - R2
     - G3 published by hand
     - detailed route and antenna rounds; ECO stopped (GRT-0116)
     - -1.893 (extracted)
     - n/a
     - -0.155 (extracted)
     - n/a
     - 0 markers
     - 1 antenna net left
     - `Routing and sign-off of the reworked flow <f2_reworked_flow.rst>`_
   * - F2
     - R2 without the ECO, whole sign-off
     - sign-off
     - -1.893
     - -57.1
     - -0.155
     - n/a
     - 0, LVS pass
     - 84,890 placed cells
     - `Routing and sign-off of the reworked flow <f2_reworked_flow.rst>`_
   * - P9
     - P8's floorplan with a region per band, on a copy of the flow (not kept)
     - placement and a global-route probe
     - -0.040 (trial 4); -0.562 (trial 5)
     - -0.51; -6.34
     - n/r
     - 6,205; 0
     - n/r
     - n/a
     - `Placement regions for the logic bands <p9_band_regions.rst>`_
   * - R3
     - G3 published by hand; ECO with the layer adjustments, on a copy of the flow
     - detailed route, antenna rounds and ECO (failed: hold, shift setup, electrical, 2 antenna nets)
     - -1.148 (extracted)
     - -9.08
     - -0.007 (extracted)
     - n/a
     - 0 markers
     - 10 hold buffers, 53 cells resized
     - `Routing and sign-off of the reworked flow <f2_reworked_flow.rst>`_
   * - F3
     - R3, whole sign-off
     - sign-off
     - -1.148
     - -9.08
     - -0.007
     - n/a
     - 76,414 (minimum area), LVS pass
     - 84,949 placed cells
     - `Routing and sign-off of the reworked flow <f2_reworked_flow.rst>`_
   * - E1
     - R3's routed database from disk, the ECO with its wires kept through the extraction, on a copy of the flow
     - ECO (one pass)
     - -1.244 (extracted)
     - -10.6
     - -0.007 (extracted)
     - n/a
     - 0 router violations
     - 71 cells resized, 10 hold buffers
     - `ECO on the saved routed design <e1_eco_stage.rst>`_
   * - E2
     - as E1, the ECO stage of ``b401e97``
     - ECO (two passes; stopped in the third)
     - -1.274 (extracted)
     - n/a
     - +0.050 (extracted)
     - n/a
     - 0 router violations
     - 4 more hold buffers
     - `ECO on the saved routed design <e1_eco_stage.rst>`_
   * - E3
     - as E1, three ways of buffering in the ECO, on a copy of the flow (not kept)
     - ECO (stopped: EST-0104, RSZ-0074, signal 11)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/r
     - n/a
     - `Whole pass of the reworked flow <f4_full_pass.rst>`_
   * - C6
     - ``b401e97`` from an empty build (P10 and SC4 reproduce P8 and SC3)
     - clock tree
     - -0.287
     - -0.487
     - +0.050
     - n/r
     - n/r
     - 193 gate copies
     - `Whole pass of the reworked flow <f4_full_pass.rst>`_
   * - G4
     - C6, repair after the antenna diodes in a new session
     - global route
     - -0.719; shift +0.009
     - -4.81
     - +0.051
     - 0 and 0
     - n/r
     - 248 antenna diodes
     - `Whole pass of the reworked flow <f4_full_pass.rst>`_
   * - R4
     - G4
     - detailed route and antenna rounds
     - -1.010 (extracted, before the ECO)
     - n/a
     - -0.026 (extracted)
     - n/a
     - 0 markers
     - 0 antenna nets (254 diodes in three rounds)
     - `Whole pass of the reworked flow <f4_full_pass.rst>`_
   * - E4
     - R4, ECO stage
     - ECO (three passes)
     - -0.994 (extracted); shift -0.080
     - -7.51
     - +0.024 (extracted)
     - n/a
     - 0 markers
     - 2 antenna nets, 44 hold buffers
     - `Whole pass of the reworked flow <f4_full_pass.rst>`_
   * - F4
     - E4, whole sign-off (``make signoff``), flow ``b401e97``
     - sign-off (FAIL on two stale pending rows; F4s: timing OPEN)
     - -0.994; shift -0.080
     - -7.51
     - +0.024
     - n/a
     - 0, LVS pass
     - 84,814 placed cells
     - `Whole pass of the reworked flow <f4_full_pass.rst>`_
   * - F4s
     - F4's layout, ``signoff run --only slack`` with the stale hold and recovery rows removed
     - timing group of sign-off
     - -0.994; shift -0.080
     - -7.51
     - +0.024
     - n/a
     - n/r
     - verdict OPEN (PARTIAL run)
     - `Whole pass of the reworked flow <f4_full_pass.rst>`_
   * - CT1
     - trial of the clock-tree stage on F4's stitched database (RTL ``2be8789``): clock gates clustered within 100 um
     - clock tree (FAIL: one SRAM clock-pin slew)
     - -0.188
     - -0.461
     - +0.040
     - n/r
     - n/r
     - typical skew 0.757 ns
     - `Pass F5 <f5_pass.rst>`_
   * - CT2
     - as CT1, with tree buffers every 300 um
     - clock tree
     - +0.079
     - 0
     - +0.035
     - n/r
     - n/r
     - typical skew 0.649 ns, mean arrival 2.845 ns at slow
     - `Pass F5 <f5_pass.rst>`_
   * - P11
     - RTL ``757d3af`` (blend subtraction a stage earlier), flow ``b7f63e0``: electrical repair to 50% of the slew and 80% of the capacitance limits
     - placement (stopped in the record route, GRT-0229)
     - +0.407
     - 0
     - n/r
     - n/r (router stopped)
     - n/r
     - 58% utilization
     - `Pass F5 <f5_pass.rst>`_
   * - P12
     - as P11, record route under a pending row
     - placement
     - +0.407
     - 0
     - n/r
     - n/r (router stopped)
     - n/r
     - 58% utilization
     - `Pass F5 <f5_pass.rst>`_
   * - SC5
     - P12 stitched
     - scan
     - +0.356
     - 0
     - n/r
     - n/r
     - n/r
     - 1,468 scan_en buffers
     - `Pass F5 <f5_pass.rst>`_
   * - C7
     - SC5, flow ``cd04782``: clustered gates, 300 um buffer distance, port-register leaves
     - clock tree (FAIL: STATE clock-pin slew 0.54 ns)
     - -0.097
     - -0.309
     - +0.047
     - n/r
     - n/r
     - typical skew 0.805 ns
     - `Pass F5 <f5_pass.rst>`_
   * - C8
     - SC5, flow ``f58317a`` (SRAM taps held to a pin slew of 0.30 ns)
     - clock tree (stopped: no tap for IFFT_Y)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - -
     - `Pass F5 <f5_pass.rst>`_
   * - C9
     - SC5, flow ``80d546a`` (SRAM buffer at 7/8 of the way where only the slew misses)
     - clock tree
     - -0.097
     - -0.889
     - +0.051
     - n/r
     - n/r
     - typical skew 0.805 ns, 0 clock pins over 150 ps
     - `Pass F5 <f5_pass.rst>`_
   * - G5
     - C9, flow ``80d546a``
     - global route
     - -0.583; shift +0.158
     - -5.14
     - +0.050
     - 0 and 0
     - n/r
     - 193 diodes, 2 slew pins over
     - `Pass F5 <f5_pass.rst>`_
   * - R5
     - G5, flow ``80d546a``
     - detailed route
     - -0.793; shift -0.173 (extracted before the ECO)
     - n/r
     - -0.002 (extracted, fast)
     - n/a
     - 0 markers
     - 107, 14, 2, 0 antenna nets in the rounds, 215 diodes
     - `Pass F5 <f5_pass.rst>`_
   * - E5
     - R5, flow ``80d546a``: three passes, then antenna rounds 5, 1, 0
     - ECO
     - -0.561; shift +0.068
     - -4.16
     - +0.035
     - n/a
     - 0 markers, 0 antenna nets
     - 0 / 5 / 15 electrical (the flow's count)
     - `Pass F5 <f5_pass.rst>`_
   * - F5t
     - F5's final database, ``signoff run --only slack,clocks,electrical,antenna``
     - timing, clocks, electrical and antenna groups of sign-off (FAIL on two stale pending rows, otherwise OPEN)
     - -0.561; shift +0.068
     - -4.16
     - +0.035
     - n/a
     - 0 antenna nets
     - 0 slew / 5 capacitance pins; port skew 0.606 ns; clock slew 250 ps
     - `Pass F5 <f5_pass.rst>`_
   * - E6
     - R5, ECO with useful skew (by pin property), clock-pin and SRAM-output buffers
     - ECO (database kept aside: the stage stopped after publishing, its script edited while it ran)
     - -0.038; shift +0.061
     - -0.038
     - +0.050
     - n/a
     - 0 markers, 0 antenna nets
     - 33 registers given delay cells, 91 hold buffers
     - `ECO runs E6 to E8 <e6_e8_clock_side_eco.rst>`_
   * - E7
     - R5, ECO with useful skew by path ends, port-register wire buffers resized
     - ECO, final, GDS, views
     - -0.037; shift +0.061
     - -0.037
     - +0.050
     - n/a
     - 0 markers, 0 antenna nets
     - 44 registers, 60 delay cells, 91 hold buffers; 0 / 0 / 14 electrical (the flow's count)
     - `ECO runs E6 to E8 <e6_e8_clock_side_eco.rst>`_
   * - E7t
     - E7's final database, ``signoff run --only slack,clocks,electrical,antenna``
     - timing, clocks, electrical and antenna groups of sign-off (FAIL on three stale pending rows, otherwise OPEN)
     - -0.037 (1 endpoint); shift +0.062
     - -0.037
     - +0.048
     - n/a
     - 0 antenna nets
     - 0 slew / 0 capacitance pins; port skew 0.382 ns; clock slew 92 ps
     - `ECO runs E6 to E8 <e6_e8_clock_side_eco.rst>`_
   * - E7s
     - E7's final database, ``bash scripts/signoff.sh``
     - whole sign-off: SIGNOFF OPEN (29 passed, slack open); own checks 10 of 10
     - -0.037
     - -0.037
     - +0.048
     - n/a
     - 0 (862 rules), LVS pass
     - 85,162 placed cells, 48.83 mW, IR 2.36% VSS
     - `ECO runs E6 to E8 <e6_e8_clock_side_eco.rst>`_
   * - E8
     - R5, E7 and delay cells for port registers within 0.25 ns of the mean (second work tree)
     - ECO, final, GDS, views
     - +0.019; shift +0.061
     - 0
     - +0.050
     - n/a
     - 0 markers, 0 antenna nets
     - 44 registers, 60 delay cells, 91 hold buffers; 0 / 0 / 14 electrical (the flow's count)
     - `ECO runs E6 to E8 <e6_e8_clock_side_eco.rst>`_
   * - E8t
     - E8's final database, ``signoff run --only slack,clocks,electrical,antenna``
     - timing, clocks, electrical and antenna groups of sign-off (FAIL on one stale pending row, otherwise PASS)
     - +0.019; shift +0.062
     - 0
     - +0.048
     - n/a
     - 0 antenna nets
     - 0 / 0 / 0 electrical; port skew 0.382 ns; clock slew 92 ps
     - `ECO runs E6 to E8 <e6_e8_clock_side_eco.rst>`_
   * - E8s, E8x
     - E8's final database, ``signoff run --record`` (second work tree), then ``--only size,equiv,gatesim``
     - whole sign-off: SIGNOFF FAIL only on size, equiv and gatesim, which lacked the synthesized netlist in the work tree and passed in E8x; 27 passed
     - +0.019
     - 0
     - +0.048
     - n/a
     - 0 (862 rules), LVS pass
     - 85,163 placed cells, 48.82 mW, IR 2.36% VSS
     - `ECO runs E6 to E8 <e6_e8_clock_side_eco.rst>`_
   * - RC2
     - G5 against E8's final database and R5's routed one, ``scripts/correlate_rc.py --before-eco``
     - correlation
     - -0.583 global route; +0.196 extracted (E8), -0.337 (R5)
     - n/a
     - n/r
     - n/a
     - n/a
     - Metal2 +42.0%: 163 mm of the estimate's pin connections, gcell wire -7.7% on the median net
     - `Per-layer RC fitted to OpenRCX <rc_correlation.rst>`_
   * - G6a, G6b
     - G5's diode database, ``grt_repair.tcl`` with more repair rounds (G6a) or a buffer at each detour's driver (G6b), 6 threads, second work tree
     - global route (G6a stopped in its checks)
     - -0.583; shift +0.158 (G6b)
     - -5.14
     - +0.050
     - 0
     - n/r
     - G6a 2 slew pins left; G6b 0 slew, capacitance and fanout pins, 1 buffer
     - `Trials G6a and G6b <g6_detour_trials.rst>`_
   * - E8o
     - E8's final database, E8s's currents and SPEF; the own checks of ``scripts/signoff.sh`` one by one (scan shift, four-state, targets, layers, EM, margins, clocks)
     - own checks: 7 of 7 passed (the views' check had passed on E8's views; RC correlation in RC2)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8 of 8 chains shift; EM worst 0.551 of the limit; register clock-pin slew 92 ps at typ
     - `Whole run W1 <w1_whole_run.rst>`_
   * - W1s
     - W1's final database, ``make signoff`` (``scripts/signoff.sh``: ``signoff run --record``) from the clean checkout of ``01096e8``
     - whole sign-off: SIGNOFF PASS (30 passed, 4 n/a)
     - +0.019; shift +0.062
     - 0
     - +0.048
     - n/a
     - 0 (862 rules), LVS pass
     - 85,163 placed cells, 48.82 mW, IR 2.36%
     - `Whole run W1 <w1_whole_run.rst>`_
   * - W1
     - ``make signoff`` from a clean checkout of ``01096e8``, empty build, 8 threads (7 h 20 min)
     - whole run: stages as F5 and E8 (same MD5 or DEF), SIGNOFF PASS (W1s), own steps 9 of 10 (RC correlation missed)
     - +0.019; shift +0.062
     - 0
     - +0.048
     - 0
     - 0 (862 rules), LVS pass
     - 85,163 placed cells, 48.82 mW, IR 2.36%
     - `Whole run W1 <w1_whole_run.rst>`_
   * - PR1 to PR3, PX
     - W1's placed database routed for the records in sessions of their own (PR1 to PR3); ``make place`` of ``7c318e2`` at 6 threads, second work tree (PX)
     - placement's record route
     - +0.407 (PX)
     - 0
     - n/r
     - 0 (PR1, PR3, PX); GRT-0229 (PR2)
     - n/r
     - ``4_place.odb`` the same MD5 as W1's at 6 threads
     - `Placement's record route <place_record_route.rst>`_
   * - RL0
     - ``signoff run --release -j 3`` on E8's layout (W1's databases, the same DEF), checkout of ``7b107d8``
     - release bars: SIGNOFF PASS (31 passed, 3 n/a: frozen, levels, faults), 60 min
     - +0.019
     - 0
     - +0.048
     - n/a
     - 0 (main rules; the release leaves out the extra ones), LVS pass
     - 48.82 mW; the project's own pending rows do not bar the release
     - this table
   * - SK1, SK2
     - W1's stitched database; tree, global route and its repair with useful skew against each stage's margin (branch ``useful-skew``), 3 or 4 threads, second work trees
     - global route (SK2's failed its electrical check on two SRAM clock pins)
     - tree -0.004 / +0.288; global route -0.035 / +0.141
     - tree -0.004 / 0; global route -0.035 / 0
     - +0.050 / +0.049
     - 0
     - n/r
     - 20 and 107 registers moved at the tree, 33 at the global route
     - `Trials SK1 to SK3 <useful_skew_trials.rst>`_
   * - W2
     - ``make signoff`` at ``1fe6824`` in W1's work tree and build (stamps start it at the global route repair), 8 threads
     - whole run from the global route repair: 0 electrical pins after it, ECO +0.024 ns; sign-off failed on one SRAM output (W2s); own steps 8 of 10
     - +0.024; shift +0.156
     - 0
     - +0.050
     - 0
     - 0 (862 rules), LVS pass
     - 85,159 placed cells, 48.78 mW, IR 2.35%
     - `Run W2 and release run RL1 <w2_release_run.rst>`_
   * - W2s, RL1
     - W2's final database: ``scripts/signoff.sh`` (``signoff run --record``); ``signoff run --release -j 3`` in a checkout of ``cba804f`` with W2's views
     - W2s: SIGNOFF FAIL, 29 passed, electrical failed (``u_mem_avg3/u_macro/A_DOUT[25]`` 64.71 fF against 64 fF); RL1 the same, 30 passed
     - +0.024
     - 0
     - +0.050
     - n/a
     - 0, LVS pass
     - capacitance 1 pin over
     - `Run W2 and release run RL1 <w2_release_run.rst>`_
   * - RL2
     - ``signoff run --release -j 8`` on W1's layout, checkout of ``8767b2e``: the release run of 1.0 (tag ``v1.0``, commit ``2f25653`` on branch ``release-1.0``)
     - release bars: SIGNOFF PASS (31 passed, 3 n/a: frozen, levels, faults), 19 min
     - +0.019; shift +0.062
     - 0
     - +0.048
     - n/a
     - 0 (590 main rules), LVS pass
     - 85,163 placed cells, 48.82 mW, IR 2.36%
     - ``runs/release_1.0.txt``
   * - RC3, RC4
     - W2's global route stage netlist (flow ``1fe6824``) routed again from the start by ``flow/trials/router_trial.tcl``: CUGR (RC3), FastRoute with resistance-aware layers (RC4); 1 thread, own builds
     - global route (trials for the RC correlation)
     - RC3 -3.409; RC4 -0.447 (W2 -0.583)
     - n/r
     - n/r
     - RC3 2,000; RC4 0
     - n/r
     - Metal2 estimated against W2's route: RC4 +36.7% (W2 +41.7%); RC3 no figure
     - ``runs/rc_correlation.rst``, section Attempts at the router
   * - E9
     - ECO of ``c32fd0a`` (flow of ``main`` at ``5b764af``) on W2's routed database, 8 threads, own work tree and build; final, GDS and views after it
     - ECO: +0.021 ns, shift +0.153 ns, 0 electrical pins, 0 antenna nets, 0 markers
     - +0.021; shift +0.153
     - 0
     - +0.050
     - 0
     - n/r
     - 9 SRAM outputs buffered, 32 registers and 50 delay cells, 100 hold buffers
     - `Run E9 <e9_sram_output_margin.rst>`_
   * - E9s
     - E9's final database: ``signoff run -j 6`` (no ``--record``) with E9's views
     - SIGNOFF PASS, 31 passed (3 n/a: frozen, levels, faults), 60 min; views check passed
     - +0.021; shift +0.155
     - 0
     - +0.050
     - n/a
     - 0 (862 rules), LVS pass
     - 85,162 placed cells, 48.78 mW, IR 2.35%
     - `Run E9 <e9_sram_output_margin.rst>`_
   * - SK4, SK5
     - branch ``useful-skew``: a buf_8 at each SRAM clock pin over 0.30 ns on the global routes, in the global route repair; SK4 on SK2's diode database, SK5 with resistance-aware global routes from SK2's tree database; 4 threads, own work trees
     - global route repair, stopped: the pin buffers took the SRAM clock advance below 0.6 ns (SK4 three of four SRAMs, SK5 two of two)
     - n/r
     - n/r
     - n/r
     - SK5's global route stage 0
     - n/r
     - pin slews 0.052 to 0.064 ns after the buffers
     - `Trials SK4 to SK6 <useful_skew_trials.rst>`_
   * - SK6
     - branch ``useful-skew`` at ``29e657d``: useful skew and resistance-aware global routes, no pin buffers, on SK5's diode database; 4 threads
     - route (0 antenna nets, 0 markers after three rounds); not taken through the ECO
     - +0.136 at the global route (margin 0.214), +0.160 extracted after the route; shift +0.245
     - 0
     - +0.050
     - 0
     - n/r
     - 0 electrical pins; 24 registers, 30 delay cells; 1,924,222 um2; global-route WNS within 0.023 ns of the route's extraction
     - `Trials SK4 to SK6 <useful_skew_trials.rst>`_
   * - W3
     - ``make signoff`` from a clean checkout of ``5b764af`` (fast-forwarded to ``160d784`` during its ECO, views and records only), empty build, 8 threads, 283 min
     - whole run: every stage as W1 and W2 up to the route (route MD5 as W2's), ECO as E9 (same DEF); own steps 9 of 10 (RC correlation missed)
     - +0.021; shift +0.153
     - 0
     - +0.050
     - 0
     - 0 (862 rules), LVS pass
     - 85,162 placed cells, 63.6%
     - `Run W3 <w3_whole_run.rst>`_
   * - W3s
     - W3's final database: ``scripts/signoff.sh`` (``signoff run --record``), 51 min
     - SIGNOFF PASS, 30 passed (n/a: frozen, levels, faults, record); ``runs/signoff.csv`` from it
     - +0.021; shift +0.155
     - 0
     - +0.050
     - n/a
     - 0 (862 rules), LVS pass
     - 48.78 mW, IR 2.35%, EM worst 0.550
     - `Run W3 <w3_whole_run.rst>`_
   * - SK6e
     - SK6's route, ECO of ``c1ccbda`` (branch merged with ``main``), final stage, GDS and views; 6 threads, ECO 58 min
     - ECO (before -0.212, hold -0.123); 10 registers given 12 skew cells, 2 clock pins and 12 SRAM outputs buffered
     - +0.051; shift +0.021
     - 0
     - +0.050
     - 0
     - n/r
     - 0 electrical pins, antenna nets and markers
     - `Trials SK4 to SK7 <useful_skew_trials.rst>`_
   * - SK6s
     - SK6e's layout: ``signoff run -j 6``, no ``--record``
     - SIGNOFF FAIL, 29 passed; clocks (490.82 ps at a register clock pin behind a displaced skew cell) and record (excepted endpoints 2,568 against 2,544)
     - +0.051; shift +0.018
     - 0
     - +0.050
     - 0
     - 0 (862 rules), LVS pass
     - 48.83 mW, IR 2.24%; the command's clock skew 1.99 ns
     - `Trials SK4 to SK7 <useful_skew_trials.rst>`_
   * - SK7
     - SK6's route, ECO of ``10d1dee`` (buf_4 at the end of each skew chain, clock-pin passes and check), final stage, GDS and views; 6 threads, ECO 70 min
     - ECO: 10 registers given 17 skew cells, 5 clock pins and 12 SRAM outputs buffered; 0 register clock pins over 0.15 ns at slow
     - +0.041; shift +0.017
     - 0
     - +0.050
     - 0
     - n/r
     - final DEF the same as W4's
     - `Trials SK4 to SK7 <useful_skew_trials.rst>`_
   * - SK7s
     - SK7's layout: ``signoff run -j 6``, no ``--record``
     - SIGNOFF FAIL, 30 passed; failed only record (excepted endpoints 2,568 against W3s's 2,544); clock-pin slew 87 ps at typical
     - +0.041; shift +0.018
     - 0
     - +0.050
     - 0
     - 0 (862 rules), LVS pass
     - 48.83 mW, IR 2.24%
     - `Trials SK4 to SK7 <useful_skew_trials.rst>`_
   * - W4
     - ``make signoff`` from a clean clone of ``c1ccbda``, fast-forwarded to ``10d1dee`` before the ECO's stamp; empty build, 8 threads, 307 min
     - whole run: tree stage +0.288 (SK2's database), global route +0.136, route as SK6's, final DEF as SK7's; own steps 9 of 10 (RC correlation: Metal2 missed, global-route WNS met)
     - +0.041; shift +0.017
     - 0
     - +0.050
     - 0
     - 0 (862 rules), LVS pass
     - 85,109 placed cells, 63.5%
     - `Run W4 <w4_whole_run.rst>`_
   * - W4s
     - W4's final database: ``scripts/signoff.sh`` (``signoff run --record``), 58 min
     - SIGNOFF PASS, 30 passed (n/a: frozen, levels, faults, record); ``runs/signoff.csv`` from it
     - +0.041; shift +0.018
     - 0
     - +0.050
     - n/a
     - 0 (862 rules), LVS pass
     - 48.83 mW, IR 2.24%, EM worst 0.517; clock-pin slew 87 ps
     - `Run W4 <w4_whole_run.rst>`_
   * - W5
     - ``make signoff`` from a clean clone of ``3ba04dd`` (``main``'s head), empty build, 8 threads, 269 min, checkout untouched
     - whole run: every stage as W4 (place, scan, tree and route databases with W4's MD5s; global route DEF and guides equal), final DEF and netlist W4's; own steps 9 of 10 (RC correlation: Metal2 missed)
     - +0.041; shift +0.017
     - 0
     - +0.050
     - 0
     - 0 (862 rules), LVS pass
     - 85,109 placed cells, 63.5%
     - `Run W5 <w5_whole_run.rst>`_
   * - W5s
     - W5's final database: ``scripts/signoff.sh`` (``signoff run --record``), 57 min
     - SIGNOFF PASS, 30 passed (n/a: frozen, levels, faults, record); its record equals ``runs/signoff.csv``
     - +0.041; shift +0.018
     - 0
     - +0.050
     - n/a
     - 0 (862 rules), LVS pass
     - 48.83 mW, IR 2.24%, EM worst 0.517; clock-pin slew 87 ps
     - `Run W5 <w5_whole_run.rst>`_
   * - SZ1
     - release RTL, flow of ``e977582``: ``signoff run --only size`` on its synthesized netlist, with the locked planned size of 32,000 cells
     - size check: 62,252 cells, buffers and ties aside, against the bar of 48,000 (FAIL; pending)
     - +1.934 (synthesis)
     - 0
     - n/r
     - n/r
     - n/r
     - 66,605 cells
     - this table
   * - RCP1
     - release RTL, flow of ``0dbea2c`` (each corner's layer RC times sign-off's factor), placement at 4 threads
     - placement: +0.542 with the scaled RC, +0.748 with the nominal RC on the same database; typical +1.887 both, fast +2.427 against +2.399; overflow 0
     - +0.542
     - 0
     - n/r
     - 0
     - n/r
     - n/r
     - this table
   * - FN1
     - ``74536d7`` (averager and APB bridge repairs): ``signoff run --only lock,design,bench,coverage,mutants -j 6``
     - bench 16 of 16 (latency 545, interval 400, skid 1), lines 99.3%, branches 98.2%, mutants 28 of 30 and 19 of 20 (survivors 22, 24, 110)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `Surviving mutants <../doc/mutants.rst>`_
   * - SZ2
     - ``74536d7``: synthesis and ``signoff run --only size``
     - synthesis +1.717 (margin 1.428); size check: 63,128 cells, buffers and ties aside, against 48,000 (open, pending)
     - +1.717
     - 0
     - n/r
     - n/r
     - n/r
     - 67,657 cells
     - this table
   * - W6a
     - ``make signoff`` from a clean clone of ``74536d7``, empty build, 8 threads; stopped after the scan stage
     - placement +0.130 at slow on ``u_averager/difference_tag[2]`` through the fold's shift and add and the bank port into ``u_mem_avg0/wdata_q[47]``; next the IFFT's products at +0.35; margin pending
     - +0.130
     - 0
     - n/r
     - 0
     - n/r
     - n/r
     - `Run W6 <w6_whole_run.rst>`_
   * - SZ3
     - ``184dfc9`` (the fold's shift in the capture stage): synthesis and ``signoff run --only size``
     - synthesis +1.667 (``u_averager/write_pointer[0]`` into ``u_apb_regs/access_rdata``); size check: 63,462 cells, buffers and ties aside, against 48,000 (open, pending)
     - +1.667
     - 0
     - n/r
     - n/r
     - n/r
     - 68,032 cells
     - this table
   * - FN2
     - ``f6e1791`` (with the counter-clear sweeps): ``signoff run --only lock,design,bench,coverage,mutants -j 6``
     - bench 16 of 16 (latency 545, interval 400, skid 1), lines 99.5%, branches 98.4%, mutants 29 of 30 and 19 of 20 (survivors 22 and 110, answered by proofs)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `Surviving mutants <../doc/mutants.rst>`_
   * - W6
     - ``make signoff`` from a clean clone of ``f6e1791`` (repaired RTL, each corner's layer RC), empty build, 8 threads; started 21:55
     - placement +0.248 (``u_ifft/difference_q[15]`` into ``partial_qs_high[20]``; the averager's write into ``u_mem_avg*/wdata_q`` at +0.63); scan +0.212, shift +2.046; clock tree +0.093, TNS 0, shift +0.131, 73 registers given 161 skew cells (71 min); margins pending; global route: incremental routes and 211 antenna diodes with no overflow, then the repair stage's fresh route of that database overflowed by 6 on Metal5 in one gcell (GRT-0116), and the run stopped 160 minutes in
     - +0.093 (tree)
     - 0
     - +0.050
     - 0
     - n/r
     - n/r
     - `Run W6 <w6_whole_run.rst>`_
   * - GD1
     - W6's ``5_grt_diodes.odb``: the repair stage's fresh global route with ``-allow_congestion`` and a congestion report, 8 threads, 13 min
     - the same overflow of 6 on Metal5: six gcells in the column x 1353.6 to 1360.8 um, y 0 to 72 um, at the VSS TopMetal1 strap at x 1358.7 um (Metal5 via pads at each rail), one track over in each, with the APB side's nets and the ``apb_pclk`` tree crossing it
     - n/r
     - n/r
     - n/r
     - 6
     - n/r
     - n/r
     - `Run W6 <w6_whole_run.rst>`_
   * - GD3
     - as GD1, with the Metal4 and Metal5 adjustment at 0.10 in place of 0.15, 4 threads
     - overflow 0 (Metal5 28.3% used); in the flow since the commit that records it (``GRT_ADJUSTMENT_UPPER``), not yet through a whole run
     - n/r
     - n/r
     - n/r
     - 0
     - n/r
     - n/r
     - `Run W6 <w6_whole_run.rst>`_
   * - W7
     - ``make signoff`` of ``a507d17`` (repaired RTL, each corner's layer RC, Metal4 and Metal5 adjusted by 10%), 8 threads, in W6's clone with a copy of W6's build, so that ``make`` began at the clock tree; started 02:32
     - clock tree +0.093, TNS 0 (65 min); global route -0.084, TNS -1.045, no overflow (67 min); route 0 markers, 0 antenna nets (104 min); ECO from -0.033 to +0.021, TNS 0, shift +0.507, hold +0.051 (67 min); margins of placement, scan, tree and global route pending
     - +0.021 (ECO)
     - 0
     - +0.051
     - 0
     - 0 markers
     - n/r
     - `Run W7 <w7_whole_run.rst>`_
   * - RP7
     - ``make scan`` in a fresh clone of ``a507d17`` with an empty build, 8 threads, beside W7's tree stage (29 min)
     - databases of the floorplan, grid, placement and scan stages and the scan chain list with W6's MD5s, which W7 uses; netlist equal but for the clone's path
     - +0.212 (scan)
     - 0
     - n/r
     - n/r
     - n/r
     - n/r
     - `Run W7 <w7_whole_run.rst>`_
   * - RC7
     - ``scripts/correlate_rc.py`` on W7's ``5_grt.odb`` and ``5_route.odb``, slow corner with the capacitance times 1.12 on both sides, 2 threads a session; the script's guide bound widened in ``e789157``
     - Metal2 +41.8%, Metal3 -3.7%, Metal4 +5.9%, Metal5 +2.5% (target 5%); WNS -0.084 at the global route against -0.033 extracted, 0.051 apart (target 0.2)
     - -0.033 (extracted)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `Run W7 <w7_whole_run.rst>`_
   * - W7s
     - ``make signoff`` again in W7's checkout at ``39020f1`` (W7's views committed), every stage up to date; 07:52 to 09:16
     - SIGNOFF FAIL, 26 passed: die area 3,127,271 um2 (at most 3,111,500), port skew 0.863 ns at slow on ``u_bin_skid/pin_data[14]``, ``u_mem_avg3/u_macro/A_DOUT[63]`` 64.92 fF (64); setup +0.021, hold +0.051, DRC 0 on 862 rules, LVS 11 of 11; own checks 6 of 10 (views and clocks could not time the layout, RC correlation missed)
     - +0.021
     - 0
     - +0.051
     - n/r
     - 0
     - 63,462; 87,343 placed
     - `Run W7 <w7_whole_run.rst>`_
   * - E10
     - ``sram_output_repair`` (first form, with the ECO's old selection) on a copy of W7's ``6_final.odb`` with sign-off's SPEF, one ECO pass's legalization, incremental route and extraction, 4 threads (20 min)
     - ``u_mem_avg3/u_macro/A_DOUT[63]`` 64.92 to 6.43 fF by moving its wire buffer 229 um to the pin, its path +0.230 to +0.304; 0 SRAM outputs over 64 fF; 0 markers, 0 antenna nets
     - +0.021 (extracted)
     - 0
     - +0.051
     - n/r
     - 0 markers
     - n/r
     - `Trial E10 <e10_sram_output_loads.rst>`_
   * - PT1
     - clock-tap step of ``2289d0b`` on a copy of W7's ``4_cts.odb``, then a global route with three tap rounds, 4 threads
     - port registers of ``clk`` within +0.242 ns of the mean on placement estimates (W7: -0.672), +0.304 ns after the routed rounds (3 over 0.25 ns); not extracted
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `Trial PT1 <pt1_port_leaves.rst>`_
   * - SY15a
     - averager with five records and skipped reads alongside writes, ``0e0d9af``, ``make gds`` stopped at synthesis
     - synthesis, missed margin: +1.056 ns against 1.428 ns, ``u_averager/read_pointer`` through the bank grant
     - +1.056
     - 0
     - n/r
     - n/r
     - n/r
     - n/r
     - `Bank storms <a2_bank_storms.rst>`_
   * - SY15b
     - source search a cycle ahead through the next read pointer, ``70ab311``
     - synthesis, missed margin: +0.811 ns into ``u_averager/forward_pick``
     - +0.811
     - 0
     - n/r
     - n/r
     - n/r
     - n/r
     - `Bank storms <a2_bank_storms.rst>`_
   * - MU15
     - ``signoff run --only lock,design,bench,coverage,mutants -j 4`` on ``55c89a0``
     - bench 16 of 16, coverage 99.5% / 98.3%, mutants 29 of 30 and 18 of 20 (1 equivalent); survivors 20, 109, 110
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `Bank storms <a2_bank_storms.rst>`_
   * - W8
     - ``make gds`` of ``55c89a0`` (five records, skipped reads, join rule; fixed outline, port leaves, SRAM output limits), 8 threads, persistent clone; synthesis 18:27, clock tree 19:06 to 19:59 UTC
     - global route failed (GRT-0116, 100 overflows, most in the south band under ``u_ifft`` nets); synthesis +1.576, placement +0.158, scan +0.302 (shift +2.028), clock tree -0.395 (TNS -9.124), hold +0.050; die 2160.48 x 1440.18 um, 57.3%
     - -0.395
     - -9.124
     - +0.050
     - 100
     - n/r
     - 65,440; 1,823,347 at scan
     - `Run W8 <w8_whole_run.rst>`_
   * - TS0
     - W8's netlist, unchanged scripts at 4 threads, floorplan to placement
     - placement, the same figures as W8
     - +0.158
     - 0
     - n/r
     - 0
     - n/r
     - 65,440; 1,808,682 at placement
     - `Shared tie cells <ts_shared_ties.rst>`_
   * - TS1
     - as TS0, ties shared at the floorplan by module and name (1,222 instead of 9,587), 4 threads
     - placement; floorplan 55.3% (W8 57.3%), 6.09 m of global route (W8 5.23 m)
     - +0.326
     - 0
     - n/r
     - 0
     - n/r
     - 65,440; 1,749,082 at placement
     - `Shared tie cells <ts_shared_ties.rst>`_
   * - TS2
     - as TS1, tied pins grouped again by position after global placement
     - placement, 5.82 m of global route
     - +0.330
     - 0
     - n/r
     - 0
     - n/r
     - 65,440; 1,748,826 at placement
     - `Shared tie cells <ts_shared_ties.rst>`_
   * - TS3
     - as TS2, tied pins off their ties during global placement
     - scan, 5.21 m of global route at placement (+0.597 ns); scan +0.605 (shift +2.168)
     - +0.605
     - 0
     - n/r
     - 0
     - n/r
     - 65,440; 1,743,570 at placement
     - `Shared tie cells <ts_shared_ties.rst>`_
   * - SY16a
     - eight whole-word copies and dual issue, working tree, ``make synth`` at 4 threads
     - synthesis, missed margin: bank grant into ``copy_valid``
     - +1.229
     - 0
     - n/r
     - n/r
     - n/r
     - n/r
     - `Copy ring <a3_copy_ring.rst>`_
   * - SY16b
     - sixteen even-half copies, spare entry loaded at issue, working tree
     - synthesis, missed margin
     - +1.184
     - 0
     - n/r
     - n/r
     - n/r
     - n/r
     - `Copy ring <a3_copy_ring.rst>`_
   * - SY16c
     - search results registered with their losses, working tree
     - synthesis, missed margin: issue fan-out to the copies' loads
     - +1.140
     - 0
     - n/r
     - n/r
     - n/r
     - n/r
     - `Copy ring <a3_copy_ring.rst>`_
   * - SY16d
     - copies renewed in place from registers, merged reads, working tree
     - synthesis
     - +1.439
     - 0
     - n/r
     - n/r
     - n/r
     - n/r
     - `Copy ring <a3_copy_ring.rst>`_
   * - SY16e
     - copies dropped on APB's request, working tree
     - synthesis
     - +1.666
     - 0
     - n/r
     - n/r
     - n/r
     - 69,815
     - `Copy ring <a3_copy_ring.rst>`_
   * - W9a
     - ``make gds`` of ``5e4447d`` (look-ahead read), 8 threads
     - synthesis, missed margin: the bank grant's choice of search result into ``source_held``
     - +0.586
     - 0
     - n/r
     - n/r
     - n/r
     - 70,347
     - `Copy ring <a3_copy_ring.rst>`_
   * - W9b
     - ``make gds`` of ``bae67d2`` (both search results registered)
     - floorplan, stopped by hand: 58.6% against the check's 57.5%
     - +1.756
     - 0
     - n/r
     - n/r
     - n/r
     - 70,917
     - `Copy ring <a3_copy_ring.rst>`_
   * - SY16f
     - copy entries on clock gates, fold from one base, working tree, ``make floorplan`` at 4 threads
     - floorplan 58.0%
     - +1.498
     - 0
     - n/r
     - n/r
     - n/r
     - 69,074
     - `Copy ring <a3_copy_ring.rst>`_
   * - SY16g
     - and capture-stage H from its record, difference stage gated
     - floorplan 57.9%
     - +1.559
     - 0
     - n/r
     - n/r
     - n/r
     - 69,040
     - `Copy ring <a3_copy_ring.rst>`_
   * - SY16h
     - and twelve copies (commit ``d91ca3a``)
     - floorplan 57.2%, 1,119,194 um2 of cells
     - +1.528
     - 0
     - n/r
     - n/r
     - n/r
     - 68,190
     - `Copy ring <a3_copy_ring.rst>`_
   * - W9c
     - ``make gds`` of ``d91ca3a``
     - synthesis, stopped by hand: the RTL text failed the four-state check's Icarus elaboration
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `Copy ring <a3_copy_ring.rst>`_
   * - MU16c
     - ``signoff run --only lock,design,bench,coverage,mutants`` on ``bae67d2``
     - bench 16 of 16; mutants 27 of 30 and 17 of 20 (1 equivalent); survivors 19, 22, 24, 100, 108, 109
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `Copy ring <a3_copy_ring.rst>`_
   * - MU16d
     - the same on ``4f5f310`` (17-round APB-write check)
     - bench 16 of 16, coverage 99.4% / 98.1%; mutants 29 of 30 and 17 of 20 (1 equivalent); survivors 22, 100, 108, 109
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `Copy ring <a3_copy_ring.rst>`_
   * - W9d
     - ``make gds`` of ``6d88574`` (RTL and flow of ``b851ad7``)
     - synthesis, restarted: orphaned synthesis processes of W9b and W9c had run into the same build
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `Run W9 <w9_whole_run.rst>`_
   * - W9e
     - ``make gds`` of ``6d88574`` (restarted W9d)
     - synthesis, stopped by hand for the copy ring's pointer fix
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `Run W9 <w9_whole_run.rst>`_
   * - CI16
     - ``make test`` of a clean clone of ``08d3976``, empty HOME, beside W9 at 8 threads
     - 11 of 11 in 1,747 s (function 374 s with 29 of 30 and 17 of 20 mutants, placement 1,170 s, scan 532 s)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `Copy ring <a3_copy_ring.rst>`_
   * - W9
     - ``make gds`` of ``08d3976`` (twelve copies, dual issue, plain round-robin; shared ties), 8 threads, persistent clone; started 02:26 UTC
     - clock tree (global route running at the session's end); synthesis +1.759, placement +0.267, scan +0.248 (shift +1.726), clock tree +0.098 (hold +0.050); die 2160.48 x 1440.18 um, 57.1%
     - +0.098
     - 0
     - +0.050
     - n/r
     - n/r
     - 67,740
     - `Run W9 <w9_whole_run.rst>`_
   * - SK16
     - cycle model ``model/skid_depth.py`` of ``08d3976``'s averager, 222,453 settings in 400 s on 6 processes, traced against the RTL (0 mismatching cycles over 105,573 cycles)
     - table of the specification's section Worst backlog: alone fill 1, APB alone at most 2, weight 32 in 360 at most 8 and lost 1 in one row, APB writes with the weight pipeline lost up to 11 (77 reading throughout)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `Copy ring <a3_copy_ring.rst>`_
   * - PR16
     - ``tests/proofs/run.sh`` and ``tests/xcheck/run.sh`` on ``08d3976``
     - three proofs pass, each bad task fails; four-state check passes (1,329 clock edges)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `Copy ring <a3_copy_ring.rst>`_
   * - CI16b
     - ``make test`` of a clean clone of ``02ba3fa``, empty HOME, beside W9's global route
     - 11 of 11 in 1,378 s (function 338 s, placement 922 s, scan 428 s)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `Copy ring <a3_copy_ring.rst>`_
   * - W10
     - ``make grt`` of ``847b1c0`` (W9's RTL and flow), 8 threads, fresh clone and empty build
     - global route failed (GRT-0116, overflow 4 at the first route after the tree, all at the foot of the channel between PRIOR and STATE in the south band); every earlier stage equal to W9
     - +0.098 (tree)
     - 0
     - +0.050
     - 4
     - n/r
     - 67,740
     - `Row 4 on the edge <w10_w11_row4_edge.rst>`_
   * - W11a
     - W10's netlist, floorplan of ``ffea602`` (row 4 on the core's bottom edge, channel beside it open), 8 threads
     - placement failed its electrical check: one tie shared by BIST pins of four SRAMs over 1,135 um, 0.42 ns of slew on ``u_mem_ifft_x/u_macro/A_BIST_DIN[63]`` against 0.38 ns; placement +0.617
     - +0.617
     - 0
     - n/r
     - 0
     - n/r
     - 67,740
     - `Row 4 on the edge <w10_w11_row4_edge.rst>`_
   * - W11
     - as W11a with the SRAM tie groups of ``787dfdb``, 8 threads, persistent clone, then ``make signoff``
     - GDS and views: placement +0.617, scan +0.703 (shift +2.577), clock tree +0.059 (hold +0.049), global route +0.138 (hold +0.050, shift +0.028), no overflow, 316 diodes; route 0 markers, 0 antenna nets; ECO +0.127 (shift +0.501), hold +0.050
     - +0.127 (ECO)
     - 0
     - +0.050
     - 0
     - 0 markers
     - 67,740; 2,006,473 at global route
     - `Row 4 on the edge <w10_w11_row4_edge.rst>`_
   * - W11s
     - ``scripts/signoff.sh`` (sign-off step) of W11's layout in W11's checkout (``787dfdb``'s flow)
     - SIGNOFF FAIL, 23 passed: drc, lvs, ir, gatesim, equiv, timing passed (setup +0.127, hold +0.044); failed rtl (stale ``[[retimed]]`` entry), rebuilt (W7's views), and clocks, electrical, goals (pending rows with nothing failing: remove)
     - +0.127
     - 0
     - +0.044
     - 0
     - 0 (drc pass)
     - 73,187 at sign-off
     - `Row 4 on the edge <w10_w11_row4_edge.rst>`_
   * - W11r
     - ``signoff run --only rtl`` on W11's layout with the stale entry off the ``[[retimed]]`` list, own output folder
     - rtl failed: 1,710 of 9,005 registers' next states differ; 62 RTL and 5 netlist registers without partner
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `Row 4 on the edge <w10_w11_row4_edge.rst>`_
   * - CI17
     - ``make test`` of a clean clone of ``38272ce``, empty HOME, beside W11's global route
     - 11 of 11 in 927 s
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `Row 4 on the edge <w10_w11_row4_edge.rst>`_
   * - W11s2
     - ``scripts/signoff.sh`` of W11's layout in W11's checkout at ``72bf1db`` (W11's views, rows removed, stale entry off)
     - SIGNOFF OPEN, 27 passed, open size and rtl; own checks 9 of 10, RC correlation missed (Metal2 +44.6%, Metal3 -5.6%, Metal4 +6.3%); 2,519 s
     - +0.127
     - 0
     - +0.044
     - 0
     - 0 (drc pass)
     - 73,187 at sign-off
     - `Row 4 on the edge <w10_w11_row4_edge.rst>`_
   * - CI17b
     - ``make test`` of a clean clone of ``72bf1db``, empty HOME, beside W11's second sign-off
     - 11 of 11 in 876 s
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `Row 4 on the edge <w10_w11_row4_edge.rst>`_
   * - CI17c
     - ``make test`` of a clean clone of ``fdb2c84``, empty HOME
     - 11 of 11 in 999 s
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `Row 4 on the edge <w10_w11_row4_edge.rst>`_
