P3: first layout of the two-chain part
======================================

The two-chain part (``lorikeet_cca_2ch``, ``LANES`` = 1) was synthesised,
laid out and routed for the first time on commits ``bf44217`` (synthesis)
and ``920ce28`` (layout), with ``make two-synth`` and ``make two-gds`` in the
cache build of that session. Its floorplan, pin table and spare stage are
its own, and the block's other stage scripts ran unchanged through links in
``flow/two_chain``. Synthesis took under a minute, the layout about five
minutes at 8 threads, and no stage used more than 2.5 GB.
A tidy of the part's floorplan script in ``b8bbea3`` rebuilt the floorplan
byte for byte, and the routed DEF and GDS kept their digests.

Synthesis and floorplan
-----------------------

Synthesis gave 74,542 cells (12,417.1 um2, 23,348 flops, 28 clock gates,
SLVT 20.9%) and 24 macros of 14,896.0 um2. The floorplan sized the core at
56.0%: 270.486 x 180.360 um, die 272.646 x 182.520 um (1.49:1). Both macro
rows fit with channels of 13.498 um (north) and 13.878 um (south), and no
macro has its M4 pins off the tracks. 239 pins were placed from the part's
table, 6,363 taps went into 2,303 row pieces (1,902 of them in channels), and
23,348 flops were swapped for scan flops (+1,702.1 um2).

Placement and global route
--------------------------

::

    worst slack max -24.50
    tns max -190.85

The 25 failing endpoints at placement (ideal clocks, SS, 5% OCV) were all
inside the FFT's twiddle multipliers and the power unit. The worst path runs
through six full adders with no net above 8.1 fF, so the cells and not the
floorplan set it; the block stood at -32.8 ps at the same stage and met
after the clock tree's repair. A global route on a copy of the placed
database ended with no overflow after four rounds (7,087 tracks over in the
first), 18.7% of the tracks in use. The first overflow lay at the south row's
east end, where the reference banks' read nets cross two macros on M6.

A trial with the south row flipped (R180 and MX, as the block has it) halved
the first route's overflow but placed at -52.5 ps, so the floorplan keeps R0
and MY.

Clock tree to GDS
-----------------

::

    Clock: 28 macro clock pins behind 28 gates on their own tree
    Clock: macro tree of 4 row halves over 12 pin channels
    Clock: macro clock lead at the slow corner 86.3 to 104.8 ps over 28 pins
    Spares: 29 groups of 12 cells
    Spares: 110091 fillers kept, 330 under spare cells

The router left 0 markers and 0 unrouted nets. The final stage's timing on
extracted wires read +17.0 ps setup at SS and +5.0 ps hold at FF.

Sign-off's partial run
----------------------

``signoff run signoff/lorikeet_cca_2ch.toml --only`` with every layout,
timing and logic group (``build/2ch/signoff_layout``) passed 19 checks
(size, structure, placement, grid, crossings, equiv, lvs, parasitics,
electrical, slack, corners, rtl, macros, routing, constrained, clocks, sdc,
exceptions, drc; antenna not applicable) in 23 minutes.

=====================  ===================  ==================
figure                 two-chain part (P3)  block, release 1.2
=====================  ===================  ==================
setup, func, SS        +20.3 ps             +26.8 ps
hold, func, FF         +4.5 ps              +3.5 ps
hold, func, SS         +17.7 ps             +18.4 ps
setup, shift, SS       +439.0 ps            +473.7 ps
mean core clock, SS    286.4 ps             n/a
placed cells           83,744               150,645
die                    49,763 um2           87,970 um2
utilisation, routed    61.6% (sign-off)     60.4%
wire length            573,180 um           n/a
DRC stock markers      102,909              173,467
=====================  ===================  ==================

Own checks
----------

``make two-own-checks two-check-release two-check-route`` and the two
equivalence targets passed, each with its bad cases failing:

* scan shift through 10 chains (8 of 2,833 or 2,834 flops on ``clk_core``,
  599 on ``clk_smp``, 83 on ``clk_reg``), 29 spare flops tied and off the
  chains;
* four-state reset on the netlist and the RTL;
* SLVT 24.6% of 83,744 cells, 24.7% without the spares;
* utilisation 56.0% at the floorplan, 60.2% placed, 61.2% routed;
* insertion at most 319.1 ps (``clk_core``, SS, both modes) against 380 ps;
* SRAM clock lead 48.4 to 59.3 ps at FF against 45 ps, input hold +16.5 ps
  at FF (estimate: typical-only SRAM views);
* spare reach at most 85.5 um (AOI22x1) against 92 um;
* release shapes in the netlists, DEF and GDS; route check clean;
* the synthesised and routed netlists proved equal to the part's RTL.

Not run here: the bench, coverage, mutants, gate simulation, power and IR
drop (they need the part's bench), the gate check, and the hand-off views.
The least SRAM clock lead, 48.4 ps, keeps only 3.4 ps over the rule.
