F10: make signoff of both levels after the document corrections
===============================================================

The commits after release 1.3 (``7c9d5e0``) change documents, run records
and the README, and add the latency probe of run L1 under ``tests/``, which
no make target and no sign-off configuration reads. F10 reruns both levels'
sign-off on ``6c4982f`` to show that the head commit still builds and signs
off.

A clean clone of ``6c4982f``, with ``build/`` a link to an empty cache
folder, ran one after another, never two side by side:

1. ``make signoff``: the four-chain block, as in F9;
2. ``make two-signoff``: the two-chain part, as in F9.

Step 1 ran with no lock beside the clone, so its ``lock`` group was not
applicable ("there is no ../shared/lock, so nothing was compared"). The
lock was then placed beside the clone and ``signoff run --only lock`` on
the block's configuration passed 2 of 2 items; step 2 ran with it and its
``lock`` group passed. The release runs (``signoff run --release``) were
not repeated.

==========================  ========  ===================  =================
run                         time      largest process      verdict
==========================  ========  ===================  =================
``make signoff``            1:25:06   21.3 GB              SIGNOFF PASS
``make two-signoff``        42:18     15.5 GB              SIGNOFF PASS
==========================  ========  ===================  =================

The four-chain block
--------------------

::

    layout_digest: pass, DEF and GDS equal those of eco/start_digest.txt
    layout_digest: pass, DEF and GDS equal those of eco/eco_digest.txt
    SIGNOFF PASS lorikeet_cca: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    figures: bench_frame_latency_cycles=1621 bench_frames_lost=0 synth_cells=1.3236e+05 die_area_um2=87970
      core_area_um2=86668 cell_area_um2=25387 wire_length_um=9.9539e+05 power_mw=238.22 period_ns=0.69444
      setup_slack_ns=0.026844 hold_slack_ns=0.003513 timed_endpoints=1.5197e+05 exceptions=53 ...
    gates: pass, 52 of 52 macro clock pins within their enabled edges

The figures line equals F9's. Every own check passed with its bad cases
failing, with F9's figures (scan shift through 10 chains of 36,399 flops,
reset from X, utilisation 55.6/59.5/60.4%, insertion 350.5 ps, SRAM input
hold +16.3 ps at FF, an estimate), and the view check passed on 11 views.
``runs/signoff.csv`` was unchanged by the ``--record`` run.

The two-chain part
------------------

::

    Spares: 29 groups of 12 cells
    SIGNOFF PASS lorikeet_cca_2ch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_frame_latency_cycles=1621 bench_frames_lost=0 synth_cells=74542 die_area_um2=49763
      core_area_um2=48785 cell_area_um2=14979 wire_length_um=5.7318e+05 power_mw=138.87 period_ns=0.69444
      setup_slack_ns=0.020296 hold_slack_ns=0.004462 timed_endpoints=96990 exceptions=53 ...
    gates: pass, 28 of 28 macro clock pins within their enabled edges

The figures line equals F9's, and the routed DEF and GDS have F8's and
F9's digests: DEF ``48a9d5d9...5937``, GDS ``6a097844...ee70a``. Every own
check passed with its bad cases failing, with F9's figures (scan shift
through 10 chains of 23,348 flops, utilisation 56.0/60.2/61.2%, insertion
319.1 ps, SRAM input hold +16.5 ps at FF, an estimate), and the view check
passed on 11 views. ``runs/signoff.csv`` was unchanged.

So ``6c4982f`` signs off for both levels with ``make signoff`` and ``make
two-signoff``, with every figure as in release 1.3.
