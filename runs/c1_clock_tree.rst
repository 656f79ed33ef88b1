C1: the core clock tree and the macros' lead
============================================

Runs of ``make cts`` on the placement of P2's flow (commits ``84472c6`` to
``9223db1``), 8 threads, slow and fast corners in one session, the flow's
constraints read again after the tree. Design review R5 asks that every SRAM
clock pin lead the registers that feed it by at least 45 ps at the fast
corner, because the SRAM views are typical only and keep their 50 ps hold at
every corner.

First tree. The tree builder took all 35,161 core sinks, macros included,
from one root at the die centre. Each macro clock pin was then joined to the
nearest tree net that arrived 75 ps before its registers. Several macros hung
on one upper-level net with long wires, which slowed that branch by 150 ps:
setup fell to -158 ps, hold to -168 ps, and hold repair put in 15,340
buffers.

Macros on a tree of their own. The builder made the macros' tree seven levels
deep with one macro a leaf (latency 184 to 192 ps against 230 to 238 for the
registers), so the lead was 44 to 55 ps at the slow corner and about 30 at
the fast one. 3,294 SRAM inputs missed hold and repair added 8,743 buffers.
Building it again in a second call gave the same shape.

Hand-built macro tree. The script now puts one buffer in each macro pin
channel and one for each half of a macro row, fed from a second root buffer
at the die centre. Its long wires do not speed up at the fast corner as
buffers do, so the lead at the fast corner was only 6.5 ps at the far rows
with 67.8 ps at the slow corner. A repeater half way on each row half longer
than 100 um and one, then two, delay stages at the registers' root gave the
figures below.

================================  ==========  ==========  ==========
registers' root                   none        one stage   two stages
================================  ==========  ==========  ==========
macro lead, slow corner (ps)      20.8-62.2   85.0-145.5  89.0-138.4
macro lead, fast corner (ps)      6.5 (least) 41.9-75.2   49.5-84.8
SRAM input hold before repair     -16.2 ps    +7.5 ps     +13.9 ps
hold buffers, whole stage         11,608      2,564       4,021 (routed)
clk_core insertion, slow corner   not read    325.3 ps    340.5 ps
================================  ==========  ==========  ==========

The last column is the routed layout of ``9223db1`` (``make check-insertion
check-sram-hold``, extracted wires): insertion at most 340.5 ps at every
register and macro clock pin in both modes against 380 ps, worst hold slack
at the SRAM inputs +13.9 ps at the fast corner and +82.2 ps at the slow one,
96 hold buffers in the SRAM inputs' fan-in. The register tree has eight
levels of SLVT buffers under the two LVT delay stages, skew 10.6 ps in the
builder's own estimate.

The wire estimate for clocks is M5's (the platform's default is 2.7 times
its resistance). Trunk and upper clock nets route on M6 and M7.

A third stage. Port buffers (``7e20dbe``) moved the logic enough that the
least lead at the fast corner fell to 40.9 ps on ``fb189d0`` (lane 1's
bin-state bank at the south row's east half), with hold there still +11.1 ps.
A third LVT delay stage (``8c5a6f0``) gave:

=================================  ===========  ===========
routed layout                      ``fb189d0``  ``8c5a6f0``
=================================  ===========  ===========
macro lead, fast corner (ps)       40.9-79.3    46.9-87.6
macro lead, slow corner (ps)       80.0-129.9   93.0-143.7
SRAM input hold, fast corner       +11.1 ps     +13.0 ps
clk_core insertion, slow corner    339.1 ps     351.5 ps
setup, slow / hold, fast (flow)    +15.1 / +5.9 +17.1 / +5.8
=================================  ===========  ===========
