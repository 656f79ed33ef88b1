Lorikeet-CCA interface
======================

This page gives what is seen at the block's ports and registers. The
behaviour behind them is in the specification (``doc/specification.rst``).
``LANES`` is 2 unless noted, which gives four chains.

Ports
-----

================  =====  =====================  ============  ======  =====================
port              dir    width                  clock         side    budget
================  =====  =====================  ============  ======  =====================
``clk_core``      in     1                                    south
``rst_core_n``    in     1                      async         south
``clk_smp``       in     1                                    west
``rst_smp_n``     in     1                      async         west
``clk_reg``       in     1                                    north
``rst_reg_n``     in     1                      async         north
``smp_valid``     in     1                      ``clk_smp``   west    input 1.4 ns
``smp_data``      in     ``64*LANES``           ``clk_smp``   west    input 1.4 ns
``rpt_valid``     out    1                      ``clk_core``  east    output 350 ps
``rpt_ready``     in     1                      ``clk_core``  east    input 350 ps
``rpt_last``      out    1                      ``clk_core``  east    output 350 ps
``rpt_data``      out    64                     ``clk_core``  east    output 350 ps
``reg_req``       in     1                      ``clk_reg``   north   input 4.5 ns
``reg_ack``       out    1                      ``clk_reg``   north   output 4.5 ns
``reg_write``     in     1                      ``clk_reg``   north   input 4.5 ns
``reg_addr``      in     12                     ``clk_reg``   north   input 4.5 ns
``reg_wdata``     in     32                     ``clk_reg``   north   input 4.5 ns
``reg_rdata``     out    32                     ``clk_reg``   north   output 4.5 ns
``scan_en``       in     1                      static        south
``scan_mode``     in     1                      static        south
``scan_in``       in     10                     shift clock   south
``scan_out``      out    10                     shift clock   south
================  =====  =====================  ============  ======  =====================

Budgets count from the mean clock arrival at the port registers, with a
minimum of 0 ns in both directions. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

Every output is driven straight from a register of its clock. Every input
goes straight into a register of its clock, except the scan inputs, the two
static mode pins, the resets (which enter their synchronisers) and
``rpt_ready``, which enables the load of the report output registers.

Samples
-------

A sample set is transferred at a rising edge of ``clk_smp`` with
``smp_valid`` high. There is no back-pressure. Chain ``c`` is in bits
``[32c+31:32c]`` of ``smp_data``, I in the lower and Q in the upper half,
both signed. ``smp_valid`` may be low in any cycle, and each gap delays the
frames that include it. A gap in the last 192 samples of a started frame
makes the frame bad if the core then reads a sample before it is written.

Samples are dropped while either the sample side or the core side is in
reset, and while the FIFO is full. A sample in the first two ``clk_smp``
cycles after ``rst_smp_n`` rises is dropped. Samples in the six ``clk_smp``
cycles after ``rst_core_n`` rises may be dropped or accepted. Every later
sample is accepted.

While ``CTRL.enable`` is 0, the core reads and discards samples. Framing
restarts at sample 0 with the first sample that the core reads after
``CTRL.enable`` rises, after a core reset and after a sample-side reset. A
bench that needs exact sample numbers holds ``smp_valid`` low while it sets
``CTRL.enable``.

When framing stops, because ``CTRL.enable`` falls or a sample-side reset
reaches the core, the frame set being read is reported bad. A frame set whose
read has ended is reported as usual, after the flush if no sample follows,
also while the block is disabled. A ready frame set that has not started is
counted in ``FRAMES_LOST`` and not reported, and one that is not yet ready is
dropped.

Reports
-------

A report is 17 beats of 64 bits on a valid/ready port clocked by
``clk_core``. A beat transfers at a rising edge with ``rpt_valid`` and
``rpt_ready`` both high. Once ``rpt_valid`` is high it stays high, with the
same beat, until the beat transfers. With ``rpt_ready`` high the beats of a
report come in consecutive cycles. After a beat that had to wait,
``rpt_valid`` can be low for up to 16 cycles before the next beat of the same
report. ``rpt_last`` marks beat 16. Reports are never interleaved. A core
reset empties the report FIFO and drops ``rpt_valid`` within three core
cycles, even in the middle of a report.

One report is made for each frame set, that is, the frames of one parity
that the lanes finish together. Beat 0 is the header:

=========  ==========================================================
bits       field
=========  ==========================================================
63:60      ``0xA``
59         bad: the frame set was bad, and its results were not used
58         parity: 0 for the even chains' frames, 1 for the odd chains'
57:48      0
47:32      frame number ``k``, modulo 2^16
31:16      preamble present, bit ``j`` for subchannel ``j``
15:0       energy busy, bit ``j`` for subchannel ``j``
=========  ==========================================================

Beat ``1 + j`` describes subchannel ``j`` (0 to 15):

=========  ==========================================================
bits       field
=========  ==========================================================
63:60      the spectrum with the best sum (an entry of the reported frame
           set's copy of ``REF_SEL[j]``)
59:56      energy flags of chains 3 to 0 for subchannel ``j``
55:32      ``min(2^24 - 1, (sum over chains of SA[j]) >> 16)``
31:0       ``min(2^32 - 1, best score sum)``
=========  ==========================================================

Flags and metrics come from the newest good result of every chain, as the
specification's decision unit describes. With ``LANES`` = 1, chains 2 and 3
are absent and their bits are 0. The sums run over the ``2 * LANES``
chains present, and ``PRE_THRESH`` is compared with the best score sum, so
at ``LANES`` = 1 a threshold gives each chain the sensitivity that twice that
threshold gives it at ``LANES`` = 2. A driver scales ``PRE_THRESH`` by the
``LANES`` field of ``ID``.

Register handshake
------------------

The register port is a four-phase request/acknowledge handshake synchronous
to ``clk_reg``:

1. The requester drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
   raises ``reg_req``. They stay stable until ``reg_ack`` is high.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from that edge until ``reg_ack`` falls. For a
   write, ``reg_rdata`` is 0.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack``. The requester may raise ``reg_req`` again in
   the cycle after it sees ``reg_ack`` low.

``reg_ack`` rises at the third ``clk_reg`` edge after the one that first
samples ``reg_req`` high. A table access is later by up to 256 core cycles
while it waits for its bank, and by up to 256 more while it waits for a clear.
``reg_ack`` is low while the register side is in reset.
Because ``rst_reg_n`` is synchronised, ``reg_ack`` can still rise at either of
the two ``clk_reg`` edges after the pin falls; from the third edge on it is
low. The staging register of the reference table has no reset, so a
requester writes the lower half before the upper half after any reset.

Registers
---------

Addresses are word addresses on ``reg_addr``. Reads of unlisted addresses
return 0, and writes to them are acknowledged and ignored. Bits outside the
listed fields of an RW register read 0 and ignore writes. Shadowed registers
read back as written and take effect as the specification says.

========  ===================  ====  ===========  =============================================
address   name                 type  reset        fields
========  ===================  ====  ===========  =============================================
0x000     ``ID``               RO    0x4C4B_0102  bits 3:0 ``LANES``; bits 11:8 ``REVISION``
0x001     ``CTRL``             RW    0            bit 0 ``enable``; bit 1 ``ref_clear`` (write 1 to
                                                  start, reads 1 until done)
0x002     ``STATUS``           W1C   0            bit 0 ``fifo_overflow`` (sticky; write 1 to
                                                  clear; cleared by a core reset)
0x003     ``AVG_CTRL``         RW    0x0006_0102  shadowed; bits 3:0 ``a``, 11:8 ``d``, 19:16 ``u``
0x004     ``ENERGY_RATIO``     RW    0x0000_0020  shadowed; bits 7:0 ``R``, in units of 1/16
0x005     ``PRE_THRESH``       RW    0x0001_0000  shadowed; 32-bit preamble threshold
0x010+j   ``REF_SEL[j]``       RW    0x0000_3210  shadowed; bits ``4r+3:4r`` spectrum for ``r``
0x020     ``FRAMES_DONE``      RO    0            frame sets that reached the decision unit
0x021     ``FRAMES_LOST``      RO    0            frame sets skipped before they started, by
                                                  an overwrite or when framing stops
0x022     ``FRAMES_BAD``       RO    0            frame sets marked bad
0x023     ``REPORTS_DROPPED``  RO    0            reports that found the FIFO full
0x800+    reference table      RW                 address ``0x800 + 2k + h``: half ``h`` of bin
                                                  ``k``'s word
========  ===================  ====  ===========  =============================================

The counters are 32 bits, wrap, and are cleared only by a core reset.

``ID`` reads ``0x4C4B_0000`` with ``LANES`` in bits 3:0 and ``REVISION`` in
bits 11:8. ``REVISION`` is 1 in release 1.2, the first release whose
``STATUS`` clears by a write, and a later functional revision counts it up.
Releases 1.0 and 1.1 read 0 there, so a driver takes ``REVISION`` of 1 or more
as a ``STATUS`` that clears by a write. Bits 15:12 and 7:4 read 0.

``STATUS.fifo_overflow`` is set when the core detects that the sample FIFO
dropped a sample because it was full. Samples dropped while either side is in
reset do not count. The sample side tells the core through a synchroniser, so
the core detects an overflow one to three core cycles after the ``clk_smp``
edge at which the sample was dropped. A write to ``STATUS`` with bit 0 set
clears the bit in the core cycle in which the core performs the write. An
overflow that the core detects in that same cycle leaves the bit set, and one
detected later sets it again. A write with bit 0 clear changes nothing, and
the other bits of ``STATUS`` ignore writes and read 0. A core reset clears the
bit. Note that an overflow detected after a read of ``STATUS`` and before the
cycle of the clearing write is cleared with it, unseen by that read.

A write to the reference table with ``h`` = 0 loads the staging register. A
write with ``h`` = 1 writes ``{reg_wdata, staging}`` into bin ``k``'s word. A
read returns half ``h`` of the stored word.

Where requests meet
-------------------

==================================================  ==============================================
case                                                outcome
==================================================  ==============================================
register access and correlator read on one          the correlator wins; the access waits for the
reference bank                                      first idle cycle of its bank (at most 256)
reference write while frames use the bin            a frame in its odd half may use the old or the
                                                    new word for that bin; the order is free
upper-half write with no lower-half write since     the staging register's old contents are written
the last commit
``ref_clear`` and a table access                    the access waits until the clear is done
``ref_clear`` and a frame in its odd half           each bin uses the old word or the cleared one
shadowed write and a frame boundary                 a frame set whose first bin leaves the FFT
                                                    after the write is performed uses the new value
                                                    for its bins, scores, flags and decision; a
                                                    frame set whose first bin has left keeps the
                                                    old one
counter read and increment in one cycle             the read returns the old value; the increment
                                                    is kept
report FIFO full                                    the whole report is dropped and
                                                    ``REPORTS_DROPPED`` counts it
register access during a core reset                 it waits and is performed after the reset; an
                                                    access acknowledged before the reset
                                                    completes with its data; an upper-half table
                                                    write commits the lower half staged before
                                                    the reset
register side reset during an access                the access is dropped unacknowledged; it may
                                                    have been performed (a ``STATUS`` write may have
                                                    cleared ``fifo_overflow``)
``reg_req`` still high after ``rst_reg_n`` rises,   a new request: it is performed, a second time
also one held through the reset                     if the first was, and acknowledged
sample in the first cycle after ``rst_smp_n``       dropped
rises
report in progress at a core reset                  abandoned; ``rpt_valid`` falls within three
                                                    core cycles
``STATUS`` clear and an overflow detected in the    ``fifo_overflow`` stays set
same core cycle
``STATUS`` read and an overflow detected in the     the read returns the old value; the bit is set
same core cycle
sample side reset or core reset after a ``STATUS``  ``fifo_overflow`` stays clear; the reset itself
clear                                               is no overflow
``STATUS`` clear during a core reset                the reset clears ``fifo_overflow``; the write
                                                    waits, is performed after the reset and clears
                                                    an overflow detected before its cycle
==================================================  ==============================================
