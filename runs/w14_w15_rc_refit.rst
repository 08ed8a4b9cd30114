===================================================
W14, W15, BS1 and TB2: layer RC refit, burst search
===================================================

Two whole-flow trials took W13's RTL (``0fb4ecb``) with a new layer RC, to bring the RC
correlation's Metal5 and WNS misses of W13s back within target, and a random search
repeated the model's backlog search with the weight pipeline's yield. Neither trial's flow
change is in main, whose layout stays W13.

Where W13s missed
=================

The own correlation check of W13s read Metal5 +5.6% and Metal4 +7.0% with the routed length
within 0.5% of the global route's on the median net, so the miss was in capacitance per um.
The layer RC file fitted capacitance jointly, by regression of each net's extracted total
on its lengths per layer, which fits net totals (residual 0.0% on the median net) but
spreads capacitance between layers. The check judges each layer's own share of the
extraction. On W13's route database, the median over nets (at least 10% of their routed
length on the layer) of the extracted layer capacitance per routed um gave:

======  ==================  ==================  ======================================
Layer   Flow's file (R1)    Median, W13 route   Check on W13's tables with the median
        pF/um               pF/um               (computed from W13s's tables, no run)
======  ==================  ==================  ======================================
Metal2  1.441e-4            1.458e-4            +45.3%
Metal3  1.694e-4            1.735e-4            -2.5%
Metal4  1.638e-4            1.548e-4            +1.1%
Metal5  1.946e-4            1.867e-4            +1.3%
======  ==================  ==================  ======================================

W13s's WNS difference (+0.086 against -0.222 ns) came from one path. Timed on both
databases, ``u_ifft/write_second`` into ``u_mem_ifft_y/wdata_q[23]`` read +0.394 ns at the
global route and -0.222 ns extracted, 0.616 ns apart, through an a21oi_1, a nor2_1 and an
o21ai_1 at 0.85 to 0.95 ns slews, each driving a 250 to 375 um net mostly on Metal5, where
the extraction reads 0.26 to 0.30 fF/um against the median net's 0.21. Over the 1,754
endpoints within 1.2 ns in both databases, the estimate is 0.26 ns pessimistic on the
median endpoint, so the miss is a tail of weak drivers on long wire. At W13's global route,
2,198 pins were above a 0.9 ns slew and 4,426 above 0.75 ns. These Metal5 nets do not run
over the SRAMs.

Trials
======

Both ran ``make`` in clean checkouts with empty builds at 8 threads side by side, with
``flow/rc/layer_rc.tcl`` regenerated from W13's ``5_route.odb`` by ``fit_rc.py`` changed to
take each layer's capacitance as the median above (resistance and the placement wire RC
from the joint fit as before, which moved the placement wire resistance from 1.630e-3 to
1.939e-3 kohm/um). W14 also set ``REPAIR_SLEW_MARGIN_PCT`` to 70 (0.75 ns slews) to bound the
weak drivers' error; W15 kept 50.

=====  ==========  ==========  ===================================================================
Run    Placement   Scan        Clock tree (margin 0.428 ns)
=====  ==========  ==========  ===================================================================
W13    +0.662      +0.709      +0.429
W14    +0.616      +0.618      -0.057, ``u_averager/fill_pointer[0]`` into ``u_sequencer/drop_count[13]``
W15    +0.616      +0.659      +0.139, ``u_averager/job_state[1]`` into ``u_bin_skid/head_user[3]``
=====  ==========  ==========  ===================================================================

Both tree stages failed on the margin (``FAIL: worst setup slack 0.139 ns does not hold the
margin of 0.428 ns (margin_cts)``), so neither layout can replace W13: W13's tree stage held
its margin by 1 ps, and W14's is below W7's +0.093 ns. Both were let through the tree
stage with a trial row in their own checkouts to see the global route; that was not
reached before this record was written, and no correlation was run on either.

Random search (BS1)
===================

``model/burst_search.py --patterns 2800 --apb-samples 150 --recheck 40`` (seed 39, three
processes, 4,376 s, exit 1) ran 1,620,360 settings of the cycle model. The weight pipeline
with its 32 words in 360 cycles never took the fill above 3. APB writes alone lost up to 4
bins in 30 of 2,800 patterns, and 5 with the weight pipeline as well:

==================================================================  ========================  ====
Pattern                                                             Setting                   Lost
==================================================================  ========================  ====
300 bin 0s of 1, 1, 13, 17, 17, 25, 14 in turn, then 3's burst      APB writes every 15       4
300 bin 0s of 5, 5, 20, 9, 29, 25, 1 behind 21's burst              APB writes every 15       4
300 bin 0s of 21, 17, 17, 17, 21                                    APB writes every 21       2
300 bin 0s of 5, 5, 9, 7, 1 behind 17's burst                       APB every 21, weight      3
==================================================================  ========================  ====

In each, the written word's terminal comes twice in a row and the write period is one
cycle longer than the rotation, or than two, so each write drops that word's copy at the
same point of the rotation, one cycle later each turn. APB reads at the same times keep the
fill at 1. A run with the skid depth set to 1 (``--depth 1``) exits 1, as it should. The
search sampled 150 APB settings for most patterns and writes one word, so its fills are
lower bounds.

On the RTL (TB2)
================

The testbench's new case ``slip_storms`` (eight rotations of bin 0s from a core reset,
the terminal of AVG1 word 0 twice in a row, back-to-back MEM_CMD writes of that word from
30 offsets, a good burst of terminal 3 at the end) was run by hand on the bench that
sign-off built for this commit:

===========================================  ==========  ===========================  ============
Rotation of bin 0s                           apb_pclk    Trials that overflow         SKID_MAX
===========================================  ==========  ===========================  ============
300 bins, 6 to 13 terminals (segments 0-4)   25 ns       0 of 150                     7
1,200 bins, 6 terminals                      25 ns       30 of 30                     15
1,200 bins, 8 terminals                      25 ns       30 of 30                     15
1,200 bins, 12 terminals                     25 ns       30 of 30                     10
300 bins, segments 1 and 3                   25.5 ns     4 and 1 of 10                10
===========================================  ==========  ===========================  ============

The bench prints ``BENCH FAIL`` (``FIGURE slip_storms_skid_high_water 15``). At 25 ns the
writes reach the bank 24 or 25 cycles apart, alternately, and at 25.5 ns every 25 cycles,
one more than the 12-bin rotation. A copy of the bench with a trace monitor (not kept,
since gate simulation cannot name the RTL's signals) logged 1,250 trials at 25, 25.5,
27.54 and 29.58 ns. Fed each trial's bins and APB request cycles, the model gave the same
grants in every trial and the same fill in every cycle up to the first overflow, which came
in the same cycle. After it the two part: the RTL's FIFO overwrites its oldest unread bin
and reads the new one twice, and its fill count climbs past 9, so ERR_COUNT alone does not
count the loss.

Not done
========

No correlation was run on W14 or W15, and no trial reached routing. The RTL was not
changed for the losses, no run combined them with weight reads on the RTL, and the trace
comparison with weight reads was not repeated.
