Lorikeet-CCA specification
==========================

Lorikeet-CCA is the frequency-domain clear-channel-assessment engine of a
Wi-Fi 7 access point. It watches four receive chains across a 320 MHz channel
and tells the MAC, for each of the sixteen 20 MHz subchannels, whether the
subchannel is busy by energy and whether a known long-training spectrum is
present. It is one flat block on ASAP7, closed at 1.44 GHz, with 44 SRAM
macros of the current memory release.

Ports, registers and the report format are in the interface specification
(``doc/interface.rst``). The Python reference model in ``model/`` implements
every arithmetic rule of this page bit for bit.

Lanes and chains
----------------

The block has ``LANES`` lanes, 2 by default and 1 at the smallest. Lane ``l``
serves chains ``2l`` and ``2l+1``. Each lane owns an input buffer, a streaming
FFT, a power unit and a differential correlator. The sample FIFO, the frame
scheduler, the reference table, the decision unit, the report FIFO and the
register block are shared.

A lane takes one sample per core cycle. In every hop of 512 samples
(1600 ns, 2304 core cycles at the nominal clock ratio of 4.5) a lane
transforms two frames of 1024 samples, one for each of its chains, which takes
2048 of the 2304 cycles.

Clocks and modes
----------------

=========  ============  ===========  ============================================
clock      port          period       logic
=========  ============  ===========  ============================================
core       ``clk_core``  694.44 ps    everything but the two below
sample     ``clk_smp``   3.125 ns     write side of the sample FIFO
register   ``clk_reg``   10 ns        register side of the register bridge
=========  ============  ===========  ============================================

The three clocks are mutually asynchronous. Setup uncertainty is 3% of each
period (20.8 ps, 93.8 ps and 300 ps), and hold uncertainty is 8 ps. Sign-off
applies 5% OCV to cells and nets and 10% to the SRAMs, whose views are
typical only.

The rules of the interface specification hold with ``clk_core`` and
``clk_reg`` at their rated frequencies and ``clk_smp`` within the frame
scheduler's rate margins, from 18% slow to 12.5% fast. The sample FIFO
overflows only when the core reads slower than samples arrive, for example
with ``clk_core`` stopped outside reset.

There are two modes, ``func`` (``scan_en`` = 0, ``scan_mode`` = 0, clocks as
above) and ``shift`` (``scan_en`` = 1, ``scan_mode`` = 1, all three clock
ports at 100 MHz).

Resets
------

Each domain has an active-low reset (``rst_core_n``, ``rst_smp_n``,
``rst_reg_n``) that is asynchronous at the pin. A two-flop synchroniser in
each domain samples it, and every functional flop of that domain takes a
synchronous reset from the synchroniser's output, because the ASAP7 scan flops
have no asynchronous reset. In ``scan_mode`` each synchroniser output is
replaced by its pin. The bypass is a gate of its own, the pin ANDed with
``scan_mode`` on a kept wire, so that with ``scan_mode`` low the pin reaches
only the first flop of its own synchroniser and the sign-off crossing check
can verify it. SRAM contents are never reset.

Each domain's reset state crosses to the domains that need it through a
further two-flop synchroniser:

* The core reset state goes to the sample domain, where it holds the FIFO's
  write pointer at zero and drops samples.
* The sample reset state goes to the core domain, where it holds the FIFO's
  read pointer at zero and stops and restarts framing.
* The register reset state goes to the core domain, where it drops a pending
  register access and clears the bridge's core-side acknowledge.

What each reset alone does:

=================  ==========================================================
reset              effect
=================  ==========================================================
``rst_core_n``     Clears the core pipelines, the frame scheduler, the
                   per-chain results, the report FIFO and all registers to
                   their reset values. The FIFO drops samples until the core
                   leaves reset. ``rpt_valid`` is low. The bridge's
                   core-side acknowledge and read-data registers are kept, so
                   an access that the core acknowledged before the reset
                   completes with its data. An access not yet acknowledged
                   waits and is performed after the reset ends, again if it
                   was performed before. The reference table's staging
                   register is kept too, so an upper-half write held across
                   the reset commits the lower half staged before it, and a
                   table write performed twice stores the same word.
``rst_smp_n``      Clears the FIFO's write side. The core stops reading the
                   FIFO and restarts framing at sample 0 when the reset ends.
                   It reports the frame set being read as bad and a frame set
                   whose read has ended as usual, after the flush. A ready
                   frame set that has not started is counted in
                   ``FRAMES_LOST`` and not reported, and one that is not yet
                   ready is dropped. Bin state, results and registers are
                   kept.
``rst_reg_n``      Clears the register side of the bridge. ``reg_ack`` is low.
                   The core drops a pending access. A ``reg_req`` still high
                   after ``rst_reg_n`` rises is a new request: it is
                   performed, a second time if the first was, and
                   acknowledged.
=================  ==========================================================

Minimum lengths. A reset pulse must reach the second stage of every
synchroniser that receives it, which takes three periods of the slowest
receiving clock, and every flop with a synchronous reset must see one edge
while it is held:

==============  ===========================  ===========
reset           slowest receiving clock      minimum
==============  ===========================  ===========
``rst_core_n``  ``clk_smp`` (3.125 ns)       16 ns
``rst_smp_n``   ``clk_smp``                  16 ns
``rst_reg_n``   ``clk_reg`` (10 ns)          40 ns
==============  ===========================  ===========

Sample acceptance after a reset. A sample is accepted at a rising edge of
``clk_smp`` only when both the sample side and the core side are out of
reset as seen in the sample domain. A sample presented in the first two
``clk_smp`` cycles after ``rst_smp_n`` rises is dropped. After ``rst_core_n``
rises, samples in the next six ``clk_smp`` cycles may be accepted or dropped,
and every later sample is accepted. The first accepted sample after any reset
is sample 0 of the new framing.

Clock gating
------------

Each SRAM and register-file clock pin is driven through a clock gate, so a
macro takes a core clock edge only in a cycle in which it reads or writes. The
gate is the wrapper ``clock_gate`` (``rtl/clock_gate.sv``, one module in its
file like the SRAM and synchroniser wrappers) around the kit's integrated
clock-gate cell ``ICGx4_ASAP7_75t_SL``. Its latch is open while ``clk`` is
low, so ``enable`` is sampled before each rising edge and the gated clock
cannot glitch. ``test_enable`` forces the clock through.

There are 52 gates on the 44 macros. Each gate is enabled by the register that
already drove its macro's enable pin in release 1.0. The chip-enable register
``ce_q`` of a 256x64 bank loads ``req`` in every cycle, and a register file's
``ren_q`` and ``wen_q`` load ``rd_req`` and ``wr_req``. The last column below
is the share of the sustained workload's cycles in which each pin's port was
accessed, from the activity of sign-off run F4 on release 1.0.

======================  ====  =========  =========  =========================
array and port          pins  clock pin  enable     accessed
======================  ====  =========  =========  =========================
input buffer            12    ``clk``    ``ce_q``   7.1 to 8.6%, mean 7.9%
bin state               16    ``clk``    ``ce_q``   13.6 to 15.0%, mean 14.3%
reference table         4     ``clk``    ``ce_q``   16.4%
correlator even bins    2     ``clk``    ``ce_q``   45.0%
FFT delay 512           2     ``clk``    ``ce_q``   62.8%
FFT delay 256, read     2     ``rclk``   ``ren_q``  62.8%
FFT delay 256, write    2     ``wclk``   ``wen_q``  31.4%
FFT delay 128, read     2     ``rclk``   ``ren_q``  62.8%
FFT delay 128, write    2     ``wclk``   ``wen_q``  31.4%
FFT delay 64, read      2     ``rclk``   ``ren_q``  62.8%
FFT delay 64, write     2     ``wclk``   ``wen_q``  62.8%
FFT delay 32, read      2     ``rclk``   ``ren_q``  62.8%
FFT delay 32, write     2     ``wclk``   ``wen_q``  62.8%
total                   52
======================  ====  =========  =========  =========================

The FFT memories are accessed in 62.8% of the workload's cycles, below the 89%
of steady streaming (2048 of 2304 cycles), because the workload also contains
reset and start-up time.

A macro acts only at an edge at which its enable pin is high. The gate
therefore removes only edges at which the macro did nothing, and the macro's
pins otherwise see what they saw before. No logic is added but the gates,
and the cycle behaviour of the ports is unchanged.

While a macro's clock is stopped its output holds the last word it read (after
a write, the old word of the written address, as before). The wrapper's
read-data register ``rdata`` stays on the free clock and reloads that same
word, so read data is valid in cycle ``t+3`` of a read request in cycle ``t``,
as before, however long the macro's clock then stays stopped. No unit reads
``rdata`` in any other cycle.

Registers are not gated in release 1.1. All registers take the register
tree, whose insertion delay at the slow corner was 353.8 ps at most in run F4
against the limit of 380 ps. A gate there would add a stage (about 25 ps at
the slow corner) and a subtree of its own, and the tree builder balances gated
branches only coarsely against free ones. A group of ``N`` flops, each with
clock-pin power ``p_ff`` and closed for a fraction ``c`` of cycles, pays for
one gate of clock-pin power ``p_gate`` when ``N * p_ff * c > p_gate``. The
record "Power analysis of release 1.0" derives the values in its section on
register groups and lists the largest groups with their possible saving.

Clock tree. The macros have a shallow tree apart from the registers' tree. It
starts at a root buffer at the die centre, which feeds a buffer for each half
of a macro row, with a repeater half way for a row half far from the root. In
release 1.0 the row-half buffer fed one buffer in each pin channel, which fed
the channel's clock pins. Each gate now takes the place of that channel
buffer. It is placed in the pin channel at its macro's clock pin and fed by
the row-half buffer, so the macro tree keeps its depth. The register tree and
its insertion delay do not change.

The enable register is clocked by the register tree, which lags the gate's
clock input by the SRAM clock lead plus the gate's delay. The enable's setup
to the gate is the period (694.4 ps) less the lead and the gate's delay, the
register's clock-to-output delay and the wire, the gate's own setup (about 40
to 50 ps at the slow corner for usual slews), the 20.8 ps uncertainty and the
5% derate on the two trees below the root buffer that they share. That leaves
a few hundred picoseconds. The enable's hold margin is the lead plus the
gate's delay and the register's clock-to-output delay, less the gate's hold
time (negative in the kit's view), the 8 ps uncertainty and the derate on the
unshared trees, so it stays positive even with no lead. The clock checks are
taken through the gates:

===============  ==================================  ==========================
check            rule                                checked by
===============  ==================================  ==========================
SRAM clock lead  at least 45 ps at the fast corner   the project's SRAM lead
                 from each macro clock pin, behind   check
                 its gate, to the mean clock of the
                 registers that drive the macro
                 (design review, R5)
insertion delay  at most 380 ps at each macro pin,   the project's insertion
                 through its gate                    check
gating check     setup and hold of ``enable`` at     sign-off's ``slack`` check
                 each gate, at every corner
===============  ==================================  ==========================

Test. ``test_enable`` is tied low at every macro gate. No flop lies behind a
gate, so scan shift clocks every flop whatever the enables do. In capture
(``scan_en`` low, ``scan_mode`` high) the gates use their functional enables.
In shift the enable registers are scan flops and take shifted data, so the
macros take random edges with random enables. This disturbs only the SRAM
contents, as in release 1.0, and those are never reset and never part of a
chain.

Reset. No register is behind a gate, so every synchronous reset acts at its
edge as before. ``ce_q``, ``ren_q`` and ``wen_q`` have no reset of their own.
They load ``req``, ``rd_req`` and ``wr_req`` in every cycle, and those are low
while the unit is in reset. Each enable is therefore low from the second core
edge of a reset on, and its gate passes no later edge until a request. The
gate's latch starts unknown and becomes known in the first low phase of
``clk`` with a known enable. The four-state reset check runs the netlist from
an unknown state and requires that no control output is unknown after reset.

Expected saving. For each group the saving is the clock-pin Liberty power of
its macros times the share of cycles with the gate closed. A 256x64 bank
takes 3.88 mW at its clock pin and a register file 7.76 mW, about 3.88 mW a
port.

=================================  ======  ===========
group                              macros  saving (mW)
=================================  ======  ===========
input buffer                       12      42.9
bin state                          16      53.2
reference table                    4       13.0
correlator even bins               2       4.3
FFT delay 512                      2       2.9
FFT register files, both ports     8       28.0
total                              44      144
=================================  ======  ===========

The 52 gates take well under 1 mW themselves. The sustained workload would
then need about 239 mW, against 382.6 mW in run F4 and the target of 290 mW.
These figures are estimates, because they rest on the SRAMs' typical-only
Liberty power and on the workload's activity in F4. The release run measures
the power.

Sample format and framing
-------------------------

``smp_data`` carries one 32-bit sample for each chain. Chain ``c`` occupies
bits ``[32c+31:32c]``, with the in-phase part ``I`` in the lower 16 bits and
the quadrature part ``Q`` in the upper 16, both signed two's complement.

Samples are numbered ``n = 0, 1, 2, ...`` from the first sample accepted after
the framing restarts. Frame ``k`` of an even chain covers samples
``[512k, 512k+1024)``. Frame ``k`` of an odd chain covers
``[512k+256, 512k+1280)``. The even chains of both lanes form one frame set
(parity 0) and the odd chains another (parity 1). Frame sets alternate, and
each becomes complete 1152 core cycles after the previous one.

Sample FIFO
-----------

The FIFO has eight entries of ``64*LANES`` bits with Gray-coded pointers. The
write side is clocked by ``clk_smp`` and the read side by ``clk_core``. Every
chain's sample leaves the FIFO in the same core cycle. Both pointers stay at
zero while either side is in reset.

The core reads one entry a cycle, 4.5 times the write rate. A full FIFO drops
the incoming sample and sets the sticky status bit ``fifo_overflow``.

Input buffer
------------

Each chain has a ring of 1536 samples in three 256x64 banks, two samples to a
word (sample ``2m`` in bits ``[31:0]``, sample ``2m+1`` in ``[63:32]``). The
ring position of sample ``n`` of chain ``c`` is ``(n - 256*(c mod 2)) mod
1536``, so every frame starts on a bank boundary and lies in exactly two
banks. Bank ``b`` holds ring positions ``[512b, 512b+512)``.

A word is written when its second sample arrives. A frame is read one word
every other cycle. A write that meets a read of the same bank waits one
cycle, which the one-word write register covers.

Frame scheduler
---------------

One scheduler serves both lanes, so the lanes run in lock step. It counts
accepted samples and decides, for each core cycle, what enters the FFTs:

* A frame set is **ready** when 832 of its 1024 samples have been written
  (``n`` reaches ``512k+832`` for parity 0 and ``512k+1088`` for parity 1).
  Reading it then takes 1024 cycles without a stall, and reaches the last
  sample about 160 cycles after it is written. This is a rate margin of 18%
  against a slow sample clock and 12.5% against a fast one.
* Frame sets are started in order. A ready frame set starts as soon as the
  FFT input is free.
* If a word is read before it has been written (an underrun, caused by a gap
  in ``smp_valid``), the frame is marked **bad** and reading goes on.
* A frame set that has not started when sample ``512k+1536`` (parity 0) or
  ``512k+1792`` (parity 1) arrives would be overwritten. It is skipped and
  counted in ``FRAMES_LOST``.
* **Flush.** When a real frame has entered the FFT and not yet drained, and no
  sample has entered the FFT for 320 consecutive cycles, the scheduler feeds a
  dummy frame of zeros. Its bins are tagged dummy and discarded. The latency
  section derives the count.
* **Cut.** When a frame set becomes ready during a dummy frame, the dummy
  frame is cut after exactly 512 samples and the real frame starts in the next
  cycle. Otherwise the dummy frame runs to 1024 samples. A dummy frame
  counts as drained work, so no second dummy follows unless a real frame
  entered after it.

The 512 dummy outputs of the first FFT stage are whole blocks for every later
stage, so a cut keeps every stage aligned and still drains the previous frame.
The scheduler announces each start, cut and flush three cycles ahead of the
first sample, so the delay-line memories can read ahead.

Streaming FFT
-------------

Each lane has a single-path delay-feedback FFT of 1024 points in radix 2^4,
with 16-bit I and Q everywhere. The pipeline registers between stages run every
cycle and carry a valid bit and a frame-start marker. The tag of each frame in
flight is kept once, beside the pipeline, and goes out with the frame's
outputs. Each stage's delay line and count advance only when a valid sample
reaches that stage, and every stage count and twiddle index restarts at the
frame-start marker.

=====  ===========  ===============================
stage  delay        storage
=====  ===========  ===============================
1      512          ``fakeram_256x64``, two samples a word
2      256          ``fakeregfile_128x64``, two samples a word
3      128          ``fakeregfile_64x64``, two samples a word
4      64           ``fakeregfile_64x64``, one sample a word
5      32           ``fakeregfile_32x46``, one sample a word
6-10   16, 8, 4,    flops
       2, 1
=====  ===========  ===============================

Arithmetic. Stage ``s`` (``s = 1 ... 10``) has delay ``D = 2^(10-s)``. Within
each block of ``2D`` samples at its input, positions ``u < D`` are stored, and
at position ``u >= D`` the stored sample ``a`` and the incoming ``b`` form

* ``a' = (a + b + 1) >>> 1`` in the output position of ``a``,
* ``b' = (a - b + 1) >>> 1`` in the output position of ``b``,

computed separately on I and Q in 17 bits (the scaling schedule halves at
every stage). The sum never overflows. The difference wraps for exactly one
pair, ``a = 32767`` and ``b = -32768``, which halves to -32768, and the model
does the same. The output of stage ``s`` is then
multiplied by a twiddle ``W_L^e = exp(-2 pi j e / L)`` that depends on the
output position ``q`` (0 to 1023) within the frame, with ``q[i]`` its bit
``i``:

======  =======================================================  =====
after   twiddle                                                  kind
======  =======================================================  =====
1       ``W_4^(q[9]*q[8])``                                      trivial
2       ``W_8^(q[7]*(q[9] + 2q[8]))``                            W8
3       ``W_16^(q[6]*(q[9] + 2q[8] + 4q[7]))``                   W16
4       ``W_1024^((q[9] + 2q[8] + 4q[7] + 8q[6]) * q[5:0])``     general
5       ``W_4^(q[5]*q[4])``                                      trivial
6       ``W_8^(q[3]*(q[5] + 2q[4]))``                            W8
7       ``W_16^(q[2]*(q[5] + 2q[4] + 4q[3]))``                   W16
8       ``W_64^((q[5] + 2q[4] + 4q[3] + 8q[2]) * q[1:0])``       general
9       ``W_4^(q[1]*q[0])``                                      trivial
10      none
======  =======================================================  =====

A twiddle whose angle is a multiple of 90 degrees is exact: ``1``, ``-j``,
``-1`` or ``j`` swap and negate I and Q, and a negation saturates (``-(-32768)
= 32767``). Every other twiddle uses the coefficients
``c = min(32767, floor(cos(2 pi e / L) * 32768 + 0.5))`` and
``s = min(32767, floor(sin(2 pi e / L) * 32768 + 0.5))`` and forms

* ``I' = sat16((I*c + Q*s + 16384) >>> 15)``,
* ``Q' = sat16((Q*c - I*s + 16384) >>> 15)``,

where ``sat16`` clamps to ``[-32768, 32767]``. The result is the DFT of the
frame divided by 1024, in bit-reversed order: output position ``q`` holds bin
``k = bitrev10(q)``. The general multipliers are pipelined over at least three
register stages, and the twiddle tables are constants in logic.

Each output carries the tag of the frame it belongs to (chain parity, frame
number, bad, dummy). During the first half of a block, a stage outputs the
second half of the previous frame's block, so it keeps the previous tag for
those outputs. After a cut, the first stage emits 512 outputs of the dummy
frame's stored half, which are tagged dummy.

Bins leave both lanes in the same cycle. Output can pause between bins while
the input pauses.

Power unit
----------

For each bin of each chain the unit keeps a 64-bit state word, the average
``A`` in bits ``[31:0]`` and the floor ``F`` in bits ``[63:32]``, in four
256x64 banks per chain, addressed in output order (bank ``q mod 4``, word
``q >> 2``). A lane has eight banks. Each bank sees a read and a write every
four cycles. A write-back waits in a register until its bank has no read in
that cycle.

For a bin ``X = (I, Q)`` of a good frame, with the shifts ``a``, ``d`` and
``u`` from ``AVG_CTRL``:

* ``P = I^2 + Q^2`` (32 bits, unsigned),
* ``A' = A + ((P - A) >>> a)``, with ``P - A`` signed in 33 bits,
* ``F' = F - ((F - A') >> d)`` if ``A' < F``, else ``F' = F + ((A' - F) >> u)``.

The first good frame of a chain after a core reset, or after ``CTRL.enable``
rises, takes ``A' = P`` and ``F' = P`` without reading the state. A bad frame
neither reads nor writes the state and does not count as that first frame,
so after a reset that is followed only by bad frames the next good frame
still seeds the state. The bad mark is final once the frame's last word has
been read, by an underrun or by a sample-side reset, and the frame's first
bin leaves the FFT 20 cycles after its last sample enters. Every bin of a
frame therefore carries the frame's final bad mark.

Bin ``k`` belongs to subchannel ``j = ((k + 512) mod 1024) >> 6``, so
subchannel 0 is the lowest 20 MHz of the channel. Over a frame the unit sums
``SA[j] = sum A'`` and ``SF[j] = sum F'`` in 38 bits, and flags the subchannel
when ``16 * SA[j] > R * SF[j]``, with ``R`` from ``ENERGY_RATIO`` (a ratio
in units of 1/16).

Differential correlator
-----------------------

The correlator stores the frame's even bins, which are output positions 0 to
511, in one 256x64 bank, two bins a word at the output position. For each odd
bin ``k`` (output position ``q >= 512``) it reads the even bin ``k-1`` from
position ``q - 512`` and forms

* ``D = X_k * conj(X_(k-1))`` in 33 bits on each part,
* ``D' = D >>> 10`` on each part.

For the subchannel ``j`` of bin ``k``, ``REF_SEL[j]`` names four spectra
``m_0 ... m_3``. For each ``r``, the 4-bit codes ``ck`` of spectrum ``m_r`` at
bin ``k`` and ``cp`` at bin ``k-1`` are read from the reference table. A code
holds a mask bit (bit 3), a sign bit (bit 2) and a rotation (bits 1:0), and
stands for ``R = (-1)^sign * j^rot``. The term is zero if either code is
masked, and otherwise ``D' * conj(R_k) * R_(k-1)``, which is ``D'`` rotated by
``(rot(cp) - rot(ck)) mod 4`` quarter turns and negated when the two signs
differ.

Each lane accumulates 16 x 4 complex sums in 28 bits over the frame. After the
frame's last bin, the scores ``min(2^32 - 1, (re^2 + im^2) >> 20)`` are
serialised one a cycle while the next frame's even bins arrive, and the sums
are cleared for the next frame.

Reference table
---------------

The table holds 16 spectra of 1024 four-bit codes. The word of bin ``k`` holds
the codes of all 16 spectra, spectrum ``m`` in bits ``[4m+3:4m]``. Words are
interleaved over four 256x64 banks by natural bin number (bank ``k mod 4``,
word ``k >> 2``), so the two reads of an odd bin fall in different banks. One
read serves both lanes.

The banks have no write mask. The register port writes a word in two halves:
the lower half goes into a 32-bit staging register, and the upper half
commits all 64 bits. The staging register has no reset.
``CTRL.ref_clear`` writes ``0x8888_8888_8888_8888`` (every code masked) into
every word in 256 cycles.

A register access to the table takes the first cycle in which its bank is
idle. During the odd half of a frame two banks are read in every cycle, so an
access can wait up to 256 core cycles.

Decision unit and report FIFO
-----------------------------

The decision unit keeps the newest good result of every chain: its energy
flags, ``SA`` sums and 64 scores. All are zero after a core reset. When a frame
set has finished in both lanes, the unit replaces the results of the frame
set's chains (unless the frame set is bad) and forms one report from all
chains:

* energy busy for subchannel ``j`` when any chain flags it;
* ``S[j][r]`` = sum of the chains' scores for ``j`` and ``r``, in 34 bits;
  the best ``r`` is the largest sum, the lowest ``r`` on a tie;
* preamble present for ``j`` when the best sum exceeds ``PRE_THRESH``.

Dummy frames make no report. A report is written into the report FIFO, which
holds two reports of 17 beats. A report that finds no room is dropped and
counted in ``REPORTS_DROPPED``.

Shadowed parameters
-------------------

``AVG_CTRL``, ``ENERGY_RATIO``, ``PRE_THRESH`` and ``REF_SEL`` are written
into shadow copies. A frame set takes all four when its first bin leaves the
FFT, and uses them for every bin, score and flag and for its decision. A write
that is performed in the cycle of that first bin or later applies from the
next frame set.

The next frame set's first bin can leave the FFT before the current one's
scores, so each unit keeps the current frame set's copy until it has used it.
The power unit hands its copy down its pipeline with the start marker. The
correlator keeps the chosen spectrum of each score beside its sum and passes
it on to the decision unit. The decision unit takes ``PRE_THRESH`` with the
first bin and moves it to the score pipeline with the frame set's last bin,
which comes before the next frame set's first bin.

Latency
-------

Core cycles from a frame's last sample at the port to the first report beat
with its flags, with ``rpt_ready`` high and no reference-table access:

===============================================================  ============
step                                                             cycles
===============================================================  ============
sample FIFO, up to the scheduler                                 9
rest of the frame read, up to its last sample at the FFT input   165
128 idle cycles, then the other parity's frame pushes the bins   129
the next frame's 1023 samples and the 20-cycle FFT pipeline      1042
power unit, correlator and decision, up to the report FIFO       75 to 82
report FIFO and output register                                  2
total                                                            1422 to 1429
===============================================================  ============

The decision unit starts its pass over a frame set's 64 scores at a multiple
of eight cycles of a free-running count, which gives the range. The reference
model's scheduler (``model/lorikeet/scheduler.py``) assumes a 40-cycle FFT
pipeline and 92 cycles from the last bin to the report, which keeps its
figures on the safe side.

A frame set with no other frame set behind it waits for the flush in place of
the 128-cycle gap. The slower cases at the nominal clock ratio, from the
model's scheduler and from the RTL over every phase of the clocks:

======================================================================  =====  ============
case                                                                    model  RTL
======================================================================  =====  ============
continuous input                                                        1455   1422 to 1429
last frame set before the stream stops                                  1647   1614 to 1621
after a gap of 71 samples, the next frame set waits for a cut           1711   1678 to 1686
after a gap of 187 samples, it waits for the end of a dummy frame       1701   1668 to 1676
after a gap of 43 samples, it is ready just after a dummy frame starts  1837   1804 to 1812
the same frame set is the last before the stream stops                  2157   2124 to 2132
======================================================================  =====  ============

A frame set that waits for a cut or for the end of a dummy frame loses the
128-cycle gap after it, which keeps it near the other cases. The last row is
the slowest case. Such a frame set waits 511 cycles for the cut, its read
ends about 673 cycles after its last sample, and if the stream then stops its
bins wait for a second flush. Its latency is about 1837 cycles plus the
flush's idle count, so the count must stay below 363 to meet 2200 cycles.
The count must also stay above the gap between frame sets, which is 128
cycles at the nominal ratio and reaches 320 only with a sample clock about
17% slow. Between that and the rate margin of 18%, every frame set follows a
cut dummy frame and stays within 1691 cycles, with none lost or bad. We take
320.

The bound holds at the rated clocks. With a sample clock 10% fast the slowest
case takes about 2,210 cycles.

The model was also run with a single gap of up to 760 samples placed from
300 samples before a frame set's ready point to its last sample, and with the
stream ending at one of 16 points up to two hops later. No frame set took more
than 2157 cycles. With the gap before the last frame set stepped by half a
core cycle and both phases of the sample clock, the worst is 2158 cycles, at
a gap of 42 sample periods and 3.5 core cycles.

Memories
--------

The memory release withdraws the 256x128 single-port macro. The input buffer,
the bin state and the reference table were planned on it, and each 256x128
becomes two 256x64 banks side by side with the same address timing, so the
read latency is unchanged. ``flow/memory_map.py`` maps each logical array onto
the release's shapes and is run again when the release changes.

=====================  ========================  ========  ======  =====
array                  shape                     per lane  shared  total
=====================  ========================  ========  ======  =====
input buffer           ``fakeram_256x64``        6                 12
FFT delay 512          ``fakeram_256x64``        1                 2
FFT delay 256          ``fakeregfile_128x64``    1                 2
FFT delays 128 and 64  ``fakeregfile_64x64``     2                 4
FFT delay 32           ``fakeregfile_32x46``     1                 2
bin state              ``fakeram_256x64``        8                 16
even bins              ``fakeram_256x64``        1                 2
reference table        ``fakeram_256x64``                  4       4
total                                                              44
=====================  ========================  ========  ======  =====

Every SRAM read takes two cycles from the address register to the data
register: the macro latches the address at the first edge and the data
register captures its output at the second. The kit's simulation models do not
serve (the single-port ones OR a write into the old word, the register files'
pins differ from their views, and the 32x46 model does not parse), so the
project keeps its own model of each shape in ``rtl/models/``, with plain
overwrite and two-port pins.

Size
----

The plan put the block at about 85,000 cells at ``LANES`` = 2, about 38,000
a lane and 9,000 shared. That figure was an estimate made before the RTL, not
a target. The synthesis gives about 132,000 cells, and we derive the size
from it unit by unit below. Cells are standard cells, without the 44 macros.

We keep ``LANES`` = 2. The requirements accept one or two lanes, but the
block watches four receive chains and a lane serves two, so the block as
specified needs two lanes and the 44 macros of the memory table.
``LANES`` = 1 is a two-chain part with 24 macros. The full sign-off runs at
this size on the project's sign-off machine (37.9 GB at most in run F2).

=====================================  =======  ======  ==================================
synthesis                              cells    flops   run, commit
=====================================  =======  ======  ==================================
flat, RTL of freeze (``649b18e``)      135,874  36,399  F2, ``fb189d0``
flat, with the reset bypass            132,045  36,399  ``make synth``, ``7539b5b``
units kept whole                       135,603  36,507  ``make unit-sizes``, ``7539b5b``
=====================================  =======  ======  ==================================

The flat netlist is the one the layout takes. The reset synchronisers'
scan-mode bypass on kept wires and the constraints that came with it
(``7539b5b``) took 3,829 cells off it. For the shares of the units, the same RTL is synthesized with
each unit kept whole and built in place with the times of the whole design.
Nothing is then optimised across a unit's border, which costs 3,558 cells
(2.7%) and 108 flops against the flat netlist. The table below is generated
by ``make unit-sizes`` (``build/unit_sizes/unit_sizes.rst``) on ``7539b5b``.
A unit's figures are summed over its places, inverters are counted among the
cells, and the area is that of the standard cells. The sample FIFO is
counted with the lanes, because it holds 64 bits a lane.

==================  ======  =======  ======  =========  ==========  ======
unit                places  cells    flops   inverters  area (um2)  macros
==================  ======  =======  ======  =========  ==========  ======
sample_fifo         1       4154     1326    1206       642         0
input_buffer        2       4803     2242    1562       849         12
fft                 2       46639    6530    11185      6150        10
power_unit          2       19758    6000    4145       3198        16
correlator          2       35915    9734    4800       5994        2
frame_sched         1       1028     336     284        155         0
ref_table           1       2012     779     632        326         4
decision            1       15852    6654    2117       2919        0
report_fifo         1       2820     2262    168        712         0
reg_bridge          1       505      166     170        75          0
reg_block           1       2079     472     562        283         0
reset_sync          3       18       6       3          3           0
top level           1       20       0       5          2           0

a lane                      55634    12916   11449      8416        20
shared                      24334    10675   3941       4474        4
total                       135603   36507   26839      21307       44
==================  ======  =======  ======  =========  ==========  ======

Against the plan:

==============  =======  ===========  ======
part            planned  synthesized  flops
==============  =======  ===========  ======
a lane          38,000   55,634       12,916
shared          9,000    24,334       10,675
``LANES`` = 2   85,000   135,603      36,507
==============  =======  ===========  ======

The count departs from the estimate for these reasons:

* Flops with one output. The scan flop that ASAP7 offers (SDFH) and the
  plain flop that synthesis maps to before the scan swap (DFFHQN) have only
  the inverted output QN. A register that its readers take in true polarity
  costs an inverter, and one that holds its value costs a select gate in
  front of it. In the flat netlist 15,083 of the 25,395 inverters sit right
  behind a flop. The RTL stores the complement where it can (pipeline stages
  of the power unit and correlator, the rings of the decision unit and
  report FIFO), and rings that turn every cycle need no select gate.
* Kept registers. Synthesis is told to keep every register under its RTL
  name and polarity, because the sign-off RTL check and the equivalence check
  pair registers by name. A trial synthesis of ``7539b5b`` without that rule
  gave 125,016 cells and 34,678 flops, so the rule costs about 7,000 cells
  (5%) and 1,700 flops.
* FFT, 23,320 cells a lane. The five short delay lines (31 samples) are
  flops, and every twiddle is logic: two general multipliers with three
  products each, pipelined over at least three register stages, four
  constant W8 and W16 rotators, and the twiddle tables as constants.
  ``make unit-sizes`` with the FFT's modules added to ``SHARED_UNITS``
  (137,383 cells in all) gives a lane 7,058 cells for the rotators, 5,497
  for the general multipliers, 1,332 for the twiddle tables, 4,964 for
  stages 6 to 10 with their delays (1,052 flops), 3,706 for stages 1 to 5
  around their delay memories, and 2,127 for the trivial twiddles, the tags
  and the memory ports' registers.
* Correlator, 17,958 cells and 4,867 flops a lane. Its 64 complex sums of 28
  bits are live through the whole frame (3,584 flops) and step through their
  rings once a bin. The chosen spectra travel beside them with a copy of
  ``REF_SEL`` (512 flops), and the three products of ``D`` and the two
  squares of each score take most of the logic.
* Power unit, 9,879 cells and 3,000 flops a lane: the squares of ``P``, the
  update of ``A`` and ``F``, the 32 subchannel sums of 38 bits in rings
  (1,216 flops), and the address, data and read registers of eight banks.
* Shared units, 24,334 cells against 9,000. The decision unit keeps each
  parity's 64 score sums of 33 bits in a ring (4,224 flops) and each
  parity's flags and ``SA`` sums (1,312 flops). The report FIFO holds its 34
  beats of 64 bits in flops (2,262 flops), and the sample FIFO its eight
  entries of 128 bits (1,024 of its 1,326 flops).

So the size is about 55,600 cells a lane and 24,300 shared, 132,045 cells
for the flat netlist at ``LANES`` = 2. The locked limit of 170,000 cells
holds it.

At ``LANES`` = 1 these shares add up to about 80,000 cells. The two-chain
part's own synthesis gives 74,542, because the shared decision unit and frame
scheduler shrink with the lane count (section Two-chain part).

Outline and floorplan
---------------------

The outline follows from the synthesised area at RTL freeze: 135,874 cells
of 21,359 um2 and 44 macros of 26,983 um2 at 56% starting utilisation need a
core of 86,325 um2, which at 1.5:1 is 359.9 x 239.9 um. The core is snapped
to whole sites and to a row count four above a multiple of eight, so that
the macros' M4 pins at the top and bottom edges lie on tracks:

=====================  ====================  ==================
item                   size                  note
=====================  ====================  ==================
core                   359.856 x 240.840 um  892 rows
die                    362.016 x 243.000 um  1.49:1, east-west
utilisation            55.8%                 at the floorplan
core margin            1.08 um               four rows
=====================  ====================  ==================

The outline stays fixed after freeze. The flat netlist of ``7539b5b``
(132,045 cells of 21,006 um2) fills 55.4% of the same core at the
floorplan.

Three macro rows run east-west. The north row holds lane 0's input buffer
(west) and bin state (east), the south row lane 1's, mirrored about the
centre line, and the centre row both lanes' FFT delay lines (west) and the
correlator's even-bin banks with the reference table between them (east).
Macros stand in facing pairs around their pin channel, 17.0 um wide in the
outer rows and 11.0 um in the centre row, and pairs too close for rows are
kept 1 um apart. Each macro sits with its pin column half way between two M5
tracks. Samples enter on the west edge, the report leaves on the east edge,
the register port is on the north edge, and ``clk_core``, ``rst_core_n`` and
the scan ports are on the south edge, ``clk_core`` at its centre.

Unit boundaries
---------------

The core units share one convention: ``rst`` is the active-high synchronous
reset from the core's synchroniser, a ``*_valid``, ``*_done`` or ``*_req``
signal qualifies one cycle, and a cycle ``t`` is the cycle in which a signal
is presented before the clock edge that samples it. ``rtl/lorikeet_cca.sv``
and ``rtl/lane.sv`` connect the units below, and ``rtl/lkt_pkg.sv`` holds the
tag layout ``{dummy, bad, parity, frame[15:0]}`` and the latencies.

Sample FIFO (``sample_fifo``)
  ``smp_valid`` and ``smp_data`` are registered at ``clk_smp`` before the
  write. On the read side ``r_valid`` is high for one cycle for each sample set
  read, with ``r_data`` in the same cycle. The core reads whenever the FIFO is
  not empty. ``wside_rst`` is the write side's reset state seen in the core
  domain, and ``overflow`` is the sticky overflow bit in the core domain.
  From release 1.2 on, ``overflow_clear`` in a cycle clears ``overflow``
  unless an overflow is detected in the same cycle.

Frame scheduler (``frame_sched``)
  ``wr_en``, ``wr_pos`` and ``wr_data`` follow each accepted sample by one
  cycle. ``wr_pos`` is the even chains' ring position, and the odd chains'
  position is ``(wr_pos - 256) mod 1536``. While ``enable`` is low no sample
  is written. A read ``rd_en`` in cycle ``t`` of ring word ``rd_word`` (0 to
  767) of the chain with parity ``rd_odd`` makes every lane's input buffer put
  the word's lower sample on its output in cycle ``t+4`` and the upper one in
  ``t+5``. ``rd_zero`` in place of ``rd_en`` gives two zero samples. The FFT
  control ``fft_in_valid``, ``fft_in_start`` and ``fft_in_tag`` is aligned with
  those samples, and ``fft_pre_valid`` and ``fft_pre_start`` lead them by three
  cycles. ``lost`` pulses once for each skipped frame set.

Input buffer (``input_buffer``)
  Bits ``[31:0]`` of ``wr_data`` are the lane's even chain and ``[63:32]`` its
  odd chain. A word is written into each chain's bank when the upper sample of
  its pair arrives. A write that meets a read of the same bank waits one cycle
  in the write register.

FFT (``fft``)
  ``pre_valid`` and ``pre_start`` in cycle ``t-3`` announce ``in_valid`` and
  ``in_start`` in cycle ``t``, which come with ``in_tag``, ``in_re`` and
  ``in_im``. Each output carries ``out_q``, the output position, and
  ``out_tag``. ``out_start`` marks ``out_q = 0`` of a frame that is not
  dummy. Outputs of dummy frames, and the dummy outputs after a cut, have the
  dummy bit of their tag set.

Power unit (``power_unit``)
  It takes the shadow parameters at ``bin_start`` and ignores bins whose tag
  is dummy. After a frame's last bin it pulses ``done`` with ``done_tag``,
  ``flags`` and ``sums`` (``SA[j]`` in bits ``[38j+37:38j]``). ``init_req``
  makes the next frame of each parity an initial one, as a reset does.

Correlator (``correlator``)
  The reference words ``ref_k`` and ``ref_km1`` of bin ``bitrev10(q)`` and the
  bin below arrive ``REF_LAT`` = 4 cycles after the bin at the FFT output. It
  takes ``REF_SEL`` at ``bin_start``. After the frame's last bin it sends the
  64 scores in consecutive cycles, ``sc_idx`` = ``4j + r`` from 0 to 63, with
  the spectrum ``sc_spec`` that score used, the frame's ``sc_tag``, and
  ``sc_last`` on the last.

Reference table (``ref_table``)
  Lane 0's ``bin_valid`` and ``bin_q`` address the table for both lanes. The
  access port takes a one-cycle ``acc_req`` with ``acc_write``, ``acc_addr``
  (``2k + h``) and ``acc_wdata`` held until the one-cycle ``acc_done``, which
  comes with ``acc_rdata``. ``clear_start`` starts a clear, and ``clear_busy``
  is high until it is done.

Decision unit (``decision``) and report FIFO (``report_fifo``)
  The decision unit takes lane 0's ``done`` and score stream as the events of a
  frame set, and every lane's flags, sums and scores. It takes ``PRE_THRESH``
  with ``first_bin`` (lane 0's first bin of a frame that is not dummy) and
  uses it for the scores that follow ``last_bin`` (the same frame's bin
  ``q`` = 1023). When it has both the power results and
  the last score of a frame set it writes the 17 beats of the report in
  consecutive cycles if ``rq_room`` shows room for a whole report, and
  otherwise drops the report. It pulses ``cnt_done`` once for each frame set,
  ``cnt_bad`` for a bad one and ``cnt_dropped`` for a dropped report. The
  report FIFO holds 34 beats. ``rpt_ready`` only enables the load of the
  output registers, so a beat and the next one never share a cycle at the
  port.

Register bridge (``reg_bridge``) and register block (``reg_block``)
  The bridge turns the four-phase handshake into a one-cycle ``acc_req`` in
  the core domain, with ``acc_write``, ``acc_addr`` and ``acc_wdata`` held
  until ``reg_block`` answers with a one-cycle ``acc_done`` and
  ``acc_rdata``. The register block forwards table addresses (``0x800`` and
  up) over the ``ta_*`` port and answers the rest in the cycle after the
  request. It pulses ``init_req`` when ``CTRL.enable`` rises and
  ``clear_start`` when ``CTRL.ref_clear`` is written with 1. From release 1.2
  on it drives ``overflow_clear`` in the cycle of ``acc_req`` for a write of
  ``STATUS`` with bit 0 set, without a register, and reads ``ID.REVISION``
  from four ``tie_cell`` instances.

Release 1.2 functional ECO
--------------------------

Release 1.2 makes ``STATUS.fifo_overflow`` write-one-to-clear and adds
``ID.REVISION`` (the interface specification gives both). It is made the way
a closed block is changed: by an ECO on release 1.1's routed database, so
that the closure of release 1.1 is not reopened. The RTL and the flow of
release 1.1 stay as they are, and make rebuilds their database. The RTL change
is ``eco/rtl.patch``, which make applies to a copy of ``rtl/``.

RTL change
~~~~~~~~~~

* ``reg_block`` drives ``overflow_clear`` = ``acc_req & acc_write &
  (acc_addr == 0x002) & acc_wdata[0]``, combinational, into ``sample_fifo``.
  No flop is added, so the clock tree keeps its sinks. The path runs from the
  bridge's access registers near the die centre to the overflow flop about
  110 um away. The flow's own timing of the routed ECO (run E2) gives it
  290 ps of setup slack at the slow corner, and 74 ps to the worst path
  through the new logic, a read of ``ID`` through the old read multiplexer.
* ``sample_fifo`` gives the overflow detection priority over the clear, and
  the core reset priority over both.
* A write-side hold (a reset of either side) clears the sample side's
  overflow toggle, and the core would take that edge for an overflow. Release
  1.1 hid it, because its bit was already set whenever the toggle was 1 and
  only a core reset could clear it. With the clear, a sample-side reset after a
  clear would set the bit. The core therefore ignores a toggle edge while
  ``wside_rst`` (the hold seen in the core domain) is high. The toggle is
  cleared one ``clk_smp`` cycle after the hold register rises, and both reach
  the core through two-flop synchronisers, so the edge arrives about four core
  cycles after ``wside_rst`` rises and before it falls. The write side drops
  nothing while it holds, and after the hold the FIFO is empty, so no real
  overflow is masked.
* ``ID`` reads ``REVISION`` (1) in bits 11:8. Each bit comes from a
  ``tie_cell`` instance that holds a tie-high and a tie-low cell side by side,
  both kept through synthesis, with the output taken from the cell of the
  bit's value. A later change in metal alone can move a bit to the other cell.

Start database and what is frozen
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO starts from ``build/flow/6_final.odb``, which make rebuilds from the
frozen RTL and scripts. Before the ECO runs, the DEF and GDS of that build
must equal those of run F6, which signed off release 1.1, by the digests in
``eco/start_digest.txt`` (the GDS without its date records). A rebuild that
differs stops the ECO.

Sign-off holds the result to the start in ports, clock tree (cells, places and
sinks), placement (no start cell moved or removed), pin shapes, pin order and
outline. Logic, wires and fill may change where the ECO needs it.

Netlist edits
~~~~~~~~~~~~~

``flow/eco_function.tcl`` finds every register and net by query in the start
database and puts a small gate network in front of the data pins of the
changed registers. The old data net is kept and becomes one input of the new
gate, so no start cell is removed. The flops have an inverted output only, so
the access signals arrive inverted.

* ``u_fifo.overflow``: release 1.1 has ``D_old = ~rst & (overflow |
  event)``, where ``event`` is the XOR of the overflow synchroniser's output
  and its follower. The new input is ``D = D_old & ((event & ~wside_rst) |
  (overflow & ~clear))``, where ``clear`` decodes a write of ``STATUS`` with
  bit 0 set.
* ``u_regs.local_rdata[8+b]``, b = 0 to 3: ``D = D_old | (id_read & tie_b)``,
  where ``id_read`` decodes a read of address 0x000 and ``tie_b`` is the
  output of the tie cell of bit b. The register has no reset and loads on
  every local access, and release 1.1 reads 0 in these bits of ``ID``, so
  every other load is unchanged.

With a buffer that drives ``wside_rst`` from the west edge to the flag, this
is 18 gates and the 8 tie cells, named ``eco_status_*``,
``eco_revision_*`` and ``u_regs.g_revision[b].u_tie.u_high`` and ``u_low``
as in the synthesis of the patched RTL.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

* Fillers and decap cells are taken out, and every start cell is locked.
* Each new gate is set at the median of the cells that it connects to (the
  drivers of its inputs and the loads of its output), in three rounds, each
  tie cell beside its gate, and the spare groups at their grid points. The
  detailed placer then moves only the new cells into free sites, at most
  20 um (2.9 um in run E2).
* Every filler and decap cell that no new cell overlaps comes back with its
  name and place, and the gaps left are filled anew. About 630 of the 195,276
  go, under the new cells.
* The wires of the nets that the change touched are destroyed: the old data
  nets, the access registers' and overflow synchroniser's outputs, which gain
  loads, and the new nets. Global and detailed routing then route those nets
  alone. No other wire is removed, although the router may move a neighbour
  to clear a marker.
* The stage reports the cells added, start cells moved and nets rerouted, and
  the final stage of release 1.1 writes the views and timing reports.

Spare cells
~~~~~~~~~~~

The routed block carries spare cells, so that a later fix can be made in metal
alone.

* A group holds two INVx2, two NAND2x1, two NOR2x1, one AOI22x1, one
  OAI22x1, one XOR2x1, one BUFx4f and one SDFHx1, all LVT, and the tie-low
  cell that ties their inputs. That mix builds a decode, an AND-OR term, a
  comparison, a buffer and a register stage. The flop is a scan flop, as
  every flop of the block is.
* Groups lie on a grid of 30 um by 24.3 um over the core. A grid point that
  lies within 8 um of a macro is left out, which drops the macro rows and the
  pin channels, where the SRAM registers need the sites. The grid gives
  52 groups, 624 cells and 75.8 um2. The lane bands get two rows of
  groups each, 18.8 um and 14.4 um from their edges, so any point of a band
  lies within 15 um east-west and 19 um north-south of a group. The
  registers at the far end of a pin channel in an outer macro row lie
  farthest from the groups, as derived below.
* Every input is tied low through the group's tie cell and every output is
  open. The flop's clock, scan enable, scan input and data pins are tied
  too, so it loads no clock tree, sits on no scan chain and never toggles.
* A metal-only fix takes a group near the logic to change, cuts the tie wire
  from the inputs that it needs, and wires them and the output in metal.
  Base layers stay as they are. A fix that uses the spare flop also adds a
  sink to a leaf of the register clock tree and, to keep the flop testable,
  a link in a scan chain, so its own sign-off lists both under its frozen
  exceptions. Where a fix needs more than the groups near it hold, it needs
  new base layers.
* The own checks give the SLVT share and the utilisation with and without the
  spare cells.

We bound the reach of each kind of spare cell, the Manhattan distance between
cell centres from any standard cell to the nearest spare cell of that kind.
Taps, fillers, decaps, tie cells and macros are not counted. The farthest
cells stand at the core edge in the pin channels of the south macro row.
That row is 42.0 um deep and the nearer row of groups lies 18.75 um inside the
lane band, so the lowest cell centre (y = 1.215 um) is 60.6 um south of the
grid points (y = 61.83 um). The north row gives 58.5 um, because its band's
nearer row of groups lies 16.6 um inside. The columns of groups are 30 um
apart, and a channel such as the one from x = 172.3 um to 189.3 um holds the
point half way between two of them (x = 181.08 um). That adds 15.0 um
east-west, so the farthest cell is 75.6 um from a grid point. The
cells of a group are set on the grid point and then legalised, and together
they fill 5.4 um of one row, so we allow 5.4 um for the spread of a group.
The bound is therefore 81 um for every kind. Elsewhere the reach is smaller.
A cell in a lane band is within 33.8 um of a grid point (15 um east-west and
at most 18.8 um to the band's edge), and a cell in a channel of the centre
row is within 51.5 um (15 um and half of the 72.9 um between the rows of
groups on either side).

The check ``make check-spare-reach`` holds the routed layout to this bound.
On release 1.2 it gives:

=======  ======  ==========  ============================
kind     spares  reach (um)  farthest cell, x and y (um)
=======  ======  ==========  ============================
INVx2    104     76.4        181.5, 1.2
NAND2x1  104     75.0        330.8, 1.2
NOR2x1   104     75.0        330.8, 1.2
AOI22x1  52      75.8        331.6, 1.2
OAI22x1  52      75.5        330.3, 1.5
XOR2x1   52      75.4        331.6, 1.2
BUFx4f   52      75.6        30.5, 2.0
SDFHx1   52      76.1        32.1, 1.5
=======  ======  ==========  ============================

Every farthest cell lies in a south row channel, beside a bank of an input
buffer or a power unit, and no kind comes within 4.6 um of the bound.

Two-chain part
--------------

The two-chain part is the block's RTL at ``LANES`` = 1, made after release
1.2 as a product of its own. Its one lane serves chains 0 and 1 with the
block's units, scheduler, latency and report format. It is implemented a
second time, with its own outline, and signed off on its own against the
block's targets. The lane takes 1.44 Gsps, one sample per core cycle, and two
chains with their overlapped frames need 1.28 Gsps, as in each lane of the
block.

Level and top
~~~~~~~~~~~~~

The part is the level ``lorikeet_cca_2ch``, with a top module of that name.
Its sign-off configuration is ``signoff/lorikeet_cca_2ch.toml``, which
includes the locked limits in ``signoff/lorikeet_cca_2ch.limits.toml``. These
are the block's clocks, uncertainties, port budgets, IR drop limit of 3% a
rail, routing layers (signals on M1 to M7, supply on M8 and M9), latency goal
of 2200 cycles and goal of no lost frame, with a cell limit of 160,000 and a
power goal of 150 mW.

The RTL is release 1.2's, that is ``rtl/`` with ``eco/rtl.patch``, and
``two_chain/rtl.patch`` on top. ``make two-rtl`` (``flow/two_chain_rtl.py``)
applies both to a copy in ``build/2ch/src``. The patch renames the top module
and takes the default of ``LANES`` from the define ``LORIKEET_LANES``, which
the part's design description sets to 1. Where the define is missing, the
renamed top falls back to 1, so no tool can elaborate the part at four
chains. Sign-off's bench, RTL and equivalence checks elaborate the top with
its default parameters, so the lane count must be the top's default.

We rename the top rather than wrap the block's top in a new module. A wrapper
would prefix every flattened name that the constraints, the crossing bounds
and the floorplan's queries use (``u_fifo.wgray`` would become
``u_core.u_fifo.wgray``). Renaming the views after the layout would not serve
either, because a renamed view no longer matches the netlist and GDS that
sign-off compares. The hand-off views therefore name the macro
``lorikeet_cca_2ch``, and both parts can sit in one library.

The four-chain block stays frozen as the ECO of release 1.2 left it. Its RTL,
scripts and constraints do not change, and make still holds its rebuilt
layouts to the DEF and GDS digests of run F6 (``eco/start_digest.txt``) and
run F7 (``eco/eco_digest.txt``). The part's results lie below ``build/2ch``
with content stamps of their own names, and its targets set the top, lane
count and RTL list inside their rules. Passing ``RTL_FILES`` or ``DESIGN`` on
make's command line would rewrite the block's stamps and must be avoided.

Ports and registers
~~~~~~~~~~~~~~~~~~~

The ports are the block's (interface specification, section Ports), with the
same names, clocks, modes, budgets and sides, except that ``smp_data`` is
``[63:0]`` and carries chains 0 and 1. The report keeps its format, and the
fields of chains 2 and 3 read 0. Every signal pin is on M4 (west and east) or
M5 (north and south), as in the block.

=====  =======================================================  ====
side   ports                                                    pins
=====  =======================================================  ====
west   ``smp_data[63:0]``, ``smp_valid``, ``clk_smp``,          67
       ``rst_smp_n``
east   ``rpt_data[63:0]``, ``rpt_valid``, ``rpt_last``,         67
       ``rpt_ready``
north  ``reg_addr[11:0]``, ``reg_wdata[31:0]``,                 81
       ``reg_rdata[31:0]``, ``reg_req``, ``reg_ack``,
       ``reg_write``, ``clk_reg``, ``rst_reg_n``
south  ``clk_core``, ``rst_core_n``, ``scan_en``,               24
       ``scan_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
total                                                           239
=====  =======================================================  ====

The block has 303 signal pins, 131 of them on the west edge. The registers
are the block's, and only ``ID`` reads a different value:

========  ===========  ==============
register  block        two-chain part
========  ===========  ==============
``ID``    0x4C4B_0102  0x4C4B_0101
========  ===========  ==============

Both read ``REVISION`` 1 in bits 11:8, and a driver tells the parts apart by
``LANES`` in bits 3:0. Note that ``PRE_THRESH`` is compared with a score sum
over the chains, two of them here, so a driver that wants the block's
sensitivity for each chain writes half the block's value (design review,
T14).

Memories
~~~~~~~~

The part has one lane's memories and the shared reference table, 24 macros.
Every macro clock pin is behind its own gate, as in release 1.1, which makes
28 gates. The areas are those of the macros' LEF outlines (702.24 um2 for a
256x64, 280.90 um2 for the 128x64, 234.08 um2 for a 64x64 and 102.14 um2 for
the 32x46).

=====================  ========================  ======  =====  ==========
array                  shape                     macros  gates  area (um2)
=====================  ========================  ======  =====  ==========
input buffer           ``fakeram_256x64``        6       6      4,213.4
FFT delay 512          ``fakeram_256x64``        1       1      702.2
FFT delay 256          ``fakeregfile_128x64``    1       2      280.9
FFT delays 128 and 64  ``fakeregfile_64x64``     2       4      468.2
FFT delay 32           ``fakeregfile_32x46``     1       2      102.1
bin state              ``fakeram_256x64``        8       8      5,617.9
correlator even bins   ``fakeram_256x64``        1       1      702.2
reference table        ``fakeram_256x64``        4       4      2,809.0
total                                            24      28     14,896.0
=====================  ========================  ======  =====  ==========

Size by unit
~~~~~~~~~~~~

The first synthesis of the part (``make two-synth``, ``build/2ch/synth``)
gives 74,542 standard cells of 12,417.1 um2 before the scan swap, 23,348
flops and the 28 clock gates, with an SLVT share of 20.9%.
``make two-unit-sizes`` synthesizes the same RTL with each unit kept whole,
as the block's table in section Size does, and writes the table below
(``build/2ch/unit_sizes/unit_sizes.rst``, on the RTL of ``bf44217``). Keeping
the units whole costs 2,275 cells (3.1%). It adds 2,521 inverters at the
units' borders, saves 246 other cells, and leaves the flops and the area as
they are.

==================  ======  =======  ======  =========  ==========  ======
unit                places  cells    flops   inverters  area (um2)  macros
==================  ======  =======  ======  =========  ==========  ======
sample_fifo         1       2166     686     631        332         0
input_buffer        1       2422     1121    781        427         6
fft                 1       23240    3265    5686       3057        5
power_unit          1       9823     3000    2061       1599        8
correlator          1       18037    4867    2639       2981        1
frame_sched         1       915      272     269        131         0
ref_table           1       2018     779     633        328         4
decision            1       12723    6452    1771       2488        0
report_fifo         1       2828     2262    175        713         0
reg_bridge          1       504      166     169        75          0
reg_block           1       2101     472     587        282         0
reset_sync          3       18       6       3          3           0
top level           1       22       0       7          2           0

a lane                      55688    12939   11798      8396        20
shared                      21129    10409   3614       4021        4
total                       76817    23348   15412      12417       24
==================  ======  =======  ======  =========  ==========  ======

Against the block:

=================  ===============  ===============
part               block            two-chain part
=================  ===============  ===============
a lane             55,634 cells     55,688 cells
shared             24,334 cells     21,129 cells
units kept whole   135,603 cells    76,817 cells
flat               132,045 cells    74,542 cells
flops, flat        36,399           23,348
=================  ===============  ===============

A lane is the block's lane within 0.1%. The block's figures come from
``7539b5b``, before release 1.2, whose change adds a few gates to
``reg_block`` and ``sample_fifo``. The shared units lose 3,205 cells:

* The decision unit adds the results of two chains instead of four, which
  takes 3,129 cells and 202 flops off it. Its rings of score sums and of
  ``SA`` sums are kept for each parity whatever the chain count, so most of
  its flops stay.
* The frame scheduler's write-data register holds one lane's 64 bits, which
  takes 64 flops and 113 cells off it.

The block's lane and shared figures put a part at one lane at about 80,000
cells, which the locked limit of 160,000 doubles. The flat netlist has 74,542.

Outline
~~~~~~~

The outline follows the block's rule. The floorplan script takes the cell
area of the netlist as synthesised, before it swaps the flops, and the
utilisation check reads the floorplan before the swap, so the block's 55.6%
and the part's 56% are measured alike.

=========================================  ===============
item                                       value
=========================================  ===============
standard cells, as synthesised             12,417.1 um2
macros                                     14,896.0 um2
cells and macros                           27,313.1 um2
core at 56%                                48,773 um2
core at 1.5:1                              270.5 x 180.3 um
=========================================  ===============

The width is taken in whole sites and the height in a row count four above a
multiple of eight, so that the macros' M4 pins at the top and bottom edges
lie on tracks:

=====================  ====================  =========================
item                   size                  note
=====================  ====================  =========================
core                   270.486 x 180.360 um  5009 sites, 668 rows
die                    272.646 x 182.520 um  1.49:1, east-west
utilisation            56.0%                 as synthesised
utilisation            59.5%                 after the scan swap
core margin            1.08 um               four rows
=====================  ====================  =========================

The swap replaces every ``DFFHQN`` flop by the ``SDFH`` of the same drive
and threshold, which is 0.270 um wider (``DFFHQNx1`` 1.080 um, ``SDFHx1``
1.350 um), so the 23,348 flops add 1,702.1 um2. The die takes 49,763 um2,
57% of the block's 87,970 um2. Each row needs about 250 um at 11 um channels
against a core width of 270.5 um, so the outline did not have to move towards
1.6:1.

Floorplan
~~~~~~~~~

Two macro rows run east-west along the north and south core edges, and the
standard cells fill the band between them, from y = 43.08 um to 139.44 um.
Macros stand in facing pairs, the west one mirrored (MY) and the east one in
R0, around a pin channel, so the address, data and enable registers of both
macros of a pair share the channel, as in the block. The script starts the
channels at 11 um and gives each row's spare length to them, keeping 1 um
between pairs, which makes the north channels 13.498 um and the south ones
13.878 um. Each macro's M4 pins lie on tracks. With R0 and MY a south macro
flush with the core edge has its pins half a track off, so the south row
stands 0.024 um above the edge.

=====  ====================================================================
row    pairs, west to east
=====  ====================================================================
north  input buffer banks 0, 1 and 2 (chain 0 facing chain 1), FFT delays
       256 and 128 (register files), bin-state banks 0 and 1 (chain 0
       facing chain 1)
south  FFT delays 64 and 32 (register files), FFT delay 512 facing bin
       state chain 0 bank 2, chain 1 bank 2 facing chain 0 bank 3, chain 1
       bank 3 facing the correlator's even bins, reference banks 0 and 1,
       reference banks 2 and 3
=====  ====================================================================

The places follow the data flow, which runs west to east through the band:
the sample FIFO at the west edge beside the sample pins, the input buffer's
logic, the FFT, the correlator and the power unit, and the decision unit and
report FIFO at the east edge beside the report pins.

* The input buffer's six banks take the north row's west end, above the
  sample FIFO and the scheduler.
* The SRAM of FFT stage 1 and the register files of stages 4 and 5 take
  the south row's west end, below the FFT's logic. The register files of
  stages 2 and 3 stand in the north row just east of the input buffer, at
  x = 143.8 to 174.6 um, east of the core centre, so the hops from stage 1 to
  stage 2 and from stage 3 to stage 4 cross the band (about 250 um for the
  second). The first layout met setup with them. A pair at the north row's
  west end would shorten both hops (design review, T8).
* The bins of a frame visit the bin-state banks in turn (bank ``q mod 4``),
  so banks 0 and 1 of both chains go to the north row and banks 2 and 3 to
  the south row, and the power unit reaches both halves alike.
* The correlator's even-bin bank and the reference table take the south
  row's east half. The table now feeds one correlator.

We tried the south row flipped (R180 and MX), as the block has it. The first
global route's overflow fell by half, but placement ended 28 ps worse, so
the plan keeps R0 and MY. In R0 the south macros' read-data pins face the
die edge, and the reference table's read nets cross two macros on M6. The
router clears this without overflow.

Signal pins lie in the spans of the block's rules, from the part's own table
(``flow/two_chain/pins.tsv``, generated by ``flow/two_chain/pin_table.py``):
samples on the west edge and the report on the east edge, both within the
band, the register port in the middle half of the north edge, and
``clk_core``, ``rst_core_n`` and the scan ports on the south edge, with
``clk_core`` and ``rst_core_n`` within 10 um of its centre. That span falls
on a south macro, so these pins lie under the macro row and their nets leave
on M5. Every channel row piece gets a tap, as in the block (design review,
R6).

Power grid
~~~~~~~~~~

The grid is the block's, with rails on M1 and M2, straps on M5 to M8, and M9
straps of 1.6 um as the supply pins, 10.8 um apart for each net. M5 straps
at 1.08 um join the macros' M4 bars. On the part's core the M9 straps fall
at the block's positions from the west edge, which gives 25 VDD straps
(x = 8.48 + 10.8k um) and 25 VSS straps (x = 3.08 + 10.8k um), k = 0 to 24,
each about 180.4 um long, against the block's 33 and 34.

The power is about 146 mW (see Power estimate), 208 mA at 0.7 V against
about 340 mA in the block. Sign-off adds the assumed power of each macro,
1.2 mW for a 256x64 and 0.6 mW for a smaller one, 26.4 mW for the part's 24,
and takes every M9 strap as an ideal source. The drop therefore comes from
the grid below M9, which is the block's, and follows the local power density
rather than the length of the straps. The mean density is 2.98 mW per
1,000 um2 of core against 2.75 in the block, about 8% more. The assumed power is densest in
the small register files (0.6 mW on the 102.1 um2 of the 32x46 is 5.9 mW per
1,000 um2), and the block's worst drop lay at its 32x46 memories. We
therefore expect the worst drop at the FFT's delay 32 again and near the
block's 1.77% on VDD and 1.72% on VSS, within the limit of 3%.

Clock tree
~~~~~~~~~~

The tree is built as in the block. ``clk_core`` runs from its south pin to
two root buffers at the die centre, one for the registers and one for the
macros. The registers' root has the block's three delay stages, which buy the
macros their clock lead. The macros' tree has a buffer for each half of a
macro row, and each of the 28 gates sits in its pin channel at its macro's
clock pin.

With two macro rows the macros' tree has four row halves over 12 pin channels,
against six over 22 in the block. Each row half drives six to eight gates,
against up to 18. By the planned places every row half lies more than 100 um
from the root, the south row's east half only just, so each is planned with a
repeater half way, where the block's centre row had none. The clock tree stage
reports the row halves and their repeaters.

Both checks of the block hold unchanged. The insertion delay is at most
380 ps at every register and macro clock pin, through the gates. The SRAM
clock lead is at least 45 ps at the fast corner from each macro clock pin,
behind its gate, to the mean clock of the registers that feed the macro
(design review, R5).

We estimate the largest ``clk_core`` insertion at the slow corner below the
block's 350.5 ps (run F5), at about 320 to 350 ps. The trunk from the south
pin to the root is 94.5 um against 121.5 um, no register lies more than
225 um from the root, against 303 um (Manhattan), and the registers' tree has 22,666
sinks against 35,141, which may take one of its buffer levels away. That level
would also come off the lead, which was 50.6 to 72.8 ps at the fast corner in
the block (F5). The lighter row halves give some of it back. If the least lead
falls below 45 ps, a fourth delay stage at the registers' root adds it, as the
third did in the block (about +6 ps of lead at the fast corner and +12 ps of
insertion at the slow one, run record C1). The clock tree stage prints the
lead at the slow corner, where the plan is 75 ps.

Scan chains
~~~~~~~~~~~

The part keeps ten chains, each within one clock domain: eight over the core
flops, one over the sample flops and one over the register flops. Every flop
of the synthesis is on a chain. The counts below are those of the synthesised
netlist by the clock port behind each flop.

======  ============  ==============  ===================================
chain   clock         flops           pins
======  ============  ==============  ===================================
0 to 7  ``clk_core``  2,833 or 2,834  ``scan_in[7:0]``, ``scan_out[7:0]``
8       ``clk_smp``   599             ``scan_in[8]``, ``scan_out[8]``
9       ``clk_reg``   83              ``scan_in[9]``, ``scan_out[9]``
all                   23,348
======  ============  ==============  ===================================

The core flops are 22,666. The sample domain has 599, against 1,175 in the
block, because the sample FIFO's eight entries and its input register hold
64 bits rather than 128. At 100 MHz the longest chain shifts in 28.3 us,
against 43.9 us in the block.

Spare cells
~~~~~~~~~~~

The part carries release 1.2's spare groups (section Spare cells of the ECO),
with the same mix and the same grid of 30 um by 24.3 um from the core's lower
left corner, and no grid point within 8 um of a macro. Each flop's clock,
scan and data pins are tied, so the scan stitch, the clock tree and the
insertion and scan checks leave the spare flops out wherever the flow places
them.

On the part's core the grid has 9 columns (15 to 255 um from the core's west
edge) and 7 rows (12.15 to 157.95 um from its south edge). Three rows lie in
the band, 18.75, 43.05 and 67.35 um above its south edge. The next row up
falls 4.7 um below the north macros and is dropped, and the rows over the
macro rows are dropped too, except for two points that lie clear of every
macro: one in the notch above the register files of FFT delays 64 and 32 at
the south row's west end, and one in the notch below the register files of
delays 256 and 128 in the north row. The first layout has 29 groups, 348
cells, against 52 groups in the block.

The reach is longer than the block's at the north row. The highest row of
groups in the band lies 70.9 um below the centre of the highest cell row
(y = 110.43 um against 181.305 um), so the farthest cell, in a north
channel half way between two columns, is within 70.9 + 15.0 + 5.4 = 91.3 um of
a spare of every kind. The south row gives 81 um, as in the block. The part's
spare-reach check holds the layout to 92 um. The first layout reaches
85.5 um at most (AOI22x1), at an input buffer register in a north channel.

Power estimate
~~~~~~~~~~~~~~

The estimate takes release 1.1's power by unit in the sustained workload (run
F5) and keeps what one lane still has. Lane 0's figure includes its macros'
Liberty power.

=============================================  ========  ====================
unit                                           mW        source
=============================================  ========  ====================
one lane                                       71.9      F5, lane 0
reference table                                4.6       F5
decision unit                                  19.0      F5
report FIFO                                    7.9       F5
sample FIFO, scheduler, register bridge and    3.1       F5, the rest of its
register block                                           total
shared clock tree                              12.7      F5
24 macros, assumed by sign-off                 26.4      20 x 1.2 + 4 x 0.6
total                                          145.6
=============================================  ========  ====================

The goal is at most 150 mW, so the estimate leaves 4.4 mW. It leans to the
safe side. The reference table and the report FIFO keep their accesses, since
one read serves the lane and one report is made for each frame set. The
decision unit's rings keep their size and toggles. The shared clock tree,
however, has 35% fewer sinks, the sample FIFO half its width, and the larger
of the block's two lanes is taken. The release run measures the power.

Timing at one lane
~~~~~~~~~~~~~~~~~~

A lane's paths are the block's, with the same stage budget of 520 ps and
500 ps between distant registers (design review, R11). What changes:

* The reference table feeds one lane. Its read words ``ref_k`` and
  ``ref_km1`` load one correlator instead of two, so their fan-out halves, and
  the table sits beside that correlator at the south row's east end.
* The decision unit combines two chains. The sums over chains of ``S[j][r]``
  and ``SA[j]`` take two terms instead of four, and the energy flags come
  from two chains.
* The sample FIFO is 64 bits wide, so 64 data bits cross from ``clk_smp`` to
  ``clk_core`` and one input buffer takes them.
* The scheduler's FFT controls and lane 0's ``bin_valid`` and ``bin_q``
  drive one lane. Synthesis flags one net into the data and enable pins of
  112 registers, against 224 in the block, and leaves its buffers to the
  layout.
* The die is smaller and has one band, so paths run along the band rather
  than between bands. ``overflow_clear`` of release 1.2, which runs without
  a register from the bridge's access registers to the sample FIFO's
  overflow flag, is synthesized from the RTL here and placed with the rest.
  In the block it had 290 ps of setup slack over about 110 um (run E2).
* The synthesis estimates the layout's worst path at 12 ps over the core
  period (1.8%), from the report FIFO's ``rpt_valid`` register to its port,
  where the block's synthesis kept 3 ps. The block's layout met that output
  with 117.0 ps (F5), with the report FIFO beside the report pins as here.

The port budgets count from the mean clock arrival at the port registers as
in the block, so a shorter tree moves the views' reference arrivals and not
the budgets.
