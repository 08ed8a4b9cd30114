# pet_trainer: per-terminal transmit pre-equalizer trainer

pet_trainer is the hub baseband's trainer for the transmit pre-equalizers of up to 32 terminals. For every
preamble burst of 64 bins it updates the terminal's channel average and noise estimate, computes MMSE weights,
transforms them into taps with a 64-point IFFT, keeps a 12-tap window around the cursor, compounds it with the
terminal's current taps and streams 16 new taps out on AXI4-Stream. It runs at 140 MHz on IHP SG13G2 with eight
single-port SRAMs, configured over APB at 40 MHz, and is hardened flat as one level. It is the lead vehicle of
the production flow on this kit.

<img src="runs/w13_layout.png" alt="Layout of pet_trainer, run W13" width="640">

The picture shows main's layout (run W13, `flow/scripts/layout_picture.py` on its GDS, Metal1 to TopMetal1): the
eight SRAMs in four rows of two, the TopMetal1 supply straps and the logic bands between the rows. Release
1.0's layout is pictured in `runs/final_layout.png`.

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
slow, typical and fast within 2% or 10 ps). On `main` they are W7's, and sign-off's rebuilt check passed 4 of 4 on them (W7s). `doc/flow.rst` describes the
flow for the next block, and `flow/lists/` holds the generated platform lists (`make check-lists`).

## Status of main

Main's layout is run W13: `make` of a clean checkout of `0fb4ecb` with an empty `build/` at 8 threads, then
`make signoff` in the same checkout at `3b47b3a` (`runs/w12_w13_bank_yield.rst`). The commits between them
add the testbench's case `write_storms`, the rebuilt `[[retimed]]` list, the pending rows and W13's views, and
`make` rebuilt no stage for them (content stamps). Its sign-off W13s gave **SIGNOFF OPEN** with 28 passed and
only `size` open: the RTL comparison, gate simulation (24 of 24), equivalence, DRC, LVS, IR drop, power and
timing at every corner in both modes pass (setup +0.026 ns in shift and +0.072 ns in func at slow, hold +0.050
ns). The own checks are given below (W13s's `scripts/signoff.sh`). The design is not signed off as a whole.

The RTL of `0fb4ecb` mends the averager's bin losses under APB writes and weight reads. While the averager
requests a bank, the bank port holds the weight pipeline back until two accesses of others have gone before it
and then grants it first, so the weight pipeline takes at most one slot in four and every requester still waits
behind at most two accesses of others (specification, section Arbitration). The cycle model loses no bin in any
row with the weight pipeline's 32 words in 360 cycles, with or without APB at any phase (worst fill 6, run M2);
only its stress column with the weight pipeline reading throughout, which no update can do, has one result
that loses 1 bin. The testbench's case `write_storms` loses no bin in 128 trials (SKID_MAX at most 4) and
overflows the skid buffer on the RTL before the mend (run TB1). A random search on the same model (run BS1)
still finds rotations of bank 1 bin 0s that lose up to 4 bins under APB writes alone, and the testbench's case
`slip_storms` shows the RTL losing bins the same way (run TB2), so the averager's bin losses are not mended in
every pattern (What is open). STATUS is also registered in the register
file, which took the tree stage's worst path off `u_apb_regs/access_rdata`.

W13's stages against W7's and W11's: placement +0.662 ns (W11 +0.617, W7 +0.248), scan stitching +0.709 ns
(+0.703, +0.212), clock tree +0.429 ns, which holds its 0.428 ns margin (+0.059, +0.093), and global route
+0.086 ns (+0.138, -0.084) with no overflow. The global route is above W7's figure and below W11's, on one path
into `u_weight/weight_high12_q[5]` (next endpoint +0.19 ns). Detailed routing ended with 0 markers and 0 antenna
nets, and the ECO took the slow corner from -0.222 to +0.072 ns. Run W12, `make` of a clean checkout of
`64c6d12` (the previous RTL), repeated W11's stages to the last digit through the global route with no
overflow.

### Targets of W13

"W13s" is the sign-off command on W13's final database with its own extraction (the slow corner's capacitance
1.12 times the kit's nominal rules, the fast corner's 0.88).

| Target (specification) | Limit | Measured | Reference | Run |
|---|---|---|---|---|
| Update interval, sustained workload | at most 400 cycles | 400 | sign-off's bench on the RTL | W13s |
| Update latency, last bin to last tap | at most 720 cycles | 545 | sign-off's bench on the RTL | W13s |
| Skid buffer, arbitration run / case `write_storms` | at most 9 bins | 1 / 4 | sign-off's bench | W13s |
| Bench runs on the RTL / gate simulation of both netlists | all pass | 16 of 16 / 24 of 24 | sign-off | W13s |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 17 of 20 (survivors 23, 100, 108, 109, `doc/mutants.rst`) | sign-off | W13s |
| Coverage, lines and branches | 90% | 99.4% / 98.1% | sign-off | W13s |
| Equivalence, RTL comparison, structure, crossings | pass | pass | sign-off | W13s |
| Synthesis setup margin | 1.428 ns | +1.730 ns | synthesized netlist, slow | W13 |
| Setup, func slow / typ / fast | 0 | +0.072 / +1.530 / +2.171 ns | sign-off's extraction | W13s |
| Setup, shift slow / typ / fast | 0 | +0.026 / +2.783 / +4.364 ns | sign-off's extraction | W13s |
| Hold, func slow / typ / fast | 0 | +0.092 / +0.065 / +0.050 ns | sign-off's extraction | W13s |
| Hold, shift slow / typ / fast | 0 | +0.100 / +0.065 / +0.050 ns | sign-off's extraction | W13s |
| Slew, capacitance, fanout, clock-pin slew | Liberty and SDC limits, 150 ps | pass, clock-pin slew 86 ps | sign-off's extraction | W13s |
| Port-register skew, `clk` | 0.5 ns | 0.332 ns | sign-off's extraction | W13s |
| Clock latency and skew (the command's figures) | report | 2.86 ns, skew 1.28 ns | sign-off's extraction, slow | W13s |
| Antenna nets, router violations | none | 0, 0 | sign-off | W13s |
| DRC / LVS | clean | 0 / pass | sign-off | W13s |
| Static IR drop | 3% | 0.16% (1.92 mV) | sign-off | W13s |
| Power on the bench workload, typical | report | 53.6 mW (clock network 31.4 mW) | sign-off | W13s |
| Die area | at most 3,111,500 um2, 1.5:1 | 3,111,480 um2, die 2160.48 x 1440.18 um, core 2140.32 x 1417.50 um | sign-off | W13s |
| Cells at synthesis, buffers and ties aside | about 32,000 (requirements), bar 48,000 | **67,371** | sign-off | W13s |
| Utilization at sign-off | report | 66.0%, 84,041 placed cells | sign-off | W13s |

The own checks of W13s (`scripts/signoff.sh`) passed 9 of 10: scan shift through all eight chains, the
four-state check, floorplan targets, routing layers, DC electromigration, stage margins against the pending
list, views against flat timing and clock-pin slew. The RC correlation missed, so `make signoff` fails:

| Target (specification) | Limit | Measured | Reference | Run |
|---|---|---|---|---|
| Wire capacitance, estimated against extracted | median within 5% per layer | **Metal2 +43.6%**, Metal3 -4.8%, **Metal4 +7.0%**, **Metal5 +5.6%** | global route against the slow extraction of the route stage's database | W13s |
| Global-route WNS against extracted WNS | within 0.2 ns | **+0.086 against -0.222 ns, 0.308 ns apart** | the same two databases, one netlist, slow | W13s |

### RTL of main

| Target (specification) | Limit | Measured | Reference | Run |
|---|---|---|---|---|
| Update interval, sustained workload | at most 400 cycles | 400 | sign-off's bench on the RTL | CI18 |
| Update latency, last bin to last tap | at most 720 cycles | 545 | sign-off's bench on the RTL | CI18 |
| Bench runs on the RTL | all pass | 16 of 16 | sign-off's bench | CI18 |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 17 of 20 (survivors 23, 108, 109 answered by proofs, 100 open, `doc/mutants.rst`) | sign-off | CI18 |
| Coverage, lines and branches | 90% | 99.4% / 98.1% | sign-off | CI18 |

CI18 is the landing test (`make test`) of a clean clone of `2d1e31a` with an empty HOME, 11 of 11 in 870 s; its
function step is `signoff run signoff/pet_trainer.toml --only lock,design,bench,coverage,mutants`.

### Targets of the previous routed layout, W7

Each figure names its reference. "Sign-off" is the sign-off command on W7's final database with its own
extraction (the slow corner's capacitance 1.12 times the kit's nominal rules, the fast corner's 0.88).
Stage figures are the flow's own timing before extraction, on the flow's layer RC: the fitted capacitance
times 1.12 at slow, with the fitted resistance.

| Target (specification) | Limit | Measured | Reference | Run |
|---|---|---|---|---|
| Update interval, sustained workload | at most 400 cycles | 400 | bench on the RTL | W7s |
| Update latency, last bin to last tap | at most 720 cycles | 545 | bench on the RTL | W7s |
| Bench runs on the RTL / gate simulation of both netlists | all pass | 16 of 16 / 24 of 24 | sign-off's bench and gate simulation | W7s |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 (survivors answered by proofs, `doc/mutants.rst`) | sign-off | W7s |
| Coverage, lines and branches | 90% | 99.5% / 98.4% | sign-off | W7s |
| Equivalence, structure, crossings, RTL checks | pass | pass | sign-off | W7s |
| Synthesis setup margin | 1.428 ns | +1.667 ns | synthesized netlist, slow, wire-load free | W6 (reused by W7) |
| Setup, func slow / typ / fast | 0 | +0.021 / +1.606 / +2.234 ns | sign-off's extraction | W7s |
| Setup, shift slow / typ / fast | 0 | +1.106 / +3.631 / +4.963 ns | sign-off's extraction | W7s |
| Recovery, func / shift (slow) | 0 | +3.216 / +0.513 ns | sign-off's extraction | W7s |
| Hold, func slow / typ / fast | 0 | +0.077 / +0.051 / +0.051 ns | sign-off's extraction | W7s |
| Hold, shift slow / typ / fast | 0 | +0.077 / +0.051 / +0.051 ns | sign-off's extraction | W7s |
| Slew, fanout | Liberty and SDC limits | 0 / 0 pins over (worst slew `u_mem_avg3/u_macro/A_CLK` 0.492 ns against 0.595 ns) | sign-off's extraction | W7s |
| Capacitance | Liberty limits | **1 pin over at slow**: `u_mem_avg3/u_macro/A_DOUT[63]` 64.92 fF against 64 fF | sign-off's extraction | W7s |
| Clock-pin slew at typical | 150 ps | 77 ps | sign-off's extraction | W7s |
| Port-register skew, `clk`, slow / typ / fast | 0.5 ns | **0.863 / 0.539** / 0.352 ns | sign-off's extraction | W7s |
| Port-register skew, `apb_pclk` | 0.75 ns | 0.013 ns | sign-off's extraction | W7s |
| Clock latency and skew (the command's figures) | report | 3.04 ns, skew 2.29 ns | sign-off's extraction, slow | W7s |
| Antenna nets, router violations | none | 0, 0 | sign-off | W7s |
| DRC / LVS | clean | 0 on 862 rules / 11 of 11 | sign-off | W7s |
| Static IR drop per rail | 3% | 0.20% VDD, 0.16% VSS | sign-off | W7s |
| DC electromigration | technology LEF | 0 segments over, worst 0.402 of the limit | sign-off's currents | W7 own check |
| Power on the bench workload, typical | report | 49.17 mW (clock network 28.09 mW) | sign-off | W7s |
| Die area | at most 3,111,500 um2, 1.5:1 | **3,127,271 um2**, die 2165.76 x 1443.96 um, core 2145.60 x 1421.28 um | sign-off | W7s |
| Cells at synthesis, buffers and ties aside | about 32,000 (requirements), bar 48,000 | **63,462** | sign-off | W7s (SZ3 the same) |
| Utilization at sign-off | report | 64.1%, 87,343 placed cells | sign-off | W7s |
| Routing layers | signals Metal2 to Metal5, nothing on TopMetal2 | held | own check on the GDS and database | W7 |
| Scan shift through all eight chains | every chain returns its pattern | 8 of 8 | own check, final netlist | W7 |
| Four-state check after reset | no unknown control output | pass | own check, Icarus on the RTL | W7 |
| Wire capacitance, estimated against extracted | median within 5% per layer | **Metal2 +41.8%**, Metal3 -3.7%, **Metal4 +5.9%**, Metal5 +2.5% | global route on the flow's layer RC against the slow extraction (x1.12) of the route stage's database | RC7 |
| Global-route WNS against extracted WNS | within 0.2 ns | -0.084 against -0.033 ns, 0.051 ns apart | the same two databases, one netlist, slow | RC7 |

### Stage margins

`scripts/margin_table.py` on W13's stage reports, slow corner, on the flow's layer RC:

| Stage | Margin | WNS | TNS | Status |
|---|---|---|---|---|
| Synthesis | 20% = 1.428 ns | +1.730 ns | 0 | held |
| Placement | 10% = 0.714 ns | +0.662 ns | 0 | **missed**, `margin_place` |
| Scan stitching | 10% = 0.714 ns | +0.709 ns (shift +1.808 ns) | 0 | **missed**, `margin_place` |
| Clock tree | 6% = 0.428 ns | +0.429 ns | 0 | held |
| Global route | 3% = 0.214 ns | +0.086 ns | 0 | **missed**, `margin_grt` |

The ECO closes the block after them: on its own slow extraction, from -0.222 to +0.072 ns. Placement ends at
`u_mem_avg2/wdata_q[14]`, scan stitching at `u_averager/square_q[29]`, and the global route at one path,
`u_weight/step_product11[26]` into `weight_high12_q[5]`.

### Where the cells went (W7)

`scripts/cell_budget.py` on W7's final database against its synthesized netlist: of 68,040 synthesized
instances, the floorplan removed 4,570 (ABC's buffers), and 63,462 cells and the 8 SRAMs stay (9,085
resized). The flow added 23,881 cells, for 87,351 placed instances:

| Added by | Cells | Area (um2) |
|---|---|---|
| Tie cells (flip-flop resets, since the kit has no flip-flop without one, SRAM pins and other inputs) | 9,426 | 68,410 |
| Electrical and setup repair | 7,699 | 77,538 |
| Clock tree: buffers and clock gate copies | 2,672 | 118,154 |
| Hold repair | 1,688 | 27,521 |
| scan_en tree | 1,518 | 11,271 |
| Antenna diodes | 498 | 2,711 |
| Port buffers (scan ends included) | 194 | 1,524 |
| Useful skew in the tree and global route stages | 179 | 1,744 |
| ECO: SRAM output buffers, useful-skew buffers | 4, 3 | 58, 44 |

### What is open

Every row of `signoff/pending`, each with its figure and cause:

- `margin_place`, `margin_grt`: W13 holds placement at +0.662 ns and scan stitching at +0.709 ns against 0.714
  ns, and the global route at +0.086 ns against 0.214 ns, each above W7's figure (the tree stage now holds its
  margin, so its row is gone).
- `rc_correlation`: W13s's own check: Metal2 +43.6%, from the global-route estimator's wire from each pin to
  its gcell's centre, which no setting of the installed router changes (three attempts); Metal4 +7.0%; and,
  new in W13, Metal5 +5.6% and the global route's WNS 0.308 ns from the extracted one (+0.086 against -0.222
  ns, at `u_mem_ifft_y/wdata_q[23]`). Metal3 is within the target again (-4.8%, W11 -5.6%). Causes
  (`runs/w14_w15_rc_refit.rst`): the file's joint fit spreads capacitance between layers, and one IFFT
  write-data path through weak gates at 0.85 to 0.95 ns slews on long Metal5 nets reads 0.616 ns slower
  extracted than estimated. Layer capacitance taken as each layer's median on W13's route would give Metal3
  -2.5%, Metal4 +1.1% and Metal5 +1.3% on W13's tables, but with it the tree stage fell to +0.139 ns against
  its 0.428 ns margin (run W15), and to -0.057 ns with repair to 0.75 ns slews as well (W14), so neither is in
  the flow.
- `pet_trainer:size`: 67,371 cells at synthesis in W13s, buffers and ties aside, against the bar of 48,000 that
  the requirements' 32,000 give; no logic is added or removed to reach a size.

Open outside `signoff/pending`:

- W13's global route stage (+0.086 ns) is below W11's +0.138 ns on one path, and no attempt was made on it.
- Bin losses under APB writes, an open defect of the design: the random search on the cycle model (run BS1,
  `model/burst_search.py`, exit 1) loses up to 4 bins with APB writes alone and 5 with the weight pipeline's
  reads as well, in rotations of bank 1 bin 0s where the written word's terminal comes twice in a row and the
  write period is one cycle longer than the rotation (300 bin 0s of 1, 1, 13, 17, 17, 25, 14 in turn, AVG1 word
  0 written every 15 cycles). The RTL fails too: the testbench's case `slip_storms` (`+test=slip_storms`, run by
  hand, not among sign-off's bench runs) plays such rotations under back-to-back MEM_CMD writes, and at the
  bench's 25 ns `apb_pclk` its three 1,200-bin rotations overflow the skid buffer in all 90 trials (SKID_MAX up
  to 15, run TB2); the 300-bin ones do so with `+apb_period_ns=25.5`. No mend is made yet. The model, fed the
  RTL's bins and APB requests from 1,250 traced trials, matched its fill and grants in every cycle up to the
  first overflow (TB2, APB alone, no weight reads); with weight reads the comparison was made only before the
  yield. The model's stress column with the weight pipeline reading throughout also has one result that loses
  1 bin (run M2).
- The RTL comparison's random cycles never changed the yield's counters (`others_granted`); the bench and gate
  simulation exercise them.
- No run opens a burst of a terminal while its started update reads its words (design review D8), and no run
  tests an APB write that meets a word still being folded.
- Mutant 100 of the draw inverts bit 3 of the copies' ring pointer, so the ring keeps fewer copies; it folds
  the same words and no bench run checks the ring's capacity closely enough to catch it (`doc/mutants.rst`).
  The other survivors are answered by proofs. A held averager read dropped for a cycle (mutant 109 of the draw
  of `592a01d`) still has no test that reaches it.
- The own checks' selftest keeps two margin-table cases whose bad values sit in stages that the table does not
  read (with two cases on the global route stage beside them that reject).

The design is not signed off as a whole while these stand.

### RTL since release 1.0

**RTL freeze is declared at commit `2be8789`**: an RTL change needs a reason from a report, a review finding
or a failing test. Since release 1.0 the RTL has five repairs, each for a failing case, and the changes that
kept synthesis at its margin after them:

- The averager takes one bin every two cycles whatever the pattern of bursts: a record takes the folded word
  of an earlier record of its bank word still in flight instead of waiting for the write-back, a breaking
  bin is taken in the cycle it breaks the burst, and the record next in line is written from the
  difference stage when no read is due (merge `6e5911a`). The malformed run ends with the model-generated
  case `broken_bursts`, which tripped the skid buffer's assertion before the repair. A bin 0 opens a burst
  without the terminal compare and DROP_COUNT's four possible sums are formed ahead of its events
  (`74536d7`), and the fold's shift is taken in the capture stage (`184dfc9`). The backpressure run sweeps
  counter clears around counter events (`49dd8ea`).
- The APB bridge brings the core's reset state into `apb_pclk` through one two-flop synchronizer, whose
  output alone its decisions use, and the reset waiver for `rst_n` covers only the reset synchronizers
  (merge `a703456`). The crossing check with the narrowed waiver and a phase sweep of `rst_n`'s fall in the
  reset_transfer run failed before the repair.
- The averager keeps up with bursts that keep breaking at the peak rate while APB or the weight pipeline uses
  its bank: a read whose word an earlier record still holds skips the bank and goes alongside a write, five
  records in place of four, and the weight pipeline joins a bank's arbitration only while the skid buffer
  holds at most one waiting bin (`592a01d` to `55c89a0`, `runs/a2_bank_storms.rst`). The bank port asserts
  that a waiting request is held. The malformed run ends with case `bank_storms`, which tripped the skid
  buffer's assertion before the repair. The third repair below replaced the weight pipeline's join rule.
- Fewer bin losses while APB and the weight pipeline use the averager's banks within the two-access bound: a
  one-bin record writes only its even half and takes it from a ring of twelve copies, a read and a write for
  different banks go out together, a read can follow a one-bin record's read in the next cycle, and the bank
  ports are plain round-robin again (`5e4447d` to `08d3976`, `runs/a3_copy_ring.rst`). The malformed run ends
  with the storms parts, which failed before the repair (an update 1120 cycles late, the skid buffer's
  assertion), and the register file clears a command's response data as it starts, which takes the bank grant
  off `u_apb_regs/access_rdata`.

- No bin loss in the specification's backlog table with the weight pipeline's traffic: the bank port lets the weight
  pipeline yield to the averager for up to two accesses of others, and STATUS is registered in the register
  file (`0fb4ecb`, `runs/w12_w13_bank_yield.rst`). The malformed run ends with case `write_storms`, which
  overflowed the skid buffer before the repair.

### Flow since release 1.0

- Tie cells are shared, at most 8 loads each, grouped by register at the floorplan and again by position after
  global placement, and the floorplan check holds every tie to that fanout (`e91c454`, trials TS0 to TS3 on
  W8's netlist: 9,587 ties to 1,222, utilization 57.3% to 55.3%, placement +0.158 to +0.597 ns,
  `runs/ts_shared_ties.rst`).
- The global route's repair buffers each driver still over its slew limit on the incremental route's
  detours (`1fe6824`), and the placement's record route runs without the router's critical-net mode
  (`7c318e2`).
- The ECO buffers SRAM outputs from 95% of their capacitance limit (`c32fd0a`), drives each useful-skew
  chain's clock pin with a sg13g2_buf_4, buffers register clock pins over 0.15 ns at slow and fails on one
  left after its last pass (`10d1dee`).
- The tree and global route stages move the clocks of registers under their margins (useful skew), and
  every global route assigns layers by resistance (merge `c1ccbda`).
- Each corner's layer RC is the fitted capacitance times sign-off's factor for that corner (1.12 at slow,
  0.88 at fast) with the fitted resistance, and the RC correlation judges both targets against the slow
  corner's extraction of the route stage's database, the global route's netlist (`0dbea2c`).
- The global routes adjust Metal4 and Metal5 by 10% (`8ebf12e`), after W6's fresh route in the repair stage
  overflowed by one track in six gcells of Metal5 at a TopMetal1 strap (runs GD1 to GD3,
  `runs/w6_whole_run.rst`).
- The floorplan takes the fixed outline, 2160.48 x 1440.18 um; the clock-tap step builds a port register its
  own leaf where no leaf lies near the mean and the global-route stage retaps in up to three routed rounds and
  fails beyond 0.4 ns; the tree stage removes clock cells left without loads; SRAM outputs are held to 65% of
  their limit at the global route and mended or failed on in the ECO (`2289d0b`, trials PT1 and E10).

`doc/flow.rst` describes the flow. The run records in `runs/` give the runs behind each change; W5
(`runs/w5_whole_run.rst`) is the last whole run of the release RTL, and gave SIGNOFF PASS on the flow before
the RC change.

### Seen and left

- The route stage took 104 minutes against W5's 55, most of it in three antenna rounds (148, 11 and 4 nets)
  with a detailed route after each. Whether the 10% adjustment on Metal4 and Metal5 is the cause was not
  measured.
- The tree stage's worst path is launched by a copy of the averager's datapath clock gate
  (`u_averager/u_datapath_gate/u_cell_clone_2`, sg13g2_slgcp_1) that drives four loads with 0.82 ns of slew on
  the stage's estimate. Sign-off's clock-pin slew (77 ps at typical) is at the registers, not the gate.
- The register clock spread that sign-off reports is 2.29 ns at slow (W5s 1.98 ns), a reported figure with
  no limit. The useful skew of the tree, global route and ECO widens it.
- Excepted endpoints are 2,292 and timed endpoints 35,523 (W5s 2,568 and 35,338) with the repaired RTL and the
  same constraints; the exceptions check passed, and the change was not looked into.
- The guides of the global route reach past their route on some nets (12 of Metal5, 126 of Metal3, by 5.76
  to 23 um), which stopped the RC correlation script of `a507d17` on W7's databases; it allows 1% since
  `e789157`.

### Trial scripts

Two scripts in `flow/trials/` are outside the build and the landing test. `eco_clock_check.tcl` runs the
ECO's clock-pin slew check alone on a database, with the procedures of `flow/scripts/eco.tcl` (since
`0884726`; run at that commit on trial SK6's ECO database, where it exited 1, and on W3's, where it exited 0).
`router_trial.tcl` routes the global route stage's database again with other router settings, for the RC
correlation (runs RC3 and RC4, at `160d784`). W13 needs neither.

## Building and testing

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ihp-sg13g2
platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys with read_slang, KLayout and its
Python module, Verilator 5, Icarus Verilog 13 and Python 3. `build/` holds every result; nothing in it is
committed.

| Command | What it does |
|---|---|
| `make test` | the landing test that CI runs (`.ci/run`): model checks, vectors, bench, coverage and mutants, the four-state check, the flow through scan stitching, the early sign-off and the floorplan and scan-chain check. A clean clone of `1b3788e` with an empty HOME and nothing else running took 1,396 s (11 of 11 passed), and CI passed its landing in 1,472 s. Clean clones of `38c6f55` and `85ee22e` with an empty HOME, each beside the layout run W8 at 8 threads, passed 11 of 11 in 1,522 s and 2,110 s (placement 1,016 s and 1,346 s, scan 475 s and 732 s), one of `208fa36` with nothing else running in 1,884 s (placement 1,160 s, scan 685 s), one of `08d3976` (CI16) beside the layout run W9 in 1,747 s (placement 1,170 s, scan 532 s), one of `02ba3fa` (CI16b) beside W9's global route in 1,378 s (placement 922 s, scan 428 s), and ones of `38272ce` (CI17) in 927 s, `72bf1db` (CI17b) in 876 s and `fdb2c84` (CI17c, the commits after it change only records) in 999 s, each beside a run of W11, and ones of `745c959` (CI19) in 1,101 s and `cd1ee99` (CI19b) in 1,059 s, each beside the trials W14 and W15. The aim is 20 minutes, which these miss; placement and scan stitching take most of the time, longer with the fixed outline's higher utilization and the larger netlist, though the causes were not measured apart |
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
| `tests/checks/selftest.sh` | runs the own layout, EM, margin and tie checks on bad inputs that each must reject |
| `build/signoff/pet_trainer/bench/obj/bench +test=slip_storms +period_ns=7.14 [+apb_period_ns=25.5] [+slip_offsets=30]`, from the bench built by `make bench` | the case `slip_storms`, outside sign-off's twelve bench runs: rotations of bank 1 bin 0s under back-to-back MEM_CMD writes, which the RTL fails (listed under What is open) |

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
