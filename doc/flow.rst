===================
Implementation flow
===================

The block goes from RTL to GDS through the make targets of ``flow/Makefile``. Synthesis is the
ORFS synthesis step. Every later stage is one of our own OpenROAD scripts in ``flow/scripts/``, run
inside the ORFS environment so that it sees the kit, the corners and the settings of
``flow/config.mk`` and ``flow/backend.mk``. A stage reads the database of the stage before it,
repairs, checks, and publishes its own database in ``build/pet_trainer/`` only when every check has
passed. A stage that fails leaves its database beside it as a ``.partial`` file. A margin, hold,
electrical, shift-setup or clock-slew check that misses, and an antenna net or marker that the route stage
leaves, are let through only when the check's key stands in ``signoff/pending`` with a reason, which
the stage then prints.

A stage runs again when the content of its inputs changes, which the flow follows by MD5 stamps in
``build/pet_trainer/stamps/``. The shared procedures of the stages (reading views and constraints,
the checks, electrical repair, the shift pass and publishing) are in ``flow/scripts/stage.tcl``.


Stages
======

=========  ================================  ==========================  ==========================================
Target     Script                            Database                    Work
=========  ================================  ==========================  ==========================================
setup      ``flow/setup/platform.tcl``       ``build/platform/``         run-time platform copy and cell lists
synth      ORFS, then ``synth_check.tcl``    ``1_synth.v``               netlist mapped at the slow corner
floorplan  ``floorplan.tcl``                 ``2_floorplan.odb``         scan flops, outline, macros, region, pins
pdn        ``pdn.tcl``                       ``3_pdn.odb``               power grid
place      ``place.tcl``                     ``4_place.odb``             placement, timing and electrical repair
scan       ``scan.tcl``                      ``4_scan.odb``              scan chains stitched by location
cts        ``cts.tcl``                       ``4_cts.odb``               gate copies, tree, SRAM taps, fanout, hold
grt        ``grt.tcl``, ``grt_repair.tcl``   ``5_grt.odb``               global route, repair, antenna diodes,
                                                                         repair after the diodes
route      ``route.tcl``                     ``5_route.odb``             fill, detailed route, antenna rounds
eco        ``eco.tcl``                       ``5_eco.odb``               extraction, setup and hold ECO, reroute
final      ``final.tcl``                     ``6_final.odb``             database, DEF and netlist
gds        ORFS ``do-gds``                   ``6_final.gds``             stream-out with the SRAM layouts
=========  ================================  ==========================  ==========================================

Set-up
------

The set-up links every file of the installed ihp-sg13g2 platform into ``build/platform/ihp-sg13g2``
and replaces the platform's ``config.mk``, tracks and tap rules with its own. It derives the cell
lists from the kit's LEF and slow Liberty. Tracks on Metal1 to Metal5 follow the cells' pin grid
(0.48 um across, 0.42 um upward), because the stock Metal5 pitch of 3.48 um misses that grid and
slows the router. The kit has no well-tap or end-cap cell, so the tap rules only cut rows under the
macros and their halos, and the set-up fails if the kit ever gains such a cell. Hold cells are the
buffers with over twice the intrinsic delay of the fastest one. The clock cells are the buffers and
inverters less the weakest of each kind, whose slew on a clock net of eight loads is poor. The
do-not-use list adds the cells that the Liberty marks ``dont_use`` and every three-state cell to the
platform's own list. The lists are committed (section Generated lists).

Synthesis
---------

Yosys reads the RTL through slang and maps at the slow corner, where the clock is specified. The
units stay modules (``SYNTH_HIERARCHICAL``), so that their cells keep the instance paths that the
bands, the placement region and the constraints use. ABC runs its area script, which maps for delay
and gave the faster logic on this kit. ``synth_check.tcl`` then counts the cells without ABC's
buffers and judges setup on data pins and outputs only, since the reset trees are not buffered
yet. The netlist is published only when that check passes.

Floorplan
---------

Tie cells get one load each before ABC's buffers are removed, and the loads are then shared out
again, at most ``TIE_FANOUT`` (8) to a tie and all of one module. Standard cells are taken in name
order, so that the bits of one register share a tie (``record[133]`` to ``record[140]`` of
``u_averager``, for example), and a macro's pins in order along its edge, where the BIST inputs of
neighbouring bits lie side by side. Placement groups them again by position (section Placement).
The kit's tie cells set no limit of their own, so the library's ``default_max_fanout`` of 8 is
taken. The timer checks no limit on a constant net, and repair leaves such nets alone, so
``scripts/check_floorplan.tcl`` holds every tie to the limit and checks that the later database ties
exactly the floorplan's pins. In run TS1 the 9,579 tied pins needed 1,214 ties instead of 9,579, and
the utilization at the floorplan fell from 57.3% to 55.3%. Ports keep a tie of their own, which scan
stitching removes. ``repair_tie_fanout`` accepts ``-max_fanout`` but ignores it in the installed
OpenROAD, so the floorplan script moves the loads itself.

The flops are then replaced by scan flops, ahead of the power grid, because ``scan_replace`` crashes
on this kit once the grid exists.

The outline is a 1.5:1 rectangle whose core holds cells and macros at 56% utilization, with margins
of about 10 um in whole sites and rows. The eight SRAMs stand in four rows of two against the west
and east core edges, each turned so that its pins face the band it serves, with a 20 um halo. Every SRAM stands on its
row's bottom edge, and row 4 stands on the core's bottom edge, so that no logic lies below it. The
shorter STATE so leaves its spare height above it, in front of its pins and open to band B. Band A's
height follows the cell area of its units, and band B takes the rest of the height beside the rows
(specification, section Floorplan). With a south band of 77.2 um below row 4 (run W10), the
placement put 51,355 um2 of compounding cells there, whose nets reached band B only through the
channel's foot, where the south ports enter, and the global route overflowed there; with row 4 on
the edge (run W11) no cell lies below the row.

No cell is placed in the channel between the macros beside rows 2 and 3, because every net that
crosses those rows runs there. Beside row 4 the channel is open to band B and takes logic like the
band, since only the south ports' nets cross row 4. The bin inputs go
on the west edge at band A's height, the taps on the east edge at band B's height, and every other
port on the south edge at the foot of the channel.

Power grid
----------

Metal1 rails follow the rows and join the TopMetal1 straps directly. The straps are vertical, 2.2 um
wide, and spread evenly over the core on the layer's track pitch, a VDD and a VSS strap about every
75 um. Horizontal Metal5 stripes (1.6 um, every
8 rows) lie midway between rails, since a stripe over a rail of the other net blocks that rail's via
stack. Over each SRAM a macro grid of 1.2 um Metal5 stripes every 12 um crosses the upright Metal4
supply pins of the macro and joins TopMetal1. The TopMetal1 straps are the block's supply pins, and
TopMetal2 is left to the chip.

Placement
---------

Global placement is timing driven at a target density of 0.60. Cells fill about half of the free
core, and at 0.70 the worst slack after placement was 0.9 ns lower. The tied pins are taken off
their ties for global placement, because a shared tie net pulls its loads together like a signal
net. Afterwards the pins of each kind of tie are grouped by position within each logic band, eight
to a tie and halved along the longer side as the clock taps are, each SRAM's tied pins apart from
the rest, and each tie is set in the middle of its group. Without the SRAMs apart, a group of eight
joined pins of four SRAMs in two rows over 1,135 um (run W11's first placement), and one of them
broke its slew limit; ties are added where the groups outnumber them. Run TS1, with the floorplan's groups kept, routed 6.09 m of wire against W8's 5.23 m.
With the pins off and grouped again (run TS3) it routed 5.21 m, and the tie nets 0.21 m of it. The
ports get buffers, and electrical repair, legalization and pin mirroring follow. Setup repair then works to the stage's
margin. Repair can string dozens of rebuffer cells in series on a side path, so every rebuffer cell
that another one drives is removed again and the path is repaired by sizing alone. Electrical repair
and legalization close the stage, and a global route records the overflow. That route checks
nothing and routes no net as critical. With the timer loaded, the router's critical-net mode stopped
it with GRT-0229 (an edge usage of 65,535) from run P11 on, and without that mode it routes the same
placement to overflow 0 (run PX, ``runs/place_record_route.rst``). A stop in it still fails the stage
unless a pending row ``place_record_route`` lists it.

Electrical repair in every stage works to margins on the Liberty limits (``REPAIR_SLEW_MARGIN_PCT``
50, ``REPAIR_CAP_MARGIN_PCT`` 20). The kit's limits let a slew reach 2.5 ns, and run F4 signed off
its worst paths with one such stage on a long net: 2.2 ns on an xor2_1 into
``u_ifft/partial_ic_high[23]``, which cost 1.7 ns of cell delay and 0.7 ns more setup time, and 2.4 ns
on a nand3_1 of the APB read path. With the margins the placement of the next pass reached +0.407 ns
against F4's -0.230 ns (run P11, with the blend's subtraction moved a stage earlier in the RTL).

Scan
----

The scan stage stitches eight chains, one clock domain each. Chain 7 holds every ``apb_pclk`` flop.
The ``clk`` flops are cut into seven columns of equal count, and each chain climbs its column in
horizontal strips from ``scan_in`` on the south edge. No chain ends on the first stage of a
synchronizer, because the crossing check would then see a path from it to a port. Each scan port
gets an sg13g2_buf_4, the ``scan_out`` ports leave their tie cells, and the order is written to
``scan_chains.txt``. scan_en is held by case analysis in both modes, so its buffer tree is built for
fanout and capacitance alone. The shift pass follows (section Timing in the flow), then two rounds of
setup repair, rebuffer removal, electrical repair and legalization, since legalizing can move a
repaired path apart.

Clock tree
----------

The SRAM clock pins are taken off the clock net first. A clock gate whose registers span more than
one leaf cluster is then cloned, and each copy is placed at the centre of its group of registers, so
that the gate's clock arrives close to its registers' time, which is what its enable is checked
against. Groups come from halving the registers along the longer side of their box, down to eight
registers or an eighth of the gate's registers, whichever is more, so a gate has at most eight
copies (``CTS_GATE_CLONES``). In run C2, with one copy for every eight registers, the enables fanned
out to up to 122 gates and missed setup by 1.5 ns.

The registers of a gate are first split by band, the spans of y between the macro rows, and the
halving works inside each band, so a gate that reaches k bands may get up to eight plus k - 1 copies.
No leaf net then crosses a row. The SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, so a
net with sinks on both sides of a row is routed round through the central channel. In run C5, before
this split, 76 clock nets crossed a row, and one leaf net reached 0.44 pF at the global route, which
put 0.56 ns on its registers' clock (run G3). A trial of the split on C5's database left 23 crossing
nets, all in the builder's own upper levels, and one register pin over 150 ps at the global route
instead of 40.

The register tree is built with leaf clusters of at most 8 sinks and 60 um, a buffer every 300 um
and sg13g2_buf_16 at the root, from the clock cells of the set-up. The builder takes the clock gates
as macro sinks, with the insertion delay of their subtrees, and clusters them four to a leaf within
100 um. Its default diameter for them was 1,649 um here (run F4): one leaf net then reached gates far
apart, the long-net repair hung weak buffers on it, and the gates' clocks differed by up to 0.8 ns,
which cost F4's two worst paths 0.44 and 0.48 ns. With buffers every 100 um the trunks held chains of
four sg13g2_buf_16 in series and the mean register arrival at slow was 3.32 ns (F4). Trials of the
clock-tree stage on F4's stitched database (runs CT1 and CT2) gave, with the gate clusters alone,
a typical skew of 0.76 ns and a worst setup slack of -0.19 ns, and with the 300 um spacing as well a
mean arrival of 2.85 ns, a skew of 0.65 ns and +0.08 ns. A gate whose groups hold more than
eight registers gets a subtree of its own. Every tree net longer than 300 um
(``CTS_MAX_WIRE_LENGTH``) then gets buffers along its length. Where the macro rows and the channel
keep tree buffers away from their sinks, one tree net of run C2 ran 800 um across rows 2 and 3 and
left four register clock pins at 0.41 ns of slew. These buffers cost about 1 ns of insertion delay
(mean register arrival at slow 2.82 ns in C2 and 3.89 ns in C3, on placement estimates).

The constraints are read again with the tree built, so clocks propagate and the port delays count from
the registers' mean clock arrival, as sign-off counts them. Each SRAM clock pin then gets its own
sg13g2_buf_8, fed from the nearest tree buffer that reaches the ``clk`` port through buffers alone and
brings the pin 0.6 to 0.8 ns ahead of the mean register arrival at the slow corner (specification,
section Timing plan). Taps in the band that the pin faces are tried first. A tap behind a clock gate
would stop the memory whenever that unit is idle. The tap must land 30 ps inside the window
(``SRAM_CLOCK_ADVANCE_GUARD_NS``), because the later repair moves the advance by a few picoseconds,
and in run C2 it moved two SRAMs out of the window.

The builder can leave a tree buffer with more than Liberty's fanout limit of 8, and each SRAM tap
adds a load to a tree buffer. In run C3 three roots of gated subtrees in ``u_weight`` and ``u_ifft``
drove 16 loads each. Every clock buffer over the limit therefore gets copies on the same input, each
at the centre of its share of the loads, and the pass repeats (up to six times) for the buffers
above.

Sign-off holds every register on a port path to within 0.5 ns of the mean clock arrival, and the
builder's tail can miss that: in run F4 the last register of scan chain 6, beside AVG1, hung on a leaf
whose branch point had been moved into the band below, 1 mm away, and arrived 0.97 ns late at slow.
A port register whose arrival lies more than 0.25 ns from the mean (``PORT_CLOCK_WINDOW_NS``) is
therefore moved to the leaf of a tree buffer within 200 um, in the same band and the same gating
domain (the same clock gate or one of its clones, or none), whose arrival is nearest the mean and
which has a load to spare (``flow/scripts/clock_taps.tcl``). The tree stage does this on placement
estimates, and the global-route stage again on the global routes, where the detours round the macro
rows show: F4's late register arrived at 3.09 ns against a mean of 3.33 ns on the tree's estimates.

Timing repair starts with electrical repair. Setup repair to the stage's margin, rebuffer removal,
electrical repair and a setup pass by sizing alone follow, then useful skew, hold repair at every
corner, useful skew again, electrical repair and the shift pass. Hold repair keeps a margin of
0.05 ns and may spend setup slack down to zero.

Useful skew (``flow/scripts/useful_skew.tcl``) applies the ECO's rule (section ECO) against the
stage's margin: a register whose data pin is under the margin gets up to four delay cells in front
of its clock pin, aiming at the margin plus 0.08 ns, and never taking the paths that it launches, in
either mode, below the margin plus 0.1 ns. A port register's clock stays within
``PORT_CLOCK_WINDOW_NS`` after the mean arrival. The tree stage's misses are registers that the tree
clocks early: on W1's tree database 123 registers stood under the margin, and the worst of them
launched paths with 3.88 ns or more to spare. The first pass is not bound by hold slack, because hold
repair follows and mends the paths that the moves shorten. Hold repair can then take other paths
down to zero setup slack (trial SK1: the averager's fill pointer into ``u_sequencer/drop_count``), so
a second pass follows it, bound by twice each register's hold slack above the hold margin, since the
cells' delay at the fast corner is 40 to 45% of the slow one. In trial SK2 the two passes took the
tree stage from -0.097 to +0.288 ns, with 107 registers and 149 cells, and what bounds it is hold
slack at ``u_averager/burst_noise_init`` (``runs/useful_skew_trials.rst``). The stage checks the SRAM advance again after repair against the full window,
writes a clock report (insertion delay, skew and clock-pin slew at the typical corner), and fails on
a clock pin over sign-off's 150 ps.

Global route
------------

The global router may use 35% of the capacity of Metal2, half of Metal3 and 85% of Metal4 and Metal5,
and the rest is left to pin access in detailed routing. The placement's record route uses the same
adjustments. Clock nets are routed on the default rule like every other net, because with the
tree's double-spacing rule on its upper levels the route of run C4's tree did not converge even at a
Metal2 adjustment of 0.65 (run G2). Any overflow fails the stage.

The global route's estimate holds 1.45 times the router's length on Metal2 (run RC1). Runs P6 to C4
used a Metal2 adjustment of 0.75 against it, and with the clock tree in place the route then
overflowed above row 4 (308 edges at 0.75 and 38 at 0.70, run G2), so the adjustment is back at
0.65. Run RC2 found that the excess is not wire at all: the global router's own Metal2 wire is
slightly short of the router's, and the estimator adds a Manhattan wire on Metal2 from each pin to
the centre of its 7.2 um gcell, about 3.6 um a pin. No setting of the installed router changes that,
so the Metal2 estimate stays high.

Every global route of the flow, full or incremental, assigns layers by resistance
(``GRT_RESISTANCE_AWARE``; ``flow/scripts/stage.tcl`` adds ``-resistance_aware`` to each call, since
the router takes its mode from each call). Long nets then go up to the thicker metals. Without it,
the SRAM clock nets' global routes left two SRAM clock pins over their slew limit once the global
route stage moved clocks (trial SK2); with it, none (trial SK6).

On the global route's parasitics the stage repairs slew and capacitance first. Setup repair to its
margin follows, with electrical repair and a setup pass by sizing alone after it, and then hold
repair and the shift pass with electrical repair after them. Each of these steps runs inside an
incremental route. Chained rebuffer cells stay in place here, because removing them crashed the
router (run G1). Antenna diodes (sg13g2_antennanp) go in where the technology LEF's ratios are
broken, in up to five rounds with a ratio margin of 30%. With 10%, 20 nets still broke the rules
after detailed routing (run R1), and each round of repair there costs another detailed route. A
diode loads a net that may already stand near its slew or fanout limit, and the antenna pass routes
the nets it changes again. In run G3 the diodes left a 4.38 ns slew and fanouts of 9 to 11, and setup
fell from +0.07 to -1.6 ns and hold from +0.05 to -0.20 ns. The repair is therefore repeated after
the diodes: electrical, setup to the margin, useful skew as in the tree stage, hold, useful skew
again, the shift pass and electrical again. The port
registers' leaves (section Clock tree) are moved just before the antenna pass, since in trials on
F4's database every repair after those moves in the same session stopped with EST-0104 as well, in
the moves' own incremental route and in the next; the repair session after the diodes then repairs
setup and hold round them. In the
antenna pass's own session every repair after it stopped with EST-0104 (inconsistent parasitics
state), with jumpers and without, so the stage saves ``5_grt_diodes.odb`` and ``grt_repair.tcl``
runs the repair and the stage's checks in a new session on a fresh global route of that database.

The incremental route after that repair can send a changed net round an SRAM. In run G5 a nor2_1
under ``u_mem_state``'s SRAM reached its load above it over 1.4 mm for 150 um, at a 3.05 ns slew.
repair_design buffers along the net's Steiner tree, not its route, and two more rounds of it left the
slew as it was (trial G6a). The stage therefore puts a sg13g2_buf_8 next to each driver that is still
over its slew limit on the new routes, legalizes it and routes the change (trial G6b,
``runs/g6_detour_trials.rst``).

Detailed route
--------------

Fill goes in ahead of routing, without decap cells, which break the kit's M1.b rule next to some
cells. The router stops after its tenth iteration, because its later iterations took about five
minutes each and had stopped gaining (run R1). Up to three rounds then follow. Each puts diodes on
the nets that break the antenna rules, takes the wires off the nets at every router marker, and
routes again. The stage fails on any antenna net or marker that is left.

ECO
---

The ECO stage reads the routed database, extracts it with OpenRCX, the flow's rules and the
technology LEF's via resistance, as sign-off does, and times setup and hold at every corner in both
modes. Where hold is short of 0.05 ns, or setup is short, it repairs setup by sizing alone and then
hold in functional and then shift mode. Rebuffering on a routed design stopped with RSZ-0074 in a
trial, and removing a buffer from a routed net crashes the router. Only new and resized cells may
move. The nets whose pins changed or whose cells moved lose their wires and get new guides from an
incremental global route with the global-route stage's layer adjustments. Without them that route
stopped with GRT-0116 (run R2); with them it left one Metal2 edge over, which ``-allow_congestion``
lets through to the detailed router. Fill is put back, and the design is extracted again for the
checks. The reroute puts no diodes on the nets that it changes, and two of them broke the antenna
rules after the ECO of run E4, so the route stage's antenna and marker rounds follow the passes, with
a new extraction when a round routed.

The first pass also mends four things that sizing cannot reach. A port register more than
``PORT_CLOCK_WINDOW_NS`` after the mean clock arrival gets the wire buffers between its leaf and the
tree's next level resized to sg13g2_buf_16; in F5 the last register of scan chain 6 hung behind five
of them and was 0.606 ns late at sign-off. Resizing the shared trunk as well moved every register and
was left out. A register whose clock-pin slew
reads over 0.15 ns at the slow corner (about 0.125 ns at typical, against sign-off's 150 ps) gets a
sg13g2_buf_4 of its own beside it; in F5 one register at the far end of its leaf net had 250 ps. An
SRAM output over 95% of its 64 fF limit gets a sg13g2_buf_4 just outside the SRAM, facing the pin, where
the pin has 0.3 ns of setup slack for it; repair cannot rebuffer a routed net, and F5 left five such
outputs at 65 to 73 fF. The 5% covers the difference between the ECO's extraction and sign-off's: run W2
left one output that the ECO read under 64 fF, and sign-off read 64.71 fF. And in every pass, each register with less than 0.02 ns of setup slack, as
the timer's path ends give it, gets delay cells in front of its clock pin (useful skew): as much delay
as its setup lacks plus 0.08 ns, but no more than the setup slack of the paths that it launches in
either mode, less 0.1 ns, and no more than twice its hold slack above the hold margin, since the
cells' delay at the fast corner is 40 to 45% of the slow one. A port register's clock moves at most
to ``PORT_CLOCK_WINDOW_NS`` after the mean arrival; with port registers left out (run E7) the last
register of a scan chain kept a -0.037 ns miss. F5's failing paths lost most of their slack to clock skew
(sign-off's worst path was captured 1.0 ns before it was launched) and every failing register had
0.83 ns or more of slack on the paths that it launched. The cells come from buf_1, dlygate4sd1_1,
dlygate4sd2_1 and dlygate4sd3_1 (0.10, 0.20, 0.28 and 0.58 ns at the slow corner beside one of
those registers, each with under 60 ps of clock-pin slew at typical), up to four in a chain, in
front of a sg13g2_buf_4 that drives the clock pin and whose delay counts into the move. The legalizer
cannot always put the cells beside their register: on trial SK6's route, the skew cells of eight
registers of the compounding engine landed 20 to 54 um away. Around the worst of them the rows are
full, and the legalizer does not fill the channel below it between PRIOR and STATE (a 50% placement
blockage); a dlygate4sd1_1 driving 51 um gave 491 ps at that register's clock pin at typical in
sign-off (trial SK6's sign-off, check clocks). A register whose clock-pin slew the pass's extraction shows over
0.15 ns at slow gets a clock-pin buffer in the next pass, a pass runs for that alone, and the stage
fails on such a pin after the last pass. ``flow/trials/eco_clock_check.tcl`` runs that check alone on
a database and the ECO's slow-corner SPEF: on SK6's ECO database it found three pins over (0.841,
0.615 and 0.152 ns) and failed, and on W3's it found none. The
hold repair that follows mends the hold paths that the later clocks shorten. The rules hold one nominal model, so the stage writes it as SPEF and reads one copy for each
corner with the capacitance unit scaled as sign-off scales its corners (``RCX_CAP_SCALE``). The
stage fails on any antenna net or router marker that is left, as the route stage does.

OpenRCX reorders every net's wire when it extracts and drops the router's patches, the small
rectangles that meet the minimum-area rules. In run F3, whose ECO still ran inside the router's
session, the layout after the ECO broke the minimum-area rules on Metal2 to Metal4 in 76,414 places,
and a routed database saved after an extraction could not be routed again (DRT-1010 on SRAM pin
stubs, and over 700,000 shorts and minimum-area errors in a trial). The stage therefore copies each
wire aside before the extraction and puts it back unchanged afterwards. With that, a routed database
read from disk can be routed again, so the ECO is a stage of its own and can be rerun without the
route (run E1).

Timing in the flow
==================

Every stage times the block in functional mode with ``constraints/func.sdc``, the file that sign-off
reads, where scan_en and test_mode are held low by case analysis. A constraint that matches nothing
fails the stage. Synthesis maps at the slow corner (1.08 V, 125 C), and our own stages load the
slow, typical and fast corners, judge setup at slow and repair and check hold at all three. Before
the tree the clocks are ideal, and the SRAM clock pins carry the planned advance as a latency of
-0.7 ns.

The scan, clock tree and global route stages also make a shift pass. It reads
``constraints/shift.sdc`` (scan_en and test_mode high, a 40 ns shift clock on both clock ports),
repairs slew, capacitance and fanout, then setup without a margin, from the clock tree on also hold,
and then reads the functional constraints again. Setup matters in shift because the reset
synchronizers are bypassed there, so rst_n and apb_presetn must reach every flop within one core
period (7.14 ns). In run C3 the clock tree stage missed that bound, because the pass did not repair
setup then. The ECO repairs hold in shift as well. Each of these stages then checks shift setup and
electrical limits, and hold where it repaired it.

Every timing repair is followed by electrical repair (slew, capacitance and fanout), since sizing
and buffering for slack can leave a weak driver on a long net. In run F1 one nor2_1 drove 392 fF
onto a clock-gate enable with a 5.0 ns slew, and that was the worst setup path. The clock tree and
global route stages also repair electrical limits before their first timing repair and end setup
repair with a pass of sizing alone, since the sg13g2_buf_1 fanout trees of electrical repair left
1 ns slews on a clock gate's enable in run C2. From placement on, each stage counts what is left and
fails on any violation, and the stages with a shift pass and the ECO do so in both modes. Fanout is
counted with antenna diodes aside, as sign-off counts it, because the timer takes each diode as a
load. The diodes' capacitance still counts in the slew and capacitance checks. With diodes counted,
the ECO stage of E8 listed 14 pins at 9 to 14 loads, and none of them had more than 8 others.

Before extraction the stages estimate parasitics with the per-layer RC of ``flow/rc/layer_rc.tcl``
(``LAYER_RC_FILE``), fitted to OpenRCX on this block (section RC correlation). Each corner takes
the fitted capacitance times its factor in ``RCX_CAP_SCALE`` (1.12 at slow, 0.88 at fast) and the
fitted resistance, because sign-off scales its extraction so, and the stage margins are judged on
the slow corner's values (``flow/scripts/corner_rc.tcl``). Placement, scan
stitching and the clock tree use Steiner trees with the signal and clock wire RC, and the global
route uses each layer's RC on its routed length.

Setup margins
-------------

Each stage fails unless its worst setup slack at the slow corner holds the stage's margin, which
covers what the later stages are expected to lose at the 7.14 ns ``clk`` period.

=================  ========  ===========  ==============================================
Stage              Margin    Slack (ns)   Checks judged
=================  ========  ===========  ==============================================
synthesis          20%       1.428        data pins and outputs, recovery left out
placement, scan    10%       0.714        every check
clock tree         6%        0.428        every check
global route       3%        0.214        every check
=================  ========  ===========  ==============================================

The floorplan and the power grid add no logic, so they report their slack without a margin, and so
does the ECO on its extraction. Each of these stages writes its figures to
``build/pet_trainer/reports/margin_STAGE.txt``, and ``scripts/margin_table.py`` holds them against
the margins above and the pending list.

Checks of each stage
--------------------

Besides its margin, each stage fails on the checks marked below.

================================  =====  =====  =====  =====  =====  =====  =====  =====  =====
Check                             synth  floor  pdn    place  scan   cts    grt    route  ECO
================================  =====  =====  =====  =====  =====  =====  =====  =====  =====
unconstrained endpoints           x      x      x      x      x      x      x
macros placed and apart                  x      x      x      x      x      x      x      x
supply pins connected                    x      x      x      x      x      x      x      x
power grid joined                               x      x      x      x      x      x      x
legal placement                                        x      x      x      x      x
electrical, func                                       x      x      x      x             x
scan pins driven                                              x
shift setup, electrical                                       x      x      x             x
hold, every corner, both modes                                       x      x             x
SRAM clock advance                                                   x
clock-pin slew at typical                                            x
global-route overflow                                                       x
antenna nets                                                                       x      x
router markers                                                                     x      x
================================  =====  =====  =====  =====  =====  =====  =====  =====  =====

The placement stage's global route is only for the record, and fails only when its report has no
overflow line. The landing test leaves it out (``PLACE_RECORD_ROUTE=0``), which saves about two
minutes there.


Settings
========

The settings are in ``flow/config.mk`` up to placement and in ``flow/backend.mk`` from the clock tree
on. The values below are those of the flow as it stands.

============  =================================  ==========================================  =========================================
Stage         Setting                            Value                                       Reason
============  =================================  ==========================================  =========================================
synthesis     ``SYNTH_HDL_FRONTEND``             slang
              ``SYNTH_HIERARCHICAL``             1                                           units keep their instance paths
              ``ABC_AREA``                       1                                           faster logic on this kit
              ``REMOVE_ABC_BUFFERS``             1                                           placement repair rebuilds what is needed
              ``CORNERS``                        slow typ fast                               hold at every corner
floorplan     ``CORE_UTILIZATION``               56                                          specification, section Floorplan
              ``OUTLINE_ASPECT_RATIO``           1.5                                         fixed at RTL freeze
              ``MACRO_PLACE_HALO``               20 20
              ``MIN_ROUTING_LAYER``              Metal2                                      signals on Metal2 to Metal5
              ``MAX_ROUTING_LAYER``              Metal5                                      TopMetal1 for supplies, TopMetal2 for the chip
              ``SCAN_EXEMPT``                    empty                                       every flop is in a chain
placement     ``PLACE_DENSITY``                  0.60                                        room for repair buffers
              ``REPAIR_SLEW_MARGIN_PCT``         50                                          2.2 to 2.4 ns slews on F4's worst paths
              ``REPAIR_CAP_MARGIN_PCT``          20                                          SRAM outputs over 64 fF (run F4)
              ``LAYER_RC_FILE``                  ``flow/rc/layer_rc.tcl``                    fitted to this block (run RC1)
clock tree    ``CTS_CLUSTER_SIZE``               8                                           Liberty's fanout limit binds clocks too
              ``CTS_CLUSTER_DIAMETER``           60 um
              ``CTS_BUF_DISTANCE``               300 um                                      latency and skew (runs CT1, CT2)
              ``CTS_GATE_CLUSTER_SIZE``          4                                           clock gates per leaf
              ``CTS_GATE_CLUSTER_DIAMETER``      100 um                                      gate clock skew (run F4)
              ``PORT_CLOCK_WINDOW_NS``           0.25                                        port-register skew (run F4)
              ``CTS_ROOT_BUF``                   sg13g2_buf_16
              ``CTS_GATE_CLONES``                8                                           enable fanout (run C2)
              ``CTS_MAX_WIRE_LENGTH``            300 um                                      800 um tree net (run C2)
              ``SRAM_CLOCK_BUF``                 sg13g2_buf_8
              ``SRAM_CLOCK_ADVANCE_NS``          0.7, window 0.6 to 0.8                      SRAM read path
              ``SRAM_CLOCK_ADVANCE_GUARD_NS``    0.03                                        repair moves the advance (run C2)
              ``HOLD_MARGIN_NS``                 0.05
              ``CLOCK_SLEW_LIMIT_NS``            0.150                                       sign-off's limit at typical
global route  ``GRT_ADJUSTMENT_METAL2``          0.65                                        0.70 and 0.75 overflow (run G2)
              ``GRT_RESISTANCE_AWARE``           1                                           SRAM clock-pin slews (trials SK2, SK6)
              ``GRT_ADJUSTMENT_METAL3``          0.5
              ``GRT_ADJUSTMENT_UPPER``           0.10                                        0.15 overflowed at a strap (GD1)
              ``ANTENNA_CELL``                   sg13g2_antennanp
              ``ANTENNA_ITERATIONS``             5
              ``ANTENNA_RATIO_MARGIN``           30                                          20 antenna nets after routing at 10 (R1)
route         ``ROUTE_ITERATIONS``               10                                          no gain after the tenth (run R1)
              ``ROUTE_ROUNDS``                   3                                           antenna and marker rounds
              ``FILL_MASTERS``                   sg13g2_fill_8, 4, 2, 1                      no decap (M1.b)
ECO           ``RCX_VIA_RESISTANCE``             technology LEF values                       as sign-off extracts
              ``RCX_CAP_SCALE``                  slow 1.12, typ 1.0, fast 0.88               as sign-off's corners
              ``ECO_ROUTE_ITERATIONS``           20
============  =================================  ==========================================  =========================================

The margins are ``MARGIN_SYNTH_PCT``, ``MARGIN_PLACE_PCT``, ``MARGIN_CTS_PCT`` and
``MARGIN_GRT_PCT``. The flow runs at 8 threads (``FLOW_THREADS``), and the same commit placed twice
gave the same DEF.


A new block
===========

A new block keeps the set-up and its lists, the procedures of ``stage.tcl``, the order of the
stages and their checks, the track and layer settings, the power grid scheme, the clock tree
settings, fill, antenna repair, the route rounds and the ECO. It must change the parts that describe
this block.

==================  ==============================================================================
Item                Where, and what to change
==================  ==============================================================================
floorplan           ``floorplan.tcl``: the units of each band (``band_units``), the outline and the
                    channel blockages, and ``CORE_UTILIZATION`` and ``OUTLINE_ASPECT_RATIO``
pins                ``floorplan.tcl``: the ports of each edge and their ranges
macro rows          ``floorplan.tcl``: the rows of SRAM instances and their orientation, and the
                    count of eight macros. ``SRAMS`` in ``config.mk`` names their views.
regions             ``floorplan.tcl``: the units of the compounding region, its strip, and whether
                    it is used (``compound_region``)
SRAM clock taps     ``SRAM_CLOCK_ADVANCE_NS`` and its window from the new block's read path, with
                    the same latency on the SRAM clock pins in the constraints
scan                the chain count (``set_dft_config`` in ``floorplan.tcl``) and the clock of each
                    chain in ``scan.tcl``, and ``SCAN_EXEMPT``
constraints         ``constraints/func.sdc`` and ``shift.sdc``
margins             the four ``MARGIN_*_PCT`` settings and the keys in ``signoff/pending``
fitted RC           this block's fit at first, refitted on the new block's first route with
                    ``scripts/fit_rc.py`` and held against extraction with ``scripts/correlate_rc.py``
==================  ==============================================================================

The scripts also name ``clk`` and ``apb_pclk``, the SRAM pins (``A_CLK``, ``u_macro``) and the clock
gate cell (sg13g2_slgcp_1), which a block with other clocks or macros must follow.


Generated lists
===============

The lists that the set-up writes are committed in ``flow/lists/``, so that a change in the kit, the
platform or the set-up shows in review. Each file starts with a header line that names its generator,
``scripts/platform_lists.py``, and machine paths in it are written as ``$(FLOW_HOME)`` and
``$(PROJECT_DIR)``. The flow itself reads the run-time copy in ``build/platform/``, never these
files.

===================  ==========================================================================
List                 Contents
===================  ==========================================================================
``dont_use.txt``     cells that synthesis and repair must not use
``hold_cells.txt``   delay cells for hold repair
``clock_cells.txt``  clock tree buffers and inverters, with their kind
``make_tracks.tcl``  routing tracks of every layer
``tapcell.tcl``      the tap rules (row cuts under the macros)
``config.mk``        the platform configuration that reads the lists
===================  ==========================================================================

``make lists`` runs the set-up when its inputs have changed and writes the lists again, and
``make check-lists`` fails when a committed list differs from a fresh one, is missing, or is no longer
written. The fitted RC has its own generator (``scripts/fit_rc.py``) and stays in ``flow/rc/``.
``tests/checks/lists_bad.sh`` runs the check on an altered, a missing and a stale list and on broken
set-up outputs, which it must each reject.


RC correlation
==============

Before extraction the stages estimate wire RC per layer. The platform's values were fitted on other
designs, so we fitted them to OpenRCX on this block's routed database and hold the global-route
estimate against the extraction. The reference is the slow corner as sign-off extracts it: the rules'
nominal model with the technology LEF's via resistance and every capacitance times 1.12, on the
routed database before the ECO, which has the global route's netlist. The estimate uses the slow
corner's RC as the stages do. The targets are a median capacitance error within 5% on every layer
that carries wire (nets over 100 um, a layer counted for a net that has 10% of its length there), and
a worst setup slack within 0.2 ns of the extracted one. ``scripts/fit_rc.py`` writes the file at the
rules' nominal model and ``scripts/correlate_rc.py`` checks it, and the file's header names the
database it was fitted on. The script stops when the two databases do not hold the same signal nets.

The table holds the figures of the last fit. A new fit replaces a row together with its run.

.. list-table:: Fitted RC and estimated against extracted capacitance
   :header-rows: 1

   * - Layer
     - C (pF/um)
     - R (kohm/um)
     - Median C error
     - Run
   * - Metal2
     - 1.441e-4
     - 4.577e-4
     - +39.3% (miss)
     - RC1
   * - Metal3
     - 1.694e-4
     - 4.451e-4
     - -2.9%
     - RC1
   * - Metal4
     - 1.638e-4
     - 4.412e-4
     - +2.0%
     - RC1
   * - Metal5
     - 1.946e-4
     - 4.420e-4
     - +1.7%
     - RC1
   * - Whole net, global route
     -
     -
     - +7.6%
     - RC1
   * - Signal wire (placement)
     - 1.681e-4
     - 1.630e-3
     - not judged
     - RC1
   * - Clock wire (placement)
     - 1.602e-4
     - 3.097e-3
     - not judged
     - RC1
   * - Via1 to Via4
     -
     - 20 ohm a cut
     -
     - RC1

.. list-table:: Worst setup slack at the slow corner, global route against extraction
   :header-rows: 1

   * - RC file
     - Global route (ns)
     - Extracted (ns)
     - Difference (ns)
     - Run
   * - platform
     - -1.309
     - -2.379
     - +1.070 (miss)
     - RC1
   * - fitted
     - -2.384
     - -2.379
     - -0.005
     - RC1

Run RC1 fitted the first routed database (after run G1, 9,124 nets over 100 um). Metal2 matches the
extraction per routed micron, but the global route put 1.45 times as much wire on Metal2 as the
router did, which is what the Metal2 miss measures. A Metal2 adjustment of 0.75 was meant to correct
it, but the global route no longer converged with it after the clock tree (run G2). Run RC2 then
split the estimate's length into gcell-to-gcell wire and the estimator's pin connections, which it
draws on Metal2 to each gcell's centre: the wire is within 8% of the router's on every layer, and
the pin connections make the whole miss, so the miss stands. The figures in the two tables are
RC1's, with the fit and the extraction both at the nominal model. Scaling both by one corner's
factor leaves the capacitance errors as they are, but not the slacks. The record of run RC1 gives the method and what it left unchecked.
