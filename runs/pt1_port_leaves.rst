=================================
PT1: port registers' own leaves
=================================

W7's sign-off read 0.863 ns of port-register skew on ``clk`` at slow, at
``u_bin_skid/pin_data[14]``::

   0.86256 ns (at most 0.5), u_bin_skid/pin_data[14]$_DFF_P_/CLK at 2.177, mean 3.039; 3 of 145 port registers over

On W7's tree database (placement estimates, slow, arrivals midway between early and late
paths) the 55 ungated port registers arrive at 2.64 ns on average and the 90 gated ones at
3.05 ns, so every ungated leaf near the west edge's bin registers lies 0.2 to 0.7 ns before
the port mean of 2.90 ns. The tree stage's clock-tap step could only move a register to an
existing leaf, and took the best leaf even where it was worse than staying put::

   clock taps: port register u_bin_skid/pin_data\[14\]$_DFF_P_ moved to clkbuf_3_0_0_clk_regs, clock arrival 2.804 -> 2.340 ns (mean 3.169)

Those moves used up the free loads, and the global-route stage then found none::

   clock taps: no leaf for port register u_bin_skid/pin_data\[14\]$_DFF_P_ (2.307 ns)

The step also took late arrivals against a mean of all registers (3.171 ns), where
sign-off takes midway arrivals against the mean of the port registers.

Change
======

In ``flow/scripts/clock_taps.tcl`` (commit ``2289d0b``) arrivals are midway and the target
is the mean of the port registers of ``clk`` inside the window. A move to an existing leaf
is kept only if that leaf's registers arrive within half the window of the target. The
rest are grouped by band and gating domain, eight at most, and each group gets an
sg13g2_buf_8 leaf at its centre, fed from a tree net of its domain with a free load whose
arrival plus one leaf stage lands at the target. On placement estimates each leaf tries up
to four taps and is kept only with every register inside half the window and no clock pin
over the slew limit at typical. The global-route stage retaps in up to three routed rounds
and fails on a port register more than 0.4 ns from the mean. The tree stage then removes
clock cells left without loads (20 on W7's tree database: the four emptied gate copies of
``u_coef_writer`` with their twelve buffers, two leaf buffers and two repair buffers).

Trial
=====

The step alone on a copy of W7's ``4_cts.odb`` (4 threads, 15 min, of which the taps took
812 s), and a global route of its result with three tap rounds (9 min). Figures are the
flow's estimates before extraction; nothing was extracted.

===========================================  =========  =================  =========
Estimate, slow corner                        Mean (ns)  Worst offset (ns)  Over 0.25
===========================================  =========  =================  =========
W7's tree database, before                   2.900      -0.672             25
after the step, placement estimates          3.028      +0.242             0
after three routed rounds, global routes     2.937      +0.304             3
===========================================  =========  =================  =========

At typical the worst offset went from -0.440 to -0.144 ns on placement estimates. Ten new
leaves came with leaf-pin slews of 29 to 66 ps, and the worst register clock-pin slew stayed
at 83 ps on placement estimates (69 ps on the global routes). The three registers still
over the window at the global route are ``u_compound/g_product[3]`` registers behind a gated
domain whose gate output arrives late, inside the stage's 0.4 ns. The tree stage's repair,
hold and useful-skew steps were not run after the new leaves, and the trial's global route
skipped the stage's own repairs.
