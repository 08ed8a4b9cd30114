# pet_trainer: per-terminal transmit pre-equalizer trainer

pet_trainer is the hub baseband's trainer for the transmit pre-equalizers of up to 32 terminals. For every
preamble burst of 64 bins it updates the terminal's channel average and noise estimate, computes MMSE weights,
transforms them into taps with a 64-point IFFT, keeps a 12-tap window around the cursor, compounds it with the
terminal's current taps and streams 16 new taps out on AXI4-Stream. It runs at 140 MHz on IHP SG13G2 with eight
single-port SRAMs, configured over APB at 40 MHz, and is hardened flat as one level. It is the lead vehicle of
the production flow on this kit.

![Final layout of pet_trainer](runs/final_layout.png)

The picture shows the routed layout of run F1 (Metal1 to TopMetal1): the eight SRAMs in four rows of two, the
TopMetal1 supply straps and the logic bands between the rows. The placement picture of run P7 (flow of `5661d58`) is in
`runs/place_layout.png`.

## Status

The design is **not signed off**. **RTL freeze is declared at commit `2be8789`**: an RTL change needs a reason
from a report, a review finding or a failing test. The last whole sign-off run is F1 (verdict FAIL, record
`runs/f1_first_full_pass.rst`), on the flow of `b3b7378`.

Closure is under way on a reworked flow (records in `runs/`):

- Functional timing in every stage with `scan_en` and `test_mode` held low, as sign-off times it, and a shift
  pass of its own (`runs/scan_enable.rst`).
- Electrical repair after every timing repair, and a slew, capacitance and fanout check that fails each
  stage (`runs/electrical.rst`).
- The fitted RC from placement on (`runs/estimates.rst`). A Metal2 adjustment of 0.75, to make the global
  route's Metal2 follow the router's, did not converge after the clock tree and was withdrawn (`runs/g2_global_route.rst`).
- Clock gates cloned to their registers, long tree nets buffered, tree fanout held to 8, and an own clock
  report that fails the tree stage on a clock-pin slew over 150 ps (`runs/c2_c3_gated_clock_tree.rst`).
- Hold repaired at slow, typical and fast in both modes from the tree on, antenna and marker rounds inside
  the route stage, and a hold ECO stage on the routed database (`make eco`).
- A placement region for the compounding engine was tried and is off: the global route overflowed above
  row 4 (`runs/p6_compounding_region.rst`).

The reworked flow has passed the clock tree stage (C4), with its setup margin pending. C3 had failed on
three tree buffers with 16 loads and on shift setup through the reset bypass; C4 has both fixed. The global
route of C4 (G2) converged only with Metal2 at 0.65 and the clock nets on the default rule, and its repair
passes had not finished when this README was written (record `runs/g2_global_route.rst`, flow of `af1f378`), so it has no timing figure yet. Routing, the ECO and
a whole `make signoff` from a clean checkout have not been run on the reworked flow. Stage figures of the reworked flow (RTL `2be8789`; P7 and SC2 on the flow of
`5661d58`, C4 on the flow of `33e1e0a`):

| Stage figure | Limit | Measured | Run |
|---|---|---|---|
| Placement setup margin (slow) | 10% = 0.714 ns | +0.414 ns, overflow 0 | P7, **open** |
| Scan stage setup, func / shift | 0.714 ns / 0 | +0.401 ns / +1.956 ns | SC2, **open** |
| scan_en tree | fanout and capacitance only | 1,477 buffers (1,555 before) | SC2 |
| Slew, capacitance, fanout after placement and scan | none | 0 / 0 / 0 | P7, SC2 |
| Clock-tree setup margin (slow) | 6% = 0.428 ns | -0.538 ns, TNS -1.07 ns; shift +0.009 ns | C4, **open** |
| Hold after the tree, func and shift, three corners | 0 | +0.044 ns (func, fast) | C4 |
| Slew, capacitance, fanout after the tree, func and shift | none | 0 / 0 / 0 | C4 |
| Clock-pin slew at typical after the tree | 150 ps | 112 ps, 0 pins over | C4 (placement estimates) |
| Clock insertion at typical, skew | report | 2.43 to 3.08 ns, 0.65 ns | C4 (placement estimates) |
| SRAM clock advance | 0.6 to 0.8 ns | 0.678 to 0.738 ns | C4 (placement estimates) |

The sign-off figures of the last routed layout (F1, flow `b3b7378`, RTL `2be8789`):

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Update interval, sustained workload | at most 400 cycles | 400 | F1 (bench) |
| Update latency, last bin to last tap | at most 720 cycles | 545 | F1 (bench) |
| Bench runs on the RTL / gate simulation of both netlists | all pass | 12 of 12 / 24 of 24 | F1 |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 (28 of 30 / 19 of 20 with the current bench, one survivor) | F1; current bench: own run, `doc/mutants.rst` |
| Coverage, lines and branches | 90% | 99.1% / 98.1% | F1 (coverage) |
| Equivalence, RTL comparison, structure, crossings | pass | pass | F1 |
| Four-state check after reset (Icarus, RTL) | no unknown control output | pass | own check (tests/xcheck), commit b3b7378 |
| Scan shift through all eight chains | every chain returns its pattern | 8 of 8 (1,152 x 7 and 88 flops) | own check on 6_final.odb |
| Synthesis setup margin | 20% of 7.14 ns = 1.428 ns | +1.882 ns | P5 |
| Setup at sign-off, func / shift (slow corner) | 0 | -3.223 ns (107 endpoints, -49.2 ns in all) / -1.264 ns (1); typical and fast met | F1, **open** |
| Hold at sign-off, func slow / typ / fast | 0 | -0.141 / -0.090 / -0.071 ns | F1, **open** |
| Slew, capacitance, fanout | Liberty and SDC limits | 48 / 96 / 1 pins over | F1, **open** |
| Clock pin slew at typical | 150 ps | 1,049 ps on 198 pins | F1, **open** |
| Cells at synthesis, buffers aside | at most 96,000 (locked bar) | 62,218 | P5, F1 (size) |
| Starting utilization | 56% | 55.9% | P5 (floorplan) |
| Outline, die area | 1.5:1, at most 3,111,500 um2 | die 2160.48 x 1440.18 um (3,111,480 um2), core 2140.32 x 1417.50 um | F1 |
| Utilization at sign-off (cells, taps and SRAMs over the core) | report | 62.7%, 84,006 placed cells | F1 |
| Power on the bench workload, typical corner | report | 43.9 mW (clock network 23.0 mW) | F1 |
| Clock latency and skew (the command's figures) | report | 2.63 ns, skew 1.07 ns | F1 |
| Routing layers | signals Metal2 to Metal5, nothing on TopMetal2 | held, 0 findings | own check on F1's GDS and database |
| Global-route overflow | none | 0 (Metal2 58%, Metal3 61%) | G1 |
| DRC / LVS | clean | 1 (M2.b, the router's marker; density not checked by the command) / pass (11 of 11) | F1, **DRC open** |
| Router markers, antennas | none | 1 Metal2 spacing / 20 nets | F1, **open** |
| Static IR drop per rail | 3% | 0.31% worst | F1 (ir) |
| DC electromigration | technology LEF | 0 over, worst 0.51 of the limit | own check on F1's currents |
| Wire capacitance, estimated against extracted | median within 5% per layer | Metal2 +39.3%, Metal3 -2.9%, Metal4 +2.0%, Metal5 +1.7% | RC1, **Metal2 open** |
| Global-route WNS against extracted WNS | within 0.2 ns | 0.005 ns with the fitted RC (1.07 ns with the platform's) | RC1 |

The hand-off views (`make views`: LEF, Liberty at three corners, netlists, SPEF, SDC) and their check against
flat timing (`make check-views`, 1,743 arcs within 2% or 10 ps) were built on F1's database; the committed
`views/` files are from that database and must be rebuilt from the closed one. `doc/flow.rst` describes the
flow for the next block, and `flow/lists/` holds the generated platform lists (`make check-lists`).

What is open is listed in `signoff/pending`: rows whose key starts with `pet_trainer:` are the sign-off
command's, the others are the flow's stage checks. Mutant 8 (the bank port's round-robin pointer) still
survives; `doc/mutants.rst` has the record.

## Building and testing

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ihp-sg13g2
platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys with read_slang, KLayout and its
Python module, Verilator 5, Icarus Verilog 13 and Python 3. `build/` holds every result; nothing in it is
committed.

| Command | What it does |
|---|---|
| `make test` | the landing test that CI runs (`.ci/run`, about 26 minutes on 15 cores): model checks, vectors, bench, coverage and mutants, the four-state check, the flow through scan stitching, the early sign-off and the floorplan and scan-chain check |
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
