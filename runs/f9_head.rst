F9: make signoff of both levels on the commit after the CI and view-name changes
================================================================================

Release 1.3's run F8 (``f8_release.rst``) was made on ``7d7364c``. The
commits after it changed two build files: ``.ci/run`` checks the free disk
space before ``make ci`` (``971f000``), and each level's view names are set
with ``:=`` in the Makefile's ``VIEW_LEVEL`` block instead of ``?=`` defaults
in ``flow/views.mk`` (``7c9d5e0``). F9 reruns both levels' sign-off on that
commit.

A clean clone of ``7c9d5e0`` beside the lock, with ``build/`` a link to an
empty cache folder, ran one after another, never two side by side:

1. ``make signoff``: the four-chain block, as in F8;
2. ``make two-signoff``: the two-chain part, as in F8.

The release runs (``signoff run --release``) of F8 were not repeated.

==========================  ========  ===================  =================
run                         time      largest process      verdict
==========================  ========  ===================  =================
``make signoff``            1:49:38   22.6 GB              SIGNOFF PASS
``make two-signoff``        56:25     14.0 GB              SIGNOFF PASS
==========================  ========  ===================  =================

The part's synthesised netlist's own equivalence run (``make
two-equivalence``), which is not in ``make two-signoff``, ran in the work
tree on the same sources while step 1 ran: equivalent, in 68 s with 4
threads.

The four-chain block
--------------------

::

    layout_digest: pass, DEF and GDS equal those of eco/start_digest.txt
    ECO: 26 cells of the change, 52 spare groups of 12 cells
    layout_digest: pass, DEF and GDS equal those of eco/eco_digest.txt
    SIGNOFF PASS lorikeet_cca: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_frame_latency_cycles=1621 bench_frames_lost=0 synth_cells=1.3236e+05 die_area_um2=87970
      core_area_um2=86668 cell_area_um2=25387 wire_length_um=9.9539e+05 power_mw=238.22 period_ns=0.69444
      setup_slack_ns=0.026844 hold_slack_ns=0.003513 timed_endpoints=1.5197e+05 exceptions=53 ...
    gates: pass, 52 of 52 macro clock pins within their enabled edges

The sign-off figures line equals F8's. ``frozen`` passed 7 of 7 items.
Every own check passed with its bad cases failing, with F8's figures: scan
shift through 10 chains of 36,399 flops, reset from X, SLVT 24.9% of 150,645
cells, utilisation 55.6/59.5/60.4%, insertion 350.5 ps, SRAM input hold
+16.3 ps at FF (estimate), routed check, spare reach 76.38 um against 81 um,
route check, floorplan check. The view check passed on 11 views; the views'
manifest equals F8's but for the GDS line, as the GDS files differ only in
the dates of their header records. ``runs/signoff.csv`` was unchanged by the
``--record`` run.

The two-chain part
------------------

::

    Spares: 29 groups of 12 cells
    SIGNOFF PASS lorikeet_cca_2ch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_frame_latency_cycles=1621 bench_frames_lost=0 synth_cells=74542 die_area_um2=49763
      core_area_um2=48785 cell_area_um2=14979 wire_length_um=5.7318e+05 power_mw=138.87 period_ns=0.69444
      setup_slack_ns=0.020296 hold_slack_ns=0.004462 timed_endpoints=96990 exceptions=53 ...
    gates: pass, 28 of 28 macro clock pins within their enabled edges

The sign-off figures line equals F8's, and the routed DEF and GDS have F8's
digests (``flow/layout_digest.py``): DEF ``48a9d5d9...5937``, GDS
``6a097844...ee70a``. Every own check passed with its bad cases failing,
with F8's figures: scan shift through 10 chains of 23,348 flops, SLVT 24.6%
of 83,744 cells, utilisation 56.0/60.2/61.2%, insertion 319.1 ps, SRAM
clock lead 48.4 to 59.3 ps and input hold +16.5 ps at FF (estimates), route
check, floorplan check. The view check passed on 11 views through the new
view names, and the manifest equals F8's but for the GDS line.
``runs/signoff.csv`` was unchanged by the ``--record`` run.

So the changes after ``7d7364c`` left both levels' results as they were, and
``7c9d5e0`` signs off for both levels with ``make signoff`` and ``make
two-signoff``.
