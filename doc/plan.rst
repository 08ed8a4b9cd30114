=======================================
Pre-equalizer trainer: specification
=======================================

The trainer turns the preambles that each terminal sends into new taps for that
terminal's transmit pre-equalizer. For each burst of 64 preamble bins it updates the
terminal's channel average and noise estimate, computes MMSE weights, transforms them
into 64 time-domain taps, keeps a window of 12 taps around the cursor, compounds the
window with the 16 taps that the terminal already uses, and streams the blended taps
out. It serves 32 terminals at a sustained rate of one update every 400 cycles of a
140 MHz clock. The block is built on IHP SG13G2 with eight single-port SRAMs, hardened
flat as one level named ``pet_trainer``, and handed to chip integration as an abstract
and a timing model.

What is seen at the ports and registers is specified in the interface specification.
The integration notes give the block's views, pins, supplies and port budgets.


Operation
=========

We follow one terminal through one update. Take terminal 13 (binary 01101). Its
channel averages live in bank AVG1 (terminal bits [1:0] are 1), in words 96 to 127. Its
prior taps are PRIOR words 104 to 111, and its noise, cursor and update count are STATE
words 26 and 27.

The receive FFT sends terminal 13's preamble as bins 0 to 63, one every two cycles,
say from cycle 0 to cycle 126. When bin 0 arrives, the averager captures the
configuration registers. For each bin it strips the known preamble symbol.
For each bin pair it reads one word of AVG1, folds both bins into the running average
and writes the word back. Along the way it sums the power of the difference between
each new bin and the old average. When bin 63 has been folded, the averager reads the
old noise estimate from STATE word 26 if the terminal's averages flag is set, writes the
new noise estimate there, sets the averages flag and pushes an update for
terminal 13 into the update queue, 23 cycles after the last bin at the pins (15 on the
terminal's first burst, which has no noise estimate to update).

The weight pipeline takes the update, reads the 32 words of averages back and computes
one MMSE weight per bin, conj(H) / (abs(H)^2 + noise), which it writes into IFFT_X. The
IFFT transforms the weights into 64 taps in six radix-2 stages, reading one buffer and
writing the other, so the taps end up in IFFT_X. While the last stage is written, the
IFFT finds the cursor, the strongest tap. The compounding engine then reads the 12 taps
around the cursor, convolves them with the 16 prior taps from PRIOR (or with a unit tap
on the terminal's first update), keeps the 16 outputs around the cursor, moves the prior
taps towards them by a power-of-two step, writes the result back to PRIOR and STATE,
and streams the 16 taps to the pre-equalizer. The last tap is accepted at most 545 cycles
after the last bin, around cycle 671.

Terminal 13 may send its next preamble from cycle 400 on. Those bins fold into the
averages while the first update is still in the IFFT, which is harmless because the
weight pipeline read the averages long before. The second update reads the prior taps
only after the first update has written them back, so the recursion sees the updates
in turn.


Units and pipeline
==================

=========================  ===================  =====================================================
Unit                       Module               Work per update
=========================  ===================  =====================================================
Input skid buffer          ``pet_bin_skid``     registers the bins at the pins, holds those that
                                                arrive while the averager waits for its bank, keeps
                                                the oldest in an output register
Channel averager           ``pet_averager``     strips the preamble, folds each bin pair into its word
                                                of AVG0 to AVG3, sums the residual power, writes the
                                                noise estimate to STATE, pushes the update
Bank ports                 ``pet_bank_port``    one per averaging bank, round-robin between averager,
                                                weight pipeline and APB
MMSE weight pipeline       ``pet_weight``       reads 32 words of averages, computes one weight per bin
                                                per cycle, writes IFFT_X
IFFT                       ``pet_ifft``         64-point radix-2 over IFFT_X and IFFT_Y, one butterfly
                                                per cycle from registered operands, cursor search
Window and compounding     ``pet_compound``     reads the window from IFFT_X, convolves it with the
                                                prior taps, registers each blended tap, writes PRIOR
                                                and STATE, streams
STATE port                 ``pet_state_port``   fixed priority: averager, compounding engine, APB
PRIOR port                 ``pet_prior_port``   fixed priority: compounding engine, APB
Sequencer                  ``pet_sequencer``    update queue, hand-offs, IFFT_X ownership, the two flags
                                                per terminal, drop and update counters
APB bridge                 ``pet_apb_bridge``   APB4 slave, crossing into ``clk``
Register file              ``pet_apb_regs``     registers, indirect access to all eight memories
Coefficient writer         ``pet_coef_writer``  two-entry register slice on the AXI4-Stream output
=========================  ===================  =====================================================

The stages hand over by start and done pulses, and each works on one update at a time,
in order. The weight pipeline starts the head of the queue when it is idle and IFFT_X is
free. IFFT_X is then held by that update until the compounding engine has read its
window, so the weights, the six IFFT stages and the window read of one update do not
overlap those of another. The IFFT starts when the weights are written, and the
compounding engine starts when the IFFT is done and the engine is idle. IFFT_Y is used
only by the IFFT and goes with IFFT_X.

Bins come at most one every two cycles and cannot be stalled, so everything from the
skid buffer to the bank write runs at the peak bin rate. Later stages may stall, and only
the coefficient sink can stall them for long.

Each memory word holds two bins, and each IFFT stage pairs bins differently from the
word pairing of the stage before. The IFFT therefore keeps a re-pairing register of two
words, reads one word and writes one word per cycle, and still does one butterfly per
cycle.

Every multiply in the weight pipeline, the IFFT and the compounding engine takes two
pipeline stages. The first forms partial products and registers them, and the second adds
them with their shifts (section Timing plan). The weight pipeline and the IFFT split one
operand into two bytes. The compounding engine splits both operands, so each of its
products is four byte products, and each product has its own registered copy of its
operands to keep the fan-out of an operand bit low.


Memories
========

All eight memories are single-port macros from the kit, each behind a wrapper
(``pet_sram_256x64`` or ``pet_sram_64x64``). The wrapper instances are ``u_mem_avg0`` to
``u_mem_avg3``, ``u_mem_prior``, ``u_mem_state``, ``u_mem_ifft_x`` and ``u_mem_ifft_y``.

==============  ===============================  =====  ==========================================
Memory          Macro                            Words  Word address
==============  ===============================  =====  ==========================================
AVG0 to AVG3    RM_IHPSG13_1P_256x64_c2_bm_bist  256    bank = terminal[1:0],
                                                        word = {terminal[4:2], bin[5:1]}
PRIOR           RM_IHPSG13_1P_256x64_c2_bm_bist  256    {terminal, k}, k = 0 to 7
STATE           RM_IHPSG13_1P_64x64_c2_bm_bist   64     {terminal, half}, half = 0 or 1
IFFT_X, IFFT_Y  RM_IHPSG13_1P_64x64_c2_bm_bist   64     {slot, q[5:1]} for position q
==============  ===============================  =====  ==========================================

Each bank holds eight terminals, and PRIOR holds 16 taps for each of the 32 terminals.
The IFFT buffers have two slots of 32 words. The sequencer gives each update a slot, and
because one update holds the buffers at a time, the slot has no effect on the results.

Word layouts
------------

A complex sample is 32 bits, with I in [31:16] and Q in [15:0], each a 16-bit two's
complement number. Each 64-bit word holds two samples, the even-numbered one in [31:0]
and the odd-numbered one in [63:32].

=====================  =====================  ==================================================
Word                   [63:32]                [31:0]
=====================  =====================  ==================================================
AVG word w             average of bin 2w+1    average of bin 2w
PRIOR word {t, k}      tap 2k+1               tap 2k
IFFT word {slot, w}    position 2w+1          position 2w
STATE word {t, 0}      zero                   noise, unsigned
STATE word {t, 1}      zero                   update count [31:16], zero [15:6], cursor [5:0]
=====================  =====================  ==================================================

Wrappers
--------

A wrapper registers ``req``, ``we``, ``addr``, ``wdata`` and, in the 256x64 wrapper, the
two-bit half mask ``mask`` of cycle t at the end of t.
The macro sees them during t+1 and acts at the end of t+1, and the read data is captured
in a flip-flop at the macro's pins at the end of t+2. Read data requested in cycle t is
therefore valid during cycle t+3. The read-data flip-flop has no logic in front of it,
no enable and no reset, because the macro's access time leaves no room for anything
else (section Timing plan). Only ``req_q`` is reset.

The wrapper drives A_MEN from ``req_q`` and holds it low while ``scan_en`` is high,
drives A_WEN and A_REN from ``req_q`` and ``we_q``, drives each half of A_BM from its bit
of the registered mask (in the 64x64 wrapper A_BM is tied high), and ties A_DLY high and
all A_BIST inputs low. Only the averager writes a half word; the PRIOR wrapper's mask is
tied to both halves. The macro instance inside each wrapper is ``u_macro``.

Flags instead of clearing
-------------------------

Memories are not cleared after reset. Instead each terminal has two flags in
flip-flops, both cleared by the core reset. The averages flag is set by the averager
when it has folded a complete burst, and while it is clear a burst overwrites the
averages instead of folding into them. The taps flag is set by the compounding engine
when it writes the taps back, and while it is clear the engine uses a unit tap in place
of the prior taps and does not read PRIOR. Two flags are needed because the two facts
become true about 520 cycles apart. A terminal may burst again at cycle 400 and must fold
into the first burst's averages, while its first update, which has not written taps yet,
must still use the unit tap.


Arithmetic
==========

This section is bit exact. The reference model and the RTL are both built from it and
must agree on every bit. Nothing rounds except where a step says so, and each step is
exact integer arithmetic on the widths given.

Notation: ``>>>`` is an arithmetic shift right (rounding towards minus infinity), ``>>``
and ``<<`` are logical shifts of unsigned values, ``sat16(x)`` clamps to -32768 to 32767,
``sat32u(x)`` clamps to 0 to 2^32-1, and ``{a, b}`` is a concatenation. Complex values
have components ``_I`` and ``_Q``.

Preamble strip
--------------

Bit k of the two constants below belongs to bin k::

   PRE_I = 64'hB3A5_1C6E_F024_9D87
   PRE_Q = 64'h5E19_C2A7_3B60_D4F8

==============================  ===========================================================
Quantity                        Definition
==============================  ===========================================================
preamble symbol P = a + jb      a = -1 if PRE_I[k] else +1, b = -1 if PRE_Q[k] else +1
H_I                             sat16((a*I + b*Q) >>> 1), the sum 18-bit signed
H_Q                             sat16((a*Q - b*I) >>> 1), the sum 18-bit signed
==============================  ===========================================================

This is H = Y * conj(P) / 2, and since abs(P)^2 = 2, H is the channel gain in the units
of the input. For example bin 0 has P = -1 + j, and an input of (1000, 200) gives
H = (-400, -600).

Running average
---------------

The averaging shift S is CTRL.avg_shift, captured at bin 0. If the terminal's averages
flag was clear at bin 0, the new average is A' = H. If it was set,
A'_I = A_I + ((H_I - A_I) >>> S), and the same for Q. The difference is 17-bit signed,
and the result always fits 16 bits.

Noise estimate
--------------

The averager estimates the noise only when the averages flag was set at bin 0.

==================================  ========================================================
Quantity                            Definition
==================================  ========================================================
residual d of each bin              H - A with the old average A, 17 bits a component
power e                             d_I^2 + d_Q^2, unsigned, below 2^33
sum E                               sum of e over the 64 bins, 40-bit unsigned
N_burst                             E >> 6
new noise, flag clear at bin 0      NOISE_INIT, captured at bin 0
new noise, flag set at bin 0        sat32u(noise + ((N_burst - noise) >>> S)), the
                                    difference 36-bit signed
==================================  ========================================================

Here noise is STATE word {t, 0} bits [31:0], read once the burst's last bin has been
folded. At the end
of a complete burst the averager writes {32'b0, noise'} to STATE word {t, 0}, sets the
averages flag, and pushes the update {terminal, noise', gain, blend} into the queue, with
gain and blend as captured at bin 0.

MMSE weight
-----------

The weight pipeline handles bins k = 0 to 63 in order, with H the average of bin k and
noise and gain taken from the update.

=======  ==========================================================  =======================
Step     Definition                                                  Width
=======  ==========================================================  =======================
D        H_I^2 + H_Q^2 + noise, and if D = 0 then W = (0, 0)         33-bit unsigned
p        position of the leading one of D                            0 to 32
M        D >> (p - 15) if p >= 15, else D << (15 - p)                16 bits, 2^15 to 2^16-1
i        M[14:9]                                                     6-bit table index
R0       SEED[i] = floor(2^31 / (32768 + 512*i + 256) + 0.5)         16-bit unsigned
P        M * R0                                                      32-bit unsigned
V        P >> 15                                                     17 bits
T        2^17 - V                                                    17-bit unsigned
R1       min((R0 * T) >> 16, 65535), about 2^31 / M                  16-bit unsigned
PW       PW_I = H_I * R1, PW_Q = -(H_Q * R1)                         33-bit signed
s        16 + p - gain                                               signed, gain 0 to 63
W        if s >= 0, sat16(PW >>> min(s, 40)) for each component,     16-bit signed
         and if s < 0, 0 when PW = 0, else 32767 or -32768 by sign
=======  ==========================================================  =======================

SEED[0] is 65028 and SEED[63] is 32897. W approximates
conj(H) / (abs(H)^2 + noise) * 2^gain. The three multiplies on the reciprocal path are
M*R0, R0*T and H*R1. Weight k is written to IFFT_X word {slot, k >> 1}, half k & 1.

As an example, take H = (12000, -5000), noise = 2^20 and gain = 28. Then D = 170048576,
p = 27, M = 41515, i = 17, R0 = 51464, V = 65201, T = 65871, R1 = 51727, s = 15 and
W = (18942, 7892), against the true values 18943.0 and 7892.9. The size of W is about
2^gain / abs(H), so the reset value of gain (28) suits channels near abs(H) = 2^14,
where the weights come out near 2^14. Stronger channels give smaller weights and weaker
ones saturate, so software sets gain for the channel strengths it expects.

IFFT
----

The IFFT is a 64-point radix-2 transform by decimation in frequency, natural order in,
bit-reversed order out. The twiddles are in Q1.14, for m = 0 to 31::

   WC[m] = floor(16384 * cos(2*pi*m/64) + 0.5)      (WC[0] = 16384)
   WS[m] = floor(16384 * sin(2*pi*m/64) + 0.5)

Stage s = 0 to 5 has span L = 32 >> s. For each position i with (i mod 2L) < L, the
pair is a = x[i] and b = x[i+L], with twiddle index m = (i mod L) << s::

   x'[i]   I = (a_I + b_I) >>> 1
           Q = (a_Q + b_Q) >>> 1
   d       a - b, 17 bits a component
   x'[i+L] I = sat16((d_I*WC[m] - d_Q*WS[m]) >>> 15)
           Q = sat16((d_I*WS[m] + d_Q*WC[m]) >>> 15)

Stage 0 reads IFFT_X and writes IFFT_Y, stage 1 reads Y and writes X, and so on, so
stage 5 reads IFFT_Y and writes IFFT_X. Position q lives in word {slot, q >> 1}, half
q & 1, in both buffers. After stage 5, position q of IFFT_X holds tap h[n] with
n = bitrev6(q), and h[n] = (1/64) * sum over k of W[k] * exp(+j*2*pi*k*n/64), up to
rounding. Each stage halves the values, which is where the 1/64 comes from. The order of
butterflies inside a stage is free, but a stage starts only after the previous one has
written all positions.

Cursor and window
-----------------

The magnitude of a tap is mag(n) = abs(h_I[n]) + abs(h_Q[n]), 17 bits, and the cursor is
the smallest n with the largest mag(n). The window keeps WINDOW_TAPS taps with
PRE_W = WINDOW_TAPS / 4 of them ahead of the cursor (integer division, so 3 for 12 to 15
taps and 4 for 16)::

   g[j] = h[(cursor - PRE_W + j) mod 64],   j = 0 .. WINDOW_TAPS-1

WINDOW_TAPS is a parameter of ``pet_trainer``, accepted from 12 to 16, and the block is
built with its default of 12. It was set at the first synthesis, as the end of the range
nearest the planned size, but it moves only about 300 cells (section Floorplan). With a
cursor of 62 and 12 taps, for example, the window holds h[59] to h[63] and h[0] to
h[6]. A word of IFFT_X holds h[n] and h[n+32], which cannot fall in one window, so the
window read takes one word per tap.

Prior taps
----------

The prior taps p[0] to p[15] have their cursor at index 4. If the terminal's taps flag
is clear, p[4] = (16384, 0), all other p are (0, 0), and PRIOR is not read. Otherwise
p comes from PRIOR words {t, k}, k = 0 to 7.

Truncated convolution
---------------------

Only the 16 kept outputs are computed. For i = 0 to 15::

   acc[i] = sum of g[j] * p[i + PRE_W - j]
            over j = 0 .. WINDOW_TAPS-1 with 0 <= i + PRE_W - j <= 15
   real term = g_I*p_I - g_Q*p_Q,   imaginary term = g_I*p_Q + g_Q*p_I
   c[i] = (sat16(acc_I >>> 14), sat16(acc_Q >>> 14))

The accumulators are 40-bit signed and cannot overflow. With 12 window taps and
PRE_W = 3, output i takes the taps j = max(0, i - 12) to min(11, i + 3), which is 4 to
12 terms and 150 complex multiply-accumulates in all. The same rule gives 157, 163 and
168 for 13 to 15 taps and 180 for 16. Because only the kept outputs are computed, the
count grows with the window length and not with its square.

Blend, write back and stream
----------------------------

With B = CTRL.blend_shift captured at bin 0, each output is
out[i] = p[i] + ((c[i] - p[i]) >>> B) per component (17-bit difference, the result fits
16 bits). out[0] to out[15] are written to PRIOR words {t, k} and streamed as 16 beats,
tap 0 first. The compounding engine sets the terminal's taps flag when it writes the
taps back, and writes STATE word {t, 1} with the cursor and the update count. The count
is 1 if the taps flag was clear when the update started, and otherwise the old count
(STATE word {t, 1} bits [31:16]) plus one, wrapping at 16 bits. An update is complete
when its tap 15 is accepted at the output.


Bursts
======

A burst is bins 0 to 63 of one terminal, in order. The averager has at most one burst
open at a time.

* While no burst is open, a bin with index 0 opens one if CTRL.enable is 1 when that bin
  is taken. Any other bin is discarded without an error.
* While a burst of terminal t is open and expects bin k, the bin (t, k) is folded.
* Any other bin breaks the burst. ERR_COUNT goes up by one and the burst ends with no
  update. Bins already folded stay folded, and the averages flag and STATE are left as
  they were.
* If the bin that breaks a burst has index 0 and CTRL.enable is 1, it opens a new burst
  for its own terminal and is folded as that burst's bin 0. Any other breaking bin is
  discarded, and so are later bins, without further errors, until the next bin with
  index 0.
* Configuration (CTRL and NOISE_INIT) is captured when a burst's bin 0 is taken, and
  applies to that burst and its update.

The rule for the breaking bin matters when one terminal's preamble is cut short and the
next terminal's follows at once. Its bin 0 then starts a good burst, and the broken burst
costs one error, however many of its bins follow.


Input contract
==============

Bins must come at most one every two cycles. That is the peak rate that the averager and
its bank are built for, and closer bins are outside the design and may be lost. Within
that rule, the block promises its latency and rate for bins that keep this contract:

* bursts start at least 400 cycles apart, bin 0 to bin 0, in any order of terminals,
  with one terminal repeating as soon as 400 cycles later,
* every bin of a burst arrives within 136 cycles of the burst's bin 0.

Under the contract, with the coefficient sink always ready, every update completes
within 720 cycles of its last bin and none is dropped. Outside it, bursts are still
folded and their updates are served in order, but they may wait longer or be dropped
and counted. Nothing stalls the input. The averager must take every bin in any pattern
of bins and bursts at up to the peak rate, while the weight pipeline and APB use its
banks. The design does not yet do so in every pattern: with APB writing a word of a
terminal whose bin 0s come twice in a row in a rotation of bank 1 bin 0s, the cycle model
loses bins (section Worst backlog). This is an open defect.

The 400 cycles are the sustained rate of the requirement. The 136 cycles are the 126
that 64 bins take at the peak rate plus 10 cycles for gaps. Without a bound on the
length of a burst, the spacing of bursts says nothing about the spacing of their last
bins. A burst that trickles in over 390 cycles followed by a full-rate burst at 400
would put two updates 136 cycles apart, and the second would wait behind the first for
the IFFT buffers and miss the 720-cycle limit. With the bound, the updates of two bursts
are queued at least 382 cycles apart (section Latency and throughput).


Update queue and drops
======================

The update queue holds two entries, served in order.

* A push onto a full queue drops the new update.
* When bin 0 opens a burst of terminal t, a queued update of t whose weights have not
  started is removed, because the averages it would read are about to change. The same
  holds for an update of t that the averager has not yet pushed.
* A dropped update never reaches the weight pipeline or the compounding engine, and the
  flags are not affected by drops. DROP_COUNT counts both kinds of drop.

The compounding engine takes updates in order and reads an update's prior taps only
after its own previous write-back. A dropped update never reaches it, so nothing waits
for a write-back that will not come. An update whose weights have started always
completes, although a stalled sink can hold it in the compounding engine.

With the sink stalled, the compounding engine stops, then the IFFT and the weight
pipeline wait for IFFT_X, and the queue fills. Later updates are then dropped and
counted while the averager goes on folding at the full bin rate.


Latency and throughput
======================

The latency is counted from the cycle in which bin 63 is at the input pins to the cycle
in which tap 15 is accepted, under the input contract with the sink always ready. The
testbench measures it (``FIGURE update_latency_cycles``) in each run whose sink is always
ready, and fails above 720. The steps below are as built, counted between the units'
start and done pulses in the workload run, and they add up to the worst latency that the
workload and random runs report.

================================  ======================================================  ======
Step after bin 63                 Derivation                                              Cycles
================================  ======================================================  ======
input register and skid buffer    pin register, FIFO, output register                     3
last fold, noise, queue push      fold and write of word 31, residual power, STATE read   20
                                  of the noise, noise update, STATE write, push (12 on a
                                  terminal's first burst, whose noise is NOISE_INIT)
wait for IFFT_X                   none under the contract (below)                         0
weight start                      sequencer hand-off                                      2
weights                           32 reads at one every two cycles, read latency 3,       82
                                  pipeline, write
IFFT start                        hand-off                                                1
IFFT                              six stages of 32 reads and a drain of 11 (6 x 43),      259
                                  the last stage 2 shorter, start 1, cursor compare 2
compounding start                 hand-off                                                2
window read                       12 reads, read latency 3, done, with PRIOR and STATE    16
                                  read alongside
convolution, blend and stream     150 multiply-accumulates at one a cycle, the multiply   160
                                  and accumulate pipeline, blend and its register, the
                                  two-entry slice, accept of tap 15
total                             against the limit of 720                                545
================================  ======================================================  ======

That leaves 175 cycles, about 24%, so one multiply-accumulate per cycle is enough and
the convolution is not doubled. With 16 window taps the window read and the convolution
take about 34 cycles more (run S3).

Why nothing waits under the contract
------------------------------------

IFFT_X is the busiest resource. It is held from the weight start to the end of the
window read, which is 82 + 1 + 259 + 2 + 16 = 360 cycles per update. Under the
contract, an update is queued 141 to 159 cycles after its bin 0 (126 to 136 cycles of
bins plus 15 to 23), so two updates are queued at least 400 - 18 = 382 cycles apart,
and 360 fits with 22 cycles to spare. The weight pipeline (82 cycles) and the
compounding engine (176 cycles from its start to tap 15) are free well before the next
update reaches them. By induction each update starts its weights as soon as it is
queued.

Under the contract the weight pipeline also finishes its bank reads within about 230
cycles of its burst's bin 0, long before the next burst starts, so it does not meet the
averager on a bank. In any pattern each of its 32 reads waits behind at most two
accesses of others (section Arbitration), so its reads end at most 64 cycles later than
they would alone.

The sustained rate is one update per 400 cycles, and the workload run of the testbench
measures it as ``FIGURE update_interval_cycles`` (400), with a burst every 400 cycles and
one terminal repeating at 400. Per update, IFFT_X is busy 360 of 400 cycles, the
compounding engine 177, the averager 126 to 136 and the weight pipeline 82.


Bank bandwidth and skid depth
=============================

Each averaging bank is a single-port macro shared by three requesters. The averager
makes one access every two cycles while it folds a whole burst into the bank (a read and
a write per bin pair). The weight pipeline makes one read every two cycles while it
reads an update's 32 words, and since an update holds IFFT_X for 360 cycles from its
weight start, it reads at most 32 words of a bank in any 360 cycles. An APB access makes
a four-phase round trip through two synchronizers in each direction, which takes more
than 100 ns, so APB presents at most one access in 14 cycles. MEM_CMD reads written back
to back reach the bank about once in 28 cycles in the testbench's storms.

Arbitration
-----------

Each bank port (``pet_bank_port``) arbitrates round-robin between requester 0 (the
averager), 1 (the weight pipeline) and 2 (APB), in the usual rotate-after-grant form of
*Arbiters — fixed priority & round-robin*, except that the weight pipeline yields to the
averager.

* In each cycle the search starts at the pointer ``next`` and goes ``next``, ``next+1``,
  ``next+2`` (mod 3). The first requester that is requesting and eligible is granted, in
  the same cycle.
* The weight pipeline is not eligible while the averager requests, until two accesses of
  others have been granted since it raised its request. It is then granted first,
  whatever the pointer. APB and the averager are always eligible.
* If someone is granted, ``next`` becomes the granted requester plus one (mod 3), and if
  no one is, ``next`` is kept. ``next`` resets to 0.
* A requester holds ``req``, ``we``, ``addr`` and, with a write, ``wdata`` and its half
  mask stable from the cycle it raises ``req`` to the cycle it sees ``gnt``. The
  averager can request one bank for a read and another for a write in the same cycle,
  and each of the two requests is held on its own.

The averager folds bins that cannot be stalled, and with plain round-robin it and the
weight pipeline took every other slot of a bank between them, so every APB access and
every read that a copy could not save put the averager further behind for as long as the
update read (section Worst backlog). The weight pipeline asks once every two cycles, so
with the yield it takes at most one slot in four while the averager folds on its bank,
and the averager keeps at least 1 - 1/4 - 1/14, about 68% of the bank.

No requester waits behind more than two accesses of others. The rotating pointer gives
this for the averager and APB, and the weight pipeline's yield ends at two accesses, in
the cycle after which it goes first. The weight pipeline and APB cannot both have waited
behind two accesses in the same cycle, since after a grant to the averager the search
reaches APB before the averager again. The bound is counted in accesses, not cycles, and
checked at both ends, as *Fairness and Starvation* recommends. The averager (for its
read and its write) and the register file each assert that they wait at most two cycles
for a grant, and assertions in the bank port count the grants to others while each
requesting requester waits and check that a waiting request is held. The bound limits
the weight pipeline's delay to 64 cycles, two cycles for each of its 32 reads. The cycle
model of section Worst backlog found waits of at most two cycles for the averager and the
weight pipeline and one for APB. The testbench's arbitration run allows an update that
found IFFT_X free those 64 cycles more than the as-built latency (the longest takes 595
cycles against 545 alone), and its storms run checks the 64-cycle limit against the same
update alone.

Worst backlog
-------------

The skid buffer holds the bins that the averager has not yet taken. A record of two bins
costs the averager a read and a write, one bank access per bin, and it keeps up to five
records in flight, so when it falls behind on its bank, bins pile up in the skid buffer.

A burst broken after an even bin leaves a record of one bin, which still needs a read
and a write. When bursts keep breaking at the peak rate, every bin is such a record, and
these rules keep them within the banks and within the records' turnover.

* A record whose word an earlier record in flight holds (folded, or waiting for its
  write) takes that record's word and skips its bank read.
* A record of one bin writes only the even half of its word, through the bank's bit mask
  (``bank_mask``), and that half is kept in a ring of twelve copies. Only a one-bin
  write of a word without a copy takes the ring's next entry. A later write of a word
  that has a copy, of one bin or two, renews the copy in place, so the ring holds twelve
  different words. A copy is entered a cycle after its write is granted, and a fill or a
  write in that cycle already sees the new entry. A new word granted while another new
  word is being entered takes the entry after that one, because ``copy_pointer`` moves
  only at the entry. A copy is dropped while APB requests a write of its word, and when a
  new word takes its entry.
* A one-bin record whose word no earlier record in flight holds takes the even half from
  its copy and skips its bank read. A record that took its word from a copy, or from a
  record that did, is partial and holds only the even half. A one-bin record may take a
  partial word. A two-bin record whose source is partial reads the bank and merges the
  bank's odd half with the source's even half at the capture.
* A read and a write of different banks go out in the same cycle. When both are for one
  bank the write goes first, and a request that is not granted is held until it is.
* Reads, skipped or not, are at least two cycles apart, except after the read of a
  one-bin record. The next record may then be read in the following cycle if its word is
  not the word of the record just read and the two reads do not both take a forwarded
  word. The second condition is waived for a record with no possible source (no
  ``same_word`` bit and no ``copy_link`` bit).
* A record's word comes back from the difference stage five cycles after its read, and
  the record next in line is written from there at once, a cycle before it would be
  writable, unless a bank read of the same bank goes first.

The source is searched a cycle ahead of the read, so that the search stays off the path
into the bank ports, for the record at the read pointer and for the one after it. Both
results are registered every cycle, and ``read_granted_last`` picks the one for the record
now at the pointer, so no grant reaches the search. A record source whose write is
granted in the search cycle is kept. It cannot be refilled before the end of the read
cycle, so at the read its word is taken from the record like that of any source that is
no longer being read.

One-bin records at the peak rate need their bank for a write in every other cycle, and
for a read as well where neither an earlier record nor a copy holds the word. A read that
the bank delays has to be made up by a back-to-back read, and in a rotation where every
record takes a forwarded word or follows a record of its own word, none qualifies. With
the weight pipeline reading the same bank in the other cycles, as plain round-robin let
it, each APB access and each copy miss left the averager a cycle further behind for as
long as the update read. The yield of section Arbitration leaves the averager at least
68% of the bank, and this is what keeps the fill bounded.

* A rotation whose records all take their copies needs half of the bank for its writes,
  APB writes of one of its words included, which cost that word one read each.
* A rotation through more words than the ring holds misses every copy, so its bank 1
  records need a read and a write each. Bin 0s of bank 1's eight and eight others in
  turn then need 16 of every 32 cycles of bank 1, which the yield leaves free with room
  for APB.
* Bursts of three or five bins whose last bin makes a one-bin record read and write that
  word, but their two-bin records cost one access a bin, so no rotation of them needs
  more than two thirds of the bank.

Bursts of one terminal that keep breaking in their first word fold the same bank word
every two to four cycles, sooner than a write-back can reach the bank ahead of the next
read. A record whose word an earlier record has not yet written back therefore takes
the earlier record's folded word in place of the bank's, from the difference stage or
from the earlier record, so the folds stay in the order of the bins. A source that is
folded, written back or in the difference stage when the read is taken may be refilled
before the capture, so its word is kept at the read, as is a copy's. A source still in
the read pipeline is taken from the difference stage or from its record a cycle before
the capture.

The breaking bin is taken in the cycle in which it breaks the burst. It closes the broken
burst's record and, as a bin 0, opens the next burst in a free record in that same cycle.

Because a one-bin record writes only its even half, an APB write that lands between such
a record's read and write keeps its odd half in the bank. A two-bin record of the same
word that takes the record's word meanwhile writes back the odd half that was passed on,
and the APB write is then lost whole, as the interface specification (section Requests
that meet) describes for a record in flight. Bin 0s of terminal 5 followed by its good
burst show this in every run with APB writes of its word.

A cycle model of the skid buffer, the averager's burst rules, records, source search,
copies, issue, forwarding and noise job, and the four bank ports
(``model/skid_depth.py``) counts the fill cycle by cycle, as SKID_MAX does, with the
output register. It also checks the folds, each half of the word apart. A half must be
the half as the latest earlier record of the word still in flight holds it, or else the
bank's half at the read. A record written in the cycle before the read still counts as in
flight, and its halves may then also be the bank's. A record holds the odd half that it
read or was passed, and none when its even half came from a copy. The model was run with the averager alone on its
banks, with APB on bank 1 at every phase of one access in 14 to 30 cycles (reads, or
writes of the word of the pattern's first bank 1 bin), with the weight pipeline reading
bank 1 either throughout (from cycle 0 or 1) or 32 words in every 360 cycles (from a
start every 45 cycles), and with both. Terminal 5 folds into bank 1, and every pattern
ends with a good burst. The rows of 1, 5, 13 and 13, of 1, 1, 9 and 5, of the bins of
17, 9, 21+ and the rest, and of 1, 5, 9, 13, 17, 17, 21, 25, 29, 17 and 5 are the worst
patterns that a random search over rotations of bursts of one to six bins, most of them
on bank 1, found with plain round-robin (+ marks a burst of bins 0 and 1). The search
repeated with the yield is described after the table. In the last row, 300 bin 0s of 1, 5, 9, 13, 17, 21
and 25 in turn follow terminal 29's burst at once, and APB writes AVG1 word 0. A figure
with "lost" gives the most bins lost over all phases.

============================================================  =====  ===  ==========  =========  ===========  ===========
Worst fill (bins)                                             Alone  APB  Weight      Weight     APB, weight  APB, weight
                                                                          throughout  32 in 360  throughout   32 in 360
============================================================  =====  ===  ==========  =========  ===========  ===========
one burst                                                     1      1    1           1          1            1
two bursts back to back                                       1      1    1           1          1            1
six bin 0s of terminal 5, two cycles apart                    1      1    1           1          1            1
eight bin 0s of terminal 5, four cycles apart                 1      1    1           1          1            1
sixteen bursts of terminal 5 cut after bin 1                  1      1    1           1          1            1
64 one-bin bursts through all terminals                       1      1    1           1          1            1
64 one-bin bursts, terminal 5 every other one                 1      1    1           1          2            2
twelve bin 0s of terminal 5, three cycles apart               1      1    1           1          1            1
400 bin 0s of terminal 5, two cycles apart                    1      1    1           1          2            2
64 one-bin bursts behind terminal 9's burst                   1      1    1           1          2            2
300 bin 0s of terminals 5, 9 and 13 in turn                   1      1    1           1          1            1
300 bin 0s of terminals 1, 5, 9 and 13 in turn                1      2    1           1          5            3
300 one-bin bursts, terminal 5 every other one                1      1    1           1          2            2
300 bin 0s of all 32 terminals in turn                        1      1    1           1          1            1
300 bin 0s of bank 1's eight terminals in turn                1      2    2           2          5            5
300 bin 0s of bank 1's eight and 1 other in turn              1      2    2           2          4            4
300 bin 0s of bank 1's eight and 2 others in turn             1      2    2           2          4            4
300 bin 0s of bank 1's eight and 4 others in turn             1      2    2           2          4            4
300 bin 0s of bank 1's eight and 8 others in turn             1      2    2           3          lost 1       6
300 bin 0s of bank 1's eight, others between                  1      1    1           1          2            2
300 bin 0s of 1, 5, 9, 13, 17, 17, 21, 25, 29, 17, 5 in turn  1      2    2           2          5            5
300 bin 0s of terminal 5 and four of bank 2 in turn           1      1    1           1          1            1
100 three-bin bursts through bank 1's eight                   1      1    1           1          1            1
60 five-bin bursts through bank 1's eight                     1      1    1           1          1            1
300 bin 0s of 1, 5, 13, 13 in turn                            1      2    1           1          2            3
300 bin 0s of 1, 1, 9, 5 in turn                              1      2    1           1          2            2
300 bins of 17, 9, 21+, 29, 9+, 25, 1, 5, 25, 25 in turn      1      2    1           1          3            3
300 bin 0s of bank 1's seven behind terminal 29's burst       1      2    3           3          5            5
============================================================  =====  ===  ==========  =========  ===========  ===========

The FIFO is 8 deep and the output register holds one more bin, so the buffer holds up
to DEPTH + 1 = 9 bins, and SKID_MAX reports a fill from 0 to 9. Alone on its banks the
averager keeps every pattern at a fill of 1, and with APB alone at 2. With the weight
pipeline's 32 words in 360 cycles, as an update reads them, the fill reaches 3, and 6
with APB as well (bin 0s of bank 1's eight and eight others, APB writes every 14
cycles), so no row loses a bin at any phase. With plain round-robin the same columns
lost up to 11 bins, and 12 in the last row. The weight pipeline cannot read throughout,
because an update holds IFFT_X for 360 cycles from its weight start, so those columns
are a stress beyond any traffic of the block. There one result still loses a bin: bin 0s
of bank 1's eight and eight others with APB writes every 14 cycles from cycle 1. The fold
check passed on every run. The model's run of 230,692 settings took 252 s on six
processes, and it exits with an error while any row loses bins or breaks a rule, so it
exits with an error on that one stress result.

A random search over such rotations on the same model (``model/burst_search.py``, seed
39, run BS1) drew 2,800 patterns of 2 to 16 terminals, most of them on bank 1, in bursts
of one to six bins, a quarter of them behind a bank 1 terminal's full burst, each with a
good burst at the end. It ran each pattern alone, with the weight pipeline's 32 words in
360 cycles, and with 150 of the APB settings of the table drawn at random (reads or writes
of word 0 of the first bank 1 terminal), and then the 40 worst patterns at every APB
phase. The weight pipeline alone never takes the fill above 3, but APB writes alone lose
up to 4 bins, and 5 with the weight pipeline as well. Every losing pattern is a rotation
of bin 0s in which the terminal whose word APB writes comes twice in a row, with the
write period one cycle longer than the rotation, or than two rotations, so that the write
slips by a cycle each turn. For example, 300 bin 0s of 1, 1, 13, 17, 17, 25 and 14 in
turn with APB writing AVG1 word 0 every 15 cycles reach a fill of 10 at cycle 331 and lose
4 bins. APB reads at the same times keep the fill at 1. These patterns keep the input
contract and the APB bound of one access in 14 cycles, so they are an open defect of the
design. The search drew only part of the APB phases for most patterns and writes one word
of bank 1, so its fills are lower bounds.

The testbench's case ``slip_storms`` plays such rotations on the RTL from a core reset,
with back-to-back MEM_CMD writes of AVG1 word 0 at 30 offsets and a good burst at the end.
It is run by hand (``+test=slip_storms``), since sign-off takes twelve bench runs. At the
bench's 25 ns ``apb_pclk`` the writes reach the bank 24 or 25 cycles apart, and the three
rotations of 1,200 bin 0s (6, 8 and 12 terminals) overflow the skid buffer in every trial,
with SKID_MAX up to 15. The 300-bin rotations reach 7 there and overflow with
``+apb_period_ns=25.5``, which paces the writes at 25 cycles.

Before the yield, the model was checked against the RTL on traces from a copy of the
testbench, cycle by cycle, in the skid buffer's fill, the averager's issue, grants and skipped reads, its
copy pointer, valid copies and entries, registered sources, look-ahead flag, forwarded
and merged reads, partial and sourceless flags and record pointers, and in the weight
pipeline's and APB's grants, with the bins, the weight starts and APB's requests taken
from the trace. The malformed run (53,013 cycles in four resets) and 38 runs of the
patterns above with MEM_CMD reads or writes of a bank 1 word back to back, some with a
weight update (52,560 cycles), matched in every cycle. None of them overflowed. The
highest fill was 8 in the RTL and in the model alike (three-bin bursts through bank 1's
eight). The same traces replayed on the model of the previous RTL, with sixteen copies
and a dropped source, mismatched in 30,229 cycles of the malformed run. Since the yield,
the comparison was repeated only on 1,250 traced trials of ``slip_storms`` (APB alone, no
weight reads), where the grants matched in every trial and the fill in every cycle up to
the first overflow, which came in the same cycle in both.

The testbench's arbitration run puts all three requesters on one bank, prints
``FIGURE skid_high_water`` from SKID_MAX, and fails if it exceeds the depth. It reads 1.
Its malformed run ends with the broken patterns of the table, each with a good burst
whose taps and averages are compared with the reference model, then the three patterns
of case ``bank_storms`` (400 bin 0s of terminal 5 and 300 bin 0s of terminals 5, 9 and 13
in turn with MEM_CMD reads of AVG1 word 40 back to back, and 64 one-bin bursts behind
terminal 9's burst while the weight pipeline reads bank 1), and an APB write of AVG1 word
32 between one-bin bursts of terminal 5, first without averages and then in 17 rounds with
averages, so that the copy meets the write in every entry of the ring. The run ends with
the storms parts: part A checks that an update of terminal 17, 21, 25 or 29 behind 300
bin 0s of terminals 1, 5, 9 and 13 comes out within 64 cycles of the same update alone,
and parts B1 to B3 run 300 bin 0s of terminals 1, 5, 9 and 13, of terminal 5 every other
with 8 to 15 between, and of all 32 terminals in turn, with MEM_CMD reads back to back
started at every clk offset from 0 to 31 cycles, with flags clear and set, B1 and B2 also
behind a weight update on bank 1. SKID_MAX reads at most 1 in every storm. The testbench's
limit for these runs is 4. Last, case ``write_storms`` plays nine rotations of one-bin
bursts through bank 1, each from a core reset, right behind a burst of a bank 1 terminal
whose update's weights read bank 1 meanwhile, while MEM_CMD writes the word of the
rotation's first bank 1 bin back to back. They are the last row of the table, its
rotation started at every clk offset from 0 to 63 cycles, and the bank 1 rows that lost
bins with plain round-robin, at eight offsets from 0 to 24 cycles. Each trial checks
ERR_COUNT, SKID_MAX against the buffer's 9 bins, both updates' taps, the averages and the
written word. SKID_MAX reads at most 4 there. With plain round-robin the same case
overflows the buffer in 10 of its 128 trials (SKID_MAX up to 11).


Clocks
======

============  ========================  ==========================================  ======================================
Clock         Port                      Period                                      Domain
============  ========================  ==========================================  ======================================
``clk``       ``clk``                   7.14 ns (140 MHz) at slow, 1.08 V, 125 C    everything but the APB interface
``apb_pclk``  ``apb_pclk``              25 ns (40 MHz), asynchronous to ``clk``     APB request and response registers
scan shift    ``clk``, ``apb_pclk``     40 ns (25 MHz)                              every scan chain
============  ========================  ==========================================  ======================================

All configuration and status registers are in the ``clk`` domain. Each APB access
crosses into ``clk`` by a four-phase request and acknowledge handshake with two-flop
synchronizers (``pet_sync``) in each direction. The request holding registers (address,
write data, strobes, direction) stay stable while the request or the acknowledge is high.
The response holding registers (read data, error) stay stable while the acknowledge is
high, but not over the whole request, because the core writes them while it performs the
access. Their paths between the domains therefore need only arrive within one ``clk``
period (section Timing plan).

The SRAM clock pins are taken from the tree ahead of the registers, 0.6 to 0.8 ns early
at the slow corner, for the read path (section Timing plan). The register tree itself is
balanced.

The tree is built for the registers alone, with at most 8 sinks on any clock net, since
the kit's Liberty limits every cell to a fanout of 8. Each SRAM clock pin then gets its
own sg13g2_buf_8, fed from the nearest tree buffer that reaches the ``clk`` port through
buffers alone and gives the advance. A tap behind a clock gate would stop the memory
whenever that unit is idle. In run C1 the mean register arrival was 2.685 ns at the slow
corner and the eight advances were 0.67 to 0.73 ns.


Resets
======

There are two resets, ``rst_n`` for the core and ``apb_presetn`` for the APB side, both
active low. Each is asserted asynchronously and released through a two-flop reset
synchronizer (``pet_reset_sync``) in its domain. The APB side also samples ``rst_n`` as
data through a two-flop synchronizer (``pet_sync``) clocked by ``apb_pclk``, and every
decision that it takes about the core's reset uses that synchronizer's output. It sees
the core in reset from the third ``apb_pclk`` edge after ``rst_n`` falls to the second
edge after ``rst_n`` rises.

The holding registers of the crossing have no reset in either direction. Only the
request, acknowledge and response control is reset. A reset of one domain can therefore
abort an access or let it finish, but it cannot change what the other domain is
sampling, and no access is ever torn.

Core reset alone
----------------

``rst_n`` clears the whole core: the queue, the flags, the counters, the configuration
(to its reset values), all units, the skid buffer and the coefficient stream
(``m_axis_coef_tvalid`` is 0). It does not clear the memories. A word that a macro is
writing in the cycle that ``rst_n`` falls may be left undefined, but after a core reset
the flags are clear, so no such word is used before it is rewritten.

The APB side is not reset, and the core-side handshake is. What becomes of an APB access
caught by either reset is given in the interface specification, section Reset behaviour
at the ports.

APB reset alone
---------------

``apb_presetn`` clears only the APB side's control. Configuration, counters and traffic
in the core go on untouched, and so does an access that the core is already performing.

Minimum lengths
---------------

Both resets clear their flip-flops asynchronously, so the logic itself needs only the
cells' minimum pulse width and the insertion delay of the reset tree, a few nanoseconds.
The length comes from the crossing.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Reset
     - What must see it
     - Minimum
   * - ``rst_n``
     - The APB side's synchronizer of ``rst_n`` must see it low, and its acknowledge
       synchronizer the acknowledge low, so that an access that has not completed when
       the reset is seen completes only on an acknowledge given after the reset. Each
       takes three ``apb_pclk`` edges, two for the synchronizer and one lost to
       metastability, 75 ns.
     - 100 ns (4 ``apb_pclk`` or 14 ``clk`` periods)
   * - ``apb_presetn``
     - The core's request synchronizer must see the request low, so that a dropped
       request is seen as dropped. That takes three ``clk`` edges, 21 ns, and the APB
       side's synchronizers need two ``apb_pclk`` edges.
     - 100 ns (4 ``apb_pclk`` periods)

We round both to 100 ns, so that one figure serves both resets and the testbench tests
one length, alone and together. Both clocks must run during a reset of that length.
With ``test_mode`` high the reset synchronizers are bypassed and the resets act directly.


Modes, scan and clock gating
============================

The block has two modes. In ``func``, ``scan_en`` and ``test_mode`` are low. In
``shift``, both are high and both clock ports carry the 25 MHz shift clock.

Full scan uses mux-D scan flip-flops in eight chains (``scan_in[7:0]`` to
``scan_out[7:0]``), one clock domain per chain: seven chains for ``clk`` and one for
``apb_pclk``. The chains are stitched by location after placement. The ``clk`` flops are
cut into seven columns of equal count, 1,152 flops each, and each chain climbs its column
in horizontal strips from ``scan_in`` on the south edge. Chain 7 holds the 88 ``apb_pclk``
flops. The stage writes the order to ``scan_chains.txt`` beside its database. No chain ends on the
first flip-flop of a synchronizer, because the crossing check would then see a path from
that flip-flop to a port. ``test_mode`` bypasses the reset synchronizers, so the reset
crossing is declared for ``func`` and ``shift`` gets a separate entry. ``scan_en`` holds
A_MEN of all eight SRAMs low, so the memories keep their contents during shift.

The SRAMs have no BIST in this block (the BIST inputs are tied low). All eight are tested
through APB indirect access in functional mode, IFFT_X and IFFT_Y while the pipeline is
idle (the interface specification, section MEM_CMD).

Clock gates are instantiated in the RTL through ``pet_clock_gate``, a wrapper of
sg13g2_slgcp_1 with ``scan_en`` on its test enable. Each unit gates its datapath registers
when it is idle, and the compounding engine's window, prior and result tap arrays sit
behind a separate gate.


Floorplan
=========

The outline is a 1.5:1 landscape rectangle fixed at RTL freeze. The core area is the
macro area (617,370 um2) plus the cell area, at 56% utilization of the whole core, and
the floorplan stage computes it from the netlist. The plan assumed about 32,000
instances and 0.6 mm2 of cells, which gave a core of about 1.80 x 1.20 mm. The built
design is about twice that. Synthesis gives about 66,000 cells (about 62,300 without
ABC's buffers) and about 0.89 mm2 of standard cells. Most of it is the split multiplies,
the averager's squarers and about 8,100 flip-flops, and the window length moves it by
only about 300 cells (run S3):

===========  ======  =========================
WINDOW_TAPS  Cells   Standard-cell area (um2)
===========  ======  =========================
16           66,328  939,162
12           66,027  932,380
===========  ======  =========================

The block was therefore placed on a larger outline (runs P2 and P3), which is fixed at
RTL freeze. Its floorplan in run W11:

=============================================  ==============================
Item                                           Run W11's floorplan
=============================================  ==============================
die                                            2160.48 x 1440.18 um (1.500:1)
core                                           2140.32 x 1417.50 um
utilization, cells and macros over the core    57.1%
band A, band B (height)                        487.6, 489.2 um
=============================================  ==============================

The utilization counts the cells as the floorplan sees them, after ABC's buffers are
removed and the flip-flops are replaced by scan flip-flops, about 1.12 mm2.

The SRAMs' supply pins run upright on Metal4 and are crossed by horizontal Metal5
stripes, so all macros lie with their long edge horizontal and none is rotated (R0 with
its pins facing south, MX facing north). All signal pins of a macro are on its long edge.

Rows and bands
--------------

The macros stand in four rows of two across the width, and the logic lies in bands, each
between a row whose pins face down and a row whose pins face up.

================================  ======  ======  ===============================================
Row or band, top to bottom        West    East    Logic
================================  ======  ======  ===============================================
row 1, pins facing south          AVG0    AVG1
band A (averaging)                                bin input and skid buffer at the west edge,
                                                  averager, the four bank ports at their banks'
                                                  pins, weight pipeline
row 2, pins facing north          AVG2    AVG3
row 3, pins facing south          IFFT_X  IFFT_Y
band B (transform, compounding,                   IFFT between its buffers, compounding engine,
control)                                          PRIOR and STATE ports, coefficient writer at
                                                  the east edge, sequencer, APB bridge and
                                                  register file
row 4, pins facing north,         PRIOR   STATE   between the two, at the foot of band B: the
on the core's bottom edge                         sequencer, APB bridge and register file by the
                                                  south ports, where placement puts them
================================  ======  ======  ===============================================

All four banks face band A, so all bank traffic stays inside the band and no averaging
bus crosses a macro row. Rows 2 and 3 stand back to back with only their halos between.
IFFT_X and IFFT_Y face band B, where the IFFT and the compounding engine use them, and
PRIOR and STATE face it from below. Bins enter on the west edge at band A's height, taps
leave on the east edge at band B's height, and APB, clocks, resets and scan sit on the
south edge, at the foot of the channel between PRIOR and STATE. Row 4 stands on the core's
bottom edge, so that no logic lies below it. With a south band of 77.2 um below row 4 for
the control (run W10), the placement filled it with 51,355 um2 of compounding cells beside
22,000 um2 of the control's own, since the bands stood at the placement density, and their
nets could reach band B only through the foot of the channel, where the south ports enter.

Nets through the macro rows
---------------------------

Over a macro there is no vertical signal layer. Metal2 to Metal4 are blocked, and Metal5
runs horizontally. A net that crosses a row must pass through the channel between the
west and east macros. The macros stand against the west and east core edges, so the
channel is the core width less two macro widths, 2140.32 - 2 x 784.48 = 571.36 um. The
vertical layers Metal2 and Metal4 have a pitch of 0.48 um, so the channel has 1190
tracks on each, 2380 in all. The flow's global-route capacity adjustments keep back 65%
of Metal2 for cell pins and 10% of Metal4, which leaves 416 + 1071 = 1487 usable tracks.
The channels of all four rows line up, and the crossing nets run straight down the one
channel. No cells are placed in the channel beside rows 2 and 3. Beside row 4 the channel
is open to band B and holds logic like the band.

Row 1 has nothing above it. The nets that cross rows 2 and 3, between band A and the
bands below, counted from the unit ports:

=====================================================================================  =========
Bus                                                                                    Nets
=====================================================================================  =========
weight writes into IFFT_X (request, 6 address, 64 data)                                71
averager's STATE traffic (request, write, 6 address, 32 data each way, grant, valid)   74
update push to the queue (valid, terminal, noise, gain, blend)                         47
weight start and done (start, terminal, noise, gain, slot, busy, done)                 47
configuration to the averager (CTRL fields, NOISE_INIT)                                45
averager events and status (burst open and terminal, error, flag, high water)          14
APB memory bus (request, select, write, 8 address, 64 data each way, done)             142
clocks, resets, scan enable, chain links                                               about 12
total through rows 2 and 3                                                             about 452
=====================================================================================  =========

Row 4 stands on the core's bottom edge, so the only nets that cross it are the south ports'
(90 APB, the two core clock and reset ports and 18 scan, 110 in all), through the channel
between PRIOR and STATE. The band A buses to the control, the push, the weight start, the
configuration, the events and the APB memory bus, are counted in the rows 2 and 3 table
above. APB's address and write data reach all eight memories as one shared bus, and the
read data of each band is selected within the band, next to the ports it serves, so that
one 64-bit read bus crosses rows 2 and 3.

So rows 2 and 3 use about a third of their 1487 usable tracks (452) and row 4 less than
a tenth (110). The wider core leaves the channel far more room than the 577 tracks of
the planned 1.80 mm. In run W11 the global route of the placement used 51% of Metal2, 53%
of Metal3, 17% of Metal4 and 23% of Metal5, and the first global route after the clock
tree 60%, 59%, 22% and 28%, both without overflow. Run W10, of the same netlist with a
south band below row 4, overflowed at that first route in four gcells at the channel's
foot (x 1,245 to 1,368 um, y 28 to 94 um), on the APB bridge's, register file's,
sequencer's and compounding engine's nets.


Power grid
==========

The macros block Metal1 to Metal4, so the grid is built on Metal5 and TopMetal1.
Metal1 rails run along the cell rows. Horizontal Metal5 stripes run across the core and
over the macros, where they cross the SRAMs' upright Metal4 supply pins (VDD!,
VDDARRAY! and VSS!) and join them in a macro grid. Vertical TopMetal1 straps cross the
Metal5 stripes and the Metal1 rails and are the block's supply pins, VDD and VSS.
TopMetal2 is left to the chip, which feeds the TopMetal1 straps from it. Signals route on
Metal2 to Metal5.

The via stacks under the TopMetal1 straps take some vertical tracks on Metal2 to Metal4.
That is part of the capacity kept back in the track count above, and the strap pitch over
the row gaps must not take more.

The static IR drop is held to 3% of the supply on each rail, measured from the TopMetal1
pins. The chip's drop to those pins adds to it and is the chip's share. Current
density is held to the limits in the technology LEF.


Timing plan
===========

The design is timed at the slow corner (1.08 V, 125 C) for setup and at the slow and fast
corners for hold, with 0.2 ns of setup uncertainty, 50 ps of hold uncertainty and 5% of
early and late derate on cells and nets. The port budgets are in the integration notes,
section Port budgets. The crossings between ``clk`` and ``apb_pclk`` and the asynchronous
resets have a maximum delay of one ``clk`` period and no hold check, because all paths
there end in a synchronizer or in a holding register that is stable while it is read.

Stage margins
-------------

Each flow stage fails unless its worst setup slack holds the stage's margin. The margin
covers what the later stages are expected to lose.

=============================  ========  ==================================
Stage                          Margin    Worst setup slack at 7.14 ns
=============================  ========  ==================================
after synthesis                20%       1.43 ns
after placement                10%       0.71 ns
after the clock tree           6%        0.43 ns
after global route             3%        0.21 ns
=============================  ========  ==================================

The known long paths are the reciprocal (normalization and three 16x16 multiplies),
the IFFT's 17x16 twiddle multiplies, and the compounding engine's 40-bit accumulate,
which closes in one cycle from registered addends. Adds of 34 bits or more, the
leading-one detection with its normalizing shift, and each final shift with saturation
get a separate stage. The runs so far added four more registers and moved one, each the answer to a
worst path:

=============================================  ===================================  ===
Register                                       Path it cuts                         Run
=============================================  ===================================  ===
partial products of every multiply             a full 16 x 16 product in one        S1
(section Units and pipeline)                   stage, about 5.5 ns at slow corner
skid buffer's output register                  FIFO read mux into the burst checks  S1
                                               and the drop counter
blended tap, before the result array           blend into all sixteen result taps   P2
                                               and the PRIOR write data
IFFT butterfly operands, with their selects    stage counter through the read-data  P3
decoded a cycle ahead                          select into the sums
blend difference c - p, in place of the        subtract, shift and add of the       F4
convolution result register (no added cycle)   blend in one stage, about 45 levels
=============================================  ===================================  ===

With the IFFT's operand registers, placement reached a worst setup slack of -0.290 ns
(run P4). Every worst path of P4 was a partial product of the compounding engine, which
now uses byte products with their own operand copies. Placement then reached +0.321 ns
with no failing endpoint (run P5), still 0.393 ns short of its margin of 0.714 ns, and
that stands as an open item. The remaining paths are the byte products' operand fan-out
and the sum of two products into the complex term.

SRAM read path
--------------

The SRAM read path binds. It starts at the macro's clock pin and ends at the read-data
flip-flop at its pins, with only a short wire between.

=====================================================  =======  =======
Item                                                   ns       Left
=====================================================  =======  =======
period                                                 7.14     7.14
setup uncertainty                                      -0.20    6.94
access time, about 5.3 ns, with 5% derate              -5.57    1.37
setup of the scan flip-flop at the slow corner         -0.30    1.07
=====================================================  =======  =======

With balanced clocks that leaves about 1.07 ns for the wire and the slack, and 0.92 ns
with the slowest access of 5.45 ns. The synthesis margin asks for 1.43 ns, so the path
would fail with balanced clocks before placement. We therefore take the SRAM clock pins
from the tree ahead of the registers, 0.6 to 0.8 ns early at the slow corner. The slack
then becomes about 1.6 to 1.8 ns (1.5 to 1.7 ns with the slowest access), which holds
the synthesis margin.

The early clock costs the paths into the macro the same amount, and they can afford it.
The address, data and enables come straight from the wrapper's flip-flops, with a setup
time below 1 ns at the macro, so they keep more than 4 ns of slack. The early clock also
helps the macro's input hold of up to 1.05 ns at the slow corner, since the registers
now launch 0.6 to 0.8 ns after the macro's clock. Hold repair covers the rest.

Before the clock tree exists, the constraints model the advance as a clock latency of
-0.7 ns on the SRAM clock pins, so that the synthesis and placement margins judge the
read path as it will be built. After the tree, propagated clocks replace it, and the
clock tree stage's report shows the advance as built.
