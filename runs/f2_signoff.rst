F2: full sign-off run on the frozen RTL
=======================================

``signoff run signoff/lorikeet_cca.toml -j 6 --record`` on a clean work tree
of commit ``fb189d0`` (RTL frozen at ``649b18e``), after ``make gds`` there
(8 min 28 s, 6 threads). The layout holds 150,287 cells besides 11,416 taps
and about 195,000 fillers and decaps. At most 37.9 GB were in use on the
machine during the run. The lock compared equal.

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 2551 crossings with no [[crossing]] entry: rst_core_n (asynchronous)
          to u_fifo.u_core_rst_sync.meta (clk_smp), ...
    PASS  coverage     4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          22 of 22 items passed
    PASS  macros       19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: 173648 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  goals        2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_latency_cycles=1621 bench_frames_lost=0 synth_cells=1.3587e+05
      die_area_um2=87970 core_area_um2=86668 cell_area_um2=25337 wire_length_um=9.8342e+05
      power_mw=383.04 period_ns=0.69444 setup_slack_ns=0.021164 hold_slack_ns=0.004903
    SIGNOFF FAIL lorikeet_cca (not signed off): 27 passed; failed: crossings

The run took 7,234 s; the deck's 185 windows and the mutants were the last
to end. ``runs/signoff.csv`` is this run's record.

Worst slack by sign-off's own extraction and timing, in ns:

======  ======  ======  ======
mode    corner  setup   hold
======  ======  ======  ======
func    SS      0.0212  0.0167
func    TT      0.1213  0.0106
func    FF      0.1589  0.0049
shift   SS      0.4077  0.0167
shift   TT      0.4925  0.0106
shift   FF      0.5402  0.0049
======  ======  ======  ======

Static IR drop: 2.67% on VDD and 2.61% on VSS, fed over the M9 straps, with
the macros' power of the specification (1.2 mW a 256x64, 0.6 mW a smaller
one) and the workload's activity; the limit is 3%. The SRAM timing views are
typical only, so the paths through the macros are estimates, as sign-off
notes.

Crossings. The configuration had no ``[[crossing]]`` entries yet, since
this check first ran in F1, where it stopped on the netlist. The entries were
added in ``5c79460``: the FIFO pointers, overflow toggle and handshake levels
as synchronisers, the reset states as resets, the FIFO words and the
bridge's held fields as qualified data, and the core and register reset pins
as ``other``, with the reason that beside their own synchroniser they reach
flops only through the scan-mode bypass. ``signoff run --only crossings`` on
the layout of ``8c5a6f0`` then passed 9 of 9 items (373 s); sign-off prints
the ``other`` entry as not verified.

After F2 the third delay stage of the clock root (``8c5a6f0``) changed the
layout; run C1 gives its clock figures, and CI at ``8c5a6f0`` passed the
route check, the equivalence of the routed netlist and the own checks.
``signoff run --only slack,clocks,electrical,parasitics`` on that layout
passed slack (worst setup +19.1 ps at func SS, hold +5.8 ps at FF),
electrical and parasitics. A whole run on ``8c5a6f0`` was not made in this
round.
