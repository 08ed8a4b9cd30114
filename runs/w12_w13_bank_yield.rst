=======================================================
W12 and W13: the weight pipeline yields to the averager
=======================================================

Run W12 is ``make`` of a clean checkout of ``64c6d12`` (RTL ``08d3976``, the flow of
``787dfdb``) with an empty build at 8 threads, stopped during detailed routing once its
global route had passed. Run W13 is ``make`` of a clean checkout of ``0fb4ecb`` (the RTL
below) with an empty build at 8 threads, through the views, then ``make signoff``.

Bins lost under APB writes and weight reads
===========================================

The cycle model (``model/skid_depth.py``) of ``64c6d12``, with a row added for 300 bin 0s
of 1, 5, 9, 13, 17, 21 and 25 in turn right behind terminal 29's burst, APB writing AVG1
word 0, loses bins there::

   300 bin 0s of bank 1's seven behind terminal 29's burst, apb weight period: lost 12
   (APB writes every 14 cycles from cycle 6, weight 32 in 360 from cycle 135, cycle 199)

With plain round-robin the averager and the weight pipeline take every other slot of bank
1 while the update reads, so each APB access, and each read that a dropped copy costs,
leaves the averager a cycle behind until the update's 32 reads are done.

Fix (``0fb4ecb``): while the averager requests a bank, the bank port holds the weight
pipeline's request back until two accesses of others have been granted since it was
raised, and then grants it first. The weight pipeline asks once every two cycles, so it
takes at most one slot in four and keeps the two-access bound. Two variants were modelled
on the rows and columns below before the choice:

=====================================  ================================  =========================
Weight pipeline's yield                Weight 32 in 360, APB or not      Weight throughout, APB
=====================================  ================================  =========================
none (``64c6d12``)                     lost up to 12                     lost up to 77
one access (one slot in three)         fill 9                            lost in 9 results
two accesses (one slot in four)        fill 6, no loss                   lost 1 in one result
=====================================  ================================  =========================

The whole table with the yield of two accesses (230,692 settings, 252 s on six processes,
exit 1 on the one stress result) is in the specification, section Worst backlog. The one
loss is bin 0s of bank 1's eight and eight others with APB writes every 14 cycles from
cycle 1 and the weight pipeline reading throughout, which no update can do, since an
update holds IFFT_X for 360 cycles from its weight start. A third variant, APB also
yielding to the averager, kept that loss and lengthened APB's waits to three cycles.

The testbench's arbitration run allowed an update 32 cycles over the as-built latency for
weight reads at a shared bank. With the yield its updates took 595 cycles against 577
(bench run B1 of ``0fb4ecb`` before the allowance was changed); the specification's bound,
two cycles for each of 32 reads, gives 545 + 64 = 609, which the run now holds.

Case ``write_storms`` (``2d1e31a``, at the end of the malformed run) plays the row above at
every clk offset 0 to 63 of the MEM_CMD writes and eight bank 1 rows of the table at eight
offsets, 128 trials, each from a core reset. On the bank port and register file of
``64c6d12`` the skid buffer's assertion fires at offset 4 of the first row; with errors let
through, 10 trials overflow (SKID_MAX up to 11). On ``0fb4ecb`` all 128 pass, SKID_MAX at
most 4.

The RTL comparison's list
=========================

The ``[[retimed]]`` list of ``72bf1db`` was written for an earlier RTL. The comparison on
different databases of the same netlist (``08d3976``, W12) gave:

======================  ==========  =================  ==================  ===============
Database                Registers   Next states        RTL registers       Netlist regs.
                                    differ             without partner     without partner
======================  ==========  =================  ==================  ===============
``2_floorplan.odb``     8,793       8,756              161                 104
``4_place.odb``         8,824       8,787              161                 104
``4_cts.odb``           9,005       1,710              62                  5
======================  ==========  =================  ==================  ===============

The tree stage's figures are W11r's on the final database, so the list was rebuilt there:
the 62 registers that synthesis removed or merged, and the two state machines that it
recodes one-hot (the bank ports' pointers ``next[2]`` and the command engine's
``engine_state[3]`` are netlist registers without partner). With it the comparison passes
on W12's tree database (7 of 7, 1,727 of 29,252 points on random cycles), and on W13's
(``0fb4ecb``, 7 of 7, 1,737 of 29,291 points on random cycles). The yield's counters
(``g_bank[*].u_port.others_granted[2]`` and ``[3]``) never changed in the comparison's
random cycles, so they rest on the bench and gate simulation.

W12: a clean checkout of the previous RTL
=========================================

W12 repeated W11's stages to the last digit from a clean checkout with an empty build:
placement +0.617 ns, scan stitching +0.703 ns, clock tree +0.059 ns, global route +0.138 ns
with no overflow at any route. It was stopped in detailed routing once W13 was under way.

W13: stages
===========

W13's stage margins, slow corner on the flow's layer RC (``reports/margin_*.txt``):

=====================  =========  ============================  ==================================
Stage                  Margin     W13                           W11 (W7)
=====================  =========  ============================  ==================================
synthesis              1.428 ns   +1.730 ns, 67,401 cells       +1.759 ns (+1.667 ns)
placement              0.714 ns   +0.662 ns                     +0.617 ns (+0.248 ns)
scan stitching         0.714 ns   +0.709 ns                     +0.703 ns (+0.212 ns)
clock tree             0.428 ns   +0.429 ns, held               +0.059 ns (+0.093 ns)
global route           0.214 ns   +0.086 ns                     +0.138 ns (-0.084 ns)
=====================  =========  ============================  ==================================

The tree stage's former worst path, ``u_averager/job_state[1]`` into
``u_apb_regs/access_rdata[0]``, is gone: the stage now ends with many endpoints at +0.43 ns
(``u_weight/weight_low12_i[21]``, ``u_averager/step[43]`` and others), and its hold is
+0.022 ns. The global route stage has one path at +0.086 ns, ``u_weight/step_product11[26]``
into ``weight_high12_q[5]``, and the next endpoint at +0.19 ns. It is above W7's figure and
below W11's; no attempt was made on it in this run. The global route placed 152 antenna
diodes and the first route after the tree had no overflow. Detailed routing ended with 0
markers and 0 antenna nets after three rounds. The ECO went from -0.222 ns (slow, func, on
its own extraction) to +0.072 ns, TNS 0, shift +0.024 ns, hold +0.050 ns at fast, with no
slew, capacitance or fanout violation, no SRAM output over 64 fF and no register clock pin
over 0.15 ns.

W13s: sign-off
==============

``make signoff`` in W13's checkout at ``3b47b3a`` rebuilt no stage (the commits since
``0fb4ecb`` change the testbench, the case files, the sign-off list, the pending rows and
the committed views, none of them an input of a stage) and ran ``scripts/signoff.sh``.
The sign-off command took 2,481 s::

   SIGNOFF OPEN pet_trainer (not signed off): 28 passed; open: size; not applicable: lock, frozen, levels, faults, record

with the RTL comparison, gate simulation (24 of 24), equivalence, DRC, LVS, IR drop (0.16%),
power (53.6 mW) and timing at every corner in both modes passing (setup +0.026 ns in shift
and +0.072 ns in func at slow, hold +0.050 ns at fast, port skew 0.332 ns). Size reads
67,371 cells against the bar of 48,000. The lock check reads N/A in a clone without the lock
folder beside it.

The own checks passed 9 of 10 (scan shift, four-state check, floorplan targets, layers, EM,
margins, views, clock slew). The RC correlation missed, so ``make signoff`` exited 2::

   layer        nets   median  abs med  10 %ile  90 %ile  result
   Metal2       4675   +43.6%    44.2%   +10.8%   +97.3%  FAIL
   Metal3       7061    -4.8%    13.0%   -26.8%   +22.9%  PASS
   Metal4       5128    +7.0%    18.5%   -21.2%   +53.4%  FAIL
   Metal5       3977    +5.6%    16.2%   -18.6%   +70.6%  FAIL
   global route  +0.086 ns at u_weight/weight_high12_q[5]$_DFF_P_/D
   extracted     -0.222 ns at u_mem_ifft_y/wdata_q[23]$_DFF_P_/D
   difference    +0.308 ns  FAIL

Metal3 is within its target again (W11s2 -5.6%), but Metal5 (W11s2 +2.5%) and the WNS
difference (W11s2 +0.011 ns) now miss. The routed lengths agree with the global route's
gcell wire within 2% on Metal3 to Metal5. A refit of the layer RC on W13's route database
(``scripts/fit_rc.py``, output kept outside the repository) gives Metal3 3.1% more
capacitance per um and Metal4 8.4% less, Metal5 the same; it was not taken into the flow,
since every stage would have to run again. Why the extracted route stage reads -0.222 ns
on ``u_ifft/write_second`` into ``u_mem_ifft_y/wdata_q[23]`` was not looked into.

Not run
=======

The trace comparison of the cycle model with the RTL and the random search over rotations
were not repeated with the yield. No stage of W13 was tried with a different setting.
