=================
Surviving mutants
=================

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the bench on each. A mutant is caught when a bench run fails or
hangs. The bars are 26 of 30 and 14 of 20. Every mutant that the bench lets through is
answered here, either by a test that catches it or by a proof that it changes no output.
Mutants are named by their number in ``mutants/mutants.csv`` of the sign-off run, and
the draw depends only on the text of each expression, so the numbers hold while the
expressions that they mutate are unchanged.

Results
=======

The figures of this bench come from ``signoff run signoff/pet_trainer.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit ``cea3205`` with the bench of this
record (RTL unchanged since ``2be8789``). The previous bench's column is carried over
from the last version of this record, made with the same command on the RTL of
``2be8789``. Coverage is unchanged by the new check.

Commit ``757d3af`` moved the blend's subtraction one stage earlier in ``pet_compound``
(the blend made the worst path of run F4). The same command without ``-j 4`` on that
commit drew the same mutants and gave the same figures: 29 of 30 and 19 of 20 caught,
survivors 21 and 109 as below, lines 99.3% and branches 98.2%, latency 545 and interval
400 cycles. The proofs below concern ``pet_weight`` and ``pet_averager``, which that
change left alone.

=========================  ===================  ==================
Figure                     Previous bench       This bench
=========================  ===================  ==================
Mutants, all modules       28 of 30             29 of 30
Mutants, control logic     19 of 20             19 of 20
Lines / branches covered   99.3% / 98.2%        99.3% / 98.2%
Bench runs                 12 of 12 pass        12 of 12 pass
=========================  ===================  ==================

Answers
=======

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - Mutant
     - Change
     - Answer
     - Status
   * - 18
     - ``u_averager.last_written`` sees the inverted ``tag.last``, so the noise job
       counts any record write as the last one
     - The random run ends with a burst whose bin 63 comes 10 cycles late, the input
       contract's whole gap allowance, after the same burst on time for another
       terminal. The last record is then the only write in flight, and the mutant's
       noise job waits for ever. The two updates must carry the same taps.
     - caught by ``+test=random``
   * - 105
     - ``job_summed`` is not cleared when a noise job starts, so a later job leaves
       its wait state 2 cycles early
     - The values stay right, but every update after the first completes 2 cycles
       sooner. The step table of the specification (section Latency and throughput) is
       exact, so the runs that report the latency now fail unless the worst latency is
       545 cycles.
     - caught by ``+test=workload``, ``+test=random`` and ``+test=config``
   * - 109
     - ``u_weight.write_word`` is not cleared at a weight start
     - Proof that the clear never changes the counter: at every start the counter is
       already where its own step would leave it (below).
     - equivalent, ``weight_start`` proof passes
   * - 21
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

Mutants 21 and 109 remain survivors in the command's count, since it counts only what a
bench run catches.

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

Throttled weight reads
----------------------

The arbitration run also checks the pointer rule for the throttle at the ports. A
throttled weight pipeline wins the bank in the first cycle it is eligible again, so its
32 reads take at most 32 cycles more than at the peak rate (the specification, section
Why nothing waits under the contract). Each update of that run whose predecessor has
completed before its bin 63 finds IFFT_X free, and must complete within 545 + 32 = 577
cycles. It takes 568. A bank port whose pointer moves to the averager while the weight
pipeline is throttled, as in review finding C4, makes it 594 and the run fails. That
pointer change is not one of the drawn mutants.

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

Two steps of the argument are read from the RTL rather than proved. The mutation of 109
changes only the next value of ``write_word`` in a start cycle, and the square and energy
stages are the only registers of the averager's datapath assigned without a condition.
The averager's ``busy`` reaches only the sequencer's STATUS bit, which nothing samples
while the core is in reset. Both mutants were read from the mutated netlist of the
sign-off run: 21 holds the flip-flop's reset pin inactive, and 109 removes the start
term from the select of the counter's clear.
