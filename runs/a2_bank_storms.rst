=========================================
Bank storms: the averager's second repair
=========================================

Bursts that keep breaking at bin 0 at the peak rate make a record of one bin every two
cycles, and each such record took a bank read and a write, so the averager needed its
bank in every cycle. Any access that APB or the weight pipeline won on that bank left it
an access behind for as long as the pattern lasted. The new case ``bank_storms`` of
``model/gen_vectors.py`` puts three such patterns into the malformed run, each followed
by a good burst: 400 bin 0s of terminal 5 while MEM_CMD reads AVG1 word 40 back to back,
64 one-bin bursts behind terminal 9's burst while the weight pipeline reads bank 1, and
300 bin 0s of terminals 5, 9 and 13 in turn, again with MEM_CMD reads.

On the RTL of ``1b3788e`` the run stops in the first pattern::

   [222122.00 ns] %Error: pet_bin_skid.sv:115: Assertion failed in pet_trainer_tb.dut.u_bin_skid: 'assert' failed.

Repair
======

Three changes went in, each found in the cycle model (``model/skid_depth.py``) before it
was written into the RTL.

* A record whose word an earlier record still holds, folded, waiting for its write, or
  written back and not refilled, takes that word and skips its bank read. A written-back
  record is a copy of its bank word until it is refilled or APB writes the word.
* The weight pipeline joins a bank's arbitration only while the skid buffer's FIFO holds
  at most one bin, in place of the throttle of one grant in three cycles.
* Five records in place of four, and a skipped read goes in the same cycle as a write.

With the first two alone (commit ``592a01d``), the model still lost bins: a one-bin record
is free eight cycles after its bin, so four records turned over exactly at the peak rate,
and a skipped read still took the issue cycle of a write. The third change gives the
records a spare and the issue a second slot. Figures are the model's worst over APB at
every phase of one access in 14 to 30 cycles and the weight pipeline reading bank 1
throughout (``python3 model/skid_depth.py``).

===============================================  ==============  ==============
Worst fill (bins)                                ``592a01d``     ``55c89a0``
===============================================  ==============  ==============
400 bin 0s of terminal 5                         lost 10         3
64 one-bin bursts behind terminal 9's burst      7               7
300 bin 0s of terminals 5, 9 and 13 in turn      lost 8          5
300 bin 0s of terminals 1, 5, 9 and 13 in turn   lost 17         lost 14
300 bin 0s of all 32 terminals in turn           lost 6          lost 5
===============================================  ==============  ==============

The bench of ``55c89a0`` passes 12 of 12 runs. The storms read SKID_MAX 1, 2 and 1 and
ERR_COUNT 400, 464 and 764, and every output beat and every averaging word of the case's
terminals matches the model. The sign-off command's bench, coverage and mutant checks on
that commit passed (run MU15, ``doc/mutants.rst``).

Synthesis
=========

The source search first sat on the path into the bank ports. Synthesis of ``0e0d9af``
missed the stage's 20% margin::

   synth: worst setup slack 1.056 ns at the slow corner (recovery left out), TNS 0.000 ns
     u_averager/read_pointer[0]$_DFFE_PN0P_/Q  u_weight/read_active$_DFFE_PN0P_/D  1.056

The search was moved a cycle ahead (``70ab311``), but through the next read pointer it
took the bank grant onto its own path (+0.811 ns into ``u_averager/forward_pick``). In
``55c89a0`` the search reads the current read pointer and is dropped in the cycle of a
read, since reads are two cycles apart, and a write-through yields to any read. Synthesis
then gave +1.576 ns against the 1.428 ns margin, with 65,440 cells (W7: 63,462).

What stays open
===============

The last two rows still lose bins, and so does any sustained pattern of one-bin bursts
whose records need bank reads while APB uses that bank, since reads are two cycles apart
and one-bin records at the peak rate use every read slot. The specification states this
as the one exception of the input contract (section Worst backlog), and the design review
lists it (D2, D4). The review of the repair also found that the weight pipeline's new
rule departs from the two-access bound outside the contract (D3), and two outcomes that
no run tests (D5, D6).
