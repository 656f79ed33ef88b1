F7: release 1.2, make signoff and the release run
=================================================

``make signoff`` itself on a clean clone of ``a6d605b`` beside the lock, with
``build/`` a link to an empty cache folder, and then
``signoff run signoff/lorikeet_cca_eco.toml --release -j 6`` on the same
build with its own output folder. The build rebuilt release 1.1's layout,
whose DEF and GDS equalled run F6's by the recorded digests, ran the ECO stage
on it (18 s), and signed off the result against release 1.1's layout as the
frozen start.

``make signoff`` took 1 h 31 min, the sign-off command about 76 min of it, on
an otherwise idle machine::

    layout_digest: pass, DEF and GDS equal those of eco/start_digest.txt
    ECO: 26 cells of the change, 52 spare groups of 12 cells
    SIGNOFF PASS lorikeet_cca: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_frame_latency_cycles=1621 bench_frames_lost=0 synth_cells=1.3236e+05 die_area_um2=87970
      core_area_um2=86668 cell_area_um2=25387 wire_length_um=9.9539e+05 power_mw=238.22 period_ns=0.69444
      setup_slack_ns=0.026844 hold_slack_ns=0.003513 timed_endpoints=1.5197e+05 exceptions=53 ...
    gates: pass, 52 of 52 macro clock pins within their enabled edges (clk_core 1440.0 M edges/s, tolerance 14.40 M edges/s)

``frozen`` passed all 7 items, with the note "clock_tree: frozen.except allows
52 changes" (the spare flops). Every own check passed and failed on its bad
cases, and ``make views`` passed its check on 11 views. The release run:

56 min, on an otherwise idle machine::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 366 s
    PASS  frozen       7 of 7 items passed, 438 s
    PASS  gatesim      24 of 24 items passed, 2474 s
    PASS  drc          3 of 3 items passed, 3282 s
    PASS  mutants      2 of 2 items passed, 3301 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lorikeet_cca: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compared the 17 figures that ``make signoff`` had written into
``runs/signoff.csv`` and found them equal.

A first ``make signoff`` on ``6dbf707`` had failed ``electrical`` on the slew
of the ``wside_rst`` net, which the ECO had stretched to the overflow flag
(run E2 gives the cause and the fix, a buffer beside the synchroniser). It
was stopped after that check, and ``a6d605b`` carries the fix.

ECO figures
-----------

=====================================  ====================================
figure                                 F7
=====================================  ====================================
cells added                            650: 18 gates and 8 tie cells of the
                                       change, 624 spare cells
cells removed, resized, moved          0, 0, 0
nets rerouted (sign-off's count)       142
fillers and decaps taken out for good  632 of 195,276
spare cells                            52 groups of 12, 75.8 um2 of cell
                                       area, 0.7 uW (leakage; they never
                                       switch)
new logic's power                      under 0.1 uW in the workload
largest legalisation move              2.9 um
=====================================  ====================================

The worst paths through the new logic, from the flow's own timing of the
routed ECO (``build/eco/flow/eco_paths.rpt``), setup at the slow corner and
hold at the fast corner::

    u_regs.local_rdata[10]$_DFFE_PP_/D   setup  +74.0 ps   hold +38.6 ps
    u_regs.local_rdata[8]$_DFFE_PP_/D    setup  +74.9 ps   hold +40.7 ps
    u_fifo.overflow$_DFFE_PP_/D          setup +290.5 ps   hold +42.5 ps

The read data paths of ``ID`` go through release 1.1's read multiplexer and
then the new AO21; the clear path runs from the bridge's access registers
about 110 um to the flag.

Release 1.2 against release 1.1
-------------------------------

==========================================  ==================  ==================
figure                                      release 1.1 (F6)    release 1.2 (F7)
==========================================  ==================  ==================
power, sustained workload (estimate)        238.21 mW           238.22 mW
setup slack, func, SS                       +26.8 ps            +26.8 ps
hold slack, FF and SS                       +3.5, +18.4 ps      +3.5, +18.4 ps
shift setup slack, SS                       +473.7 ps           +473.7 ps
port skew at the port registers             7.3 ps              7.3 ps
``clk_core`` insertion, largest, slow       350.5 ps            350.5 ps
SRAM clock lead at FF                       50.6 to 72.8 ps     50.6 to 72.8 ps
SRAM input hold at FF (estimate)            +16.3 ps            +16.3 ps
SLVT share                                  25.0% of 149,995    24.9% of 150,645;
                                                                25.0% of 150,021
                                                                without spares
utilisation, routed                         60.3%               60.4%; 60.3%
                                                                without spares
IR drop VDD, VSS (estimate)                 1.77%, 1.72%        1.77%, 1.72%
wire length                                 994,629 um          995,389 um
DRC stock markers                           173,331             173,467
latency, frames lost                        1621, 0             1621, 0
coverage, lines and branches (own bench)    99.8%, 99.7%        99.8%, 99.7%
mutants, all and control                    96.7%, 90.0%        96.7%, 90.0%
==========================================  ==================  ==================

The mutants that survive are release 1.1's (23, 106 and 110); the draw of
release 1.2 holds none of the changed lines. The DRC markers are in the stock
rules that every block of the kit breaks, as before; the new ones lie where the
new cells went.

Gating checks, read from this run's timing reports (the worst over the 52 gate
enables in each mode and corner)::

    func   SS  setup +200.6 ps  hold +216.2 ps
    func   TT  setup +336.9 ps  hold +149.9 ps
    func   FF  setup +410.3 ps  hold +109.9 ps
    shift  SS  setup above 9.2 ns, hold as func

Not run, or not checked
-----------------------

- The unmasked comparison of the ECO's netlist with release 1.1's RTL was
  stopped after 40 minutes without an answer; the masked one passes and its
  bad case fails (``tools/README.rst``).
- At ``a6d605b`` no own check read the slew section of the flow's final
  report (the route check does from the next commits on), and none measures
  the distance from a standard cell to the nearest spare group.
- The bench tests no ``STATUS`` read in the very cycle of an overflow
  detection, and no register-side reset during a ``STATUS`` write.
- Steady-streaming power (design review R21) was not measured, as in
  release 1.1.
