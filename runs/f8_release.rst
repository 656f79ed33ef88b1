F8: release 1.3, make signoff of both levels and their release runs
===================================================================

A clean clone of ``7d7364c`` beside the lock, with ``build/`` a link to an
empty cache folder, ran one after another, never two side by side:

1. ``make signoff``: the four-chain block (release 1.1's layout rebuilt as
   the ECO's start, the ECO of release 1.2, own checks, views, then
   ``signoff run signoff/lorikeet_cca_eco.toml -j 6 --record`` and the gate
   check);
2. ``make two-signoff``: the two-chain part from its RTL to GDS, its own
   checks, its views, then ``signoff run signoff/lorikeet_cca_2ch.toml -j 6
   --record`` and its gate check;
3. ``signoff run signoff/lorikeet_cca_eco.toml --release -j 6`` on the same
   build, with its own output folder;
4. ``signoff run signoff/lorikeet_cca_2ch.toml --release -j 6`` likewise.

The commits after ``7d7364c`` change only documents, ``tools/README.rst`` and
run records. Both ``--record`` runs wrote into ``runs/signoff.csv`` exactly
the figures that were committed before (runs F7 and D1): the clone's file
was unchanged after them.

==========================  ========  ===================  =================
run                         time      largest process      verdict
==========================  ========  ===================  =================
``make signoff``            1:44:31   26.8 GB              SIGNOFF PASS
``make two-signoff``        57:58     15.9 GB              SIGNOFF PASS
release run, block          1:15:53   24.9 GB              SIGNOFF PASS
release run, part           37:30     14.9 GB              SIGNOFF PASS
==========================  ========  ===================  =================

A CI rehearsal (``runs/ci_time.rst``) shared the machine with the first 18
minutes of ``make two-signoff``.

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

The rebuilt release 1.1 layout equalled run F6's digests and the ECO's layout
run F7's (DEF ``85d11716...4025``, GDS ``fdf1cc48...4306``), each with its
bad case failing. ``frozen`` passed 7 of 7 items. Every own check passed
with its bad cases failing: scan shift through 10 chains of 36,399 flops,
reset from X on the netlist and the RTL, SLVT 24.9% of 150,645 cells,
utilisation 55.6/59.5/60.4%, insertion 350.5 ps, SRAM input hold +16.3 ps at
FF (estimate), routed check, spare reach 76.38 um against 81 um, release
shapes, route check, floorplan check, and the masked comparison of the ECO's
netlist with release 1.1's RTL (EQUIVALENT). The view check passed on 11
views. Every figure equals F7's, but for coverage, which the bench of
release 1.3 (run B3) raised from 99.8% and 99.7% to 100% of 1,255 lines and
665 branches.

The two-chain part
------------------

::

    Spares: 29 groups of 12 cells
    SIGNOFF PASS lorikeet_cca_2ch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_frame_latency_cycles=1621 bench_frames_lost=0 synth_cells=74542 die_area_um2=49763
      core_area_um2=48785 cell_area_um2=14979 wire_length_um=5.7318e+05 power_mw=138.87 period_ns=0.69444
      setup_slack_ns=0.020296 hold_slack_ns=0.004462 timed_endpoints=96990 exceptions=53 ...
    drop/VDD  1.6747 % (at most 3), 11.7 mV at g_lane[0].u_lane.u_fft.u_d32.g_32x46.u_macro
    drop/VSS  1.0504 % (at most 3), 7.35 mV at g_lane[0].u_lane.u_fft.u_d32.g_32x46.u_macro
    gates: pass, 28 of 28 macro clock pins within their enabled edges
    views: pass, 11 views, the netlist's 239 ports in the LEF and 3 Liberty models, supplies VDD VSS; the LEF
      matches the DEF's outline 272.646 x 182.52 um, the layers, edges and shapes of its 241 pins ...

The part's routed DEF and GDS from the clean checkout have the same digests
(``flow/layout_digest.py``) as the work tree's layout of runs P3 and D1: DEF
``48a9d5d9...5937``, GDS ``6a097844...ee70a``. The GDS files differ as bytes
only in the dates of their library and structure records, which the digest
leaves out, so the views' manifests differ in that one line and the other
ten views are byte for byte the work tree's. Every own check passed with its bad cases failing; the figures are
P3's and D1's:

============================================  ==============================  ============================
figure                                        two-chain part (F8)             four-chain block (F8)
============================================  ==============================  ============================
setup, func, SS                               +20.3 ps                        +26.8 ps
hold, func, FF and SS                         +4.5 ps, +17.7 ps               +3.5 ps, +18.4 ps
shift setup, SS                               +439.0 ps                       +473.7 ps
power, sustained workload (estimate)          138.9 mW (goal 150)             238.2 mW (goal 290)
IR drop, VDD and VSS (estimate)               1.67%, 1.05%                    1.77%, 1.72%
latency, frames lost                          1621 cycles, 0                  1621 cycles, 0
coverage, lines and branches                  100%, 100%                      100%, 100%
mutants, all and control                      96.7%, 100%                     96.7%, 90.0%
``rtl``, registers proved (rest on random     22,885 of 23,376                35,469 of 36,451
cycles)
DRC stock markers, router markers             102,909, 0                      173,467, 0
synthesised cells, routed cells               74,542, 83,744                  132,360, 150,645
die                                           272.646 x 182.520 um,           362.016 x 243.000 um,
                                              49,763 um2 (goal 49,764)        87,970 um2
utilisation, floorplan, placed, routed        56.0%, 60.2%, 61.2%             55.6%, 59.5%, 60.4%
SLVT share                                    24.6%                           24.9%
``clk_core`` insertion, largest, SS           319.1 ps                        350.5 ps
SRAM input hold at FF (estimate)              +16.5 ps                        +16.3 ps
scan chains, flops                            10, 23,348                      10, 36,399
spare groups, largest reach                   29, 85.51 um (bound 92)         52, 76.38 um (bound 81)
macro clock pins within their enables         28 of 28                        52 of 52
view check                                    pass, 11 views                  pass, 11 views
stand-alone SDC, outputs lower by at most     30.90 ps                        23.53 ps
============================================  ==============================  ============================

Release runs
------------

Both on the build of steps 1 and 2, each with its own output folder, on an
otherwise idle machine::

    block: PASS  lock         2 of 2 items passed, 0 s
           PASS  bench        17 of 17 items passed, 317 s
           PASS  frozen       7 of 7 items passed, 402 s
           PASS  gatesim      24 of 24 items passed, 3147 s
           PASS  drc          3 of 3 items passed, 4456 s
           PASS  mutants      2 of 2 items passed, 4513 s
           PASS  record       17 of 17 items passed, 0 s
           SIGNOFF PASS lorikeet_cca: 30 passed; not applicable: antenna, rebuilt, levels, faults
    part:  PASS  lock         2 of 2 items passed, 0 s
           PASS  bench        17 of 17 items passed, 1004 s
           PASS  gatesim      24 of 24 items passed, 1733 s
           PASS  drc          3 of 3 items passed, 2111 s
           PASS  mutants      2 of 2 items passed, 2230 s
           PASS  record       17 of 17 items passed, 0 s
           SIGNOFF PASS lorikeet_cca_2ch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared the 17 figures of each level in ``runs/signoff.csv`` and
found them equal. Every other check and figure of both release runs equals
those of steps 1 and 2.

Not run, or not checked
-----------------------

- The least SRAM clock lead of the part is 48.4 ps at FF (run P3) against
  review R5's 45 ps. The own check reports the lead and fails only on
  negative hold at the SRAM inputs, as the block's does.
- ``tools/bench_sim --random-start`` names the block's top, so ``tb/run.sh``
  in the simulator's own mode does not run the part; sign-off's Verilator
  runs of the part's bench do.
- The R23 core-reset test cannot fail on an unmasked toggle edge (run B3).
- The FFT register files of stages 2 and 3 sit east of the part's centre
  (design review T8); no later floorplan was tried.
