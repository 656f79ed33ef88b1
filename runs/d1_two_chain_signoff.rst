D1: first whole sign-off of the two-chain part
==============================================

``make two-signoff`` on commit ``002cff1``, in the work tree's cache build,
on the layout of run P3 (built at ``920ce28``; no stage script of the part
changed between the two). The target ran the part's route check, release
shapes, equivalence of the routed netlist and own checks, then
``signoff run signoff/lorikeet_cca_2ch.toml -j 6 --record`` and the gate
check. It took 50:34 on the otherwise shared machine (a CI rehearsal ran
beside its first 18 minutes).

::

    SIGNOFF PASS lorikeet_cca_2ch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_frame_latency_cycles=1621 bench_frames_lost=0 synth_cells=74542 die_area_um2=49763
      power_mw=138.87 setup_slack_ns=0.020296 hold_slack_ns=0.004462
    drop/VDD  1.6747 % (at most 3), 11.7 mV at g_lane[0].u_lane.u_fft.u_d32.g_32x46.u_macro
    drop/VSS  1.0504 % (at most 3), 7.35 mV at g_lane[0].u_lane.u_fft.u_d32.g_32x46.u_macro
    gates: pass, 28 of 28 macro clock pins within their enabled edges

=======================  ===================  ===================
figure                   two-chain part (D1)  release 1.2 (F7)
=======================  ===================  ===================
setup, func, SS          +20.3 ps             +26.8 ps
hold, func, FF           +4.5 ps              +3.5 ps
power, workload          138.9 mW             238.2 mW
IR drop, VDD and VSS     1.67% and 1.05%      1.77% and 1.72%
latency, frames lost     1621 cycles, 0       1621 cycles, 0
coverage, lines          100% (1255)          99.8%
coverage, branches       100% (665)           99.7%
mutants, all / control   96.7% / 100%         96.7% / 90.0%
rtl, random cycles       491 of 72,211        982 of 113,128
DRC stock markers        102,909              173,467
=======================  ===================  ===================

The power is 6.7 mW below the plan's estimate of 145.6 mW and 11.1 mW below
the part's goal of 150 mW. The largest drop sits at the FFT's 32x46 register
file, as in the block. The one surviving mutant stuck the core reset
synchroniser's output inverter, which is the block's mutant 23 (run M22) in
the part's draw. Power and IR drop rest on typical-only SRAM views and are
estimates. The run wrote the part's recorded figures into
``runs/signoff.csv``.

Not run: ``make signoff`` of either level from a clean checkout, the release
runs (``--release``) and the part's hand-off views and their check.
