F6: release 1.1, make signoff and the release run
=================================================

``make signoff`` itself on a clean clone of ``2112b18`` beside the lock, with
``build/`` a link to an empty cache folder, and then
``signoff run signoff/lorikeet_cca.toml --release -j 6`` on the same build
with its own output folder. F5 had ended ``SIGNOFF PASS`` on ``ff0f977``, but
its release run was cut off by the end of a session. The commits since
``ff0f977`` change documents, the power breakdown's report (not its gate
check) and the search for the kit's cell models in two simulation scripts, so
the layout was expected to repeat.

``make signoff`` took 1 h 19 min on an otherwise idle machine (the flow to
GDS, the own checks and the views about 12 min, the sign-off command 66 min)::

    SIGNOFF PASS lorikeet_cca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_frame_latency_cycles=1621 bench_frames_lost=0 synth_cells=1.3444e+05 die_area_um2=87970
      core_area_um2=86668 cell_area_um2=25309 wire_length_um=9.9463e+05 power_mw=238.21 period_ns=0.69444
      setup_slack_ns=0.026843 hold_slack_ns=0.00351 timed_endpoints=1.5197e+05 exceptions=53 ...
    gates: pass, 52 of 52 macro clock pins within their enabled edges (clk_core 1440.0 M edges/s, tolerance 14.40 M edges/s)
    bad case: gates: fail, 2 of 3 macro clock pins take more edges than their enable allows

The release run on the same build::

    signoff 1.6d: lorikeet_cca (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 1089 s
    PASS  coverage     4 of 4 items passed, 1369 s
    PASS  gatesim      24 of 24 items passed, 2956 s
    PASS  drc          3 of 3 items passed, 4134 s
    PASS  mutants      2 of 2 items passed, 4188 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lorikeet_cca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals F5's: slack by mode and corner, power by kind and unit,
IR drop 1.77% and 1.72%, the own checks (insertion 350.5 ps, SRAM input hold
+16.3 ps at FF with a lead of 50.6 to 72.8 ps, SLVT 25.0% of 149,995 cells,
scan shift through 10 chains, the four-state reset check on netlist and RTL,
utilisation 55.6%, 59.5% and 60.3%), the view check on 11 views with the
stand-alone SDC at most 40.16 ps lower on outputs, and the mutant draw with
survivors 23, 106 and 110. ``runs/signoff.csv``, which ``--record`` writes,
came out unchanged. ``flow/power_groups.py`` on F6's power files gave F5's
tables by kind and unit to the last digit (238.21 mW, lanes 71.90 and
70.98 mW). The gating paths of F5's record were not read again here;
sign-off's slack check, which judges them, passed all 36 items with F5's
worst figures.

The release run took 70 min. It judges what the ordinary run judges, with
the release bars: nothing may stand open (``tb/pending`` is empty), coverage
and mutants count the design's own bench alone (lines 99.76%, branches
99.70%, mutants 96.7% and 90.0%), and ``record`` compares the 17 measured
figures with ``runs/signoff.csv`` in place of writing them, which passed with
every figure equal to the recorded one. The goals passed: power 238.21 mW
against 290, latency 1621 against 2200 cycles, 0 frames lost, die 87,970 um2.

Not run: the register groups' gating, the steady-streaming power (design
review R21) and a timing session of the exceptions that the views leave out,
as in F5.
