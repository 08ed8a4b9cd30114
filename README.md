# pet_trainer: per-terminal transmit pre-equalizer trainer

pet_trainer is the hub baseband's trainer for the transmit pre-equalizers of up to 32 terminals. For every
preamble burst of 64 bins it updates the terminal's channel average and noise estimate, computes MMSE weights,
transforms them into taps with a 64-point IFFT, keeps a 12-tap window around the cursor, compounds it with the
terminal's current taps and streams 16 new taps out on AXI4-Stream. It runs at 140 MHz on IHP SG13G2 with eight
single-port SRAMs, configured over APB at 40 MHz, and is hardened flat as one level. It is the lead vehicle of
the production flow on this kit.

![Final layout of pet_trainer](runs/final_layout.png)

The picture shows the routed layout of pass F5 after its ECO (Metal1 to TopMetal1): the eight SRAMs in four rows of two,
the TopMetal1 supply straps and the logic bands between the rows. The placement picture of run P7 is in
`runs/place_layout.png`.

## Status

The design is **not signed off**. **RTL freeze is declared at commit `2be8789`**: an RTL change needs a reason
from a report, a review finding or a failing test. One change has been made since, in `757d3af`: the blend's
subtraction moved one stage earlier in `pet_compound` (no added cycle), because the blend made the worst path
of F4's sign-off timing report (-0.993 ns, about 45 cell levels). The bench (latency 545, interval 400
cycles), coverage and the same 50 mutants with the same results were rerun on it (`doc/mutants.rst`).

The last whole sign-off run is F4 (record `runs/f4_full_pass.rst`): `make views`, `make update-views` and
`make signoff` from an empty `build/pet_trainer` with the flow of `b401e97`, every stage published by the
flow itself. Its verdict was SIGNOFF FAIL only because two pending rows no longer failed (hold and recovery
are now met); with those rows removed, the timing group alone reads OPEN (run F4s). The whole-run sign-off
table below is F4's; the table before it gives the timing, clock, electrical and antenna groups on F5 (F5t).

Pass F5 (record `runs/f5_pass.rst`, RTL `757d3af`, flow `80d546a`) answers F4's worst paths at their
causes: the retimed blend, electrical repair to margins on the Liberty limits, clock gates clustered
within 100 um with trunk buffers every 300 um, port registers moved to leaves near the mean clock arrival,
SRAM clock taps held to a pin slew, and antenna rounds after the ECO. Placement, scan and the clock tree
gained 0.64, 0.45 and 0.19 ns over F4, the global route 0.14 ns, and the ECO ended at -0.561 ns against
F4's -0.994 ns. The timing, clock, electrical and antenna groups of sign-off ran on F5's final database
(run F5t, figures below): setup func slow -0.561 ns on 21 endpoints, shift and hold met at every corner,
no antenna net, 5 SRAM output pins over their capacitance limit, one clock pin at 250 ps and one port
register 0.606 ns from the mean. F5's whole sign-off (DRC, LVS, power, IR, gate simulation and the rest)
has not run, and the committed Liberty views are F5's (`make update-views`).

What the reworked flow has closed (records in `runs/`):

- Functional timing in every stage with `scan_en` and `test_mode` held low, as sign-off times it, and a shift
  pass of its own (`runs/scan_enable.rst`).
- Electrical repair after every timing repair, and a slew, capacitance and fanout check in every stage
  (`runs/electrical.rst`).
- Clock gates cloned to their registers, and kept to one band between macro rows; the tree stage's own clock
  report (`runs/c2_c3_gated_clock_tree.rst`, `runs/f4_full_pass.rst`). Clock-pin slew at sign-off fell from
  1,049 ps on 198 pins (F1) and 279 ps on 36 pins (F2) to 203 ps on one pin (F4).
- Repair after the antenna diodes at the global route, in a session of its own: global-route setup from
  -1.612 to -0.719 ns, hold from -0.202 to +0.051 ns (G3 against G4).
- The ECO as a stage on the routed database, with the router's minimum-area patches kept through the
  extraction (`runs/e1_eco_stage.rst`); hold met at every corner in both modes at sign-off (F4).
- Routing: zero router markers and zero antenna nets after the route stage; DRC clean (862 rules); LVS pass (F4).
- Shift-mode setup at every corner (+0.068 ns at slow) and zero antenna nets at sign-off, the latter with
  the antenna rounds after the ECO's reroute (F5t, flow `80d546a`).

What is open (every row in `signoff/pending`):

- Setup at sign-off, func slow: -0.561 ns on 21 endpoints, TNS -4.16 ns (F5t; F4 -0.994 ns). The classes are
  the IFFT's twiddle products and the compounding engine's byte products. On the worst path the launching
  clock gate copy (sg13g2_slgcp_1, the kit's only gate size) drives four tree buffers, 98 fF, at a 0.62 ns
  slew and adds 0.58 ns; the register tree's skew is 1.61 ns at slow by the command's measure. Three ways of
  letting the ECO buffer stopped in the tool (EST-0104, RSZ-0074, a crash), so it sizes only.
- Five SRAM output pins over their 64 fF limit at slow (73.0 fF at worst) and one at typical (F5t).
- One register clock pin at 250 ps against 150 ps at typical (`u_mem_state/rdata[41]`), and one port
  register 0.606 ns from the mean at slow against 0.5 ns (`u_mem_avg1/rdata[60]`; the leaf the global
  route moved it to arrived as late as its old one) (F5t).
- Stage margins: placement +0.407 ns against 0.714 ns (P12), clock tree -0.097 ns against 0.428 ns (C9),
  global route -0.583 ns against 0.214 ns (G5); two slew pins over after the global route (G5) and SRAM
  output and fanout pins over after the ECO on the flow's own check (E5).
- Metal2 wire capacitance +41.9% against extraction (target 5%; own check, G4 against F4; not rerun on F5).
- The placement's global route for the records stops in the router (GRT-0229 with an edge usage of
  65,535, P11 and P12); it checks nothing, and its row's reason starts with `tool:`.
- F5's whole sign-off has not run; the last whole one is F4's.

Stage figures of the last two passes, 8 threads: F4 (RTL `2be8789`, flow `b401e97`) and F5 (RTL `757d3af`,
flow `80d546a`; placement and scan stage scripts as in `b7f63e0`). Figures before extraction rest on the
stage's estimates.

| Stage figure | Limit | F4 pass | F5 pass |
|---|---|---|---|
| Synthesis setup margin | 20% = 1.428 ns | +1.882 ns (P5, same netlist) | +1.934 ns (F5 synthesis check) |
| Placement setup margin (slow) | 10% = 0.714 ns | -0.230 ns, overflow 0 (P10) | +0.407 ns (P12), record route stopped in the router (GRT-0229), **open** |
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

The timing, clock, electrical and antenna groups of sign-off on F5's final database (run F5t, RTL
`757d3af`, flow `80d546a`):

| Target (specification) | Limit | F4 | F5t |
|---|---|---|---|
| Setup, func slow / typ / fast | 0 | -0.994 / +1.552 / +2.196 ns | -0.561 ns (21 of 17,139 endpoints, -4.16 ns in all) / +1.667 / +2.270 ns, **slow open** |
| Setup, shift slow / typ / fast | 0 | -0.080 / +2.739 / +4.242 ns | +0.068 / +2.811 / +4.303 ns |
| Hold, func slow / typ / fast | 0 | +0.051 / +0.055 / +0.024 ns | +0.118 / +0.084 / +0.035 ns |
| Hold, shift slow / typ / fast | 0 | +0.122 / +0.084 / +0.051 ns | +0.145 / +0.084 / +0.035 ns |
| Recovery, func / shift (slow) | 0 | +2.998 / +0.034 ns | +3.097 / +0.197 ns |
| Slew, capacitance, fanout pins over (slow) | Liberty and SDC limits | 23 / 51 / 0 | 0 / 5 / 0 (SRAM outputs, up to 73.0 fF on 64 fF), **open** |
| Clock-pin slew at typical | 150 ps | 203 ps on 1 pin | 250 ps on 1 of 8,154 pins, **open** |
| Port-register skew, slow / typ / fast | 0.5 ns | 0.974 / 0.582 / 0.372 ns | 0.606 / 0.380 / 0.269 ns, **slow open** |
| Clock latency, skew (the command's) | report | 3.23, 1.47 ns | 2.99, 1.61 ns |
| Antenna nets | none | 2 | 0 |

The sign-off figures of F4 (flow `b401e97`, RTL `2be8789`; the bench rows from the same run):

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Update interval, sustained workload | at most 400 cycles | 400 | F4 (bench) |
| Update latency, last bin to last tap | at most 720 cycles | 545 | F4 (bench) |
| Bench runs on the RTL / gate simulation of both netlists | all pass | 12 of 12 / 24 of 24 | F4 |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 (survivors 21 and 109, each with a proof) | F4, `doc/mutants.rst` |
| Coverage, lines and branches | 90% | 99.3% / 98.2% | F4 (coverage) |
| Equivalence, RTL comparison, structure, crossings | pass | pass | F4 |
| Four-state check after reset (Icarus, RTL) | no unknown control output | pass | own check (tests/xcheck), F4 |
| Scan shift through all eight chains | every chain returns its pattern | 8 of 8 | own check on F4's database |
| Synthesis setup margin | 20% of 7.14 ns = 1.428 ns | +1.882 ns | P5 (same netlist) |
| Setup at sign-off, func slow / typ / fast | 0 | -0.994 ns (16 of 17,134 endpoints, -7.51 ns in all) / +1.552 / +2.196 ns | F4, **slow open** |
| Setup at sign-off, shift slow / typ / fast | 0 | -0.080 ns (one endpoint) / +2.739 / +4.242 ns | F4, **slow open** |
| Recovery at sign-off, func / shift (slow) | 0 | +2.998 / +0.034 ns | F4 |
| Hold at sign-off, func slow / typ / fast | 0 | +0.051 / +0.055 / +0.024 ns | F4 |
| Hold at sign-off, shift slow / typ / fast | 0 | +0.122 / +0.084 / +0.051 ns | F4 |
| Slew, capacitance, fanout | Liberty and SDC limits | 23 / 51 / 0 pins over at slow (22 and 6 capacitance pins at typical and fast) | F4, **open** |
| Clock pin slew at typical | 150 ps | 203 ps on 1 of 8,152 pins | F4, **open** |
| Port-register skew, slow / typ / fast | 0.5 ns | 0.974 / 0.582 / 0.372 ns (1 of 145) | F4, **open** |
| Cells at synthesis, buffers aside | at most 96,000 (locked bar) | 62,188 | F4 (size) |
| Starting utilization | 56% | 55.9% | P8 (floorplan) |
| Outline, die area | 1.5:1, at most 3,111,500 um2 | die 2160.48 x 1440.18 um (3,111,480 um2), core 2140.32 x 1417.50 um | F4 |
| Utilization at sign-off (cells, taps and SRAMs over the core) | report | 63.7%, 84,814 placed cells | F4 |
| Power on the bench workload, typical corner | report | 52.2 mW (clock network 31.2 mW) | F4 |
| Clock latency and skew (the command's figures) | report | 3.23 ns, skew 1.47 ns | F4 |
| Routing layers | signals Metal2 to Metal5, nothing on TopMetal2 | held, 0 findings | own check on F4's GDS and database |
| Global-route overflow | none | 0 | G4 |
| DRC / LVS | clean | 0 (862 rules; density not checked by the command) / pass (11 of 11) | F4 |
| Router markers, antennas | none | 0 / 2 nets (ratios 212.2 and 432.9 against 200) | F4, **antenna open** |
| Static IR drop per rail | 3% | 0.20% VSS, 0.18% VDD | F4 (ir) |
| DC electromigration | technology LEF | 0 over, worst 0.340 of the limit | own check on F4's currents |
| Wire capacitance, estimated against extracted | median within 5% per layer | Metal2 +41.9%, Metal3 -3.9%, Metal4 +3.4%, Metal5 +4.0% | own check, G4 against F4, **Metal2 open** |
| Global-route WNS against extracted WNS | within 0.2 ns | 0.019 ns (-0.719 against -0.699 ns) | own check, G4 against F4 |

The hand-off views (`make views`: LEF, Liberty at three corners, netlists, SPEF, SDC) were built from F5's
final database, and the committed `views/` files are copies of them (`make update-views`; the LEF did not
change). Sign-off's rebuilt check has not run on them; on F4's views it passed 4 of 4.
Their check against flat timing (`make check-views`) on F5: 1,743 arcs at slow, typical and fast within 2% or
10 ps (LIBERTY PASS). `doc/flow.rst` describes the flow for the next block, and `flow/lists/` holds the generated
platform lists (`make check-lists`).

What is open is listed in `signoff/pending`: rows whose key starts with `pet_trainer:` are the sign-off
command's, the others are the flow's stage checks.

## Building and testing

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ihp-sg13g2
platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys with read_slang, KLayout and its
Python module, Verilator 5, Icarus Verilog 13 and Python 3. `build/` holds every result; nothing in it is
committed.

| Command | What it does |
|---|---|
| `make test` | the landing test that CI runs (`.ci/run`, 1,463 s on 15 cores in a clean-clone run of commit `1a0c173` with an empty HOME on an otherwise idle machine, 11 of 11 passed, synthesis and placement 959 s of it; 1,337 s at `da48ab6` before the electrical margins; the 20-minute aim is not met): model checks, vectors, bench, coverage and mutants, the four-state check, the flow through scan stitching, the early sign-off and the floorplan and scan-chain check |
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
