P2: placement after the area work
=================================

Commit ``2af8729``, ``make synth timing flow picture check-release`` at
``LANES`` = 2 from a clean build folder (synthesis 4 threads, placement 8).
Synthesis gave 132,559 cells (36,367 flops, 23.3% SLVT, 21,167 um2 of cells,
44 macros). The floorplan script sized the core for 56.2% utilisation:
core 359.154 x 238.680 um, die 361.314 x 240.840 um (1.50:1). The floorplan
and scan check passes: 44 macros in facing pairs, 303 ports on their sides,
4,158 row pieces all with taps (3,581 in channels, 7,368 taps), eight core
chains of 4,388 or 4,389 flops, one of 1,175 on ``clk_smp`` and one of 83 on
``clk_reg``. Every instance is a release shape in the netlist and the placed
DEF. Placement took 30 s and 1.6 GB.

Placed timing, SS, func constraints with scan_en free, 5% OCV, 10% on the
SRAMs, 20.84 ps setup uncertainty, ideal clocks with no latency (the clock
tree is not built), wires estimated from placement:

::

    worst slack max -13.09
    tns max -52.37
    g_lane[1].u_lane.u_fft.u_twiddle2.out_data[24]$_DFF_P_/D  650.9  664.0  -13.1
    g_lane[0].u_lane.u_fft.u_twiddle2.out_data[23]$_DFF_P_/D  644.0  654.2  -10.2

The four failing endpoints are the W8 constant twiddle after the second FFT
stage, whose shift-and-add tree is one adder deeper than the other stages.
``clk_smp`` and ``clk_reg`` meet with over 1 ns. No timing repair ran after
placement; the next stage (clock tree, repair, routing) starts from here.

Not run: hold (needs the tree), insertion delay, routing, IR drop by
sign-off. The flow's own drop estimate on an earlier netlist read 47 mV worst
on VDD with default activity; it is not a sign-off figure.
