V1: hand-off views of the routed block
======================================

The views were made by ``make views`` with the view scripts of ``3834763`` from
the layout that stood in ``build/flow`` at the time. That layout's RTL,
constraints, settings and stage scripts are those of commit ``7539b5b`` (the
reset synchronisers' bypass as a module of its own), as the digests in the
layout's input stamps show. The final stage reported setup +15.3 ps at the
slow corner and hold +3.4 ps. The views will be made again from the database
that is signed off, so these files are a trial of the scripts and not the
hand-off itself. The functional SDC was made from ``constraints/func.sdc`` as
committed (sha256 ``a98290378163...``). The shift SDC was made from a working
copy of ``constraints/shift.sdc`` with uncommitted changes to the reset
crossings (``02e1d43ff1f7...``, against ``c5d4052beaac...`` committed), so it
must be made again once those are settled. Its port slacks were the same in an
earlier run from the committed file.

The layout was not rebuilt. Because every view depends on the layout's files,
``make -n views`` lists all layout stages. It was run with ``-o`` on
``6_final.odb``, ``final.spef``, ``final.gds``, ``final.v``, ``final.def``, the
platform manifest and the memory map, and that dry run listed only view
sessions. ``flow/views.mk`` gives the full command.

Stand-alone constraints
-----------------------

The SDC files handed over used to be plain copies of ``constraints/func.sdc``
and ``constraints/shift.sdc``. Both source the sign-off command's port budget
procedures (``/opt/signoff/sdc.tcl``) and count each budget from
``at_mean_arrival``, which a receiving team does not have. Now a session for each mode and corner reads the routed
database with its SPEF and the mode's constraints. It asks ``at_mean_arrival``
for its reference register for each clock and writes that register's early
and late clock arrival. ``flow/standalone_sdc.py`` then writes the SDC without
those procedures: ``set_propagated_clock`` in their place, a table of arrivals for each
corner, and every budget counted from the table. The file's first lines name
the script, the constraints and the database. It must be read with
``lorikeet_cca_corner`` set to ``slow``, ``typical`` or ``fast``, one corner a
session, and it stops with an error if that variable is unset or wrong.

Reference arrivals in ps (early / late), the same in both modes:

=========  =================  =================  =================
clock      slow               typical            fast
=========  =================  =================  =================
clk_core   297.561 / 345.261  225.554 / 260.073  187.443 / 215.455
clk_smp    114.126 / 132.720  86.564 / 100.289   72.318 / 83.348
clk_reg    69.876 / 82.160    54.049 / 62.941    45.820 / 53.050
=========  =================  =================  =================

Then each SDC was timed again at every corner in a session of its own and its
port slacks were compared with those of the original SDC::

    sdc func slow: pass, 191 inputs within 0.01 ps of their slack with the original SDC, 114 outputs and
      clocks at most 35.11 ps lower (scan_out[1] setup), least output slack 85.40 ps setup and 46.65 ps hold
      alone; worst setup 15.29 ps and hold 19.14 ps alone (15.29 and 19.14 with the original SDC)
    sdc func fast: pass, 191 inputs within 0.01 ps of their slack with the original SDC, 114 outputs and
      clocks at most 18.73 ps lower (scan_out[4] setup), least output slack 193.02 ps setup and 18.54 ps hold
      alone; worst setup 168.15 ps and hold 3.76 ps alone (168.15 and 3.76 with the original SDC)

=====  =======  ============  ================  ==================  =================
mode   corner   inputs        outputs, most     least output        worst setup /
                              lost              setup / hold        hold (ps)
=====  =======  ============  ================  ==================  =================
func   slow     equal         35.11 ps          85.40 / 46.65       15.29 / 19.14
func   typical  equal         22.68 ps          157.73 / 30.31      131.60 / 10.59
func   fast     equal         18.73 ps          193.02 / 18.54      168.15 / 3.76
shift  slow     equal         35.11 ps          4455.20 / 46.65     418.92 / 19.14
shift  typical  equal         22.68 ps          4525.70 / 30.31     504.06 / 10.59
shift  fast     equal         18.73 ps          4566.22 / 18.54     552.55 / 3.76
=====  =======  ============  ================  ==================  =================

The inputs match the original SDC exactly. The outputs are pessimistic, because with
a reference register the timer gives back the clock path that the launching
register shares with it, and a number cannot carry that credit. Every output
still meets setup and hold alone. The worst slacks of the block are the same
with both files.

The view check now fails on an SDC that reads a file or calls ``at_mean_arrival``. On
``tests/cases/views/reads_file.sdc`` it printed::

    views: SDC tests/cases/views/reads_file.sdc reads a file or calls what it does not define: source at
      line 7, at_mean_arrival at line 9, glob at line 16, file at line 16, read_sdc at line 17, open at line 19

The slack comparison failed as it should on the bad pair in ``tests/cases/views``
(an input that moved and an output that got better)::

    sdc tile: din[0] setup slack 300.125 ps with the original SDC, 320.125 ps alone
    sdc tile: dout hold slack 25.000 ps with the original SDC, 40.000 ps alone, which is better

Timing models
-------------

The rules already did what the sign-off command's closing notes ask for ASAP7
partitions, so they are unchanged. Each
corner's Liberty model is written in a session of its own, which loads only
that corner's cell libraries. The constraints are the functional ones without
``set_driving_cell``. The models differ by corner as they should:

=======  ===========  ===========  =====================================
model    nom_voltage  temperature  rpt_valid clock-to-output, first entry
=======  ===========  ===========  =====================================
slow     0.63 V       100 C        410.9 ps
typical  0.70 V       25 C         313.27 ps
fast     0.77 V       0 C          259.51 ps
=======  ===========  ===========  =====================================

Each session took 28 to 39 s at 1.5 GB with 4 threads. The arrival sessions
took 18 to 22 s at 1.2 GB, and the timing of the stand-alone SDC about 5 s.

Abstract and macro list
-----------------------

The view check now reads the DEF (now one of the views) and compares it with
the abstract LEF on the real views::

    views: pass, 11 views, the netlist's 303 ports in the LEF and 3 Liberty models, supplies VDD VSS; the LEF
      matches the DEF's outline 362.016 x 243 um, the layers, edges and shapes of its 305 pins (VDD on M9,
      VSS on M9), and blocks every layer that it uses (M1 M2 M3 M4 M5 M6 M7 M8 M9); 2 SDC files read no file

Each new part failed once on a copy of the small routed tile's LEF with one
fault::

    views: LEF tests/cases/views/bad_outline.lef outline is 10.8 x 8.64 um, the DEF's 10.8 x 8.1 um
    views: LEF tests/cases/views/bad_pin_layer.lef has 1 pin on another layer than in the DEF: dout on M4
      in the DEF, M6 in the LEF
    views: LEF tests/cases/views/bad_pin_edge.lef has 1 pin on another edge than in the DEF: din[2] on the
      west edge in the DEF, the north edge in the LEF
    views: LEF tests/cases/views/bad_obstruction.lef has no obstruction on M3, which the DEF uses

While the scripts were being written, the LEF of an earlier layout was
checked against a later DEF. The check failed on 295 pins with other shapes,
so a LEF left over from another layout does not pass.

The macro list now reads the views' own netlist, DEF and GDS. For each master
it gives the count, the outline, and the sha256 of the release LEF and Liberty
views and of the project's model in ``rtl/models``. It also states that
fakeram_256x128 is not present (0 in the DEF, 0 in the netlist, not named in
the GDS). Each of those three places fails the list on the withdrawn-macro
cases in ``tests/cases``.

Release shapes in the handed-over files
---------------------------------------

``flow/check_release.py`` on ``build/views/lorikeet_cca.v``, ``.def`` and
``.gds``, whose digests equal those of ``final.v``, ``final.def`` and
``final.gds`` in ``build/flow``::

    netlist build/views/lorikeet_cca.v: 350359 instances, 44 macros
    DEF build/views/lorikeet_cca.def: 350359 components, 44 macros
    GDS build/views/lorikeet_cca.gds: 209 structures, 2078289 references
      fakeram_256x64           108
      fakeregfile_128x64       6
      fakeregfile_32x46        6
      fakeregfile_64x64        12
    release: every instance is a shape of the release

The counts are summed over the three files, so each master's 108, 6, 6 and 12
are three times the 36, 2, 2 and 4 instances that the macro list gives. Each
master comes from the release copy of the kit (``build/platform/asap7``, made
from ``/opt/orfs/flow/platforms/asap7`` less fakeram_256x128). Its views are
the LEF and Liberty of that copy and the model in ``rtl/models``, with the
digests in ``lorikeet_cca_macros.txt``. The GDS refers to the masters but
holds no layout for them, since the kit has none.

The bad cases still fail, each with exit 1::

    release: netlist tests/cases/release_withdrawn.v: 1 instances of fakeram_256x128, which the release withdraws
    release: DEF tests/cases/release_withdrawn.def: 1 instances of fakeram_256x128, which the release withdraws
    release: GDS build/views_work/release_withdrawn.gds: 1 instances of fakeram_256x128, which the release withdraws

Before and after
----------------

===========  ================================================  ===============================================
view         before                                            after
===========  ================================================  ===============================================
SDC          copies that source ``/opt/signoff/sdc.tcl``       stand-alone, arrivals by corner as numbers,
                                                               port slacks compared at every corner
LEF check    ports and directions, supply pins                 also outline, pin layers, edges and shapes,
                                                               obstructions against the DEF
macro list   LEF and Liberty digests, from ``build/flow``      also model digests and the withdrawn shape,
                                                               from the views' own netlist, DEF and GDS
DEF          not handed over                                   copy of the routed DEF
===========  ================================================  ===============================================

Open and unchecked
------------------

- The models leave out every exception with ``-through`` or ``-to``
  (``LPN-0006``). Each reset pin's bound into its own synchroniser
  (``set_max_delay`` one period, ``-ignore_clock_latency``) becomes a plain
  one-cycle setup arc to its own clock, which counts the capture clock's
  latency. No reset pin has a hold arc, since hold from the pins is cut. The
  crossing bounds lie inside the block and have no arc. ``scan_en`` and
  ``scan_mode`` have no arc, since the functional mode holds them.
- There is a model for the functional mode only. The shift mode is handed over
  as constraints.
- The stand-alone SDC's outputs are up to 35 ps pessimistic, as shown above.
  A tool that reads several corners in one session cannot use the file as it
  stands, because it holds one corner's numbers at a time.
- The obstruction check compares routing layers. Cut layers are not compared,
  because every cut lies between two metals that are blocked over the whole
  outline.
- The SRAM paths rest on typical-only views, and all three models and both
  SDCs rest on one extraction, so their figures are estimates.
- The summed counts of the release check are easy to misread.
