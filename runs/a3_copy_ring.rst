===========================================
Copy ring: the averager's third repair
===========================================

The second repair (``55c89a0``) still lost bins when one-bin bursts at the peak rate
needed bank reads while APB used their bank, and it bought its margin by holding the
weight pipeline out of the arbitration while the skid buffer held more than one bin,
so an update could wait behind hundreds of averager accesses. The storms part of the
malformed run (``bbf9344``) checks both against the requirements: part A puts 300 bin 0s
of terminals 1, 5, 9 and 13 behind an update of terminal 17, 21, 25 or 29 (all on bank 1)
and requires the update within 64 cycles of the same update alone; parts B1 to B3 run
three one-bin patterns with MEM_CMD reads of AVG1 word 40 back to back, started at each
clk offset 0 to 31, with the storm terminals' averages flags clear and set, and in B1 and
B2 also behind an update on bank 1.

On the RTL of ``55c89a0``, with the error limit raised so that the run goes on::

   storms A: terminal 17's update 1120 cycles after its bin 63, limit 609 (all five storms)
   storms B1: skid buffer assertion at storm 0; every one of 96 storms loses bins, SKID_MAX 11 to 15
   storms B2: 31 of 32 weight storms late (555 to 1117 cycles), no bin lost
   storms B3: passes

Cause
=====

A record of one bin costs a read and a write, so one-bin bursts at the peak rate need
their bank in every cycle. Every access that APB or the weight pipeline wins there leaves
the averager an access behind, and with reads at least two cycles apart and one issue
port it never catches up while the pattern lasts.

Repair
======

* A one-bin record folds and writes only the even half of its word (the macro's bit
  mask, through ``pet_bank_port`` and the SRAM wrapper).
* The even halves written by one-bin records are kept in a ring of twelve copies. A
  later write of the word renews its copy in place, so the ring holds twelve different
  words. A one-bin record whose word has a copy skips its bank read. Copies are dropped
  while APB requests a write of their word.
* A copy, or a record taken from one, gives only its even half. A two-bin record with such
  a source reads the bank for the odd half and merges the two at capture.
* A read and a write for different banks go out in the same cycle, and a read can follow
  a one-bin record's read in the next cycle, with a search made a cycle ahead for the
  record after the pointer.
* ``pet_bank_port`` is plain round-robin again over every requester that requests.

The design went through five synthesis trials of the working tree, each a full
``make synth`` at 4 threads against the 1.428 ns margin, and the cycle model and probe
runs of the dev bench between them (design review D4 to D7).

=====  ==========================================================  ===========  =========================================
Trial  Working tree                                                Synthesis    Worst path
=====  ==========================================================  ===========  =========================================
SY16a  eight whole-word copies, dual issue                         +1.229 ns    bank grant into ``copy_valid``
SY16b  sixteen even-half copies, spare entry loaded at issue       +1.184 ns    the same
SY16c  search results registered with their losses                 +1.140 ns    issue fan-out to the copies' loads
SY16d  copies renewed in place from registers, merged reads        +1.439 ns    ``read_pointer`` into ``copy_valid``
SY16e  copies dropped on APB's request, not its grant              +1.666 ns    ``read_pointer`` into ``forward_word``
=====  ==========================================================  ===========  =========================================

Commit ``5e4447d`` added the look-ahead read to SY16e, and its synthesis (run W9a) missed
the margin at +0.586 ns: the bank grant chose between the two search results, and the
write grant dropped a record source, ahead of the search registers. Commit ``bae67d2``
keeps both results in registers and picks one after them (+1.756 ns), but its floorplan
(run W9b) read 58.6% against the floorplan check's 56 +- 1.5%, since the averager's
synthesized area had grown from 216,335 um2 (W8) to 309,325 um2. Three more trials of
``make floorplan`` at 4 threads followed.

=====  ==========================================================  ===========  ===========
Trial  Working tree                                                Synthesis    Floorplan
=====  ==========================================================  ===========  ===========
SY16f  copy entries on their own clock gates, fold from one base   +1.498 ns    58.0%
SY16g  and the capture stage's H read from its record, the         +1.559 ns    57.9%
       difference stage on its own clock gate
SY16h  and twelve copies in place of sixteen                       +1.528 ns    57.2%
=====  ==========================================================  ===========  ===========

SY16h is commit ``d91ca3a``. Twelve copies still hold a bank's eight bin 0 words.

Result
======

Dev bench on ``d91ca3a`` (Verilator, the bench's own build): all twelve runs pass. Storms
part A: every update 545 cycles after its bin 63 with the storm, 545 alone; B1 to B3:
SKID_MAX 0 to 2 at every offset, ERR_COUNT up by 300 each time, every good burst's
update and the banks' words equal to the model's. ``signoff run --only lock,design,bench``
passed 16 of 16 on ``4f5f310``.

Probe runs of the dev bench with the bank_storms case's third pattern edited in a scratch
copy (a burst of terminal 17 right before it, MEM_CMD reads during it, one APB phase
each), on ``5e4447d``: one-bin rotations through 4, 7 (bank 1), 12 and 18 words, and
three- and five-bin bursts and mixes of one-, three- and five-bin bursts through the same
terminals, gave SKID_MAX 2 to 7 and no lost bin (on ``bae67d2``, sixteen copies). These
edits are not in the tree.

The cycle model of ``08d3976`` (run SK16, the table of the specification's section Worst
backlog) loses no bin alone or with APB alone (worst fill 2). With the weight pipeline's 32
words in 360 cycles, bin 0s of bank 1's eight terminals and eight others in turn (sixteen
words against twelve copies) lose 1 bin, and with APB writes of a rotation's word at their
peak rate and the weight pipeline together, bank 1 rotations lose up to 11 bins. These
stay open (design review D9): sixteen copies held the sixteen-word rotation but did not fit
the outline (SY16g).

Not checked here: equivalence and gate-level runs, which belong to the layout's sign-off.
Mutant 100 of the landing test's draw (the copy ring's pointer) has no test.
