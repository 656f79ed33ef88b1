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
C1     9223db1     GDS              +16.6       0           +6.9   0         0      clock tree record
R1     84472c6     detailed route   not read    not read    n/a    0         411    first route
F1     002aa27     full sign-off    +21.3       0           +4.9   0         pass   151,700 cells placed
F2     fb189d0     full sign-off    +21.2       0           +4.9   0         pass   150,287 cells placed
R2     8c5a6f0     GDS              +19.1       0           +5.8   0         0      third clock delay stage
V1     7539b5b     hand-off views   +15.3       0           +3.4   0         0      trial views, layout of 7539b5b
F3     bccdf7e     full sign-off    +24.9       0           +4.5   0         pass   145,960 cells placed, PASS
F4     98576a0     release run      +24.9       0           +4.5   0         pass   145,960 cells placed, PASS
G1     89ee236     GDS              +21.7       0           +3.7   0         0      149,039 cells, gated macro clocks
F5     ff0f977     make signoff     +26.8       0           +3.5   0         pass   149,995 cells placed, PASS, 1.1
F6     2112b18     release run      +26.8       0           +3.5   0         pass   149,995 cells placed, PASS, 1.1
E2     df85b9f     functional ECO   +26.8       0           +3.5   0         0      150,644 cells placed, 649 added
F7     a6d605b     release run      +26.8       0           +3.5   0         pass   150,645 cells placed, PASS, 1.2
P3     920ce28     layout sign-off  +20.3       0           +4.5   0         pass   two-chain part, 83,744 placed
D1     002cff1     full sign-off    +20.3       0           +4.5   0         pass   two-chain part, PASS
F8     7d7364c     release run      +26.8       0           +3.5   0         pass   block, PASS, 1.3
F8     7d7364c     release run      +20.3       0           +4.5   0         pass   two-chain part, PASS, 1.3
F9     7c9d5e0     make signoff     +26.8       0           +3.5   0         pass   block, PASS, 1.3
F9     7c9d5e0     make signoff     +20.3       0           +4.5   0         pass   two-chain part, PASS, 1.3
F10    6c4982f     make signoff     +26.8       0           +3.5   0         pass   block, PASS, documents
F10    6c4982f     make signoff     +20.3       0           +4.5   0         pass   two-chain part, PASS, documents
=====  ==========  ===============  ==========  ==========  =====  ========  =====  ============================

Synthesis slack is the netlist timing of ``make timing`` (ideal clocks, no
wires). S2's figure is the worst clk_core endpoint of that report.

Slack from C1 on is on extracted wires after routing: the final stage's own
report for C1, R2 and V1, sign-off's for F1 to F7 (worst over modes and corners,
hold at the fast corner). "DRC" is the router's marker count, or sign-off's
deck for F1 to F7. Overflow is global routing's count of gcell edges over
capacity without free tracks.
R2's slack is sign-off's ``--only slack,clocks,electrical,parasitics`` run on
that layout; the final stage's own report read +17.1 ps.

P3 is the two-chain part's first layout (``p3_two_chain_layout.rst``); its
slack is sign-off's partial run with every layout, timing and logic group.
D1 is the part's first whole sign-off on that layout
(``d1_two_chain_signoff.rst``). ``b3_two_chain_bench.rst`` (B3) records the
bench at one lane, the three register tests added for both levels and the
reading of every ``LANES``-dependent width; it is not a layout run.
F8 (``f8_release.rst``) is release 1.3: ``make signoff`` and ``make
two-signoff`` on a clean checkout, then the release run of each level; a row
for each level.
F9 (``f9_head.rst``) repeats ``make signoff`` and ``make two-signoff`` on
the commit after the CI disk check and the view-name change, without the
release runs; a row for each level.
F10 (``f10_head.rst``) repeats them on the commit after the document
corrections; a row for each level.

G1's slack is sign-off's partial run on its routed layout, and so is E2's,
on the layout of the ECO stage (``e2_function_eco.rst``).

Records that are not layout runs: ``w1_power_analysis.rst`` (W1, the power of
release 1.0 by kind, unit, macro and register group, from a rerun of F4's
power check), ``m22_mutant.rst`` (M22, why sign-off's mutant 22 of F4
survives), ``e1_rtl_compare.rst`` (E1, release 1.1's netlist against
release 1.0's RTL by equivalence checking) and ``l1_latency.rst`` (L1, the
RTL's latency in the specification's cases, step by step).

``ci_time.rst`` records where CI's time went and the change to side-by-side
steps; it is not a layout run.
