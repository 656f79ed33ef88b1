F3: closure run, SIGNOFF PASS
=============================

``signoff run signoff/lorikeet_cca.toml -j 6 --record`` on a clean clone of
commit ``bccdf7e`` with an empty ``build/``, after
``make -k gds check-floorplan check-route check-release own-checks views``
there, which ended without a failure in 1,366 s. This is ``make signoff``
with its prerequisites run by ``-k``, so that one failing own check could not
hold back the sign-off command. The sign-off command took 7,571 s (2:06:11);
the deck's 185 windows and the mutants ended last. At most 35.0 GB were in
use on the machine (sampled every 10 s), and the command's own process held
at most 20.3 GB. The lock compared equal.

A first start at ``7539b5b`` was stopped after 20 minutes, before the
sign-off command had judged more than the lock and design: a rehearsal of CI
found four shift-mode exceptions that the reset change had left matching
nothing (below).

Cause and fix
-------------

F2 failed only its crossings. Once entries were added, the core and register
reset pins could only be listed as ``other`` (not verified), and
``constraints/func.sdc`` held a 10 ns bound from every reset pin. Synthesis
had merged each synchroniser's scan-mode bypass (``scan_mode ? ~rst_n :
~sync``) into the gates behind it, for the core pin into an ``OA222`` with a
consensus term that case analysis of ``scan_mode`` cannot close, so the pins
seemed to reach every flop of their domains.

- ``7539b5b``: the bypass is ``rtl/reset_bypass.sv``, behind the
  synchroniser's wrapper, whose two terms end on kept wires. The pin's term is
  one ``AND2`` with ``scan_mode``, constant with ``scan_mode`` low. All three
  pins are ``reset`` crossings into their own synchronisers, the ``other``
  entry is gone, and so is the 10 ns bound in the functional constraints.
  This is a change to the RTL after freeze; its reason is F2's crossings
  report. Synthesis now gives 132,045 cells (135,874 at freeze).
- ``4123fd9``: the floorplan had sized the core from each netlist's area and
  shrank the die to 360.666 x 240.840 um. The outline is fixed at RTL freeze,
  so the core is now 892 rows by 6664 sites whatever the netlist.
- ``bccdf7e``: with ``scan_mode`` high the bypass closes the path from the
  core and register synchronisers' last flops into the other domains, so the
  two shift-mode bounds on them matched nothing (the early sign-off's
  exceptions check failed on them). They were removed; in shift mode the
  reset states cross from the pins, under the 10 ns bound that remains there.

Checks named for the reset change, on this layout or its twin in the work
tree (the same netlist, DEF and SPEF, built from ``7539b5b``):

==========================================  ============================================  ==================
check                                       result                                        run
==========================================  ============================================  ==================
crossings, all three reset pins             reset/rst_core_n, rst_smp_n, rst_reg_n pass   F3; 10 of 10 items
equivalence, synthesized netlist            EQUIVALENT                                    ``make equivalence``, ``7539b5b``
equivalence, routed netlist (scan_en = 0)   EQUIVALENT; bad copy NOT-EQUIVALENT           ``make equivalence-layout``, ``7539b5b``
four-state reset, routed netlist and RTL    pass, 9,612 samples after 2 resets; bad fails  own checks, F3
scan shift, ten chains                      pass, 36,399 flops, 51,471 bits; bad fails    own checks, F3
bench ``resets``, ``min_resets``            pass                                          F3 bench, 17 of 17
bench ``sweep_fifo``, ``sweep_handshake``   pass                                          F3 bench, 17 of 17
==========================================  ============================================  ==================

``test=resets`` asserts each reset alone in mid-traffic and makes an access in
the first cycle after each; ``test=min_resets`` asserts them at their minimum
lengths (16, 16 and 40 ns), alone and together, from a random start state;
the two sweeps assert the core and register resets in each cycle of a FIFO
transfer and of a register handshake, and ``test=resets`` ends with all three
in scan mode, through the bypass.

Sign-off report
---------------

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  coverage     4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  macros       19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          22 of 22 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
          note: 173854 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    figures: bench_frame_latency_cycles=1621 bench_frames_lost=0 synth_cells=1.3204e+05 die_area_um2=87970
      core_area_um2=86668 cell_area_um2=24987 wire_length_um=9.7721e+05 power_mw=382.64 period_ns=0.69444
      setup_slack_ns=0.0249 hold_slack_ns=0.004469 timed_endpoints=1.5187e+05 exceptions=53 ...
    SIGNOFF PASS lorikeet_cca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Goals: frame latency 1621 cycles (at most 2200), frames lost 0 (at most 0),
die area 87,970 um2 (at most 87,970).

Worst slack, in ns, by sign-off's own extraction and timing:

======  ======  ======  ======
mode    corner  setup   hold
======  ======  ======  ======
func    SS      0.0249  0.0191
func    TT      0.1317  0.0105
func    FF      0.1682  0.0045
shift   SS      0.4239  0.0191
shift   TT      0.5077  0.0105
shift   FF      0.5549  0.0045
======  ======  ======  ======

The worst five endpoints of sign-off's path reports (start, then end):

- func SS setup: +24.9 ``g_lane[0].u_lane.u_corr.prev_im_3[1]`` to
  ``re_part_4[25]``; +25.9 ``g_lane[1].u_lane.u_fft.u_twiddle4.re[9]`` to
  ``k2[19]``; +26.2 and +26.4 ``prev_im_3[1]`` to ``re_part_4[29]`` and
  ``[28]``; +26.6 ``g_lane[0].u_lane.u_corr.read_re_n[11]`` to ``energy[30]``.
- func FF setup: +168.2 to +169.9, ``rpt_ready`` to
  ``u_rptq.rpt_data[37]``, ``[39]``, ``[44]``, ``[38]``, ``[36]``.
- func SS hold: +19.1 to +19.3, each lane's 512-sample delay SRAM
  (``u_fft.u_d512.u_macro``) to its read register ``rdata[58]``, ``[61]``,
  ``[28]``, ``[33]``, ``[55]`` (estimates: typical-only SRAM views).
- func FF hold: +4.5 ``smp_data[51]`` to ``u_fifo.in_data[51]``, +5.0
  ``smp_data[63]`` to ``in_data[63]``, +6.1 ``u_rptq.rpt_data[0]`` to
  ``ring[1][8][1]``, +6.2 ``rpt_data[42]`` to ``ring[0][12][36]``, +6.3
  ``smp_data[56]`` to ``in_data[56]``.
- shift SS setup: +423.9 ``u_bridge.req_held`` to ``u_req_sync.meta``, then
  +481.2 to +491.4 FIFO words ``u_fifo.mem`` to ``r_data_n[12]``, ``[65]``,
  ``[13]``, ``[92]``; FF setup +554.9 and +584.1 to +588.9 on the same paths.
- shift hold: the same endpoints as func at both corners.

Static IR drop: 2.67% (18.7 mV) on VDD at lane 1's 32x46 delay memory and
2.61% (18.3 mV) on VSS at lane 0's, fed over the 33 and 34 M9 straps;
limit 3%. Power in the workload 382.6 mW, of which macros 255.6 mW. These
rest on the macros' typical views and the assumed macro power, so they are
estimates.

Own checks
----------

The own checks' verdict lines from the same clone::

    route check: pass (0 router markers, 0 unrouted nets, setup 15.3 ps, hold 3.4 ps)
    check_floorplan: pass, 0 faults
    release: every instance is a shape of the release
    insertion: pass, clk_core largest 353.8 ps (slow, func) against 380 ps, clk_reg 82.8, clk_smp 135.8 ps, modes func shift
    reset_x: pass, rpt_valid, rpt_last, reg_ack known in all 9612 samples after 2 resets of 16/16/40 ns (netlist and RTL)
    check_routed: pass, 0 faults, routed utilisation 60.0%
    scan_shift: pass, 10 chains and 36399 flops shift with the listed length and polarity, 51471 bits compared
    sram_hold: pass, worst hold slack at the SRAM inputs fast 20.1 ps (func) with 0 pins below 0, slow 90.2 ps
    utilisation: pass, floorplan 55.4% against 56% +/- 1 points, placed 59.2%, routed 60.0%
    cells: pass, SLVT 29.5% of 145960 cells, at most 32%
    views: pass, 11 views

Each own check's bad case failed as it must in the same make run.

What stays open
---------------

- Mutants: the ``all`` draw is 96.7% and ``control`` 85.0%. Survivors 22
  (the core reset of lane 0's last FFT stage control stuck released), 95 and
  106 (the power unit's write-back wait) and 110 (the correlator's even-bin
  request). This run's commit predates the sharper ``case_bad_first``
  (``8cc4492``), which catches 95; 106 and 110 are shown invisible at the
  ports in design review R10 and R18; a planted copy of 22 fails
  ``min_resets`` and ``sweep_fifo``, but sign-off's own mutant 22 still
  passes them, which is not settled.
- The SRAM paths, power and IR drop rest on typical-only macro views, and the
  SPEF on one extraction.
- ``rtl`` rests on 20,000 random cycles for 986 of 113,076 compare points
  (correlator energy registers); ``equiv`` is a full proof.
