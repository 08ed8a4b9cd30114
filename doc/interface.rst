==============================================
Pre-equalizer trainer: interface specification
==============================================

The trainer takes preamble bins from the receive FFT on an AXI4-Stream input without
backpressure, and sends each terminal's new pre-equalizer taps out on an AXI4-Stream
output, 16 beats per update. Software configures it, reads its counters and reaches its
eight memories over APB4 on a separate clock. This document gives what is seen at
those ports and registers. How the block works, the arithmetic behind the taps, the
burst rules and the input contract are in the specification.


Ports
=====

The ports are listed in the order of the module header of ``pet_trainer``. Its one
parameter, WINDOW_TAPS, changes no port and is left at its default.

======================  ===  =====  ============  ========================================================
Port                    Dir  Width  Clock         Meaning
======================  ===  =====  ============  ========================================================
``clk``                 in   1                    core clock, 140 MHz
``rst_n``               in   1      async         core reset, active low
``s_axis_bin_tvalid``   in   1      ``clk``       a bin in this cycle
``s_axis_bin_tdata``    in   32     ``clk``       [31:16] I, [15:0] Q, two's complement
``s_axis_bin_tuser``    in   11     ``clk``       [10:6] terminal, [5:0] bin index
``m_axis_coef_tvalid``  out  1      ``clk``       a tap on the output
``m_axis_coef_tready``  in   1      ``clk``       the sink takes the tap
``m_axis_coef_tdata``   out  32     ``clk``       [31:16] I, [15:0] Q of the tap
``m_axis_coef_tuser``   out  9      ``clk``       [8:4] terminal, [3:0] tap index
``m_axis_coef_tlast``   out  1      ``clk``       high on tap 15
``apb_pclk``            in   1                    APB clock, 40 MHz, asynchronous to ``clk``
``apb_presetn``         in   1      async         APB reset, active low
``apb_psel``            in   1      ``apb_pclk``
``apb_penable``         in   1      ``apb_pclk``
``apb_pwrite``          in   1      ``apb_pclk``
``apb_paddr``           in   12     ``apb_pclk``  byte address, [1:0] ignored
``apb_pwdata``          in   32     ``apb_pclk``
``apb_pstrb``           in   4      ``apb_pclk``  byte strobes
``apb_pprot``           in   3      ``apb_pclk``  ignored
``apb_prdata``          out  32     ``apb_pclk``
``apb_pready``          out  1      ``apb_pclk``
``apb_pslverr``         out  1      ``apb_pclk``
``scan_en``             in   1                    shift enable, low in functional mode
``test_mode``           in   1                    bypasses the reset synchronizers, low in functional mode
``scan_in``             in   8                    scan chain inputs
``scan_out``            out  8                    scan chain outputs
======================  ===  =====  ============  ========================================================

Every functional output comes from a flip-flop. The bin input ports go straight into flip-flops,
and ``m_axis_coef_tready`` reaches only the output register slice. ``scan_out`` is tied
low in the RTL and driven by the last flip-flop of each chain once the chains are
stitched, so it carries functional values in ``func`` mode. The modes are described in
the specification, section Modes, scan and clock gating.

While ``scan_en`` is high, A_MEN of every SRAM is held low, so the memories keep their
contents and a MEM_CMD does not reach them. Every clock gate is open at the same time, and
once the chains are stitched every flip-flop takes its scan input, so neither domain keeps
its functional state. An APB access may then never complete, and the ports carry shifted
values. Both resets (``rst_n`` and ``apb_presetn``) must be asserted before ``scan_en``
falls, because the shifted state could otherwise start a memory access, and held until
both clocks have run for the minimum reset length.


Bin input
=========

The bin input is an AXI4-Stream interface without TREADY. On each rising edge of ``clk``
at which ``s_axis_bin_tvalid`` is high, the block samples one bin: its sample from
``s_axis_bin_tdata`` and its terminal and bin index from ``s_axis_bin_tuser``. The block
never stalls the input, so the source sends bins when it has them.

The source must keep bins at least two cycles apart. Bins are then sorted into bursts,
folded, and turned into updates by the rules of the specification, sections Bursts and
Update queue and drops. The latency and the rate hold for bins that keep the input
contract of the specification, section Input contract. Bins outside a burst are
discarded, and broken bursts are counted in ERR_COUNT.

Bins sampled while the core is in reset are ignored. After ``rst_n`` rises, the bins
sampled at the first two rising edges of ``clk`` are ignored, the one at the third edge
is ignored only when ``rst_n`` rose within the setup and hold window of the reset
synchronizer's first flip-flop at the first edge, and bins from the fourth edge
on are taken.


Coefficient output
==================

The coefficient output is an AXI4-Stream master with TVALID, TREADY, TDATA, TUSER and
TLAST. Each update sends 16 beats, taps 0 to 15 of one terminal in order, with
``m_axis_coef_tuser`` = {terminal, tap index} and ``m_axis_coef_tlast`` high on tap 15.
Updates are sent whole, one after another, in the order of their bursts. The tap values
are given by the specification, section Arithmetic.

Once ``m_axis_coef_tvalid`` is high, it stays high and TDATA, TUSER and TLAST stay
stable until the beat is accepted (``m_axis_coef_tvalid`` and ``m_axis_coef_tready``
both high at a rising edge of ``clk``). The sink may hold ``m_axis_coef_tready`` low for
as long as it wants. The block then keeps the update, the pipeline behind it stops, and
later updates are dropped and counted in DROP_COUNT while the input goes on. An update
counts as complete, and UPDATE_COUNT goes up, when its tap 15 is accepted.

While ``m_axis_coef_tvalid`` is low, TDATA is undefined, and TUSER and TLAST hold their
last values, or zero after a core reset.


APB interface
=============

The APB interface is an APB4 slave with 32-bit data and a 12-bit byte address, of which
bits [1:0] are ignored. PPROT is ignored. Writes to RW fields obey PSTRB, byte by byte.

Every access crosses into the ``clk`` domain and back, so PREADY is low in the first
access-phase cycle and rises when the core has performed the access. PSLVERR and PRDATA
are valid in the cycle in which PREADY is high. In every other cycle PREADY, PSLVERR and
PRDATA are 0. With the core out of reset, PREADY rises within 16 ``apb_pclk`` cycles of
the start of the access phase, waits behind the memory ports included. The core sees the
request after at most three ``clk`` edges, performs a register access in a few cycles and
a memory access after at most eight accesses of others and a read latency of three, and
the acknowledge comes back through three ``apb_pclk`` edges, so the longest access takes
about nine ``apb_pclk`` cycles.

An access to an unmapped offset completes with PSLVERR, read data 0 and no effect.
Writes to read-only registers (ID, STATUS, AVG_FLAGS, TAPS_FLAGS, MEM_RDATA_LO and
MEM_RDATA_HI) are ignored without an error. Reserved bits read as 0 and ignore writes.

Read wait at an averaging bank
------------------------------

A MEM_CMD read of AVG0 to AVG3 has a much tighter bound than 16, which follows from the
arbitration rule of the specification (section Arbitration). At the bank port the
register file waits behind at most two accesses of others, and every access there takes
one ``clk`` cycle, so it waits at most two cycles for its grant. Counted in ``clk``
periods from the setup-phase edge of ``apb_pclk``, at which the bridge raises its
request, the acknowledge rises after these steps.

=====================================================================  ===============
Step                                                                   ``clk`` periods
=====================================================================  ===============
the first ``clk`` edge after the setup edge takes the request in       at most 1
the request synchronizer passes it on                                  1
the register file takes the command and requests the bank              1
wait for the grant, one cycle for each access of others                0 to 2
grant to read valid                                                    3
word into MEM_RDATA_HI and MEM_RDATA_LO, access done                   1
acknowledge                                                            1
total                                                                  at most 10
=====================================================================  ===============

That is at most 10 x 7.14 = 71.4 ns, less than three ``apb_pclk`` periods (75 ns), so
the first ``apb_pclk`` edge after the acknowledge is at most the third after the setup
edge. The acknowledge synchronizer passes it on at the next edge, and PREADY rises at the
one after, the fifth. The access phase of such a read therefore has at most five wait
cycles (``apb_pclk`` edges with PENABLE high and PREADY low). A third access of others
ahead of the read moves the acknowledge up to 78.5 ns, and PREADY can then rise a cycle
later, so six wait cycles mean that the bank port broke its rule.

The bound holds with the core out of reset and no reset during the access, for an access
that follows at least one idle bus cycle (PSEL low). In a back-to-back access the bridge
still sees the previous acknowledge at the setup edge and starts its request one
``apb_pclk`` cycle later. We take both synchronizers to pass a change on their second
edge, as they do in simulation. In silicon each can take one edge more when its input
changes close to its clock edge, which makes the bound seven wait cycles, still well
inside 16.


Registers
=========

All registers are in the ``clk`` domain. Offsets are byte addresses.

======  ==============  ================  ===========  ================================================
Offset  Name            Access            Reset        Fields
======  ==============  ================  ===========  ================================================
0x000   ID              RO                0x5045_5401  [31:0] identification
0x004   CTRL            RW                0x001C_0231  [0] enable, [6:4] avg_shift, [10:8] blend_shift,
                                                       [21:16] gain
0x008   NOISE_INIT      RW                0x0010_0000  [31:0] noise for a terminal's first burst
0x00C   STATUS          RO                0x0000_0000  [0] busy, [1] ifft_busy, [3:2] queue level,
                                                       [4] burst open
0x010   ERR_COUNT       RO, write clears  0x0000_0000  [15:0] broken bursts, saturating
0x014   DROP_COUNT      RO, write clears  0x0000_0000  [15:0] dropped updates, saturating
0x018   UPDATE_COUNT    RO, write clears  0x0000_0000  [31:0] completed updates, wrapping
0x01C   SKID_MAX        RO, write clears  0x0000_0000  [3:0] highest fill of the skid buffer
0x020   AVG_FLAGS       RO                0x0000_0000  [31:0] bit t is terminal t's averages flag
0x024   TAPS_FLAGS      RO                0x0000_0000  [31:0] bit t is terminal t's taps flag
0x030   MEM_ADDR        RW                0x0000_0000  [10:8] memory, [7:0] word
0x034   MEM_WDATA_LO    RW                0x0000_0000  [31:0] write data, word bits [31:0]
0x038   MEM_WDATA_HI    RW                0x0000_0000  [31:0] write data, word bits [63:32]
0x03C   MEM_CMD         WO, reads 0                    [31:0] command
0x040   MEM_RDATA_LO    RO                0x0000_0000  [31:0] read data, word bits [31:0]
0x044   MEM_RDATA_HI    RO                0x0000_0000  [31:0] read data, word bits [63:32]
======  ==============  ================  ===========  ================================================

Configuration
-------------

===========  ================  =====  ===============================================================
Field        Bits              Reset  Meaning
===========  ================  =====  ===============================================================
enable       CTRL[0]           1      a bin 0 opens a burst only while enable is 1
avg_shift    CTRL[6:4]         3      averaging shift S of the running average and the noise estimate
blend_shift  CTRL[10:8]        2      blend shift B of the compounding
gain         CTRL[21:16]       28     weight gain, the weights scale as 2^gain
NOISE_INIT   NOISE_INIT[31:0]  2^20   noise estimate of a terminal whose averages flag is clear
===========  ================  =====  ===============================================================

The configuration is captured when a burst's bin 0 is taken, and that burst and its
update use the captured values to the end. Clearing enable does not stop a burst that is
already open.

Status and flags
----------------

STATUS.busy is 1 while an update is queued or any unit is working, the averager with an
open burst included, up to the acceptance of the last update's tap 15. STATUS.ifft_busy is 1 while the
IFFT buffers are held by an update, from its weight start until its window has been
read. STATUS[3:2] is the number of queued updates (0 to 2), and STATUS[4] is 1 while a
burst is open. A read returns STATUS as it stood one ``clk`` cycle before the read is
performed in the core.

AVG_FLAGS and TAPS_FLAGS show the two flags of each terminal. Both are cleared by the
core reset. An averages flag is set when its terminal's burst completes, and a taps flag
when its terminal's taps are written back.

Counters
--------

============  ============================================================  ==========
Counter       Goes up by one when                                           At the top
============  ============================================================  ==========
ERR_COUNT     a bin breaks an open burst                                    stays
DROP_COUNT    an update is pushed onto a full queue, or a queued or not     stays
              yet pushed update is removed because its terminal opened a
              new burst
UPDATE_COUNT  an update's tap 15 is accepted                                wraps to 0
============  ============================================================  ==========

SKID_MAX holds the highest fill of the skid buffer seen since it was last cleared, its
output register included, 0 to 9. A write of any value to one of the three counters
clears it to 0, whatever PSTRB. A write to SKID_MAX restarts it from the fill in that
cycle, which is 0 while no bins wait.
All four are cleared by the core reset and kept through an APB reset.


Memory access
=============

Software reads and writes the eight memories one 64-bit word at a time, through
MEM_ADDR, MEM_WDATA_LO, MEM_WDATA_HI, MEM_CMD, MEM_RDATA_LO and MEM_RDATA_HI. The word
layouts and address maps of the memories are in the specification, section Memories.

==============  ============  =====
MEM_ADDR[10:8]  Memory        Words
==============  ============  =====
0 to 3          AVG0 to AVG3  256
4               PRIOR         256
5               STATE         64
6               IFFT_X        64
7               IFFT_Y        64
==============  ============  =====

MEM_CMD
-------

A write to MEM_CMD starts a command, which takes PWDATA whole, whatever PSTRB.

* 1 reads the word at MEM_ADDR into MEM_RDATA_HI and MEM_RDATA_LO.
* 2 writes MEM_WDATA_HI and MEM_WDATA_LO to the word at MEM_ADDR.

The APB write completes when the command is done. A write command is done when the
memory port grants it, and a read command when the word is in MEM_RDATA_HI and
MEM_RDATA_LO, so a read of MEM_RDATA after it returns the new data. A read of MEM_CMD
returns 0 without an error.

A command completes with PSLVERR, no memory access and MEM_RDATA unchanged when:

* the value written is not 1 or 2,
* the memory is STATE, IFFT_X or IFFT_Y and the word address is 64 or more,
* the memory is IFFT_X or IFFT_Y and the IFFT buffers are held by an update
  (STATUS.ifft_busy), or the weight pipeline starts an update in the cycle in which the
  core performs the command. The pipeline has priority.

An error on the IFFT buffers comes at once, because the buffers can be held for most of
every 400 cycles under load. A command that waited for them could wait for as long as
updates keep coming. Software tests IFFT_X and IFFT_Y while the pipeline is idle.


Reset behaviour at the ports
============================

===============================================  ===============================  ============================
Port                                             While ``rst_n`` is low           While ``apb_presetn`` is low
===============================================  ===============================  ============================
``s_axis_bin_*``                                 bins ignored                     unaffected
``m_axis_coef_tvalid``                           0                                unaffected
``m_axis_coef_tuser``, ``m_axis_coef_tlast``     0                                unaffected
APB inputs                                       accesses served by the APB side  ignored
``apb_pready``, ``apb_pslverr``, ``apb_prdata``  0, except to complete an access  0
===============================================  ===============================  ============================

The APB side samples ``rst_n`` through a two-flop synchronizer of its own, so it sees the
core in reset from the third ``apb_pclk`` edge after ``rst_n`` falls to the second edge
after ``rst_n`` rises. Either end can be one edge later when ``rst_n`` changes close to an
edge. An access whose setup edge comes while the core is in reset, as the APB side sees
it, completes in its first access-phase cycle with PSLVERR = 1, PRDATA = 0 and no effect.
An access whose setup edge came earlier has the outcome given in the next section.

After ``apb_presetn`` rises, the APB side serves the first access normally, holding
PREADY low until it has left reset and performed the access. If ``rst_n`` is low at that
time, an access whose setup edge is the first or second ``apb_pclk`` edge after
``apb_presetn`` rises is not refused but waits with PREADY low until the core has left
reset, and then completes normally. While ``rst_n`` is low, software therefore starts no
access before the third edge. The minimum length of each reset is given in the
specification, section Resets.

Accesses caught by a reset
--------------------------

Each APB access crosses into the core by a four-phase request and acknowledge, and a
reset never tears it (the specification, section Resets). A register write can land
twice, though, and a memory command can run twice. The outcome depends on how far the
access has got. For ``rst_n`` the table covers an access whose setup edge came before
the APB side saw the core in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset, and where the access is
     - Outcome
   * - ``rst_n`` before the core has acknowledged
     - The APB side keeps waiting with PREADY low. After the core reset the core performs
       the access on its reset register values and acknowledges. A MEM_CMD then runs on
       MEM_ADDR and MEM_WDATA as reset, that is on word 0 of AVG0 with write data 0.
   * - ``rst_n`` after the core has acknowledged, before the APB side has seen the
       acknowledge
     - The acknowledge and the reset reach the APB side through synchronizers of equal
       length, and it takes the acknowledge only while it sees the core out of reset. If
       the acknowledge arrives first, the access completes with the response from before
       the reset, and the reset then clears what a register write set. Otherwise the APB
       side keeps waiting, and the core performs the access again after the reset. A
       register write then lands twice, with the reset value in between, and a MEM_CMD
       runs twice, the second time on the reset values as above.
   * - ``apb_presetn`` before the core has seen the request
     - The APB side drops its request and PREADY, and the access does not happen.
   * - ``apb_presetn`` while the core performs the access
     - The APB side drops its request and PREADY. The core raises the acknowledge as soon
       as it sees the request drop, holds it until the access ends, and completes the
       access whole. After ``apb_presetn`` rises, the APB side starts no new request until
       it has seen the acknowledge low (its acknowledge synchronizer resets to 1), so the
       holding registers never change under a running access.

Software should not reset the core under a pending memory command.


Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as follows.
Software gets a definite result by writing a memory only while its terminal, or the
pipeline, is idle.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Resource
     - Outcome
   * - A word of an averaging bank (averager, weight pipeline, APB)
     - Accesses take effect in the order of their grants. An APB read returns the word
       as it is at the APB grant, and APB and the weight pipeline write or read whole
       words. The averager reads a word from the bank, from an earlier record that
       still holds it, or, for a record of one bin, from its copy of the word's even
       half, in the cycle its read is taken. A record of one bin writes only the even
       half. The averager drops its copy of a word while APB requests a write to that
       word, so a one-bin record taken after the APB grant folds the written value. A
       record whose word is still being folded or waits for its write passes it on
       whatever APB writes meanwhile, so an APB write that lands between the averager's
       read and write of the same half word is lost, because the averager writes back
       the folded old value. The weight pipeline reads only words of the terminal it is
       updating, and a started update reads the averages as that terminal's previous
       burst left them: each of its reads waits behind at most two accesses of others,
       so word k is read by 4k + 3 cycles after the weight start, while a new burst of
       that terminal, which can only open at or after the start, writes word k no
       sooner than 4k + 9 cycles after its bin 0.
   * - A STATE word (averager, compounding engine, APB)
     - Fixed priority, averager first and APB last. The averager uses word {t, 0} (noise
       read once the burst's last bin has been folded, written a few cycles later) and
       the compounding engine word
       {t, 1} (count read at the start, written at the write-back), so the two units
       never share a word. An APB write that lands between a unit's read and write of
       the same word is lost. An APB read returns the word as it is at its grant. APB
       waits behind at most three accesses of the units.
   * - A PRIOR word (compounding engine, APB)
     - Fixed priority, compounding engine first. An APB write that lands between the
       engine's read of the prior taps and its write-back is lost. While a terminal's
       taps flag is clear its PRIOR words are not read, so an APB write there has no
       effect on the taps and is overwritten by the first write-back. APB waits behind at most
       eight accesses of the engine.
   * - IFFT_X and IFFT_Y (the update that holds them, APB)
     - A command to either buffer completes with PSLVERR and no access while the buffers
       are held, or when the weight pipeline starts in the same cycle. A command
       performed while they are free completes normally, and a read returns what the
       last update left there.
   * - A burst start and a queued update of the same terminal
     - When bin 0 of terminal t opens a burst, a queued update of t whose weights have
       not started is removed and counted in DROP_COUNT, and so is an update of t that
       the averager has not yet pushed. An update whose weights start
       in the same cycle counts as started. It is kept, and under the input contract it
       reads the averages as they were before the new burst (outside it, see the first
       row).
   * - A configuration write and a burst's bin 0
     - A write to CTRL or NOISE_INIT that has completed on APB before a burst's bin 0
       is sampled applies to that burst. For a write still in progress when bin 0 is
       sampled, it is free whether that burst uses the old or the new value. Later
       bursts use the new value.
   * - A counter written by APB while it counts
     - The counter is cleared in the ``clk`` cycle in which the core performs the write.
       An event in that same cycle is counted after the clear, so no event is lost. A
       read returns the value in the cycle the core performs it. SKID_MAX restarts from
       the fill in the cycle of the write.
