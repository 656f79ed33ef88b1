S1: first synthesis and the choice of LANES
===========================================

The first synthesis of the complete RTL (commit ``90c5ed7``, ``make synth``,
slow corner, LVT and SLVT) gave 155,499 cells at ``LANES`` = 2, of them 36,497
flops, against the planned 85,000. A trial on the RTL of an hour earlier had
given 193,536 cells and 45,132 flops.

Diagnosis. The library's only scan-swappable flop, DFFHQN, has an inverted
output, so most registers cost a flop and an inverter (26,600 of 40,000
inverters sat behind a flop), and every register that holds its value costs a
select gate as well. The four wide register files of the design were the
correlator's 64 complex sums (one adder each), the power unit's 32 subchannel
sums (one adder each), the decision unit's per-parity score sums and the
report FIFO. Synthesized alone, the units were:

============  ========  =======
unit          cells     flops
============  ========  =======
fft           23,196    5,692
correlator    22,185    5,817
power_unit    11,518    4,062
decision      15,861    6,664
report_fifo   6,081     2,229
sample_fifo   3,380     1,326
============  ========  =======

Fix. The sums now sit in rings that step once a bin and share one adder for
each value that changes in a cycle, the W8 and W16 twiddles are constant
shift-and-add multipliers, the general twiddles use three products, and the
decision unit and report FIFO keep their stores in rotating rings. Commits
``45d0d7e``, ``8384973``, ``d59e265``, ``2aae6e6``, ``ec21604`` and the FFT
commits after them give the figures in their messages.

=================================  ==========  ===========  ========
synthesis                          LANES = 2   LANES = 1    flops
=================================  ==========  ===========  ========
``90c5ed7`` (S1)                   155,499     not run      36,497
``793c5f4`` (S2)                   127,592     72,243       33,945
=================================  ==========  ===========  ========

Choice. By cell count alone ``LANES`` = 1 (72,243) lies nearest the planned
85,000, and it would also fit the sign-off machine, which takes about
110,000 synthesized cells in one level. ``LANES`` stays 2 for now: the
specification, the bench and its cases are for four chains and 44 macros, and
the area work is not finished. The size stays open in ``signoff/pending``
with its figure. If the next round of area work cannot bring ``LANES`` = 2
near 110,000 cells, the block goes to ``LANES`` = 1 before RTL freeze.

Outcome. ``LANES`` = 1 was not taken. The requirements accept one or two
lanes, but the block is specified for four chains and 44 macros, so
``LANES`` = 2 stays, and the full sign-off then ran on this machine at that
size (37.9 GB at most in run F2). The size is now derived unit by unit from
synthesis in the specification's section Size.
