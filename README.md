# pet_trainer: per-terminal transmit pre-equalizer trainer

pet_trainer is the hub baseband's trainer for the transmit pre-equalizers of up to 32 terminals. For every
preamble burst of 64 bins it updates the terminal's channel average and noise estimate, computes MMSE weights,
transforms them into taps with a 64-point IFFT, keeps a 12-tap window around the cursor, compounds it with the
terminal's current taps and streams 16 new taps out on AXI4-Stream. It runs at 140 MHz on IHP SG13G2 with eight
single-port SRAMs, configured over APB at 40 MHz, and is hardened flat as one level. It is the lead vehicle of
the production flow on this kit.

![Final layout of pet_trainer](runs/final_layout.png)

The picture shows the routed layout of run W2 (Metal1 to TopMetal1): the eight SRAMs in four rows of two,
the TopMetal1 supply straps and the logic bands between the rows. The placement picture of run P7 is in
`runs/place_layout.png`.

## Status

The design is **not signed off**. The layout that the figures below describe is pass F5 (RTL `757d3af`, flow
`80d546a` up to the route) followed by ECO run E8 (flow `bc858bf`). Sign-off's checks all pass on it, across two
runs: E8's whole sign-off (E8s) passed 27 checks, DRC 0 and LVS among them, and failed only size, equivalence and
the synthesized netlist's gate simulation, because the work tree it ran in lacked that netlist; those three
passed when run on their own with it (E8x). Of the nine own checks of `scripts/signoff.sh`, seven ran one by one on
E8's databases (E8o) and passed, the views' check had passed on E8's views, and the RC correlation (RC2)
missed. What keeps the design from sign-off is the
flow's own targets in the list below.

Run W1 is `make signoff` from a clean checkout of commit `01096e8` with an empty `build/`, at 8 threads. It
rebuilt F5's databases through the route and E8's ECO with the same content (`runs/w1_whole_run.rst`); its
ECO stage passed with the new fanout count (0 pins over; 14 over only through antenna diodes). Its sign-off step
(W1s) gave **SIGNOFF PASS** (30 checks passed, 4 with nothing to judge) in one run with every check of the
command, and its figures equal E8s's, apart from the RTL simulation's run time and the netlist figures that
E8s could not read (62,252 cells, 8,154 registers). W1's own checks: scan shift, four-state, targets, layers, EM, margins, views and clocks passed; the RC correlation missed as in RC2 (Metal2 +42.0%, WNS -0.779 ns, -0.246 ns before the ECO), 9 of 10 steps of `scripts/signoff.sh` passed. This commit's flow differs from `01096e8` only in documents and
records.

Run W2 is `make signoff` at commit `1fe6824` in W1's work tree and build, at 8 threads: the content stamps
start it at the global route repair, whose script gained the detour buffers, and it goes on through the
route, ECO, final stage, GDS, views and sign-off. Its global route stage passed its electrical check (one
buffer) with the figures of G5 otherwise. The rest of W2 had not finished when this was written.

**RTL freeze is declared at commit `2be8789`**: an RTL change needs a reason from a report, a review finding
or a failing test. One change has been made since, in `757d3af`: the blend's subtraction moved one stage
earlier in `pet_compound` (no added cycle), because the blend made the worst path of F4's sign-off timing
report (-0.993 ns, about 45 cell levels). The bench (latency 545, interval 400 cycles), coverage and the same
50 mutants with the same results were rerun on it (`doc/mutants.rst`).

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

What is open (every row in `signoff/pending`, and what sign-off has not yet judged):

- Stage margins: placement +0.407 ns against 0.714 ns (P12), clock tree -0.097 ns against 0.428 ns (C9),
  global route -0.583 ns against 0.214 ns (G5), each after three attempts. The ECO closes the block after them,
  but the stages do not hold their own margins.
- Two slew pins over after the global route (G5): a nor2_1 under the east SRAM of row 1 reaches its load above
  it round the SRAM's west end (1.4 mm). The global route stage now puts a buffer at such a driver (commit
  `1fe6824`, trial G6b, `runs/g6_detour_trials.rst`). Run W2 (below) ran the stage with it on W1's databases:
  one buffer, 0 slew, capacitance and fanout pins in both modes, setup and hold as in G5. The row
  `electrical_grt` is removed.
- Metal2 wire capacitance +42.0% against extraction (target 5%), and the global-route WNS against the
  extracted one (-0.779 ns on the final layout, -0.246 ns before the ECO on the same netlist), run RC2
  (G5 against E8). The excess is the global-route estimator's wire from each pin to its gcell's centre,
  which it draws on Metal2; the router's own Metal2 wire is 7.7% short of the routed Metal2 on the median
  net (`runs/rc_correlation.rst`, section on RC2). No setting of the installed router reaches it.
- The placement's global route for the records stopped in the router from P11 on (GRT-0229 with an edge
  usage of 65,535). The router's critical-net mode, active once the timer is loaded, causes it: with
  `-critical_nets_percentage 0` (commit `7c318e2`) run PX routed W1's placement to overflow 0, and its placed
  database has the same MD5 as W1's (`runs/place_record_route.rst`). The row `place_record_route` is removed.
- Not yet done: the whole run from a clean checkout that the closure asks for has not reached its sign-off
  step (run W1, above), and release 1.0 has not been made, since `signoff/pending` is not empty.
- The flow's electrical check now counts fanout with antenna diodes aside, as sign-off does (commit
  `bdf90fd`). Its old count listed 14 pins after the ECO; on E8's final database all 14 are over only
  through diodes. The ECO stage itself has not yet run with the new count.
- Seen and left: the VSS drop of 2.36% (E8s; F4 0.20%) sits at one repair buffer, `u_mem_state/wire31704`,
  placed beyond the last TopMetal1 strap at the core's east edge; it passes the 3% limit.
- Seen and left: the SRAM clock advance at the slow corner is 0.714 to 1.060 ns on E8's extraction, where the
  timing plan gives about 0.6 to 0.8 ns (integration notes, section SRAM clock advance); sign-off's timing
  includes it and meets setup and hold. The slowest SRAM clock pin, `u_mem_state`'s, has a 0.536 ns slew at slow
  against its Liberty limit of 0.595 ns (own clock report, E8o).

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

The sign-off figures on E8's layout (RTL `757d3af`, flow `bc858bf`): E8t is sign-off's timing, clock,
electrical and antenna groups, E8s the whole sign-off and E8x its three reruns with the synthesized netlist.
Rows marked E8o are the own checks of `scripts/signoff.sh` run one by one on E8's databases and E8s's
currents and parasitics, RC2 the RC correlation on them.
F5t is the same groups on F5's layout before the clock-side ECO (`runs/f5_pass.rst`); run records in
`runs/e6_e8_clock_side_eco.rst`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Update interval, sustained workload | at most 400 cycles | 400 | E8s (bench) |
| Update latency, last bin to last tap | at most 720 cycles | 545 | E8s (bench) |
| Bench runs on the RTL / gate simulation of both netlists | all pass | 16 of 16 / 24 of 24 | E8s (bench), E8x (gatesim) |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 (survivors 21 and 109, each with a proof) | E8s, `doc/mutants.rst` |
| Coverage, lines and branches | 90% | 99.3% / 98.2% | E8s (coverage) |
| Equivalence, RTL comparison, structure, crossings | pass | pass | E8x (equiv), E8s (the others) |
| Four-state check after reset (Icarus, RTL) | no unknown control output | pass | own check (tests/xcheck), E8o |
| Scan shift through all eight chains | every chain returns its pattern | 8 of 8 | own check, E8o |
| Synthesis setup margin | 20% of 7.14 ns = 1.428 ns | +1.934 ns | F5 synthesis check |
| Setup at sign-off, func slow / typ / fast | 0 | +0.019 / +1.667 / +2.269 ns (F5t -0.561 ns on 21 endpoints; E7t -0.037 ns on one) | E8t |
| Setup at sign-off, shift slow / typ / fast | 0 | +0.062 / +2.786 / +4.302 ns | E8t |
| Recovery at sign-off, func / shift (slow) | 0 | +3.099 / +0.125 ns | E8s |
| Hold at sign-off, func slow / typ / fast | 0 | +0.117 / +0.083 / +0.048 ns | E8t |
| Hold at sign-off, shift slow / typ / fast | 0 | +0.145 / +0.083 / +0.048 ns | E8t |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 / 0 / 0 pins over at every corner (F5t: 5 SRAM outputs over) | E8t |
| Clock-pin slew at typical | 150 ps | 92 ps worst (F5t 250 ps) | E8t |
| Port-register skew, slow | 0.5 ns | 0.382 ns (F5t 0.606 ns) | E8t |
| Clock latency and skew (the command's figures) | report | 2.99 ns, skew 1.61 ns | E8t |
| Antenna nets | none | 0 | E8t |
| Cells at synthesis, buffers aside | at most 96,000 (locked bar) | 62,252 | E8x (size) |
| Starting utilization | 56% | 55.9% | P8 (floorplan) |
| Outline, die area | 1.5:1, at most 3,111,500 um2 | die 2160.48 x 1440.18 um (3,111,480 um2), core 2140.32 x 1417.50 um | E8s |
| Utilization at sign-off (cells, taps and SRAMs over the core) | report | 63.6%, 85,163 placed cells | E8s |
| Power on the bench workload, typical corner | report | 48.8 mW (clock network 27.8 mW) | E8s |
| Routing layers | signals Metal2 to Metal5, nothing on TopMetal2 | held, 0 findings | own check, E8o |
| DRC / LVS | clean | 0 (862 rules; density not checked by the command) / pass (11 of 11) | E8s |
| Router markers | none | 0 (sign-off's routing check: 0 violations, opens, shorts) | E8s |
| Static IR drop per rail | 3% | 2.36% VSS (at one buffer beyond the last strap), 0.20% VDD | E8s (ir) |
| DC electromigration | technology LEF | 0 over, worst 0.551 of the limit | own check on E8s's currents, E8o |
| Wire capacitance, estimated against extracted | median within 5% per layer | Metal2 +42.0%, Metal3 -4.5%, Metal4 +2.3%, Metal5 +3.3% | own check, G5 against E8 (RC2), **Metal2 open** |
| Global-route WNS against extracted WNS | within 0.2 ns | -0.583 against +0.196 ns (the script's extraction of E8; -0.337 ns on R5 before the ECO) | own check, G5 against E8 (RC2), **open** |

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
database; the committed `views/` files are copies of E8's (`make update-views`; the LEF did not change from
F5's). Sign-off's rebuilt check passed 4 of 4 on E8's views (E8s). The views'
check against flat timing (`make check-views`) passed on E8's views (1,743
arcs at slow, typical and fast within 2% or 10 ps, LIBERTY PASS). `doc/flow.rst`
describes the flow for the next block, and `flow/lists/` holds the generated platform lists (`make check-lists`).

What is open is listed in `signoff/pending`: rows whose key starts with `pet_trainer:` are the sign-off
command's, the others are the flow's stage checks.

## Building and testing

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ihp-sg13g2
platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys with read_slang, KLayout and its
Python module, Verilator 5, Icarus Verilog 13 and Python 3. `build/` holds every result; nothing in it is
committed.

| Command | What it does |
|---|---|
| `make test` | the landing test that CI runs (`.ci/run`; CI passed it in 1,254 s on the landing of `4ede3c1`; 1,412 s on 15 cores in a clean-clone run of commit `ea7d6c2` with an empty HOME and nothing else running, 11 of 11 passed, placement 918 s and scan 462 s of it; the 20-minute aim is not met): model checks, vectors, bench, coverage and mutants, the four-state check, the flow through scan stitching, the early sign-off and the floorplan and scan-chain check |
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
