# pet_trainer: per-terminal transmit pre-equalizer trainer

pet_trainer is the hub baseband's trainer for the transmit pre-equalizers of up to 32 terminals. For every
preamble burst of 64 bins it updates the terminal's channel average and noise estimate, computes MMSE weights,
transforms them into taps with a 64-point IFFT, keeps a 12-tap window around the cursor, compounds it with the
terminal's current taps and streams 16 new taps out on AXI4-Stream. It runs at 140 MHz on IHP SG13G2 with eight
single-port SRAMs, configured over APB at 40 MHz, and is hardened flat as one level. It is the lead vehicle of
the production flow on this kit.

<img src="runs/final_layout.png" alt="Final layout of pet_trainer, release 1.0" width="640">

The picture shows the routed layout of release 1.0 (run W1, the layout of pass F5 after ECO run E8, Metal1 to
TopMetal1): the eight SRAMs in four rows of two, the TopMetal1 supply straps and the logic bands between the rows.
The placement picture of run P7 is in `runs/place_layout.png`.

## Release 1.0

Release 1.0 is tag `v1.0` on branch `release-1.0`, commit `2f25653`, whose flow is that of commit `01096e8`
(RTL `757d3af`); the commits between them change only documents and records. Its layout comes from run W1,
`make signoff` from a clean checkout of `01096e8` with an empty `build/` at 8 threads (`runs/w1_whole_run.rst`). W1's sign-off step (W1s) gave SIGNOFF PASS, and the release run
RL2 (`signoff run --release` on W1's layout, checkout of `8767b2e`, the last commit before the release records)
gave **SIGNOFF PASS** under the release bars (31 passed; frozen, levels and faults with nothing to judge;
summary in `runs/release_1.0.txt`). The committed LEF and Liberty of that commit are the views of W1's final database.

What is signed off is every check of the sign-off command: function, timing at the three corners in both modes,
electrical limits, clocks, DRC, LVS, antennas, IR drop, power and the rest (table below). **The design is not
signed off as a whole**, because the project's own scripts and stage targets do not all pass. W1's own checks
passed 9 of 10; the RC correlation missed. These stay open, each in `signoff/pending` with its best figure and
cause:

- Stage setup margins: placement +0.407 ns against 0.714 ns (P12), clock tree -0.097 ns against 0.428 ns (C9),
  global route -0.583 ns against 0.214 ns (G5), each after three attempts. The ECO closes the block after them.
- Wire capacitance estimated against extracted: Metal2 +42.0% against the 5% target, and the global-route WNS
  0.779 ns from the extracted one (0.246 ns on the same netlist before the ECO), run RC2. The excess is the
  global-route estimator's wire from each pin to its gcell's centre, drawn on Metal2, which no setting of the
  installed router changes (`runs/rc_correlation.rst`).
- In the release's flow, two slew pins after the global route (`electrical_grt`) and the placement's record
  route stopping in the router (`place_record_route`). Both are mended on `main` since (below).

## Targets of release 1.0

Sign-off figures are the release run's (RL2, the same figures as W1s). Own checks ran in W1 on its databases,
and the RC correlation is run RC2 on the same layout.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Update interval, sustained workload | at most 400 cycles | 400 | RL2 (bench) |
| Update latency, last bin to last tap | at most 720 cycles | 545 | RL2 (bench) |
| Bench runs on the RTL / gate simulation of both netlists | all pass | 16 of 16 / 24 of 24 | RL2 (bench, gatesim) |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 (survivors 21 and 109, each with a proof) | RL2, `doc/mutants.rst` |
| Coverage, lines and branches | 90% | 99.3% / 98.2% | RL2 (coverage) |
| Equivalence, RTL comparison, structure, crossings | pass | pass | RL2 |
| Four-state check after reset (Icarus, RTL) | no unknown control output | pass | own check (tests/xcheck), W1 |
| Scan shift through all eight chains | every chain returns its pattern | 8 of 8 | own check, W1 |
| Synthesis setup margin | 20% of 7.14 ns = 1.428 ns | +1.934 ns | W1 synthesis check |
| Setup at sign-off, func slow / typ / fast | 0 | +0.019 / +1.667 / +2.269 ns (F5t -0.561 ns on 21 endpoints; E7t -0.037 ns on one) | RL2 |
| Setup at sign-off, shift slow / typ / fast | 0 | +0.062 / +2.786 / +4.302 ns | RL2 |
| Recovery at sign-off, func / shift (slow) | 0 | +3.099 / +0.125 ns | RL2 |
| Hold at sign-off, func slow / typ / fast | 0 | +0.117 / +0.083 / +0.048 ns | RL2 |
| Hold at sign-off, shift slow / typ / fast | 0 | +0.145 / +0.083 / +0.048 ns | RL2 |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 / 0 / 0 pins over at every corner (F5t: 5 SRAM outputs over) | RL2 |
| Clock-pin slew at typical | 150 ps | 92 ps worst (F5t 250 ps) | RL2 |
| Port-register skew, slow | 0.5 ns | 0.382 ns (F5t 0.606 ns) | RL2 |
| Clock latency and skew (the command's figures) | report | 2.99 ns, skew 1.61 ns | RL2 |
| Antenna nets | none | 0 | RL2 |
| Cells at synthesis, buffers and ties aside | about 32,000 (requirements), bar 48,000 | 62,252, **miss** (`signoff/pending`; 63,462 on `main`, SZ3) | SZ1 (size) |
| Starting utilization | 56% | 55.9% | P8 (floorplan) |
| Outline, die area | 1.5:1, at most 3,111,500 um2 | die 2160.48 x 1440.18 um (3,111,480 um2), core 2140.32 x 1417.50 um | RL2 |
| Utilization at sign-off (cells, taps and SRAMs over the core) | report | 63.6%, 85,163 placed cells | RL2 |
| Power on the bench workload, typical corner | report | 48.8 mW (clock network 27.8 mW) | RL2 |
| Routing layers | signals Metal2 to Metal5, nothing on TopMetal2 | held, 0 findings | own check, W1 |
| DRC / LVS | clean | 0 (862 rules in W1s; the release run leaves the kit's extra rules out and ran 590; density not checked by the command) / pass (11 of 11) | RL2, W1s |
| Router markers | none | 0 (sign-off's routing check: 0 violations, opens, shorts) | RL2 |
| Static IR drop per rail | 3% | 2.36% VSS (at one buffer beyond the last strap), 0.20% VDD | RL2 (ir) |
| DC electromigration | technology LEF | 0 over, worst 0.551 of the limit | own check on W1s's currents, W1 |
| Wire capacitance, estimated against extracted | median within 5% per layer | Metal2 +42.0%, Metal3 -4.5%, Metal4 +2.3%, Metal5 +3.3% | own check, G5 against E8 (RC2; W1 the same), **Metal2 open** |
| Global-route WNS against extracted WNS | within 0.2 ns | -0.583 against +0.196 ns (the script's extraction of E8; -0.337 ns on R5 before the ECO) | own check, G5 against E8 (RC2; W1 the same), **open** |

Where the cells went (`scripts/cell_budget.py`, E8's final database against the synthesized netlist): of
66,613 synthesized instances, the floorplan removed 4,353 (ABC's buffers) and 62,252 cells and the 8 SRAMs
stay, 8,896 of the cells resized. The flow added 22,911 cells, for 85,163 placed cells:

| Added by | Cells | Area (um2) |
|---|---|---|
| Tie cells, one for each tied pin but four (7,417 flip-flop resets, since the kit has no flip-flop without one, 1,642 SRAM pins and 343 other inputs) | 9,398 | 68,207 |
| Electrical and setup repair | 7,158 | 71,088 |
| Clock tree: buffers and clock gate copies | 2,598 | 115,029 |
| Hold repair | 1,569 | 25,547 |
| scan_en tree | 1,515 | 11,206 |
| Antenna diodes | 414 | 2,253 |
| Port buffers (scan ends included) | 194 | 1,524 |
| ECO: useful skew delay cells, SRAM output buffers | 60, 5 | 586, 73 |

The hand-off views (`make views`: LEF, Liberty at three corners, netlists, SPEF, SDC) are built from the final
database. In release 1.0 the committed `views/` files are W1's (the same as E8's), and sign-off's rebuilt check
passed 4 of 4 on them (RL2); the views' check against flat timing (`make check-views`) passed in W1 (1,743 arcs at
slow, typical and fast within 2% or 10 ps). On `main` they are W4's (the whole run of the flow with useful skew) since the commit that records run W4, and W5, the whole run of `main`'s head, built the same files. `doc/flow.rst` describes the
flow for the next block, and `flow/lists/` holds the generated platform lists (`make check-lists`).

## Status of main after release 1.0

**RTL freeze is declared at commit `2be8789`**: an RTL change needs a reason from a report, a review finding
or a failing test. In `757d3af` the blend's subtraction moved one stage earlier in `pet_compound` (no added
cycle), because the blend made the worst path of F4's sign-off timing report (-0.993 ns, about 45 cell
levels); release 1.0 has that RTL. Since the release, two repairs have been made, each for a failing case:

- The averager lost bins when a terminal's bursts broke early: a read waited while an earlier record of its
  bank word was in flight, a breaking bin held the skid buffer's head a second cycle, and one-bin records
  turned over too slowly, so six bin 0s of one terminal two cycles apart filled the skid buffer to 10. A
  record now takes the folded word of an earlier record of its word still in flight, a breaking bin is
  taken in the cycle it breaks the burst, and the record next in line is written from the difference stage
  when no read is due (merge `6e5911a`). The malformed run ends with the model-generated case
  `broken_bursts`, which tripped the skid buffer's assertion before the repair and reads SKID_MAX 1 or 2
  after each pattern now, with every update's taps and the averages equal to the model's.
- The APB bridge took the fall of `rst_n` as data in many `apb_pclk` flip-flops in one cycle, so a fall just
  before an edge could complete a write on APB that the core performed again after the reset. `rst_n` now
  reaches `apb_pclk` through one two-flop synchronizer whose output alone the bridge's decisions use, and
  the reset waiver for `rst_n` covers only the reset synchronizers (merge `a703456`). The crossing check
  with the narrowed waiver and a phase sweep of `rst_n`'s fall in the reset_transfer run failed before it.

The averager's repair put the terminal compare in front of `burst_opened`, and synthesis then missed its
margin (1.264 ns against 1.428 ns, into `u_sequencer/drop_count`). In `74536d7` a bin 0 opens a burst
without that compare, since an open burst expects bins 1 to 63, and DROP_COUNT's four possible sums are
formed ahead of its events: synthesis reads +1.717 ns. Placement of that commit (run W6a, stopped after
the scan stage) then read +0.130 ns at slow on the record written from the difference stage, through the
fold's shift and add and the bank port into `u_mem_avg0/wdata_q[47]`, so in `184dfc9` the fold's shift is
taken a stage earlier, in the capture stage. A bench sweep of counter clears in the cycle of a counter event
answers mutant 24, which the DROP_COUNT change had let through (`49dd8ea`). On `f6e1791` the bench passed
16 of 16 (latency 545, interval 400 cycles), coverage read 99.5% of lines and 98.4% of branches, and the
mutant check caught 29 of 30 and 19 of 20, the two survivors answered by proofs (run FN2,
`doc/mutants.rst`).

Since the release, `main` has changed the flow in seven places. Runs W4 and W5 are whole runs of the flow with
the first five, on the release RTL:

- The global route repair puts a buffer next to each driver still over its slew limit on the incremental
  route's detours (`1fe6824`, trial G6b; run W2, `runs/w2_release_run.rst`). The row `electrical_grt` is removed.
- The placement's record route runs without the router's critical-net mode, which stopped it with GRT-0229
  (`7c318e2`, run PX, `runs/place_record_route.rst`). The row `place_record_route` is removed.
- The ECO buffers SRAM outputs from 95% of their capacitance limit (`c32fd0a`): W2's sign-off had failed on
  `u_mem_avg3/u_macro/A_DOUT[25]` at 64.71 fF against 64 fF, a pin that the ECO's extraction had under the
  limit. Run E9 (`runs/e9_sram_output_margin.rst`) and W3, the whole run of the flow with these three
  changes (`runs/w3_whole_run.rst`, 283 minutes), gave SIGNOFF PASS.
- The tree and global route stages move the clocks of registers under their margins by the ECO's rule
  (useful skew), before and after hold repair, and every global route assigns layers by resistance (merge
  `c1ccbda` of branch `useful-skew`; trials SK1 to SK6, `runs/useful_skew_trials.rst`).
- In the ECO a sg13g2_buf_4 drives each useful-skew chain's clock pin, a pass runs for register clock pins
  that the previous pass leaves over 0.15 ns at slow, and the stage fails on such a pin after its last pass
  (`10d1dee`). Trial SK6's ECO and sign-off (SK6e, SK6s), on the flow before this change, failed the clocks
  check: a dlygate4sd1_1 that the legalizer had put 51 um from its register, in full rows at the top of
  the channel between PRIOR and STATE, gave 490.82 ps at the register's clock pin at typical. Trial SK7, the changed ECO on the same route,
  made the layout that W4 made.
- Each corner's layer RC is the fitted capacitance times sign-off's factor for that corner (1.12 at slow,
  0.88 at fast) with the fitted resistance, so the stage margins are judged on the slow corner's RC as
  sign-off extracts it, and the RC correlation judges both of its targets against that extraction of the
  route stage's database, whose netlist is the global route's (`0dbea2c`). Before, the stages and the
  correlation used the nominal extraction, and the correlation's WNS target was judged on the final
  database after the ECO. On a placement of the release netlist (trial RCP1, 4 threads) the slow corner
  read +0.542 ns with the scaled RC and +0.748 ns with the nominal one.
- The global routes adjust Metal4 and Metal5 by 10% in place of 15%, after W6's route overflowed at a strap
  (runs GD1 and GD3, below).

**Run W5** is `make signoff` of `3ba04dd`, then `main`'s head, from a clean clone with an empty build at 8
threads and the checkout untouched, 269 minutes (`runs/w5_whole_run.rst`). It reproduced run W4 stage by
stage: its placed, stitched, tree and routed databases have W4's MD5s, the DEF and route guides of its global
route equal W4's, and its final DEF and netlist are W4's. Its sign-off W5s gave **SIGNOFF PASS** (30 passed)
with every figure equal to W4s's, and its own checks passed 9 of 10 (the RC correlation's Metal2 target missed,
as in W1, W3 and W4). The views that it built equal the committed ones, its record equals `runs/signoff.csv`,
and its layout picture is byte for byte `runs/w4_layout.png`. W5's layout is of the release RTL and the flow
before the RC change, so its figures below are not those of `main`'s head. Run W6, `make signoff` of
`f6e1791` from a clean clone with an empty build at 8 threads, lays out the repaired RTL with the RC change.
Its stages, on the slow corner's RC: placement +0.248 ns (11 minutes), scan +0.212 ns and shift
+2.046 ns (14 minutes), clock tree +0.093 ns, TNS 0, shift +0.131 ns and hold +0.050 ns (71 minutes,
against W5's 37, since more registers fall under the tree's margin on the scaled RC and get useful skew).
Each misses its margin as W5's did, and the rows of `signoff/pending` still give W5's figures on the nominal
fit. W6 then stopped in the global route's repair stage, 160 minutes in: the stage routes the database with
the antenna diodes afresh, and that route ended with an overflow of 6 on Metal5 (GRT-0116),
where the incremental routes of the diode stage before it had none. A route of the same database with the
congestion report (run GD1) put all six in one column of gcells, x 1353.6 to 1360.8 um and y 0 to 72 um,
on the VSS TopMetal1 strap at x 1358.7 um, whose via stacks land on Metal5 pads at every rail, where
the APB side's nets (`access_*`, `u_apb_regs`, `u_apb_bridge`, the `apb_pclk` tree) cross it near the
south edge by one track too many in each gcell. With Metal4 and Metal5 adjusted by 10% in place of 15%,
the same route closed with no overflow (run GD3), and the flow now uses 10% (record `runs/w6_whole_run.rst`;
W6's placement after the antenna diodes is pictured in `runs/w6_place_layout.png`).

**Run W7** is `make signoff` of `a507d17` at 8 threads, the first whole run with that setting
(`runs/w7_whole_run.rst`). It ran in W6's clone on a copy of W6's build, so `make` began at the clock tree;
run RP7, `make scan` of `a507d17` from an empty build, gave the same placed and stitched databases. Its
stages at slow, on the slow corner's RC: clock tree +0.093 ns, global route -0.084 ns (TNS -1.045 ns, no
overflow; the worst paths run from the averager's forwarding compare through the bank port's grant for the
register window into `u_apb_regs/access_rdata`), route with 0 markers and 0 antenna nets, ECO from -0.033 to
+0.021 ns with hold +0.051 ns. Its RC correlation (run RC7, slow extraction of the route stage's database,
the global route's netlist): Metal2 +41.8% and Metal4 +5.9% against 5%, missed; WNS -0.084 ns against
-0.033 ns extracted, 0.051 ns apart, met. W7's sign-off and own checks were still running at the commit
that records these figures; until they are recorded, `main`'s head has no signed-off layout.

Run W4 (`runs/w4_whole_run.rst`, 307 minutes) was the first whole run of this flow, in a clean clone of
`c1ccbda` whose checkout was fast-forwarded to `10d1dee` during its route stage, before the ECO's content
stamp was taken. Figures of `main`'s flow (W5s and W4s for
sign-off, W5 and W4 for the own checks, the same figures) beside W3's and release 1.0's:

| Figure | Limit | W5 / W5s (= W4 / W4s) | W3 / W3s | Release 1.0 (RL2, W1) |
|---|---|---|---|---|
| Setup, func slow / typ / fast | 0 | +0.041 / +1.690 / +2.288 ns | +0.021 / +1.676 / +2.275 ns | +0.019 / +1.667 / +2.269 ns |
| Setup, shift slow / typ / fast | 0 | +0.018 / +2.796 / +4.304 ns | +0.155 / +2.827 / +4.318 ns | +0.062 / +2.786 / +4.302 ns |
| Recovery, func / shift (slow) | 0 | +3.022 / +0.135 ns | +3.092 / +0.210 ns | +3.099 / +0.125 ns |
| Hold, func slow / typ / fast | 0 | +0.101 / +0.080 / +0.050 ns | +0.112 / +0.083 / +0.050 ns | +0.117 / +0.083 / +0.048 ns |
| Hold, shift slow / typ / fast | 0 | +0.157 / +0.097 / +0.051 ns | +0.146 / +0.084 / +0.050 ns | +0.145 / +0.083 / +0.048 ns |
| Worst capacitance (SRAM output) | 64 fF | 59.56 fF | 59.27 fF | under the limit |
| Port-register skew, slow / typ / fast | 0.5 ns | 0.388 / 0.274 / 0.221 ns | 0.374 / 0.253 / 0.195 ns | 0.382 / 0.262 / 0.212 ns |
| Clock latency, skew, clock-pin slew at typical | report, 150 ps | 2.95 ns, 1.98 ns, 87 ps | 2.98 ns, 1.60 ns, 92 ps | 2.99 ns, 1.61 ns, 92 ps |
| DRC / LVS / antennas / router markers | clean | 0 on 862 rules / 11 of 11 / 0 / 0 | 0 on 862 rules / 11 of 11 / 0 / 0 | the same (590 rules in RL2) |
| IR drop VSS / VDD; EM | 3%; limit | 2.24% / 0.19%; worst 0.517 | 2.35% / 0.20%; worst 0.550 | 2.36% / 0.20%; 0.551 |
| Power, typical, bench workload | report | 48.83 mW (clock 27.83 mW) | 48.78 mW (clock 27.75 mW) | 48.82 mW (27.80 mW) |
| Placed cells, utilization | report | 85,109, 63.5% | 85,162, 63.6% | 85,163, 63.6% |
| Stage margins: synthesis, place, scan, tree, global route | 1.428 / 0.714 / 0.714 / 0.428 / 0.214 ns | +1.934 / +0.407 / +0.356 / +0.288 / +0.136 ns | +1.934 / +0.407 / +0.356 / -0.097 / -0.583 ns | the same as W3 |
| RC correlation against the nominal extraction of the final layout: Metal2; global-route WNS against extracted | 5%; 0.2 ns | +41.4%; +0.136 against +0.293 ns | +41.6%; -0.583 against +0.195 ns | +42.0%; -0.583 against +0.196 ns |

The tree and global route stages now miss their margins by 0.140 and 0.078 ns, where W3 missed them by
0.525 and 0.797 ns: the tree stage is bound by hold slack at `u_averager/burst_noise_init`, whose clock the
pass after hold repair may move only by twice its hold slack above the hold margin, and the global route by
the IFFT's twiddle products (`u_ifft/difference_i[3]` into `partial_ic_low[8]`). These stage figures rest on
the nominal fit, which reads about 0.2 ns more slack at slow than sign-off's extraction. The correlation
figures of W3 to W5 are against the nominal extraction of the final layout, after the ECO, and there the
global route's estimate read 0.156 ns below the extraction (W3: 0.778 ns). Against the slow corner as sign-off
extracts it, on W4's routed database before the ECO (the global route's netlist), the ECO's own extraction
read -0.212 ns against the global route's +0.136 ns, 0.348 ns apart, which misses the 0.2 ns target. The
Metal2 wire capacitance stays 41.4% over the extraction, from the estimator's pin connections (three attempts
at the router: G2, RC3, RC4, `runs/rc_correlation.rst`). Useful skew widens the register clock spread that sign-off
reports as the command's skew (1.98 ns; W3s 1.60 ns), which is a reported figure with no limit, while port
skew and clock-pin slew stay within theirs.

What is open on `main` (every row in `signoff/pending`): the placement, tree and global route margins, and the
RC correlation's Metal2 target, each with at least three attempts, now with W7's figures on the slow
corner's RC; the RC correlation's Metal4 target, missed for the first time in W7 (+5.9%, no attempt yet); the planned size, 63,462 cells at synthesis against the bar of 48,000 that the
requirements' 32,000 give (run SZ3); and the sign-off of `main`'s head (run W7's sign-off not yet recorded). The design is not signed off as
a whole while they stand; the sign-off command gave SIGNOFF PASS on W5's layout of the release RTL (W5s).

- Seen and left: the skew cells and clock-pin buffers of the ECO stand 20 to 78 um from their registers in the
  compounding engine, whose rows at the top of the channel between PRIOR and STATE have no free site near
  them, while the channel's own rows stand empty under its 50% placement blockage, which the legalizer does
  not fill (W4, as SK6 and SK7). The buf_4 drivers keep those clock pins under 0.15 ns at slow; a placement with room there was not tried.
- Seen and left: excepted endpoints rose from 2,544 (W3s) to 2,568 (W4s, W5s), and timed endpoints from
  35,326 to 35,338, with the same constraints. W3's and W4's final layouts have the same sequential cells in
  number and kind (8,154 scan flip-flops, counted in their DEFs); the exceptions check passed, and the cause
  was not looked into further.
- Seen and left: the VSS drop of 2.24% (W5s and W4s; W3s 2.35%) sits at one repair buffer placed beyond the last
  TopMetal1 strap at the core's east edge; it passes the 3% limit.
- Seen and left: the SRAM clock advance at the slow corner is 0.714 to 1.060 ns on E8's extraction, where the
  timing plan gives about 0.6 to 0.8 ns (integration notes, section SRAM clock advance); sign-off's timing
  includes it and meets setup and hold. The worst slew pin of the block is an SRAM clock pin,
  `u_mem_avg0`'s, 0.505 ns at slow against its Liberty limit of 0.595 ns (W4s).


Pass F5 (record `runs/f5_pass.rst`, RTL `757d3af`) answered F4's worst paths at their causes: the retimed
blend, electrical repair to margins on the Liberty limits, clock gates clustered within 100 um with trunk
buffers every 300 um, port registers moved to leaves near the mean clock arrival, SRAM clock taps held to a
pin slew, and antenna rounds after the ECO. Its ECO (E5) ended at -0.561 ns on 21 endpoints. Those paths
lost most of their slack to clock skew, not logic: the worst was captured 1.0 ns before it was launched, and
every failing register had 0.83 ns or more to spare on the paths that it launched. The ECO now gives such
registers delay cells in front of their clock pins (useful skew), resizes the wire buffers in front of a
late port register, buffers clock pins with a high slew and SRAM outputs over their capacitance limit
(record `runs/e6_e8_clock_side_eco.rst`, `doc/flow.rst` section ECO). Runs E6, E7 and E8 are that ECO
on F5's routed database; E8's databases were built in a second work tree of this commit with this
`eco.tcl` and copied into `build/pet_trainer` (the record says how).

Stage figures of the last two passes, 8 threads: F4 (RTL `2be8789`, flow `b401e97`) and F5 (RTL `757d3af`,
flow `80d546a`; placement and scan stage scripts as in `b7f63e0`). Figures before extraction rest on the
stage's estimates.

| Stage figure | Limit | F4 pass | F5 pass |
|---|---|---|---|
| Synthesis setup margin | 20% = 1.428 ns | +1.882 ns (P5, same netlist) | +1.934 ns (F5 synthesis check) |
| Placement setup margin (slow) | 10% = 0.714 ns | -0.230 ns, overflow 0 (P10) | +0.407 ns (P12), **open**; record route overflow 0 (PX, Metal2 48.0%, Metal3 49.6%) |
| Scan stage setup, func / shift | 0.714 ns / 0 | -0.092 / +1.712 ns (SC4) | +0.356 / +1.821 ns (SC5), **open** |
| scan_en tree | fanout and capacitance only | 1,460 buffers (SC4) | 1,468 buffers (SC5) |
| Clock-tree setup margin (slow) | 6% = 0.428 ns | -0.287 ns, TNS -0.487 ns; shift +0.049 ns (C6) | -0.097 ns, TNS -0.889 ns; shift +0.276 ns (C9), **open** |
| Hold after the tree, func and shift, three corners | 0 | +0.050 ns (C6) | +0.051 ns (C9) |
| Clock-pin slew at typical after the tree | 150 ps | 98 ps, 0 pins over (C6) | 97 ps, 0 pins over (C9) |
| Clock insertion at typical, skew | report | 2.01 to 2.77 ns, 0.76 ns (C6) | 1.72 to 2.52 ns, 0.805 ns (C9) |
| SRAM clock advance (slow) | 0.6 to 0.8 ns | 0.639 to 0.729 ns (C6) | 0.668 to 0.765 ns (C9) |
| Global-route setup margin (slow) | 3% = 0.214 ns | -0.719 ns, TNS -4.81 ns; shift +0.009 ns (G4) | -0.583 ns, TNS -5.14 ns; shift +0.158 ns (G5), **open** |
| Hold after the global route | 0 | +0.051 ns (G4) | +0.050 ns (G5) |
| Slew, capacitance, fanout after the global route | none | 0 / 1 / 0 (G4) | 2 / 0 / 0: 3.05 ns at `u_state_port/_646_` (G5), **open** |
| Clock insertion at typical, skew, pins over 150 ps, on the global routes | report | 1.89 to 2.78 ns, 0.90 ns, 1 (G4) | 1.58 to 2.59 ns, 1.02 ns, 2 (G5) |
| Global-route overflow, first route and after the diodes | none | 0 and 0 (Metal2 55.6%, Metal3 55.9%) (G4) | 0 and 0 (Metal2 55.8%, Metal3 55.9% after the diodes) (G5) |
| Route: router markers, antenna nets | none | 0 after five iterations; 0 after three rounds (R4) | 0 after six iterations; 107, 14, 2, then 0 antenna nets in the rounds, 215 diodes (R5) |
| ECO: setup, hold, electrical (extracted, slow) | report | -0.994 ns; +0.024 ns; 23 / 51 / 11 (E4) | -0.561 ns (from -0.793 ns before it), shift +0.068 ns; +0.035 ns; 0 / 5 / 15 (E5) |
| ECO with useful skew and clock-side repairs (E8, flow `bc858bf`, on R5's route) | report | | +0.019 ns (from -0.793 ns before it), shift +0.061 ns; +0.050 ns; 0 / 0 / 14 on the flow's count of then, with antenna diodes as loads (0 with them aside, as the check now counts); 44 registers given 60 delay cells, 91 hold buffers (E8) |

The sign-off figures in the tables above name their run: RL2 is the release run, W1s W1's sign-off step,
E8t, E8s and E8x the sign-off groups, whole sign-off and reruns on E8's layout (the same DEF as W1's), E8o the
own checks on E8's databases, RC2 the RC correlation. F5t is sign-off's timing on F5's layout before the
clock-side ECO (`runs/f5_pass.rst`); run records in `runs/e6_e8_clock_side_eco.rst`. What is open is listed in
`signoff/pending`; rows whose key starts with `pet_trainer:` would be the sign-off command's, the others are the
flow's stage checks.

## Building and testing

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ihp-sg13g2
platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys with read_slang, KLayout and its
Python module, Verilator 5, Icarus Verilog 13 and Python 3. `build/` holds every result; nothing in it is
committed.

| Command | What it does |
|---|---|
| `make test` | the landing test that CI runs (`.ci/run`): model checks, vectors, bench, coverage and mutants, the four-state check, the flow through scan stitching, the early sign-off and the floorplan and scan-chain check. A clean clone of `fb819ab` with an empty HOME and nothing else running took 1,581 s (11 of 11 passed, placement 1,025 s, scan 518 s), which misses the aim: the placement and scan steps take longer with the repaired RTL and the scaled RC than the 755 s and 388 s of `851c330` (1,171 s), and the two causes were not measured apart. One of `175d0f3` beside the whole run W6 took 1,915 s; CI passed it in 1,050 s on the landing of `3ba04dd`; a clean clone of `25cc530` with an empty HOME and nothing else running took 1,054 s (11 of 11 passed, placement 685 s, scan 345 s), and one of `0884726` beside two flow runs 1,564 s. The aim is 20 minutes: CI met it on the landings of `5b764af` (1,181 s), `ccc61b9` (1,051 s) and `3ba04dd`, and missed it on those of `4ede3c1` (1,254 s) and `8767b2e` (2,058 s) |
| `make signoff` | the flow to GDS, the whole sign-off run and the own checks (`scripts/signoff.sh`): scan shift, four-state check, floorplan and chain targets, layer use, DC electromigration, stage margin table, RC correlation |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make bench`, `make mutants` | the bench, or the bench with coverage and mutants, on the RTL through `signoff` |
| `make setup synth floorplan pdn place scan cts grt route eco final gds` | the flow stage by stage, each saving its database in `build/pet_trainer/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-place`, `make check-scan` | the closing checks of the placed or stitched database, for a run with `STAGE_CHECKS=apart` that publishes the database first (the landing test runs them beside the next step) |
| `make check-floorplan` | holds the stitched design to the floorplan and scan targets |
| `make views`, `make check-views`, `make update-views` | the hand-off views from the final database, their check against flat timing, and the copy into `views/` |
| `make lists`, `make check-lists` | the platform lists in `flow/lists/` and their check against a fresh set-up |
| `make picture`, `make layout-picture` | the placement picture and the final layout picture in `runs/` |
| `tests/checks/selftest.sh` | runs the own layout, EM and margin checks on bad inputs that each must reject |

The flow runs at 8 threads; the same commit placed twice gave the same DEF. A stage is redone when the content
of its inputs changes (stamps in `build/pet_trainer/stamps/`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `pet_trainer` |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact reference model, the vector generator and the skid-depth cycle model |
| `tests/` | vectors (`cases/`, generated by `model/gen_vectors.py`), the four-state check, the scan shift bench and the own checks' bad inputs |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | platform set-up, ORFS settings (`config.mk`, `backend.mk`), the own Tcl stages, the views' rules, the fitted RC and the generated platform lists |
| `views/` | the committed LEF abstract and Liberty models, generated by `make views` |
| `signoff/` | sign-off configuration, the locked limits, the chip grid's feed points and the pending list |
| `doc/` | specification, interface specification, design review, integration notes, flow description, mutant record |
| `runs/` | run table, run records, `signoff.csv` and the layout pictures |
| `scripts/` | the landing test, the sign-off script and the own checks |
