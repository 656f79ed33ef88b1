E2: the functional ECO of release 1.2
=====================================

The first runs of ``flow/eco_function.tcl`` on release 1.1's routed
database, in a working build from ``df85b9f`` to ``baa0a13``. The build
rebuilt release 1.1 from the committed scripts, and its DEF equalled run F6's
byte for byte, its GDS apart from the date records::

    def  25b73f28409cdbd79ae52b935b85a009c5ab7ff6ba688b288b4f1d3ae937d22a  equal
    gds  68255ca3dc7459b1c2b3d598e22e7483b154a9a6a43ffd43678d56cd7cb66fa2  equal
    layout_digest: pass, DEF and GDS equal those of eco/start_digest.txt

The stage adds 25 cells of the change and 52 spare groups of 12 cells, and
takes 22 s with 8 threads, detailed routing included::

    ECO: 195276 fillers taken out
    ECO: 25 cells of the change, 52 spare groups of 12 cells
    ECO: 194646 fillers kept, 630 under new cells

Sign-off was run on the layout of ``df85b9f`` in two parts with
``--only``, each with its own output folder: ``structure, frozen, equiv,
size, constrained, crossings`` and ``frozen, rtl, placement, routing, slack,
clocks, electrical``. All passed once the first two faults below were
mended. The lock, bench, coverage, mutants, gate simulation, power, IR drop,
DRC and LVS were not run here; they belong to the release run.

What failed on the way
----------------------

- The spare groups' tie net had the name of its tie cell (``spare_00_tie``).
  Sign-off's netlist reader refused the final netlist, so ``equiv`` and
  ``crossings`` ended in errors. The nets are now ``spare_NN_low``.
- ``frozen`` failed on the clock tree: "52 changes: spare_00_sdfhx1_0
  (added) ...". A spare flop counts as an added sink although its clock pin
  is tied low and loads no clock net. The 52 spare flops are listed under
  ``frozen.except`` with that reason.
- The own scan check failed with "52 scan flops of the netlist are on no
  listed chain", and the insertion check with "spare_00_sdfhx1_0/CLK has no
  clock arrival". Both now take flops named ``spare_*`` as spares: the scan
  check requires their clock, data and scan pins on tie-low nets and no chain,
  and the insertion check requires that they have no clock arrival. Each rule
  has a bad case that fails (a spare whose scan enable comes from
  ``scan_en``, and a spare name put on a clocked register's row).
- The review of the plan found that a write-side hold clears the overflow
  toggle, which the core would take as an overflow after a clear (design
  review R23). The RTL now masks toggle edges while ``wside_rst`` is high, and
  the ECO's equation for the flag took the mask.
- The first ``make signoff`` of release 1.2, on ``6dbf707``, failed sign-off's
  ``electrical`` check: "slew/func/SS: 4 pins over; worst
  eco_status_next_value_ao/A2 0.3616 ns (at most 0.32)". The median placement
  had put the flag's new gates beside the flag, about 190 um from the
  ``wside_rst`` synchroniser, whose flop then drove the whole wire. The flow's
  own final report listed the same four pins, but no project check reads that
  section. A ``BUFx4f`` beside the synchroniser now drives the wire, and the
  final report lists no slew violator. The run was stopped there.
- The first placement set each new gate at the mean of every pin on its nets.
  The overflow flag's gates landed up to 107 um west of the flag, pulled by
  the wide ``wside_rst`` net, and one gate was legalised 13.1 um away. The
  median of the cells that each gate connects to puts them beside the flag.

Figures
-------

=======================================  =====================  ==================
figure                                   release 1.1 (F6)       E2
=======================================  =====================  ==================
cells added, removed, resized, moved     n/a                    649, 0, 0, 0
nets rerouted (sign-off's ``frozen``)    n/a                    140
worst setup slack, func, SS              +26.8 ps               +26.8 ps
worst hold slack, FF and SS              +3.5 ps, +18.4 ps      +3.5 ps, +18.4 ps
shift setup slack, SS                    +473.7 ps              +473.7 ps
port skew at the port registers          7.3 ps                 7.3 ps
largest ``clk_core`` insertion, slow     350.5 ps               350.6 ps
SRAM clock lead at FF                    50.6 to 72.8 ps        50.6 to 72.8 ps
SRAM input hold at FF                    +16.3 ps               +16.3 ps
SLVT share                               25.0% of 149,995       24.9% of 150,644
                                                                (25.0% of 150,020
                                                                without spares)
routed utilisation                       60.3%                  60.4% (60.3%
                                                                without spares)
router markers, unrouted nets            0, 0                   0, 0
=======================================  =====================  ==================

The timing figures are sign-off's on the layout of ``df85b9f``, the
utilisation, insertion, lead and Vt figures the own checks'. The median
placement of ``baa0a13`` was judged only by the flow's own timing. There the
worst paths through the new logic are the reads of ``ID`` through the old read
multiplexer, +74.2 ps of setup at the slow corner (+65.1 ps before), and the
clear path keeps +289.8 ps (+121.4 ps before). Hold through the new logic is
+38.6 ps at the fast corner. Design-wide setup in the flow's timing is
+20.18 ps, as in release 1.1.

Equivalence
-----------

``equiv`` proved the final netlist equal to the synthesis of the patched RTL,
and ``rtl`` matched it to the patched RTL, with 982 of 113,128 compare points
on random cycles as in release 1.1. ``make equivalence-eco`` proved the
netlist with the changes masked equal to release 1.1's RTL, in about a minute
of the checker (``tools/README.rst`` keeps the checker's own lines). The unmasked netlist against release 1.1's RTL, which must differ, was still
searching after 40 minutes and was stopped: it differs only behind a whole
register access through the synchronisers. The bad case of the comparison is
now the masked netlist with the driver of ``rpt_valid`` flipped, which ended
NOT-EQUIVALENT at ``rpt_valid`` after 438 s (``make equivalence-eco-bad`` on
the layout of ``6dbf707``).

In the first CI rehearsal (``389a631``) the routed netlist's equivalence with
the patched RTL, with release 1.1's synthesis hints, had not ended after 20
minutes. With the hints of the patched RTL's synthesis it proved in about
90 s (``0f2359b``).
