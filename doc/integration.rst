Lorikeet-CCA integration notes
==============================

Lorikeet-CCA is delivered as one hard block for ASAP7: a flat routed layout
of 362.016 x 243.000 um with 44 SRAM macros, three asynchronous clocks, its
supply on M9 and its signal pins on M4 and M5. The behaviour at the ports
is in the interface specification, and the block's own derivations are in
the specification.

Every figure names the run and the commit it comes from. F5 is the first
sign-off run of release 1.1, the steps of ``make signoff`` on a clean
checkout of ``ff0f977``: its sign-off report, its own checks and its views.
F6 repeated those steps on ``2112b18``, the release commit, and then the
release run of the sign-off command, both ending ``SIGNOFF PASS`` with F5's
figures, so the tables keep F5's name. F3 and F4 are the sign-off runs of
release 1.0 (``bccdf7e`` and ``98576a0``), whose DEF and netlist are byte
for byte the same. Their figures stay where a comparison
with release 1.0 matters. Each table has a run column. Figures that pass
through the SRAM macros rest on typical-only views and are estimates.

Outline and orientation
-----------------------

The outline was fixed at RTL freeze and does not change with later layouts.

===========  ============================================  ====================
item         value                                         run, commit
===========  ============================================  ====================
die          362.016 x 243.000 um, 1.49:1, wide east-west  fixed at ``649b18e``
core         359.856 x 240.840 um, 1.08 um inside the die  fixed at ``649b18e``
             edge
abstract     ``CLASS BLOCK``, origin at the lower left     F5, ``ff0f977``
             corner, no ``SYMMETRY`` statement
obstruction  M1 to M9 and the Vt layers over the whole     F5, ``ff0f977``
             outline, pins left open
===========  ============================================  ====================

The block is built in R0: samples on the west edge, reports on the east, the
register port on the north, and the core clock, core reset and test pins on
the south. M9 runs north-south and the pins sit on M4 and M5 in their own
directions, so the block may be mirrored (MX, MY, R180) but never turned by
90 degrees. A mirror moves the supply straps (see Power) and the pins with
it, which the top floorplan must follow.

Pins
----

Signal pins are 0.024 um wide and 0.084 um deep, on the M4 tracks of the
west and east edges and the M5 tracks of the north and south edges (0.048 um
pitch, 0.012 um offset), and at least two tracks apart. The floorplan of
release 1.1 places every signal pin where release 1.0 had it. Release 1.1
keeps every pin of F3, supply straps included, at the same place and with the
same shape, which was checked on F5's DEF. The delivered LEF is the
reference. Positions are along the edge from the lower left corner, in um.

=====  =====  =============================  ==================  =================
edge   layer  pins                           position (um)       run, commit
=====  =====  =============================  ==================  =================
west   M4     ``smp_data[63:0]`` (lane 0)    182.028 to 199.884  F3, ``bccdf7e``
west   M4     ``smp_valid``                  166.476             F3, ``bccdf7e``
west   M4     ``rst_smp_n``                  166.572             F3, ``bccdf7e``
west   M4     ``clk_smp``                    142.572             F3, ``bccdf7e``
west   M4     ``smp_data[127:64]`` (lane 1)  43.116 to 62.220    F3, ``bccdf7e``
east   M4     ``rpt_data[63:0]``             139.308 to 182.124  F3, ``bccdf7e``
east   M4     ``rpt_valid``                  160.620             F3, ``bccdf7e``
east   M4     ``rpt_last``                   160.716             F3, ``bccdf7e``
east   M4     ``rpt_ready``                  153.132             F3, ``bccdf7e``
north  M5     ``reg_wdata[31:0]``            227.244 to 237.324  F3, ``bccdf7e``
north  M5     ``reg_addr[11:0]``             227.340 to 233.484  F3, ``bccdf7e``
north  M5     ``rst_reg_n``                  228.204             F3, ``bccdf7e``
north  M5     ``reg_write``                  232.716             F3, ``bccdf7e``
north  M5     ``reg_req``                    233.100             F3, ``bccdf7e``
north  M5     ``clk_reg``                    236.652             F3, ``bccdf7e``
north  M5     ``reg_ack``                    242.700             F3, ``bccdf7e``
north  M5     ``reg_rdata[31:0]``            243.372 to 247.884  F3, ``bccdf7e``
south  M5     ``scan_in[9:0]``               20.268 to 335.724   F3, ``bccdf7e``
south  M5     ``scan_out[9:0]``              23.628 to 347.052   F3, ``bccdf7e``
south  M5     ``scan_mode``                  143.916             F3, ``bccdf7e``
south  M5     ``rst_core_n``                 176.748             F3, ``bccdf7e``
south  M5     ``clk_core``                   185.964             F3, ``bccdf7e``
south  M5     ``scan_en``                    191.820             F3, ``bccdf7e``
=====  =====  =============================  ==================  =================

Keep-out
--------

Nothing of the top may lie over the block: the abstract obstructs every
routing layer across the outline, and the block's own M8 and M9 straps run
across it. Only the top's M9 supply straps may land on the block's M9 pins.

Around the block we suggest the keep-out that the block keeps around its own
macros: rows cut 2 um from the outline, with a tap at the end of every cut
row (the kit's tap rule is 30 um), and the top's straps below M9 stopped
1 um from the outline. The pins leave straight out on M4 and M5 and need no
channel beyond that. This keep-out has not been tried at a top level.

Power
-----

The block has one supply and one ground, ``VDD`` and ``VSS``, and no ring.
Its pins are the M9 straps of its own grid, which run the full core height
and are joined inside through M8, M7, M6 and M5 to the cell rails and to the
M4 supply bars of every macro.

===  ======  ======  ===========================  =================
net  straps  width   strap centres, x in R0 (um)  run, commit
===  ======  ======  ===========================  =================
VDD  33      1.6 um  8.48 + 10.8k, k = 0 to 32    F3, ``bccdf7e``
VSS  34      1.6 um  3.08 + 10.8k, k = 0 to 33    F3, ``bccdf7e``
===  ======  ======  ===========================  =================

Every strap runs from y = 1.071 to 241.929 um. M9 is the kit's top routing
layer, so the top grid must come in on M9 itself: its VDD and VSS straps run
north-south over the block exactly on these positions (mirrored with the
block where it is mirrored) and are fed from the top grid beyond the north
and south edges. All 67 straps must be joined, because the figures below
assume that each of them is supplied.

===============================================  ==============  ==============  =================
figure                                           release 1.1     release 1.0     run, commit
===============================================  ==============  ==============  =================
power in the sustained workload, typical corner  238.2 mW        382.6 mW        F5, ``ff0f977``
of which macros                                  111.6 mW        255.6 mW        F5, ``ff0f977``
of which registers                               77.7 mW         77.8 mW         F5, ``ff0f977``
of which clock tree                              27.3 mW         27.9 mW         F5, ``ff0f977``
of which other logic                             21.6 mW         21.3 mW         F5, ``ff0f977``
leakage, within the above                        6.3 mW          6.3 mW          F5, ``ff0f977``
static IR drop on VDD (limit 3%)                 1.77%, 12.4 mV  2.67%, 18.7 mV  F5, ``ff0f977``
static IR drop on VSS (limit 3%)                 1.72%, 12.1 mV  2.61%, 18.3 mV  F5, ``ff0f977``
===============================================  ==============  ==============  =================

Release 1.0's figures are those of F3, which F4 repeated. Every macro clock
pin is behind a clock gate in release 1.1, so a macro takes a clock edge only
in a cycle in which it reads or writes, and most of the saving is on the
macros. Their power is what their Liberty views give at the workload's
activity (63.6 mW in F5, 207.6 mW in F3) plus the power the project assumes
for each macro: 1.2 mW for a 256x64 and 0.6 mW for a smaller one, 48.0 mW
for the 36 and 8 macros. The figures of power and IR drop are estimates,
because the SRAMs' views are typical only. The worst drop on both rails lies
at the FFT's 32x46 delay memories in the centre macro row. The analysis takes
every M9 strap as an ideal source, so the drop along the top's straps to the
block comes on top of it, and the chip's budget must hold both. The average
current is about 340 mA at 0.7 V.

Clocks
------

The three clocks are mutually asynchronous, and no path between them needs
balancing. Each enters at its own pin and has its own tree.

============  =========  =============================================  =================
clock         period     pin and root                                   run, commit
============  =========  =============================================  =================
``clk_core``  694.44 ps  south pin at x = 185.964 um, one trunk to two  F5, ``ff0f977``
                         root buffers at the die centre (181.8, 121.9
                         um), one for the registers and one for the 44
                         macros
``clk_smp``   3.125 ns   west pin at y = 142.572 um, root buffer at     F5, ``ff0f977``
                         (19.9, 145.7 um)
``clk_reg``   10 ns      north pin at x = 236.652 um, root buffer at    F5, ``ff0f977``
                         (238.0, 241.8 um)
============  =========  =============================================  =================

Every macro clock pin is behind a clock gate in release 1.1 (the
specification's section Clock gating). The macros' root buffer feeds a buffer for each half
of a macro row, and each of the 52 gates sits in its macro's pin channel and
drives that one clock pin. The registers are not gated, and their tree is
built as in release 1.0.

The insertion delay from each clock pin to the clock pins of its registers
and macros comes from the project's own insertion check on extracted wires,
which holds ``clk_core`` to 380 ps. The functional and shift modes give the
same figures.

============  ======  =============  ============  =================
clock         corner  smallest (ps)  largest (ps)  run, commit
============  ======  =============  ============  =================
``clk_core``  slow    190.1          350.5         F5, ``ff0f977``
``clk_core``  fast    119.5          224.2         F5, ``ff0f977``
``clk_smp``   slow    114.6          144.6         F5, ``ff0f977``
``clk_smp``   fast    73.9           93.7          F5, ``ff0f977``
``clk_reg``   slow    66.2           79.4          F5, ``ff0f977``
``clk_reg``   fast    43.8           52.6          F5, ``ff0f977``
============  ======  =============  ============  =================

Release 1.0 had 353.8 ps at most on ``clk_core`` (F3). The smallest
``clk_core`` figures are those of the macro clock pins, which take their
clock ahead of the registers that feed them. Through the gates this lead is
50.6 to 72.8 ps at the fast corner and 90.6 to 115.1 ps at the slow corner
over the 52 pins, by the project's own SRAM hold check on F5 (55.4 to
88.2 ps at the fast corner in F4). The registers alone span 289.9 to
350.5 ps at the slow corner. For balancing with the front end and the MAC
only the port registers matter, and they sit close to the mean arrival of
their clock's registers.

============  ======  =================  ===============
clock         corner  mean arrival (ps)  run, commit
============  ======  =================  ===============
``clk_core``  SS      323.9              F5, ``ff0f977``
``clk_core``  TT      245.9              F5, ``ff0f977``
``clk_core``  FF      205.2              F5, ``ff0f977``
``clk_smp``   SS      132.3              F5, ``ff0f977``
``clk_smp``   TT      101.4              F5, ``ff0f977``
``clk_smp``   FF      85.2               F5, ``ff0f977``
``clk_reg``   SS      73.0               F5, ``ff0f977``
``clk_reg``   TT      56.9               F5, ``ff0f977``
``clk_reg``   FF      48.6               F5, ``ff0f977``
============  ======  =================  ===============

The registers on port paths lie within 7.3 ps of their clock's mean arrival
at every corner (sign-off's clocks check on F5, limit 30 ps).

The top tree should therefore reach the block's ``clk_core`` pin earlier by
about the mean arrival than the front end's and the MAC's registers on that
clock, and likewise ``clk_smp`` against the front end and ``clk_reg``
against the register master. The Liberty models carry these arrivals in
their arcs.

Port timing
-----------

The block was closed against the budgets below. A budget is the time outside
the block: for an input, how late after the clock edge the signal may reach
the pin, and for an output, how much of the next period the receiver may
take after the pin. Both count from the clock's arrival at a reference
register, the one nearest the mean arrival of all that clock's registers at
every corner (macros left out). The minimum is 0 in both directions, so an
input may change at that edge and an output holds until it. Every input is
assumed to be driven by ``BUFx4_ASAP7_75t_R`` and every output to drive
10 fF.

=======================================================  ============  ========  ========  ==============
ports                                                    clock         input     output    mode
=======================================================  ============  ========  ========  ==============
``smp_valid``, ``smp_data``                              ``clk_smp``   1.4 ns              functional
``rpt_ready``                                            ``clk_core``  350 ps              functional
``rpt_valid``, ``rpt_last``, ``rpt_data``                ``clk_core``            350 ps    functional
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``  ``clk_reg``   4.5 ns              functional
``reg_ack``, ``reg_rdata``                               ``clk_reg``             4.5 ns    functional
``scan_in[7:0]``, ``scan_out[7:0]``                      ``clk_core``  347 ps    347 ps    functional
``scan_in[8]``, ``scan_out[8]``                          ``clk_smp``   1.562 ns  1.562 ns  functional
``scan_in[9]``, ``scan_out[9]``                          ``clk_reg``   5 ns      5 ns      functional
``scan_in``, ``scan_out``                                its chain's   5 ns      5 ns      shift, 100 MHz
=======================================================  ============  ========  ========  ==============

The functional ports keep their budgets in the shift mode. The constraints
among the views stand alone: each budget counts from a table of reference
arrivals by corner, and a session reads the file with ``lorikeet_cca_corner``
set to ``slow``, ``typical`` or ``fast``, one corner at a time. Against the
sign-off constraints their input slacks are equal and their output slacks at
most 40.16 ps lower, at the slow corner in both modes (F5, by the comparison
that ``make views`` runs). The reference arrivals, early and late:

============  =================  =================  =================  ===============
clock         slow (ps)          typical (ps)       fast (ps)          run, commit
============  =================  =================  =================  ===============
``clk_core``  294.959 / 342.782  224.290 / 259.070  187.274 / 215.362  F5, ``ff0f977``
``clk_smp``   122.169 / 141.461  93.695 / 107.981   78.554 / 90.409    F5, ``ff0f977``
``clk_reg``   66.872 / 78.679    52.290 / 60.967    44.746 / 51.797    F5, ``ff0f977``
============  =================  =================  =================  ===============

========================================  ===========  ===============
figure                                    value        run, commit
========================================  ===========  ===============
worst output setup slack, func, SS        +117.0 ps    F5, ``ff0f977``
worst output hold slack, func, FF         +31.4 ps     F5, ``ff0f977``
worst setup slack of the block, func, SS  +26.8 ps     F5, ``ff0f977``
worst hold slack of the block, FF         +3.5 ps      F5, ``ff0f977``
setup slack of the ``clk_smp`` paths      over 1.2 ns  F5, final stage
setup slack of the ``clk_reg`` paths      over 4.4 ns  F5, final stage
========================================  ===========  ===============

The output slacks come from the router's timing of F5's layout with the
functional constraints, which the view sessions write for each port.
Sign-off reports only the block's worst paths. The slacks of the ``clk_smp``
and ``clk_reg`` paths are from the final stage's own timing of F5's layout
at the slow corner.

Resets
------

The three active-low resets are asynchronous at the pins and synchronised
inside, each in its own domain. The specification's section Resets gives the
sequencing rules, the minimum lengths (16 ns for ``rst_core_n`` and
``rst_smp_n``, 40 ns for ``rst_reg_n``) and what each reset alone does. For
integration:

* The clocks must run while a reset is held, because every functional flop
  takes a synchronous reset from its synchroniser.
* The resets may be asserted and released in any order. Samples are
  accepted only once the core and sample sides are both out of reset. The
  register port acknowledges nothing before ``rst_reg_n`` is released, and
  an access made during a core reset waits for its end.
* A reset pin must be free of glitches, since a glitch that its synchroniser
  captures resets the domain.
* With ``scan_mode`` high the synchronisers are bypassed and each pin resets
  the flops of its domain directly, so the tester holds the resets high in
  shift and capture unless a test asks otherwise.

Test
----

The block has ten scan chains of SDFH flops, each within one clock domain,
stitched by location after placement. Every SDFH stage inverts. The chain
list of the layout (``build/flow/scan_chains.txt``) gives each chain's order
from ``scan_in`` to ``scan_out``, and the project's own shift check shifts
every chain through the routed netlist with its length and polarity.

======  ============  ==============  ===================================  =================
chain   clock         flops           pins                                 run, commit
======  ============  ==============  ===================================  =================
0 to 7  ``clk_core``  4,392 or 4,393  ``scan_in[7:0]``, ``scan_out[7:0]``  F5, ``ff0f977``
8       ``clk_smp``   1,175           ``scan_in[8]``, ``scan_out[8]``      F5, ``ff0f977``
9       ``clk_reg``   83              ``scan_in[9]``, ``scan_out[9]``      F5, ``ff0f977``
all                   36,399                                               F5, ``ff0f977``
======  ============  ==============  ===================================  =================

Shift runs at 100 MHz on all three clock pins, in phase, with ``scan_en`` and
``scan_mode`` high. Capture takes ``scan_en`` low with ``scan_mode`` still
high. ``scan_mode`` is static for the whole test and low in function.

=====================  ================================================  =================
figure                 value                                             run, commit
=====================  ================================================  =================
``scan_en`` tree       2,114 buffers in 3 levels, at most 32 loads each  F5, ``ff0f977``
shift setup slack, SS  +473.7 ps                                         F5, ``ff0f977``
shift hold slack, FF   +3.5 ps                                            F5, ``ff0f977``
=====================  ================================================  =================

Views
-----

``make views`` writes the hand-off views into ``build/views``.

============================  ========================================================
view                          content
============================  ========================================================
``lorikeet_cca.gds``          layout, with the macros named but not drawn
``lorikeet_cca.lef``          abstract: outline, pins, obstructions
``lorikeet_cca.def``          routed layout
``lorikeet_cca.v``            routed netlist
``lorikeet_cca.spef``         extracted wires, one extraction for every corner
``lorikeet_cca_slow.lib``     timing model, 0.63 V, 100 C (F5)
``lorikeet_cca_typical.lib``  timing model, 0.70 V, 25 C (F5)
``lorikeet_cca_fast.lib``     timing model, 0.77 V, 0 C (F5)
``lorikeet_cca_func.sdc``     stand-alone constraints of the functional mode
``lorikeet_cca_shift.sdc``    stand-alone constraints of the shift mode
``lorikeet_cca_macros.txt``   macro masters, counts, outlines and the digests of their
                              release views
``lorikeet_cca.sha256``       digests of all of the above
============================  ========================================================

In F5 the view check passed on all 11 views. The macro list names 36
``fakeram_256x64``, 2 ``fakeregfile_128x64``, 2 ``fakeregfile_32x46`` and 4
``fakeregfile_64x64``, and no withdrawn shape.

These limits hold for the views and make the figures that rest on them
estimates:

* The SRAM macros have typical-only timing views, which serve every corner,
  and sign-off derates them by 10% either way. Every path into or out of a
  macro is an estimate.
* The platform's extraction rules hold one process model, so the SPEF is one
  extraction, and the three Liberty models read the same wires.
* The Liberty models are written from the functional constraints without
  their port drivers, so the top's timing applies its own. The shift mode is
  handed over as constraints only.
* The macros' power comes from their views plus the assumed 1.2 mW and
  0.6 mW (see Power).
* The GDS names the macros but holds no layout of them, because the kit has
  none. The top's GDS merge must supply them.

Exceptions left out of the models
---------------------------------

The timing models leave out every path exception with ``-through`` or
``-to``. The crossing bounds inside the block are of that kind but begin and
end inside, so they do not show at the boundary. Two kinds do, and the top
must constrain them itself.

* Reset pins into their synchronisers. In the block each pin is bounded into
  the first flop of its own synchroniser within one period of that clock
  (694.44 ps, 3.125 ns and 10 ns), with hold cut. The model times the pin as
  an ordinary setup against that clock and has no hold arc. At the top,
  declare each reset pin asynchronous: bound the path from the reset source
  to the pin so that it stays inside that period together with the delay in
  the block, cut hold, and set the model's setup arc aside.
* The scan enable. The layout bounds ``scan_en`` to the shift period (10 ns)
  from the pin, with hold cut. The models have no arc for ``scan_en`` or
  ``scan_mode``, which the functional mode holds. At the top, time
  ``scan_en`` from the test controller as a static signal whose delay in the
  top and in the block settles before the first shift or capture edge, and
  hold ``scan_mode`` by case analysis in each mode.

The delays inside the block at the slow corner come from a single timing
session on F3's layout (its DEF and SPEF with the layout's constraints),
outside the flow; its script is not part of the repository:

=========================================  ========  =================
path                                       delay     run, commit
=========================================  ========  =================
``rst_core_n`` to its synchroniser         58.8 ps   F3 layout
``rst_smp_n`` to its synchroniser          33.2 ps   F3 layout
``rst_reg_n`` to its synchroniser          51.5 ps   F3, ``bccdf7e``
``scan_en`` to the latest scan-enable pin  747.4 ps  F3 layout
=========================================  ========  =================

Rebuilding the views
--------------------

Every view is rebuilt from a checkout of the repository with the installed
sign-off command and the team's tools (``tools/``):

* ``make views`` builds the layout where it is missing or older than its
  inputs, writes the views above and runs the view check. To make the views
  of a layout at hand without remaking it, name the layout's files with
  ``-o``, as the views' make include says.
* ``make signoff`` rebuilds every result from synthesis to GDS, runs the
  project's own checks and the views, and then the full sign-off with its
  record. In F5 it took 2 h 44 min on a shared machine, and its largest
  process held 19.8 GB. In F6 it took 1 h 19 min on an idle one.
