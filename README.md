# pet_trainer: per-terminal transmit pre-equalizer trainer

pet_trainer is the hub baseband's trainer for the transmit pre-equalizers of up to 32 terminals. For every
preamble burst of 64 bins it updates the terminal's channel average and noise estimate, computes MMSE weights,
transforms them into taps with a 64-point IFFT, keeps a 12-tap window around the cursor, compounds it with the
terminal's current taps and streams 16 new taps out on AXI4-Stream. It runs at 140 MHz on IHP SG13G2 with eight
single-port SRAMs, configured over APB at 40 MHz, and is hardened flat as one level. It is the lead vehicle of
the production flow on this kit.

![Final layout of pet_trainer](runs/final_layout.png)

The picture shows the routed layout of run F2 (Metal1 to TopMetal1): the eight SRAMs in four rows of two,
the TopMetal1 supply straps and the logic bands between the rows. The placement picture of run P7 is in
`runs/place_layout.png`.

## Status

The design is **not signed off**. **RTL freeze is declared at commit `2be8789`**: an RTL change needs a reason
from a report, a review finding or a failing test. The last whole sign-off run is F2 (verdict FAIL, record
`runs/f2_reworked_flow.rst`), the first routed layout of the reworked flow (flow of `81bb07b`). F2 is not a
`make signoff` from a clean checkout: its global route (G3) failed its own checks and was published from its
partial database by hand, and the route stage's ECO stopped, so the layout went to sign-off without it.

What the reworked flow has closed (records in `runs/`):

- Functional timing in every stage with `scan_en` and `test_mode` held low, as sign-off times it, and a shift
  pass of its own (`runs/scan_enable.rst`).
- Electrical repair after every timing repair, and a slew, capacitance and fanout check in every stage
  (`runs/electrical.rst`).
- Clock gates cloned to their registers, and the tree stage's own clock report (`runs/c2_c3_gated_clock_tree.rst`).
  Clock-pin slew at sign-off fell from 1,049 ps on 198 pins (F1) to 279 ps on 36 pins (F2).
- Every SRAM on its row's bottom edge: the global route after the tree converges at once and its repair ends
  in 26 minutes (`runs/g3_macro_rows.rst`).
- Routing: zero router markers after the fourth iteration and three antenna rounds; DRC clean (862 rules),
  LVS pass, one antenna net left (F2).

What is open, from F2 and its stages (every row in `signoff/pending`):

- Setup -1.893 ns (func, slow), -0.731 ns (shift), recovery -0.059 ns (shift); hold -0.155 ns at fast; 29 slew
  and 57 capacitance pins; clock-pin slew 279 ps; port-register skew 0.823 ns against 0.5 ns. Most of these
  are nets with pins on both sides of a macro row: the SRAMs block Metal1 to Metal4, Metal5 runs
  horizontally, so such nets detour through the central channel, which placement and the tree do not see
  (76 clock nets and 478 signal nets after the tree). Others come from antenna diodes put on nets after
  the last electrical repair.
- The ECO in the route stage stopped at its incremental global route (GRT-0116) in R2. With the global
  route's layer adjustments (run R3, on a copy of the flow) it completed, and the sign-off of its layout (F3)
  read setup -1.148 ns, shift -0.148 ns and hold -0.007 ns, but 76,414 minimum-area DRC errors on Metal2 to
  Metal4 that F2 does not have. Their cause is open, so F2 stays the reference layout.
- Stage margins: placement -0.230 ns, clock tree -0.284 ns, global route -1.612 ns.
- Metal2 wire capacitance +41.3% against extraction (target 5%).
- Clock power rose to 32.2 of 53.2 mW (F1: 23.0 of 43.9 mW).

Changes made after F2 and not yet run through the whole flow: the gate copies and the SRAM clock taps keep to
one band between macro rows (a trial on C5's database cut the crossing clock nets from 76 to 23 and the
register pins over 150 ps at global route from 40 to 1); an electrical repair after the antenna diodes at the
global route; the ECO with the global route's layer adjustments and `-allow_congestion` (run R3); a pending
key for shift setup in the stages; and the landing test without the placement's record route. A region per
logic band was tried on a copy of the flow and not kept (`runs/p9_band_regions.rst`).

Stage figures of the reworked flow (RTL `2be8789`, flow of `81bb07b`):

| Stage figure | Limit | Measured | Run |
|---|---|---|---|
| Placement setup margin (slow) | 10% = 0.714 ns | -0.230 ns (one ifft path; next +0.411 ns), overflow 0 | P8, **open** |
| Scan stage setup, func / shift | 0.714 ns / 0 | -0.092 ns / +1.712 ns | SC3, **open** |
| scan_en tree | fanout and capacitance only | 1,460 buffers (1,555 in G1) | SC3 |
| Clock-tree setup margin (slow) | 6% = 0.428 ns | -0.284 ns, TNS -1.70 ns; shift +0.043 ns | C5, **open** |
| Hold after the tree, func and shift, three corners | 0 | +0.050 ns | C5 |
| Slew, capacitance, fanout after placement, scan and tree | none | 0 / 0 / 0 | P8, SC3, C5 |
| Clock-pin slew at typical after the tree | 150 ps | 99 ps, 0 pins over | C5 (placement estimates) |
| Clock insertion at typical, skew | report | 2.07 to 2.87 ns, 0.81 ns | C5 (placement estimates) |
| SRAM clock advance (slow) | 0.6 to 0.8 ns | 0.652 to 0.731 ns | C5 (placement estimates) |
| Global-route setup margin (slow) | 3% = 0.214 ns | -1.612 ns, TNS -44.9 ns; hold -0.202 ns | G3, **open** |

The sign-off figures of the last routed layout (F2, flow `81bb07b`, RTL `2be8789`; the bench rows from the same
run):

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Update interval, sustained workload | at most 400 cycles | 400 | F2 (bench) |
| Update latency, last bin to last tap | at most 720 cycles | 545 | F2 (bench) |
| Bench runs on the RTL / gate simulation of both netlists | all pass | 12 of 12 / 24 of 24 | F2 |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 (survivors 21 and 109, each with a proof) | F2, `doc/mutants.rst` |
| Coverage, lines and branches | 90% | 99.3% / 98.2% | F2 (coverage) |
| Equivalence, RTL comparison, structure, crossings | pass | pass | F2 |
| Four-state check after reset (Icarus, RTL) | no unknown control output | pass | own check (tests/xcheck), F2 |
| Scan shift through all eight chains | every chain returns its pattern | 8 of 8 (1,152 x 7 and 88 flops) | own check on F2's database |
| Synthesis setup margin | 20% of 7.14 ns = 1.428 ns | +1.882 ns | P5 |
| Setup at sign-off, func / shift (slow corner) | 0 | -1.893 ns (168 endpoints, -57.1 ns in all) / -0.731 ns (18); typical and fast met | F2, **open** |
| Recovery at sign-off, shift (slow) | 0 | -0.059 ns (30 endpoints) | F2, **open** |
| Hold at sign-off, func slow / typ / fast | 0 | -0.028 / -0.104 / -0.155 ns (shift -0.104 / -0.155) | F2, **open** |
| Slew, capacitance, fanout | Liberty and SDC limits | 29 / 57 / 0 pins over (slow) | F2, **open** |
| Clock pin slew at typical | 150 ps | 279 ps on 36 pins | F2, **open** |
| Port-register skew (slow) | 0.5 ns | 0.823 ns (1 of 145) | F2, **open** |
| Cells at synthesis, buffers aside | at most 96,000 (locked bar) | 62,218 | P5, F2 (size) |
| Starting utilization | 56% | 55.9% | P8 (floorplan) |
| Outline, die area | 1.5:1, at most 3,111,500 um2 | die 2160.48 x 1440.18 um (3,111,480 um2), core 2140.32 x 1417.50 um | F2 |
| Utilization at sign-off (cells, taps and SRAMs over the core) | report | 64.0%, 84,890 placed cells | F2 |
| Power on the bench workload, typical corner | report | 53.2 mW (clock network 32.2 mW) | F2 |
| Clock latency and skew (the command's figures) | report | 3.42 ns, skew 1.44 ns | F2 |
| Routing layers | signals Metal2 to Metal5, nothing on TopMetal2 | held, 0 findings | own check on F2's GDS and database |
| Global-route overflow | none | 0 (Metal2 56.5%, Metal3 56.4%) | G3 |
| DRC / LVS | clean | 0 (862 rules; density not checked by the command) / pass (11 of 11) | F2 |
| Router markers, antennas | none | 0 / 1 net (a clock net, ratio 215.7 against 200) | F2, **antenna open** |
| Static IR drop per rail | 3% | 0.34% VSS, 0.19% VDD | F2 (ir) |
| DC electromigration | technology LEF | 0 over, worst 0.352 of the limit | own check on F2's currents |
| Wire capacitance, estimated against extracted | median within 5% per layer | Metal2 +41.3%, Metal3 -3.3%, Metal4 +1.2%, Metal5 +3.2% | own check, G3 against F2, **Metal2 open** |
| Global-route WNS against extracted WNS | within 0.2 ns | 0.184 ns (-1.612 against -1.428 ns) | own check, G3 against F2 |

The hand-off views (`make views`: LEF, Liberty at three corners, netlists, SPEF, SDC) were built from F2's
database, and the committed `views/` files are copies of them; their check against flat timing (`make
check-views`) passed with 1,743 arcs within 2% or 10 ps. `doc/flow.rst` describes the flow for the next block,
and `flow/lists/` holds the generated platform lists (`make check-lists`).

What is open is listed in `signoff/pending`: rows whose key starts with `pet_trainer:` are the sign-off
command's, the others are the flow's stage checks.

## Building and testing

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ihp-sg13g2
platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys with read_slang, KLayout and its
Python module, Verilator 5, Icarus Verilog 13 and Python 3. `build/` holds every result; nothing in it is
committed.

| Command | What it does |
|---|---|
| `make test` | the landing test that CI runs (`.ci/run`, 1,397 s on 15 cores in a clean-clone run of commit `42d18c6`): model checks, vectors, bench, coverage and mutants, the four-state check, the flow through scan stitching, the early sign-off and the floorplan and scan-chain check |
| `make signoff` | the flow to GDS, the whole sign-off run and the own checks (`scripts/signoff.sh`): scan shift, four-state check, floorplan and chain targets, layer use, DC electromigration, stage margin table, RC correlation |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make bench`, `make mutants` | the bench, or the bench with coverage and mutants, on the RTL through `signoff` |
| `make setup synth floorplan pdn place scan cts grt route eco final gds` | the flow stage by stage, each saving its database in `build/pet_trainer/` |
| `make early` | `signoff run --early` on the placed database |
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
