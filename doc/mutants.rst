=================
Surviving mutants
=================

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the bench on each. A mutant is caught when a bench run fails or
hangs. The bars are 26 of 30 and 14 of 20. Every mutant that the bench lets through is
answered here, either by a test that catches it or by a proof that it changes no output.
Mutants are named by their number in ``mutants/mutants.csv`` of the sign-off run, and
the draw depends on the text of each expression, so the numbers seldom move while the
expressions that they mutate are unchanged.

Results
=======

The figures come from ``signoff run signoff/pet_trainer.toml --only
lock,design,bench,coverage,mutants``. Run FN1 is the bench of commit ``74536d7``, which
holds the averager's repair, the APB bridge's synchronizer and the sequencer's
DROP_COUNT sums. Run FN2 adds the counter-clear sweeps to the backpressure run, on commit
``f6e1791``. Both draw the same mutants. Run MU15 is commit ``55c89a0`` at 4 jobs, whose
averager has five records and skipped reads, whose bank ports let the weight pipeline
give way, and whose malformed run adds case ``bank_storms``. Its changed RTL text moved
the draw, so its numbers name other mutants than FN1's and FN2's.

=========================  ==============  ==============  ======================  ======================
Figure                     FN1             FN2             MU15                    MU16d
=========================  ==============  ==============  ======================  ======================
Mutants, all modules       28 of 30        29 of 30        29 of 30                29 of 30
Mutants, control logic     19 of 20        19 of 20        18 of 20, 1 equivalent  17 of 20, 1 equivalent
Survivors                  22, 24 and 110  22 and 110      20, 109 and 110         22, 100, 108 and 109
Lines / branches covered   99.3% / 98.2%   99.5% / 98.4%   99.5% / 98.3%           99.4% / 98.1%
Bench runs                 12 of 12 pass   12 of 12 pass   12 of 12 pass           12 of 12 pass
=========================  ==============  ==============  ======================  ======================

Run MU16d is commit ``4f5f310``, whose averager keeps one-bin records' even halves in a
ring of sixteen copies and whose malformed run ends with the storms parts. The run before
it, MU16c on ``bae67d2``, left mutants 19 and 24 alive: the APB check of one entry of the
ring (1 or 11) looked at the wrong bank. The malformed run's APB-write check now folds a
zero bin 0 of terminal 5 with its averages flag set after an APB write of a zero even
half, in 17 rounds that enter the word's copy one entry further each time, and must read
the half back as zero. With either mutation written into a scratch copy of the RTL it
fails (entry 1 in round 15, entry 11 in round 9). MU16d's survivors 22, 108 and 109 are
FN2's 22 and 110 and MU15's 110, answered by the same proofs. Its survivor 100 inverts
bit 3 of the copies' ring pointer. The pointer then visits all entries in another order,
and which entry holds a word is never seen outside the ring, so the mutant is equivalent
by this argument, but no proof has been run for it.

The landing test CI16 (``make test`` in a clean clone of ``08d3976``, twelve copies) ran
the same check on the final RTL: 29 of 30 and 17 of 20 with 1 equivalent, lines and
branches 99.4% / 98.1%, survivors 23, 100, 108 and 109. Survivor 23 is the lost reset of
``product_odd`` (the ``averager_reset`` proof), 108 and 109 the ``weight_start`` and
``ifft_result_reset`` cases. Survivor 100 again inverts bit 3 of the ring pointer. With
twelve entries that pointer no longer visits every entry, so the mutant keeps fewer copies
and costs bank reads, but it folds the same words, and no bench run checks the ring's
capacity closely enough to see it. It has no test yet.

Answers
=======

The numbers below are FN2's draw. MU15's survivors 20 and 109 are FN2's 22 and 110 (the
same mutations, answered by the same proofs), and its 110 is new to the draw.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - Mutant
     - Change
     - Answer
     - Status
   * - 19
     - ``u_averager.last_written`` sees the inverted ``tag.last``, so the noise job
       counts any record write as the last one
     - The random run ends with a burst whose bin 63 comes 10 cycles late, the input
       contract's whole gap allowance, after the same burst on time for another
       terminal. The last record is then the only write in flight, and the mutant's
       noise job waits for ever. The two updates must carry the same taps. In the
       backpressure run the mutant's superseded push comes early and misses the bin 0
       of the two-event clear sweep.
     - caught by ``+test=random`` and ``+test=backpressure``
   * - 105
     - ``job_summed`` is not cleared when a noise job starts, so a later job leaves
       its wait state 2 cycles early
     - The values stay right, but every update after the first completes 2 cycles
       sooner. The step table of the specification (section Latency and throughput) is
       exact, so the runs that report the latency now fail unless the worst latency is
       545 cycles. The backpressure run fails as for 19.
     - caught by ``+test=workload``, ``+test=random``, ``+test=config`` and
       ``+test=backpressure``
   * - 110
     - ``u_weight.write_word`` is not cleared at a weight start
     - Proof that the clear never changes the counter: at every start the counter is
       already where its own step would leave it (below).
     - equivalent, ``weight_start`` proof passes
   * - 22
     - ``u_averager.product_odd`` loses its reset
     - Proof that the lost reset shows only while the core reset is asserted, and that
       what it can change there is reloaded before use (below).
     - equivalent, ``averager_reset`` proof passes
   * - 8
     - In bank port 0, bit 0 of the pointer's next value is inverted whenever the
       weight pipeline is not throttled. After an averager grant the search starts at
       the averager again, and after a weight grant it starts at 0.
     - APB then waits behind up to five accesses of others at bank 0, against the
       promise of two. The arbitration run holds every MEM_CMD read of its bank to the
       wait that the promise allows at the ports, five ``apb_pclk`` wait cycles (the
       interface specification, section Read wait at an averaging bank). With the
       mutant, 5 of its 139 reads take six and the run fails.
     - caught by ``+test=arbitration``
   * - 24
     - In the DROP_COUNT sum for one drop event, a clearing write leaves 4 in place of
       0, so a clear that meets one drop event in its own cycle leaves 5
     - The backpressure run moves a bin 0 that removes a queued update across a
       clearing write of DROP_COUNT, one ``clk`` cycle per trial, and every trial must
       read 0 or 1 (below). The trial that meets the clear reads 5 with the mutant.
     - caught by ``+test=backpressure``

Mutants 22 and 110 remain survivors in the command's count, since it counts only what a
bench run catches.

MU15's mutant 110 takes the reset off ``u_ifft.result_high``. That register is loaded in
every cycle from ``butterfly_high[4]``, which is reset, and every use of it is gated by
``result_valid``, which is reset too (``write_enable``, ``write_second`` and the word
assembly). A lost reset can therefore change its value only while the core reset holds
``result_valid`` low, where nothing reads it. The proof ``ifft_result_reset`` (below)
shows that the mutant's value equals the RTL's wherever ``result_valid`` is high, so the
mutant is equivalent, and it stays a survivor in the command's count.

In the draw of commit ``592a01d`` (four records, skipped reads), mutant 109 held
``locked`` at 0 in the averager's choice of a bank read, so that a refused bank read was
dropped for a cycle when an earlier record became writable, and issued again later. The
outputs stay right, but the request is not held as the bank port's rules ask. The bank
port now asserts that every waiting request is held. No bench run reached a refused read
in the cycle in which an earlier record became writable, so the mutant survived all
twelve runs with that assertion as well. It is not in MU15's draw, and the case has no
test yet.

Read wait at the bank
---------------------

Mutant 8 breaks the rotate-after-grant form of *Arbiters — fixed priority &
round-robin*: a granted averager is searched first again, and after a weight grant the
search passes over APB to the averager. The bench cannot see the bank's requesters, so it
checks the promise where APB sees it. As *Fairness and Starvation* points out, a check
at the requester's side sees how long it waited but not whom the bank served meanwhile.
Here a third access of others shows only when it pushes the acknowledge past an
``apb_pclk`` edge, which is why just 5 of the mutant's 139 reads fail. The check is
therefore a floor. The bank port's own assertion, which counts the grants to others
while each requester waits, stays the full check, and it runs only in simulations with
assertions.

The correct RTL reaches the bound exactly: the longest of its 140 reads has five wait
cycles. With the mutation written into a copy of the RTL and assertions off, the
arbitration run failed for each of the seeds 1 to 40 with a longest wait of six, and the
correct RTL passed for all of them with five. The previous bench passes with the mutant.

Weight reads at a shared bank
-----------------------------

The arbitration run folds whole bursts into the bank that the weight pipeline reads,
where the weight pipeline stays in the arbitration and each of its reads waits behind at
most two accesses of others. Each update of that run whose predecessor has completed
before its bin 63 finds IFFT_X free, and must complete within 545 + 64 = 609 cycles
(the specification, section Arbitration). With the weight pipeline's yield the longest
takes 595.

Counter clears
--------------

The interface specification (section Requests that meet) clears a counter in the
``clk`` cycle in which the core performs the write and counts the events of that cycle
after the clear. The bench cannot choose that cycle, so the backpressure run ends with
three sweeps of seven trials each. A trial starts a clearing write, puts the events at
the pins at an offset of -3 to +3 cycles from the first ``clk`` edge that samples the
write's request, and reads the counter back. Because the bench knows both clock phases,
each offset moves the events by exactly one cycle against the clear. Trials whose events
come before the clear must read 0 and the others the events, so the first trial that
reads the events is the one that met the clear.

=========  ================================================================  ========
Counter    Events in one cycle                                               Met at
=========  ================================================================  ========
DROP       a bin 0 removes its terminal's queued update                      0
DROP       the same, with another terminal's superseded update pushed        0
ERR        a bin 0 breaks an open burst                                      0
=========  ================================================================  ========

The sink is stalled throughout, so two updates sit in the pipeline and the queue keeps
one. The three sweeps must meet at the same offset, since their bins and writes take the
same paths, and a counter that lost the events of its clear's cycle would meet one trial
later. With mutant 24 the run reports::

    ERROR at 169726.00 ns: clear of DROP_COUNT with 1 event: 5 at offset 0, expected 0 or 1

One cycle holds at most two drop events. Each bin 0 removes or supersedes every
earlier update of its terminal that is still waiting, so it can meet only one queued
update of its terminal, and the only other event that can join it is the superseded
push of another terminal. The DROP_COUNT sum for three events is therefore never
selected. In copies of the RTL, the sum for two events mutated like 24 read 6 at offset
0 in the second sweep, and an ERR_COUNT that dropped the event of its clear's cycle met
at offset 1 against 0 for the others. Both runs failed.

Proofs
======

Both proofs are run by ``tests/proofs/run.sh`` with SymbiYosys, and each has three
tasks. ``prove`` must pass by k-induction, ``cover`` must reach the case that matters,
and ``bad`` repeats the proof with part of its environment removed and must fail. The
kit's clock gate cell is replaced by a latch and an AND gate (``clock_gate.sv``), with
both clocks modelled (``multiclock on``). Each proof starts from a reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Proof
     - Set-up
     - Result
   * - ``weight_start``
     - ``pet_weight`` under the real ``pet_sequencer``, whose other inputs are free.
       The bank may grant the weight pipeline at any time while it requests, and returns
       read valid three cycles after each grant, as ``pet_bank_port`` does. ``bad``
       lets the bank grant without a request.
     - At every start, ``write_word`` plus its own step is 0, so the clear changes
       nothing and the mutant's state follows the RTL's in every cycle. Auxiliary
       invariants count the bins of an update from grant to write. The cover reaches a
       second start after a whole update.
   * - ``ifft_result_reset``
     - ``pet_ifft`` with every input free, from a reset. The mutant's register is
       modelled beside the RTL's: it holds while the core reset is asserted and loads
       ``butterfly_high[4]`` at every other edge. ``bad`` drops the qualifier and asserts
       that the two are always equal.
     - Wherever ``result_valid`` is high, the mutant's ``result_high`` equals the RTL's.
       The cover reaches a reset in which the two differ, followed by a result with
       ``result_high`` set.
   * - ``averager_reset``
     - ``pet_averager`` behind ``pet_reset_sync``, with every input free except that
       bins, grants and read valids are low while the core reset is asserted, as the
       skid buffer and the ports, which share that reset, make them. The averager's own
       wait assertion is left out. ``bad`` drops the quiet inputs during reset.
     - Outside reset, ``product_odd`` equals the mutant's. During reset no datapath
       load condition holds, so the one extra clock pulse that the mutant's ``busy`` can
       open loads only the square and energy stages, and those are reloaded before
       ``energy_even`` or ``energy_odd`` reads them. The cover reaches a reset with
       ``product_odd`` high followed by a completed energy sum.

Three steps of the argument are read from the RTL rather than proved. Every use of
``result_high`` in ``pet_ifft`` is qualified by ``result_valid``. FN2's mutation 110
changes only the next value of ``write_word`` in a start cycle, and the square and energy
stages are the only registers of the averager's datapath assigned without a condition.
The averager's ``busy`` reaches only the sequencer's STATUS bit, which nothing samples
while the core is in reset. FN2's two mutants were read from the mutated netlist of its
sign-off run: 22 holds the flip-flop's reset pin inactive, and 110 removes the start
term from the select of the counter's clear.
