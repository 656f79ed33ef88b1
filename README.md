# Lorikeet-CCA

Lorikeet-CCA is the frequency-domain clear-channel-assessment engine of a
Wi-Fi 7 access point. It watches four receive chains across a 320 MHz channel,
transforms overlapping 1024-sample frames in two streaming FFT lanes, tracks
the power and noise floor of every bin, correlates each frame against stored
long-training spectra, and reports per-subchannel energy and preamble flags to
the MAC. It is one flat block on ASAP7 at 1.44 GHz with 44 SRAM macros of the
current memory release, which no longer offers the 256x128 macro.

![Routed block](runs/layout_small.png)

The routed block, 362 x 243 um: the 256x64 SRAMs in blue and the 128x64,
64x64 and 32x46 register files in green, orange and purple, the standard
cells in grey, and the pins in red with the buses of each side
(`make picture-small`). `runs/routed.png` shows the wires.

## Release 1.1

Release 1.1 is commit `2112b18`. It gates the clock of every SRAM and
register-file clock pin by the bank's own enable register (52 gates on 44
macros, the specification's section on clock gating), which brings the
sustained workload from 382.6 mW to 238.2 mW against a target of 290 mW. The
ports' cycle behaviour, the outline and every pin position are release
1.0's.

Run F6, `make signoff` itself on a clean checkout of `2112b18` with an empty
`build/`, ended `SIGNOFF PASS` with 28 checks passed, every own check
passing and the gate check passing for 52 of 52 pins. `signoff run --release`
on the same build then ended `SIGNOFF PASS` with 29 checks passed, the
recorded figures compared equal (`runs/f6_release.rst`). F5 had given the
same figures on `ff0f977`, whose later commits change only documents, a
power report and the simulation scripts' search for the kit's cell models
(`runs/f5_release.rst`). `tb/pending` is empty.

Release 1.0 is commit `98576a0`, signed off in runs F3 and F4. To rebuild it,
check out `98576a0` into an empty `build/` and run `make signoff`.

## Targets and results

Every figure comes from F6 on `2112b18`, from sign-off's report or from the
own checks that ran in the same clean checkout, unless the row names another
run. F5 on `ff0f977` gave the same figures. Release 1.0's figure (F4,
`98576a0`) stands beside each.

| target | required | release 1.1 (F6) | release 1.0 (F4) |
|---|---|---|---|
| power | at most 290 mW in the sustained workload (goal of 1.1) | 238.2 mW (estimate) | 382.6 mW |
| core clock | 1.44 GHz, setup at SS with 5% OCV | +26.8 ps worst setup slack (func, SS) | +24.9 ps |
| sample and register clocks | 320 MHz, 100 MHz | met with over 1.2 ns and 4.4 ns of slack (final stage) | over 1.3 ns and 4.4 ns |
| hold | met at SS and FF, 8 ps uncertainty | +3.5 ps worst (FF), +18.4 ps at SS | +4.5 ps, +19.1 ps |
| clock gates | gating checks met at every corner | setup +200.6 ps (SS), hold +109.9 ps (FF), read in F5; sign-off's slack check passes them in F6; gate check 52 of 52 | no gates |
| modes | func, shift at 100 MHz | both met at SS, TT and FF; shift setup +473.7 ps | +423.9 ps |
| port budgets | samples 1.4 ns, report 350 ps, registers 4.5 ns | met; port registers within 7.3 ps of the mean arrival | met |
| core insertion delay | at most 380 ps, every mode, through the gates | 350.5 ps at most (slow corner, func and shift) | 353.8 ps |
| SRAM clock lead (review R5) | at least 45 ps at FF | 50.6 to 72.8 ps through the gates; SRAM input hold +16.3 ps at FF (estimate) | 55.4 to 88.2 ps, +20.1 ps |
| Vt | SLVT at most 32% of cells | 25.0% of 149,995 placed cells | 29.5% of 145,960 |
| outline | near 1.5:1, 56% starting utilisation | die 362.016 x 243.000 um (87,970 um2, the locked goal), 55.6% at the floorplan, 60.3% routed | same outline, 55.4%, 60.0% |
| pins and layers | samples west, report east, registers north; signals M1 to M7 | every pin where F4 had it; floorplan and routed checks, sign-off routing pass | pass |
| static IR drop | 3% per rail | 1.77% on VDD, 1.72% on VSS (estimate) | 2.67%, 2.61% |
| routing | no overflow, no router marker, no open | 0 overflow, 0 markers, 0 unrouted nets | same |
| DRC and LVS | no class of error beyond a stock block's | pass; 173,331 markers in rules that stock blocks break too; LVS traces metal to the cells' pins | pass |
| crossings | every crossing and reset pin verified | 10 of 10 | 10 of 10 |
| latency | flags within 2,200 core cycles | 1621 cycles, worst of 21 frame sets in the workload | 1621; 2131 in `case_flush_cut` |
| frames lost | 0 at the full input rate | 0 | 0 |
| coverage | 90% of lines and branches | 100% and 100%; 99.8% and 99.7% by the main bench alone | same |
| mutants | survivors get better tests | 96.7% (all) and 90.0% (control); survivors below | same |
| release shapes | netlist, DEF and GDS use only release shapes | pass on the handed-over netlist, DEF and GDS | pass |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, macro list | built and checked by the view check (11 views) | same |

The SRAM macros have typical-only views, so every figure on a path through
them, and the power and IR drop, are estimates.

## What is closed and what is open

Closed in release 1.1: the power analysis of release 1.0 (`runs/w1_power_analysis.rst`),
the clock gating plan in the specification and its review (design review
R20 to R22), the gate wrapper and the gated SRAM wrappers, the tree through
the gates, the own checks counted through the gates, the gate check on
sign-off's activity, the comparison with release 1.0's RTL by equivalence
(`make equivalence-base`, `runs/e1_rtl_compare.rst`), the answer on mutant
22 (`runs/m22_mutant.rst`), the integration notes from F5, and both
sign-off runs of the release in F6.

Open, and not blocking sign-off:

- Surviving mutants: 23 (release 1.0's 22, the core reset inverter), 106 and
  110. No permitted run can reach any of them: run M22 for 23, design review
  R10 and R18 for the others.
- The comparison with release 1.0's RTL proves every output and macro pin
  with the gates taken out of a copy of the netlist. It pairs no registers
  one to one, and a macro's own reading of a gated edge is outside the proof.
- Register groups are not gated. W1 bounds their saving at 47 mW.
- The stand-alone SDC of the views is up to 40 ps pessimistic on outputs;
  the suggested keep-out is untried at a top; `rtl` rests on random cycles
  for part of its compare points, as in release 1.0.

## Using the repository

The test command, which CI runs:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage`,
the checks of the flow's own scripts on bad inputs, the flow at full size
from synthesis to GDS with the floorplan and scan check, the release-shape
check, `signoff run --early` on the placed DEF, the route check (router
markers, unrouted nets and negative slack that `tb/pending` does not
list), equivalence with the RTL of the synthesized and of the routed netlist
(scan held off), and the project's own checks on the routed layout. One make
runs these steps side by side as far as their inputs allow, and
`runs/ci_time.rst` gives their times.

`make signoff` rebuilds every result from a clean checkout to GDS and runs
the full `signoff run` and the own checks; it runs outside CI. `make views`
builds the hand-off views in `build/views/` from the routed database: GDS,
abstract LEF, Liberty for the slow, typical and fast corners (one session
each), netlist, DEF, SPEF, a stand-alone SDC for each mode and the list of
release macros with their digests, and checks them against the layout.
`doc/integration.rst` is written for the team that receives them. Other
targets: `make synth`, `make place`,
`make cts`, `make route`, `make gds`, `make picture`, `make picture-small`,
`make own-checks`, and `tb/run.sh` for the bench alone.

The project needs the installed `signoff` command, whose verdict is the
project's sign-off, and the team's synthesis, layout, simulation and
equivalence tools, which `tools/` names and drives (see `tools/README.rst`).
The flow's results land in `build/`, which should be a link to a cache
folder.
