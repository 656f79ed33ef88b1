F5: release 1.1, make signoff on a clean checkout
=================================================

``make signoff`` itself on a clean clone of ``ff0f977`` beside the lock, with
``build/`` a link to an empty cache folder. It rebuilt synthesis, the layout
to GDS, the own checks and the hand-off views, ran the sign-off command with
``--record`` and then the gate check. It took 2 h 44 min on a machine shared
with other runs, and its largest process held 19.8 GB::

    SIGNOFF PASS lorikeet_cca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    gates: pass, 52 of 52 macro clock pins within their enabled edges (clk_core 1440.0 M edges/s, tolerance 14.40 M edges/s)
    bad case: gates: fail, 2 of 3 macro clock pins take more edges than their enable allows

Every own check passed and every bad case failed: insertion 350.5 ps at most
(slow, func and shift), SRAM input hold +16.3 ps at the fast corner with a
lead of 50.6 to 72.8 ps through the gates, SLVT 25.0% of 149,995 cells, scan
shift through 10 chains and 36,399 flops, four-state reset on the netlist and
the RTL, utilisation 55.6% at the floorplan and 60.3% routed, the routed
check, the route check, the release-shape check on the netlist, DEF and GDS,
and the view check on 11 views. All 305 pins of the DEF, supply straps
included, equal F4's. The DEF equals that of the working build of the same
commit byte for byte.

``signoff run --release`` on the same build was started after F5 with its
own output folder. It had passed lock, size, design, placement, structure,
grid and equiv when the session had to land, which ended it. Its verdict is
not known. Run F6 repeated this record on ``2112b18`` and ran the release run
to its end (``SIGNOFF PASS``).

Power before and after
----------------------

The workload and its window are release 1.0's. Power is an estimate, because
the SRAM views are typical only. Release 1.0's figures are W1's (F4's).

===========================  ===============  ===============
kind                         release 1.0, mW  release 1.1, mW
===========================  ===============  ===============
macros, Liberty              207.60           63.60
flip-flops                   77.77            77.72
clock gates                  none             0.39
clock buffers and inverters  27.92            26.87
other logic                  21.35            21.63
macros, assumed by sign-off  48.00            48.00
all                          382.64           238.21
===========================  ===============  ===============

=====================  ===============  ===============
unit                   release 1.0, mW  release 1.1, mW
=====================  ===============  ===============
lane 0                 137.75           71.90
lane 1                 136.99           70.98
reference table        17.67            4.63
decision unit          18.59            18.98
report FIFO            7.83             7.89
shared clock tree      12.68            12.74
=====================  ===============  ===============

Each group's saving in macro Liberty power, both lanes together, against the
plan in the specification's section on clock gating:

=============================================  ========  ===========
group                                          plan, mW  measured, mW
=============================================  ========  ===========
input buffer (12 banks)                        42.9      42.8
bin state (16 banks)                           53.2      53.1
FFT delay 512 and register files (10 macros)   30.9      30.8
correlator even bins (2 banks)                 4.3       4.3
reference table (4 banks)                      13.0      13.0
total                                          144       144.0
=============================================  ========  ===========

The tables come from ``flow/power_groups.py`` on F5's ``instances.tsv``,
``activity.tcl``, ``report.json`` and routed netlist. The register groups
were not gated, and their figures barely move.

Timing through the gates
------------------------

Sign-off's slack check passed all 36 items: setup +26.8 ps (func, SS), hold
+3.5 ps (FF), shift setup +473.7 ps. The worst gating checks at a gate's
``ENA`` pin, all launched by the bank's own enable register:

======  ======  =======  =========  ===========================================
mode    corner  check    slack ps   gate
======  ======  =======  =========  ===========================================
func    SS      setup    200.6      lane 1 ``u_ibuf`` chain 0 bank 0
func    FF      setup    410.3      lane 1 ``u_ibuf`` chain 0 bank 0
func    SS      hold     216.2      lane 0 ``u_power`` chain 1 bank 3
func    FF      hold     109.9      lane 0 ``u_power`` chain 1 bank 1
shift   SS      setup    9227.1     lane 1 ``u_ibuf`` chain 0 bank 0
shift   FF      hold     109.9      lane 0 ``u_power`` chain 1 bank 1
======  ======  =======  =========  ===========================================

Other figures
-------------

IR drop 1.77% on VDD and 1.72% on VSS (2.67% and 2.61% in F4); latency 1621
cycles in the workload with 0 frames lost; coverage 100% of lines and
branches; mutants 96.7% (all) and 90.0% (control) caught, with the same three
survivors as F4 (now 23, 106 and 110; run M22 and design review R10 and R18);
die 87,970 um2; DRC with 173,331 markers in the rules that stock blocks break
too.

Not run: ``signoff run --release`` to its end. The register groups' gating,
the steady-streaming power (design review R21) and a timing session of the
exceptions that the views leave out were not run for 1.1.
