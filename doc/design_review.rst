=============
Design review
=============

The plan was reviewed against the requirements before design work began. Each finding
below is a concrete case worked through the plan until it failed. Findings R1 to R11
come from the architecture review, and C1 to C4 from a second review of the plan after
the first fixes. D1 and D2 come from the averaging banks' scheme after the release, where
bursts that kept breaking at the peak rate lost bins, and the D rows after them from the
review of its repairs and from the cycle model of the specification's section Worst
backlog. Severity is serious (S) or minor (M). Each fix is now part of the
specification or the interface specification. Bench runs are named by their plusargs,
and flow runs by their stage or their name in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 4 37 32 22

   * - Id
     - Sev
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - S
     - With one valid flag per terminal, terminal 3 bursts at cycle 0 and again at 400
       after reset. The second burst must fold into the first burst's averages, but the
       first update, which writes its taps only near cycle 690, must still use a unit
       tap. One flag cannot answer both, so either stale PRIOR contents reach the output
       or the second burst overwrites the first.
     - Two flags per terminal, both cleared by the core reset. The averager sets the
       averages flag at a complete burst, and the compounding engine sets the taps flag
       at its write-back.
     - ``+test=reset_core`` (one terminal repeating at 400 from reset),
       ``+test=reset_min`` (each reset at its minimum length from a random start state)
   * - R2
     - S
     - Two bursts 128 to 136 cycles apart. The second update waits for IFFT_X and
       completes 776 to 886 cycles after its last bin, over the 720 limit, and the
       contention test that the plan asked for needs that very traffic.
     - An input contract of 400 cycles between bursts, under which the latency is
       promised. Closer bursts are folded and their updates served in order or dropped
       and counted. Runs outside the contract print no latency figure.
     - ``+test=workload`` (latency and interval figures against their goals),
       ``+test=close_bursts`` (order, no lost bins, drop count)
   * - R3
     - S
     - Averager, weight pipeline and APB on one bank ask for 1/2 + 1/2 + 1/8 of its
       cycles. Each single wait stays within two accesses, yet the averager falls
       further behind for as long as the weight pipeline reads, and up to 6 bins pile
       up, more than a skid buffer sized for one wait holds.
     - While the averager folds a burst into a bank, that bank grants the weight
       pipeline at most once in three cycles. The skid depth (8) covers the worst fill
       under that throttle. The throttle was later replaced by the rule of D1.
     - ``+test=arbitration`` (skid high-water figure against the depth)
   * - R4
     - S
     - A reset of one domain cleared registers that the other domain was sampling.
       ``apb_presetn`` falling 8 ns after the request rises gave the core a torn write,
       and ``rst_n`` during the read-data capture gave the master torn PRDATA with
       PREADY high.
     - The holding registers of the crossing have no reset in either direction. Only
       the handshake control is reset, and the outcome of each reset on a pending
       access is stated.
     - ``+test=reset_transfer`` (each reset in each cycle of a transfer),
       ``+test=reset_core``, ``+test=reset_apb``
   * - R5
     - S
     - No SRAM read path could meet the 20% synthesis margin. 7.14 ns less 0.2 ns of
       uncertainty, a derated access of 5.47 ns and 0.32 ns of setup leaves 1.15 ns
       against 1.43 ns, because the early SRAM clock exists only after the tree.
     - Before the tree, the constraints model the planned advance as a clock latency
       on the SRAM clock pins. Propagated clocks replace it after the tree.
     - Synthesis and placement margin checks (SRAM read paths in their reports), clock
       tree stage report (advance as built)
   * - R6
     - S
     - With the macros in two columns, every bank bus crossed macro rows in the 231 um
       beside them, about 620 to 650 nets against about 577 usable tracks, so global
       routing overflowed at the lower rows.
     - Four rows of two macros with two logic bands. All four banks face band A, so no
       averaging bus crosses a row. The specification counts the nets through each row
       against its tracks.
     - Placement global route (no overflow in runs P2 and P3), full-pass global route
       (run G1: no overflow, Metal2 58% and Metal3 61% used, 6.23 m of wire) and its
       detailed route (run R1: one spacing marker, away from the macro rows)
   * - R7
     - M
     - IFFT_X and IFFT_Y had no test path (BIST tied off, no APB access, disabled in
       shift), so a stuck bit would corrupt every transform unseen.
     - APB indirect access to all eight memories, the IFFT buffers while the pipeline
       is idle.
     - ``+test=apb`` (all eight memories with patterns, no write landing while
       ``scan_en`` holds A_MEN low)
   * - R8
     - M
     - Stitching by location could end the APB chain on a synchronizer's first stage
       next to its ``scan_out``, which the crossing check fails after layout. With the
       reset bypass, a single reset-crossing entry fails in shift.
     - No chain ends on a synchronizer's first stage. The reset crossing is declared
       for ``func``, and ``shift`` gets a separate entry.
     - Scan target check (chain ends, held on the final database), the crossing check of
       sign-off (run F1: 7 of 7 entries pass in ``func``; the shift mode has only scan
       paths and is not searched, and its reset entry is taken on its reason)
   * - R9
     - M
     - The rule that prior taps are read only after every earlier update has written
       back deadlocks after a dropped update, which never writes back.
     - The compounding engine takes updates in order and waits only for its own
       previous write-back. A dropped update never reaches it.
     - ``+test=backpressure`` (drops, then later updates complete, and its
       queue_removal case for an update removed by its terminal's next burst)
   * - R10
     - M
     - STATE had three users and no port. The compounding engine's write-back and the
       averager's noise write for another terminal can fall in one cycle on the
       single-port macro.
     - A STATE port (averager, compounding engine, APB, in that priority) and a PRIOR
       port (compounding engine, APB), with APB's wait bounded. The interface
       specification states the outcome wherever APB meets a unit on one word.
     - ``+test=workload`` (APB polls PRIOR and STATE during updates), ``+test=apb``
       (bounded waits)
   * - R11
     - M
     - IFFT_X was said to be busy about 330 cycles per update, but holding it from the
       weight start made it 337 to 392 of the 400.
     - The specification derives the occupancy step by step, from the weight start to
       the end of the window read: 360 cycles as built, within the 382 that the input
       contract leaves between updates.
     - ``+test=workload`` (interval figure at 400)
   * - C1
     - S
     - The input contract bounded only the spacing of burst starts. A burst that
       trickles in over 390 cycles, followed by a full-rate burst at 400, puts the two
       updates 136 cycles apart, and the second misses the 720 limit while waiting for
       IFFT_X.
     - Every bin of a burst must arrive within 136 cycles of its bin 0 (126 at the peak
       rate and 10 for gaps), so updates are queued at least 382 cycles apart.
     - ``+test=random`` (random gaps within the bound), ``+test=workload``
   * - C2
     - S
     - A memory command on IFFT_X or IFFT_Y waited for the buffers to be free. Under
       sustained load the next weight start takes them in the cycle they are released,
       so the command, and with it the APB bus, could wait without bound.
     - The command completes at once with PSLVERR and no access while the buffers are
       held or a weight start falls in the same cycle. Software tests them while the
       pipeline is idle.
     - ``+test=apb`` (IFFT access while held)
   * - C3
     - M
     - A foreign bin ended a burst, but nothing said what became of that bin. If it was
       another terminal's bin 0, dropping it lost that terminal's whole burst, and if
       each later bin of the broken burst counted an error, ERR_COUNT depended on how
       many followed.
     - A breaking bin with index 0 opens a burst for its own terminal. Any other
       breaking bin and the bins after it are discarded, with one error, until the
       next bin 0.
     - ``+test=malformed`` (exact beats and ERR_COUNT)
   * - C4
     - S
     - With the throttle, a plain round-robin pointer moved past the throttled weight
       pipeline. The averager and APB could then take turns ahead of it, and when it
       became eligible the pointer could point at the averager, so it waited behind
       more than two accesses of others.
     - While the weight pipeline requests and is throttled, the pointer stays on it,
       so it wins in the first cycle it is eligible again. The throttle and this rule
       were later replaced by the rule of D1.
     - The assertion in ``pet_bank_port`` and the requesters' own wait assertions,
       exercised by ``+test=arbitration``
   * - D1
     - S
     - Bursts that keep breaking at bin 0 at the peak rate make a record of one bin
       every two cycles, each with a read and a write, so the averager needs its bank
       in every cycle. Terminal 5's bin 0 every two cycles while MEM_CMD reads its
       bank back to back, or one-bin bursts alternating terminal 5 with other
       terminals while the weight pipeline reads terminal 9's averages from bank 1,
       overflowed the skid buffer (SKID_MAX 15 and 12 with assertions off).
     - A read whose word an earlier record in flight holds skips the bank, and five
       records in place of four. The rest of the repair is D2 and D3.
     - ``+test=malformed`` (case ``bank_storms``), the cycle model of the
       specification, section Worst backlog
   * - D2
     - S
     - One-bin bursts at the peak rate on four or more words of a bank in turn (300 bin
       0s of terminals 1, 5, 9 and 13 with MEM_CMD reads back to back) cost a read and a
       write per bin, so each access that APB wins on that bank leaves the averager an
       access behind: bins lost at every phase. The same holds for terminal 5 every
       other bin, and for all 32 terminals in turn, where the single issue port and
       reads two cycles apart are the limit.
     - One-bin records write only their even half, which a ring of twelve copies
       keeps, so the next one-bin record of the word skips its bank read. A read and a
       write for different banks go out in the same cycle, and a read can follow a
       one-bin record's read in the next cycle.
     - The storms part of ``+test=malformed`` (B1 to B3, every MEM_CMD phase, flags
       clear and set), the cycle model
   * - D3
     - S
     - The rule that let the weight pipeline join the arbitration only while the skid
       buffer held at most one bin let it wait behind hundreds of averager accesses
       (terminal 17's update 1120 cycles after its bin 63 against 545 alone), against
       the requirement that no requester waits behind more than two accesses of others.
     - Round-robin over every requester that requests, with the bank port's fairness
       assertion counting every one. The weight pipeline's yield of D9 ends after two
       accesses of others.
     - The storms part of ``+test=malformed`` (part A: within 64 cycles of the same
       update alone), the assertions of ``pet_bank_port``
   * - D4
     - S
     - With eight copies of whole words, 300 bin 0s through twelve words (seven of bank
       1) with MEM_CMD reads and the weight pipeline on bank 1 overflowed the skid
       buffer: the ring missed every word.
     - Copies hold only even halves, twelve of them, and a write of a word that has a
       copy renews it in place, so the ring holds twelve different words.
     - The cycle model's rotation rows
   * - D5
     - S
     - A two-bin record whose source had only its even half waited for that source's
       write before reading the bank, so one-bin and three-bin bursts of seven
       terminals of bank 1 in turn fell behind by three cycles each round and lost
       bins.
     - The record reads the bank for the odd half, which no record in flight holds,
       and merges it with the source's even half at capture.
     - The cycle model's mixed rows
   * - D6
     - S
     - In the cycle model, an APB write to AVG1 word 32 granted with an averager write
       to another bank left the copy of word 32 valid, and a later one-bin record of
       terminal 5 folded the stale half.
     - Copies are dropped while APB requests a write of their word, up to its grant,
       and an entry's valid bit has one writer per cycle.
     - The cycle model's word check, ``+test=malformed`` (an APB write to AVG1 word 32
       between two one-bin bursts of terminal 5)
   * - D7
     - S
     - In the cycle model, a record with a source was never read in the cycle after a
       read, so a bank read that APB delayed was never made up while one-bin bursts of
       terminals 1, 5, 9 and 13 went on and APB wrote word 0 of terminal 1 every 17
       cycles.
     - The search is also made a cycle ahead for the record after the pointer, and a
       read may follow a one-bin record's read in the next cycle, unless both would
       take a forwarded word.
     - The cycle model
   * - D8
     - M
     - A started update of terminal t could read words that a new burst of t had
       already folded while the weight pipeline waited, mixing two bursts' averages.
     - Each weight read waits behind at most two accesses of others, so word k is read
       well before a new burst can write it (interface specification,
       section Requests that meet).
     - Not tested: no bench run opens a burst of a terminal while its update reads.
   * - D9
     - S
     - In the cycle model of the final RTL, bin 0s of bank 1's eight terminals and eight
       others in turn (sixteen words) miss the ring of twelve copies, and with the weight
       pipeline's 32 words in 360 cycles lose a bin. With APB writes of a rotation's word
       at their peak rate and the weight pipeline together, bank 1 rotations lose up to
       11 bins, since each APB write ends the word's copy.
     - While the averager requests a bank, the weight pipeline yields to it until two
       accesses of others have gone before it, and then goes first, so it takes at most
       one slot in four and the averager keeps about 68% of the bank (specification,
       section Arbitration). The cycle model loses no bin with the weight pipeline's 32
       words in 360 cycles, with or without APB, at any phase; with the weight pipeline
       reading throughout, which no update does, one result loses 1 bin. Open: a random
       search on the model (run BS1) loses up to 4 bins with APB writes alone, in
       rotations of bin 0s where the written word's terminal comes twice in a row, and
       the RTL loses bins in case ``slip_storms`` (specification, section Worst backlog).
     - ``+test=malformed`` (case ``write_storms``), the cycle model (specification,
       section Worst backlog)
