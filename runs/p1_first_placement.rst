P1: first placement at full size
================================

The first placement of the complete netlist (synthesis at ``90c5ed7``,
155,543 cells, flow at ``88f8cd6``: ``make place``, eight threads) reached
detailed placement with the floorplan check passing. Timing at SS, func
constraints with scan_en free, 5% OCV and ideal clocks (no latency):

::

    worst slack max -328.5
    u_rst_reg.sync$_DFF_P_/SI        -328.5  (from scan_in[9])
    u_fifo.mem[6][126]$_DFF_P_/SI    -122.2  (from scan_in[8])
    g_lane[1].u_lane.u_corr.u_energy.partial[1][1][34]/D   -19.0

Diagnosis. The two worst paths were not logic: the constraints timed every
scan port against ``clk_core``, while chain 8 runs on ``clk_smp`` and chain 9
on ``clk_reg``, so a 10 ns path was held to 694 ps. The functional paths
missed by 19 ps in the correlator's squarer.

Fix. Each scan port is now timed at the clock of its chain (``5b84db2``),
and in func with half of that clock's period outside (``2af8729``), which the
early sign-off's sdc check also asks for. The correlator was rebuilt for area
in the meantime (``d59e265``, ``fcdd659``), which removed that path.

=====================  =========  =========
figure                 P1         P2
=====================  =========  =========
WNS (ps)               -328.5     -13.1
TNS (ps)               -597.7     -52.4
worst functional (ps)  -19.0      -13.1
=====================  =========  =========

Not run: timing repair after placement, hold, global routing.
