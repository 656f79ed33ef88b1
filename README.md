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

## Release 1.0

Release 1.0 is commit `98576a0`. The block is **signed off**: the release run
F4, the steps of `make signoff` on a clean checkout of that commit (its
prerequisites with `make -k`, then its sign-off command), ended `SIGNOFF PASS`
with 28 checks passed and every own check passing
(`runs/f4_release.rst`). The closure run F3 on `bccdf7e` passed as well
(`runs/f3_closure.rst`). `signoff/pending` is empty.

## Targets and results

Every figure comes from the release run F4 on `98576a0`, from sign-off's
report or from the own checks that ran before it in the same clean
checkout, unless the row names another run.

| target | required | measured | run |
|---|---|---|---|
| core clock | 1.44 GHz, setup at SS with 5% OCV | +24.9 ps worst setup slack (func, SS) | F4 sign-off |
| sample and register clocks | 320 MHz, 100 MHz | met with over 1.3 ns and 4.4 ns of slack | F4 final stage |
| hold | met at SS and FF, 8 ps uncertainty | +4.5 ps worst (FF), +19.1 ps at SS | F4 sign-off |
| modes | func, shift at 100 MHz | both met at SS, TT and FF; shift setup +423.9 ps | F4 sign-off |
| port budgets | samples 1.4 ns, report 350 ps, registers 4.5 ns | met; clocks check (port budgets, skew at port registers) passes | F4 sign-off |
| core insertion delay | at most 380 ps, every mode | 353.8 ps at most (slow corner, func and shift) | F4 own check |
| SRAM clock lead (review R5) | at least 45 ps at FF | 55.4 to 88.2 ps; worst SRAM input hold +20.1 ps at FF (estimate) | F4 own check |
| Vt | SLVT at most 32% of cells | 29.5% of 145,960 placed cells | F4 own check |
| outline | near 1.5:1, 56% starting utilisation | die 362.016 x 243.000 um (1.49:1, 87,970 um2, the locked goal), 55.4% at the floorplan, 60.0% routed | F4 sign-off and own check |
| pins and layers | samples west, report east, registers north; signals M1 to M7 | floorplan and routed checks, sign-off routing pass | F4 |
| static IR drop | 3% per rail | 2.67% on VDD, 2.61% on VSS (estimate) | F4 sign-off |
| power | none set | 382.6 mW in the sustained workload (estimate) | F4 sign-off |
| routing | no overflow, no router marker, no open | 0 overflow, 0 markers, 0 unrouted nets | F4 route check |
| DRC and LVS | no class of error beyond a stock block's | pass; 173,854 markers in 15 rules that stock blocks break too; LVS traces metal to the cells' pins, since the kit has no LVS deck | F4 sign-off |
| crossings | every crossing and reset pin verified | 10 of 10, all three reset pins as `reset` | F4 sign-off |
| latency | flags within 2,200 core cycles | 1621 cycles, worst of 21 frame sets in the sustained workload; 2131 in the worst directed case (`case_flush_cut`) | F4 bench |
| frames lost | 0 at the full input rate | 0 | F4 bench |
| coverage | 90% of lines and branches | 100% and 100% over both benches; 99.8% and 99.7% by the main bench alone | F4 sign-off |
| mutants | survivors get better tests | 96.7% (all) and 90.0% (control) caught; survivors listed below | F4 sign-off |
| size | about 85,000 cells (estimate) | planned 132,045 cells by unit (specification, Size); measured 132,045 synthesized, 145,960 placed | `make unit-sizes` on 7539b5b; F4 |
| release shapes | netlist, DEF and GDS use only release shapes | pass on the handed-over netlist, DEF and GDS | F4 `make views` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, macro list | built and checked by the view check | F4 `make views` |

The SRAM macros have typical-only timing views, so every figure on a path
through them, and the power and IR drop, are estimates; the SPEF and the
three Liberty models rest on one extraction.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table
(R1 to R19), the bit-exact reference model (`model/`), the RTL at
`LANES` = 2, the self-checking testbench with twelve runs and a coverage
bench, the memory release set-up and array-to-shape mapping, constraints for
both modes, the layout flow from synthesis to GDS, the own checks, the
hand-off views with their view check, and the integration notes
(`doc/integration.rst`). RTL freeze was `649b18e`; one change followed, the
reset synchronisers' scan-mode bypass as a kept gate (`7539b5b`, reason in
`runs/f3_closure.rst`). The outline is fixed at the freeze.

`signoff/pending` holds no row. Open, and not blocking sign-off:

- Surviving mutants: 22 (the core reset of lane 0's last FFT stage
  control), 106 (the power unit's write-back bank compare) and 110 (the
  correlator's even-bin request). Mutants 106 and 110 cannot show at the
  ports (design review R10 and R18), and the unit bench stands in for 106. A
  hand-planted copy of mutant 22 fails `min_resets` and `sweep_fifo`, but
  sign-off's own mutant 22 passes them, which is not settled.
- The stand-alone SDC of the views counts each port budget from a fixed
  reference arrival per corner; its output slacks are up to 35 ps lower than
  with sign-off's own constraints (`runs/v1_handoff_views.rst`).
- The keep-out suggested around the block in `doc/integration.rst` has not
  been tried at a top level.
- `rtl` rests on random cycles for 986 of 113,076 compare points; `equiv`
  and the equivalence of the routed netlist are full proofs.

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
