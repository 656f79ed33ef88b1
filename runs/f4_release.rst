F4: release run, SIGNOFF PASS
=============================

The steps of ``make signoff`` on a clean clone of ``98576a0`` (release 1.0)
with an empty ``build/``, as in F3: its prerequisites by
``make -k gds check-floorplan check-route check-release own-checks views``
(GDS, floorplan and route checks, release check, own checks, views), which
ended without a failure in 1,155 s, then its sign-off command
``signoff run signoff/lorikeet_cca.toml -j 6 --record``, which took 6,348 s
(1:45:48). The sign-off command started once F3 and a CI rehearsal on the
same commit had ended. At most 32.7 GB were in use on the machine (sampled every 10 s).
The lock compared equal. Against F3 the commit adds bench and review work
only, so the layout is the same: its ``final.def`` and ``final.v`` are byte
for byte those of F3.

::

    SIGNOFF PASS lorikeet_cca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_frame_latency_cycles=1621 bench_frames_lost=0 synth_cells=1.3204e+05 die_area_um2=87970
      core_area_um2=86668 cell_area_um2=24987 wire_length_um=9.7721e+05 power_mw=382.64 period_ns=0.69444
      setup_slack_ns=0.0249 hold_slack_ns=0.004469 timed_endpoints=1.5187e+05 exceptions=53 ...

Every check and figure equals F3's (``f3_closure.rst``: slack by mode and
corner, worst endpoints, IR drop 2.67% and 2.61%, 382.6 mW, DRC with 173,854
markers in the 15 stock rules, the own checks' verdicts), but for mutants:
the ``all`` draw is 96.7% and ``control`` now 90.0% (85.0% in F3), since
``case_bad_first`` catches survivor 95. Survivors 22, 106 and 110 remain.

Latency
-------

From this run's bench, against the limit of 2,200 core cycles::

    workload: 21 frame sets measured, worst 1621 cycles, 0 lost
    case_flush_cut: latency of set (0, 1) from 1615 to 2131 cycles

The workload is the sustained run at the full input rate of every chain;
``case_flush_cut`` is the worst directed case (a frame set that waits for a
cut and is then the last before the stream stops).

Release shapes
--------------

The release check on the handed-over netlist, DEF and GDS in ``build/views``
(counts add up over the three files)::

    netlist build/views/lorikeet_cca.v: 350359 instances, 44 macros
    DEF build/views/lorikeet_cca.def: 350359 components, 44 macros
    GDS build/views/lorikeet_cca.gds: 209 structures, 2078289 references
      fakeram_256x64           108
      fakeregfile_128x64       6
      fakeregfile_32x46        6
      fakeregfile_64x64        12
    release: every instance is a shape of the release

Its bad cases failed as they must, among them a withdrawn macro in the
layout: ``macros: fakeram_256x128: 1 in the layout, 0 in the memory map``.
The macro list names 36 fakeram_256x64, 2 fakeregfile_128x64, 2
fakeregfile_32x46 and 4 fakeregfile_64x64 with the digests of their release
views, and ``withdrawn shapes: none present``. The view check passed on all
11 views.

Not run: ``signoff run --release``.
