Runs
====

Each row is a run that decided something; its record is the ``.rst`` of the
same name. Slack is at the slow corner in func mode, in ps; "ideal" means
before the clock tree.

=====  ==========  ===============  ==========  ==========  =====  ========  =====  ============================
run    commit      stage reached    WNS         TNS         hold   overflow  DRC    area (cells, um2)
=====  ==========  ===============  ==========  ==========  =====  ========  =====  ============================
S1     90c5ed7     synthesis        +5 ideal    0           n/a    n/a       n/a    155,499 cells, 23,949
S2     793c5f4     synthesis        -9.8 ideal  n/a         n/a    n/a       n/a    127,592 cells (72,243 at LANES=1)
P1     88f8cd6     placement        -328.5      -597.7      n/a    n/a       n/a    155,543 cells, 54,715 placed
P2     2af8729     placement        -13.1       -52.4       n/a    n/a       n/a    132,559 cells, 21,167 + 26,983
=====  ==========  ===============  ==========  ==========  =====  ========  =====  ============================

Synthesis slack is the netlist timing of ``make timing`` (ideal clocks, no
wires). S2's figure is the worst clk_core endpoint of that report.
