Power analysis of release 1.0
=============================

Release 1.0 draws 382.6 mW in the sustained workload in run F4: 334.6 mW of
Liberty power on the routed netlist with the workload's activity, plus the
48 mW that sign-off assumes for the macros on top of Liberty (1.2 mW for each
of the 36 256x64 SRAMs and 0.6 mW for each of the 8 register files). The core
clock runs at 1.44 GHz, so ``clk_core`` toggles 2.88e9 times a second.

Every figure below comes from run W1, a rerun of F4's power check alone on
a checkout of ``98576a0`` with F4's build::

    signoff run signoff/lorikeet_cca.toml -j 4 --only power --out /var/cache/lorikeet/r10_power

    PASS  power        5 of 5 items passed, 1798 s
    figures: power_mw=382.64
    SIGNOFF PARTIAL lorikeet_cca (not signed off): 1 passed; not run: lock, design, ...

W1 read the TT libraries of all three threshold flavours and sign-off's own
Liberty views of the four macro shapes, annotated 100% of 605,763 pins, and
gave the same total as F4. Its ``instances.tsv`` and ``activity.tcl`` are
byte for byte F4's. The macro figures are estimates, because the SRAM and
register-file views are typical only and their power is whatever those views
and the assumed 48 mW state. Glitch power is left out, since the activity
comes from a simulation without cell delays.

The tables were made by ``flow/power_groups.py`` with::

    flow/power_groups.py --instances /var/cache/lorikeet/r10_power/power/instances.tsv \
        --activity /var/cache/lorikeet/r10_power/activity/activity.tcl \
        --report /var/cache/lorikeet/r10_power/report.json \
        --netlist /var/cache/lorikeet/release-build/flow/final.v --out power_groups.rst

Power by kind
-------------

The script's sums by kind equal sign-off's own figures (clock 27.92 mW,
sequential 77.77 mW, combinational 21.35 mW, macros 255.60 mW with the
assumed power). Clock buffers and inverters are those whose input toggles at
a clock port's rate.

===========================  =======  ===========  ============  ==========  ========  ======
kind                         cells    internal mW  switching mW  leakage mW  total mW  share
===========================  =======  ===========  ============  ==========  ========  ======
macros                       44       201.70       0.23          5.67        207.60    54.3%
flip-flops                   36,399   72.60        5.04          0.12        77.77     20.3%
clock buffers and inverters  2,106    8.81         19.07         0.04        27.92     7.3%
other logic                  107,455  9.12         11.73         0.49        21.35     5.6%
macros, assumed by sign-off  44                                              48.00     12.5%
all                          146,004  292.24       36.08         6.32        382.64    100.0%
===========================  =======  ===========  ============  ==========  ========  ======

Of the macros' 207.6 mW of Liberty power, 201.4 mW is on their 52 clock pins.
The macro views charge 1.345 pJ for every clock edge whatever the enables
are, which is 3.87 mW a pin at 1.44 GHz.

Power by unit
-------------

Flip-flops and macros carry their unit in their names. An unnamed cell takes
the unit that most of its loads in the routed netlist belong to, or its
driver's if it feeds only ports. A clock buffer whose loads lie in more than
one unit is counted as the shared clock tree. The 48 mW of assumed macro
power is not in this table.

===========================  =========  =============  ========  ==============  ========
unit                         macros mW  flip-flops mW  clock mW  other logic mW  total mW
===========================  =========  =============  ========  ==============  ========
lane 0                       95.79      26.15          5.74      10.07           137.75
lane 1                       95.79      25.82          5.52      9.85            136.99
lane 0 u_ibuf                24.06      2.08           0.71      0.29            27.14
lane 0 u_fft                 35.60      8.25           1.19      6.60            51.63
lane 0 u_power               32.11      6.40           1.53      1.63            41.67
lane 0 u_corr                4.02       9.42           2.31      1.56            17.30
lane 1 u_ibuf                24.06      2.07           0.67      0.30            27.10
lane 1 u_fft                 35.60      8.10           0.82      6.53            51.05
lane 1 u_power               32.11      6.28           1.45      1.63            41.47
lane 1 u_corr                4.02       9.38           2.58      1.40            17.37
u_reftab                     16.01      1.40           0.25      0.02            17.67
u_decide                     0.00       15.62          2.22      0.75            18.59
u_rptq                       0.00       6.24           1.22      0.37            7.83
u_regs                       0.00       0.85           0.00      0.00            0.86
u_bridge                     0.00       0.16           0.00      0.00            0.17
u_fifo                       0.00       0.85           0.27      0.24            1.36
u_sched                      0.00       0.66           0.02      0.05            0.74
clock tree (shared)          0.00       0.00           12.68     0.00            12.68
u_rst (reset synchronisers)  0.00       0.00           0.00      0.00            0.01
===========================  =========  =============  ========  ==============  ========

No cell was left unattributed.

Macros
------

A macro's access fraction is the fraction of time its enable pin is high
(``ce_in``, or ``ren_in`` and ``wen_in`` of a register file), read at the
macro's own pin in W1's activity. The enable registers (``ce_q``,
``ren_q``, ``wen_q``) launch it on the core clock, so it equals the fraction
of core cycles with an access. The saving of a pin is its clock-pin power
times the fraction with the enable low, less one ``ICGx4_ASAP7_75t_SL``
(1.49 uW, derived below). The generator's output lists every pin; here the
pins are summed by array and port.

============================  ====  =====  ===========  ============  =========
array and port                pins  clock  high         clock pin mW  saving mW
============================  ====  =====  ===========  ============  =========
input buffer                  12    clk    0.071-0.086  46.48         42.82
bin state                     16    clk    0.136-0.150  61.98         53.11
reference table               4     clk    0.164        15.49         12.94
correlator even bins          2     clk    0.450        7.75          4.26
FFT delay 512                 2     clk    0.628        7.75          2.88
FFT delays, read              8     rclk   0.628        30.99         11.51
FFT delay 256 and 128, write  4     wclk   0.314        15.49         10.62
FFT delay 64 and 32, write    4     wclk   0.628        15.49         5.76
all                           52                        201.43        143.90
============================  ====  =====  ===========  ============  =========

Register groups
---------------

A register group is a register name with its bit and array indices folded,
in one unit (``sum_re`` of lane 0's correlator is one group of 1,792 flops).
The clock-pin power of each flop is its cell's TT clock-pin internal energy,
weighted by its pins' states as sign-off weighs them, at a clock slew of
20 ps. For the 1,126 flops whose other pins never toggle this estimate is
0.997 of their internal power in W1. "Changed" is the largest fraction of
clock cycles in which any one bit of the group changes value, from the
Q or QN toggle rate. It is only a lower bound of how often the group loads a
new value, since a load of an equal value does not toggle and different bits
may change in different cycles. The saving (clock pins times one minus
"changed", less one gate) is therefore an upper bound.

==============  ======================  =====  ========  =============  =======  =========
unit            register group          flops  power mW  clock pins mW  changed  saving mW
==============  ======================  =====  ========  =============  =======  =========
u_decide        score_ring              4224   11.285    7.219          0.403    4.312
u_rptq          ring                    2176   5.983     3.687          0.663    1.240
lane 0 u_corr   sum_re                  1792   3.358     3.193          0.033    3.086
lane 1 u_corr   sum_re                  1792   3.356     3.195          0.029    3.101
lane 0 u_corr   sum_im                  1792   3.347     3.195          0.034    3.084
lane 1 u_corr   sum_im                  1792   3.337     3.199          0.033    3.092
u_decide        sa_store                1312   2.301     2.281          0.006    2.267
lane 0 u_power  diff_ring               752    1.741     1.241          0.305    0.862
lane 1 u_power  diff_ring               752    1.662     1.241          0.304    0.863
lane 1 u_fft    g_flop[6].u_stage.line  512    1.354     0.851          0.302    0.592
lane 0 u_fft    g_flop[6].u_stage.line  512    1.354     0.851          0.303    0.592
lane 0 u_power  avg_ring_n              608    1.311     1.012          0.302    0.706
lane 1 u_power  avg_ring_n              608    1.292     1.012          0.304    0.704
u_decide        best_list               576    1.044     1.038          0.002    1.035
lane 1 u_fft    g_flop[7].u_stage.line  256    0.674     0.426          0.305    0.294
lane 0 u_fft    g_flop[7].u_stage.line  256    0.673     0.426          0.302    0.296
lane 0 u_corr   spec_ring               256    0.473     0.449          0.040    0.430
lane 1 u_corr   spec_ring               256    0.473     0.449          0.040    0.430
u_regs          ref_sel_reg             256    0.463     0.460          0.000    0.459
lane 0 u_corr   sel_n                   256    0.430     0.427          0.002    0.425
lane 1 u_corr   sel_n                   256    0.430     0.427          0.002    0.425
u_fifo          mem                     1024   0.411     0.375          0.063    0.351
lane 0 u_fft    g_flop[8].u_stage.line  128    0.339     0.214          0.302    0.148
lane 1 u_fft    g_flop[8].u_stage.line  128    0.332     0.213          0.302    0.147
u_fifo          r_data_n                128    0.294     0.224          0.178    0.183
u_sched         wr_data                 128    0.289     0.224          0.178    0.183
u_decide        stage_4                 148    0.271     0.266          0.071    0.246
lane 1 u_corr   data_q                  96     0.259     0.159          0.306    0.109
lane 0 u_corr   data_q                  96     0.247     0.159          0.303    0.110
u_rptq          rpt_data                64     0.202     0.122          0.663    0.040
all 873 groups                          36399  77.768    61.122                  47.1 (824 pay)
==============  ======================  =====  ========  =============  =======  =========

These thirty groups hold 38.2 mW of the 61.1 mW on flop clock pins and
29.8 mW of the 47.1 mW upper bound. The correlator's sums, the decision
unit's ``sa_store`` and ``best_list`` and the register block's
``ref_sel_reg`` change in fewer than 5% of cycles, so nearly all of their
clock-pin power could go.

Gate break-even
---------------

The gate's clock pin takes 1.031 fJ per cycle while open and 0.614 fJ while
closed (TT SLVT Liberty, both edges, 20 ps slew). The larger is taken, which
gives ``p_gate`` = 1.49 uW at 1.44 GHz. The median ``SDFHx1_ASAP7_75t_L`` on
the core clock takes ``p_ff`` = 1.71 uW at its clock pin. A group of ``N``
flops closed for a fraction ``c`` of cycles pays for its gate when
``N * p_ff * c > p_gate``, that is ``N > 0.87 / c``:

===============  ===============================
closed fraction  smallest group that pays (flops)
===============  ===============================
0.10             9
0.25             4
0.50             2
0.75             2
0.90             1
===============  ===============================

The gate's output arc (about 1.6 fJ per open cycle at a light load), its
leakage, its enable logic and the gated net's wire are not counted. They
raise these counts a little, and they are negligible against a macro pin's
3.87 mW.

Savings
-------

=============================================  ========  =====================
figure                                         power mW  against 290 mW target
=============================================  ========  =====================
release 1.0 in the workload (W1, F4)           382.6     92.6 over
saving, 52 macro clock pins gated by enables   143.9
with the macro gates                           238.7     51.3 under
saving, 824 register groups (upper bound)      47.1
with both                                      191.6
=============================================  ========  =====================

The 52 macro gates alone bring the workload below the target, with about
51 mW to spare. Their own clock pins take 0.08 mW, included above. The
assumed 48 mW of macro power does not depend on the clock, so it stays. The
saving agrees with the plan in the specification's section on clock gating
(144 mW, 239 mW). It is an estimate on the macros' typical-only views and
the workload's activity in W1, which equals F4's. The release run with the gates must measure it.

What was checked and what was not
---------------------------------

The generator stops with a message, and prints nothing, on a missing file, a
line it cannot parse, a missing section or pin activity, or a total that
differs from the report's ``power_mw``. It was run on five bad inputs:

* ``instances.tsv`` cut in the middle of line 200,001, which stops at
  ``instances.tsv:200001: cannot parse`` and the line's text;
* the same file cut after line 200,000, which ends ``no instance of kind 'macros'``;
* the file cut after line 349,000, macros included, which ends
  ``power_mw 382.64 against 379.11 here``;
* ``activity.tcl`` cut after 300,000 lines, which ends ``the annotation block
  at the end is missing (file cut short?)``;
* a missing ``instances.tsv``, which ends ``no such file``.

Not checked: the enable fraction was not compared with the enable registers'
own output nets, only with the macro pins that they drive. The register
savings rest on per-bit toggle rates, not on the registers' load enables, and
no gated register group was simulated or timed.
