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

The block is **not signed off**. It is routed to GDS, and the full sign-off
run F2 on the frozen RTL ended `SIGNOFF FAIL` with 27 checks passed and one
failed: crossings, for want of the `[[crossing]]` entries, which have since
been added and pass on their own (`runs/f2_signoff.rst`). A whole run on the
last layout, which adds one clock delay stage, has not been made yet; its
slack, electrical and parasitics checks pass.

RTL freeze: commit `649b18e`. The outline in `doc/specification.rst`
(Outline and floorplan) is derived from that commit's synthesised area. Later
RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs in `runs/` (see `runs/README.rst`), each at the
commit named. F2 is the full sign-off run on the routed layout of `fb189d0`;
"flow" figures are the final stage's own report on the same layout. The block
is one flat level, so there is no hierarchy for flat timing to cover.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock | 1.44 GHz, setup at SS with 5% OCV | +21.2 ps worst setup slack (func, SS); +19.1 ps on the layout of 8c5a6f0 | F2, fb189d0; R2, 8c5a6f0 |
| sample and register clocks | 320 MHz, 100 MHz | met with over 1.3 ns and 4.4 ns of slack (flow) | F2, fb189d0 |
| hold | met at SS and FF | +4.9 ps worst (FF), +16.7 ps at SS; +5.8 ps (FF) on 8c5a6f0 | F2, fb189d0; R2, 8c5a6f0 |
| SRAM clock lead (review R5) | at least 45 ps at FF | 46.9 to 87.6 ps; worst SRAM input hold +13.0 ps at FF | own check in CI, 8c5a6f0 |
| core insertion delay | at most 380 ps, every mode and corner | 351.5 ps at most (slow corner, func and shift); 339.1 ps at fb189d0 | own check in CI, 8c5a6f0 |
| modes | func, shift at 100 MHz | both met at SS, TT and FF; shift setup +407.7 ps | F2, fb189d0 |
| power | none set | 383.0 mW in the sustained workload | F2, fb189d0 |
| Vt | SLVT at most 32% of cells | 29.5% of 150,290 placed cells (24.7% of the synthesized netlist) | own check in CI, 8c5a6f0 |
| outline | near 1.5:1, 56% starting utilisation | die 362.016 x 243.000 um (1.49:1), 55.8% at the floorplan; 60.4% after routing | own check in CI, 8c5a6f0 |
| pins | samples west, report east, registers north | floorplan and routed checks pass | CI, 8c5a6f0 |
| layers | signals M1 to M7, power M8 and M9 | routed check and sign-off routing pass | F2, fb189d0 |
| static IR drop | 3% per rail | 2.67% on VDD, 2.61% on VSS | F2, fb189d0 |
| routing | no overflow, no router marker, no open | no overflow, 0 markers, 0 unrouted nets | route check in CI, 8c5a6f0; F2 routing check, fb189d0 |
| DRC and LVS | no class of error beyond a stock block's | pass: DRC with 173,648 markers in 15 rules that stock blocks break too; LVS traces metal to the cells' pins, since the kit has no LVS deck | F2, fb189d0 |
| latency | flags within 2,200 core cycles | 1621 cycles, worst frame of the sustained workload; 2132 in the worst directed case | bench in F2, fb189d0 |
| frames lost | 0 at the full input rate | 0 | bench in F2, fb189d0 |
| coverage | 90% of lines and branches | 100% and 100% over both benches (main bench alone 99.8% and 99.7%) | coverage in sign-off, 9728b1d |
| size | about 85,000 cells | 135,874 synthesized cells at `LANES` = 2 (pending) | synthesis, 649b18e |
| release shapes | netlist, DEF and GDS use only release shapes | pass on the final netlist, DEF and GDS | release check in CI, 8c5a6f0 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table
(R1 to R17), the bit-exact reference model (`model/`), the RTL at
`LANES` = 2 (frozen), the self-checking testbench with twelve runs and a
coverage bench with two, memory release set-up and array-to-shape mapping,
constraints for both modes, and the layout flow from synthesis to GDS:
floorplan, power grid, scan insertion, placement, the designed clock tree,
global and detailed routing, an ECO stage on the routed database, extraction,
fill and the GDS merge. The project's own checks pass on the routed layout:
scan shift through all ten chains, the four-state reset simulation,
insertion delay, SRAM hold and lead, SLVT share, utilisation, the routed
floorplan and scan check, the route check and the release-shape check.

Open, in `signoff/pending` with figures: the size, 135,874 synthesized cells against the
planned 85,000 (the locked `cells = 170000` is twice the plan). Also open:
a whole sign-off run on the last layout; the core and register reset pins'
crossings are listed as `other` (they reach flops through the scan-mode
bypass, which sign-off cannot close by case analysis), so sign-off prints
them as not verified; the main bench alone covers 99.8% of lines and 99.7%
of branches, and the two points it misses are reached only by the coverage
bench; the surviving mutants of the power unit's write-back wait are caught
by the unit bench only; and the SPEF and the three Liberty models rest on one
extraction, with the SRAM paths estimates on typical-only views.

## Using the repository

The test command, which CI runs:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage`,
the checks of the flow's own scripts on bad inputs, the flow at full size
from synthesis to GDS with the floorplan and scan check, the release-shape
check, `signoff run --early` on the placed DEF, the route check (router
markers, unrouted nets and negative slack that `signoff/pending` does not
list), equivalence with the RTL of the synthesized and of the routed netlist
(scan held off), and the project's own checks on the routed layout. One make
runs these steps side by side as far as their inputs allow, and
`runs/ci_time.rst` gives their times.

`make signoff` rebuilds every result from a clean checkout to GDS and runs
the full `signoff run` and the own checks; it runs outside CI. `make views`
builds the hand-off views in `build/views/`: GDS, abstract LEF, Liberty for
the slow, typical and fast corners, netlist, SPEF, both modes' SDC and the
list of release macros. Other targets: `make synth`, `make place`,
`make cts`, `make route`, `make gds`, `make picture`, `make picture-small`,
`make own-checks`, and `tb/run.sh` for the bench alone.

The project needs the installed `signoff` command, whose verdict is the
project's sign-off, and the team's synthesis, layout, simulation and
equivalence tools, which `tools/` names and drives (see `tools/README.rst`).
The flow's results land in `build/`, which should be a link to a cache
folder.
