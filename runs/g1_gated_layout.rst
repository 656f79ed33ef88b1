G1: the first layout with gated macro clocks
============================================

The flow at full size on the RTL of ``8af7265``, which puts a clock gate in
front of each of the 52 macro clock pins, with the tree script of
``89ee236``. The floorplan, outline, pins and every setting are release
1.0's. Figures are from the flow's own reports, the project's own checks
(``make own-checks``) and a partial sign-off run on the routed layout
(``signoff run --only power,slack,clocks,electrical,sdc,constrained,exceptions,goals``).

The first tree stage stopped with ``ODB-0370``: the script set the gates
``dont_touch`` before it moved their clock pins onto the macros' tree. The
gates now take ``dont_touch`` once the tree is built. The second attempt
built the tree as planned::

    Clock: 52 macro clock pins behind 52 gates on their own tree
    Clock: macro tree of 6 row halves over 22 pin channels
    Clock: macro clock lead at the slow corner 107.3 to 132.1 ps over 52 pins

The first own checks found three faults of the checks' own inputs, not of
the layout. The RTL four-state reset run had no model for the kit's gate
cell, and the bad cases of the SRAM hold and reset checks no longer matched
the netlist (the macro clock pin is now driven by a gate, and placement
buffers ``scan_mode``). They were mended in ``8a8fdcb`` and every check and
bad case then ran as intended.

=====================================  ====================  ====================
figure                                 release 1.0 (F4)      G1
=====================================  ====================  ====================
standard cells, routed                 145,960               149,039
hold buffers, whole design             3,190                 3,120
final stage setup, clk_core            +15.3 ps              +16.5 ps
final stage hold, clk_core             +6.2 ps               +6.2 ps
sign-off setup, worst mode and corner  +24.9 ps              +21.7 ps
sign-off hold, fast corner             +4.5 ps               +3.7 ps
insertion, clk_core, slow corner       353.8 ps              355.8 ps
SRAM clock lead, fast corner           55.4 to 88.2 ps       46.4 to 77.5 ps
SRAM input hold, fast corner           +20.1 ps              +11.9 ps
hold buffers before SRAM inputs        11                    102
SLVT share                             29.5%                 26.7%
utilisation floorplan, routed          55.4%, 60.0%          55.6%, 60.2%
router violations                      0                     0
workload power                         382.6 mW              238.1 mW
=====================================  ====================  ====================

The partial run passed slack (36 items, gating checks among them), clocks,
electrical, sdc, constrained and exceptions. Its goals check could not judge
the bench and die figures, which a partial run does not measure. The power is
the sum of the partial run's ``power/instances.tsv`` (190.1 mW
of Liberty power) and the assumed 48 mW of macros, an estimate on the
macros' typical-only views. The gate check (``flow/power_groups.py
--check-gates``) on the same run's activity passed for 52 of 52 macro clock
pins, and failed for 52 of 52 on release 1.0's.

The lead at the fast corner fell by 9 ps at its least, on lane 1's bin-state
bank in the south row's east half. In release 1.0 a strong buffer in each
pin channel drove the two clock pins there. Now each gate drives its one
pin, and the row-half buffer drives up to 18 gates along its row. The lead
still meets the 45 ps of design review R5, and the SRAM inputs kept positive
hold with 91 more hold buffers in their fan-in. No change followed, and the
release run rebuilds this layout from a clean checkout.

Not run on G1: sign-off's drc, lvs, routing, antenna, ir, gatesim and the
logic checks, which the release run covers.
