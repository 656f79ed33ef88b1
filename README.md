# Lorikeet-CCA

Lorikeet-CCA is the frequency-domain clear-channel-assessment engine of a
Wi-Fi 7 access point. It watches four receive chains across a 320 MHz channel,
transforms overlapping 1024-sample frames in two streaming FFT lanes, tracks
the power and noise floor of every bin, correlates each frame against stored
long-training spectra, and reports per-subchannel energy and preamble flags to
the MAC. It is one flat block on ASAP7 at 1.44 GHz with 44 SRAM macros of the
current memory release, which no longer offers the 256x128 macro.

![Placed block](runs/placed.png)

The block is **not signed off**. It is placed, not yet routed: the clock tree,
routing, GDS and the full sign-off run are the next stage.

## Targets and results

Figures come from the runs in `runs/` (see `runs/README.rst`), each at the
commit named.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock | 1.44 GHz, setup at SS with OCV | placed WNS -13.1 ps, TNS -52.4 ps, ideal clocks (before the tree) | P2, 2af8729 |
| sample and register clocks | 320 MHz, 100 MHz | met at placement, over 1 ns of slack | P2, 2af8729 |
| hold, SS and FF | no violation | not measured: needs the clock tree | |
| core insertion delay | at most 380 ps, every mode | not measured: needs the clock tree | |
| modes | func, shift at 100 MHz | early sign-off on the placed DEF: lock, placement (taps), sdc, constrained and exceptions pass in both modes | `make ci`, 515402d |
| Vt | SLVT at most 32% of cells | 23.3% SLVT, no RVT | P2, 2af8729 |
| outline | about 1.5:1, 56% starting utilisation | die 361.3 x 240.8 um (1.50:1), 56.2% at the floorplan | P2, 2af8729 |
| pins | samples west, report east, registers north | floorplan check passes | P2, 2af8729 |
| layers | signals M1 to M7, power M8 and M9 | floorplan check passes (placement only) | P2, 2af8729 |
| static IR drop | 3% per rail | not measured by sign-off yet | |
| latency | flags within 2,200 core cycles | 1813 cycles, worst frame of the sustained workload | bench in sign-off, 515402d |
| frames lost | 0 at the full input rate | 0 | bench in sign-off, 515402d |
| size | about 85,000 cells | 132,559 synthesized cells at `LANES` = 2 (open; 72,243 at `LANES` = 1) | P2, 2af8729; S2 |
| release shapes | netlist, DEF and GDS use only release shapes | netlist and placed DEF pass; no GDS yet | P2, 2af8729 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table,
the bit-exact reference model (`model/`), the full RTL at `LANES` = 2, the
self-checking testbench with eight runs that pass on the RTL, the memory
release set-up and array-to-shape mapping, constraints for both modes,
synthesis, floorplan, power grid, scan insertion and placement.

Open: the clock tree, routing, GDS, the full sign-off run and coverage
(not yet run), and these, listed in `signoff/pending` with their figures:
size over the plan, the scan-shift and four-state reset simulations, insertion delay,
static IR drop, design review finding R14 (a cut followed by the end of
the stream gives 2348 cycles in the model), and two mutants of the power
unit's write-back wait that survive the top-level bench (planted in every bank, both
fail the unit bench `tests/unit/run_backend.sh` on seeds 1 and 2). The size is the main risk: at 132,559 cells the block is
above the roughly 110,000 synthesized cells that the sign-off machine takes
in one level, and `runs/s1_first_synthesis.rst` records the choice of
`LANES`.

## Using the repository

The test command, which CI runs:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants`,
the checks of the flow's own scripts on bad inputs, the flow at full size
through placement with the floorplan and scan check, the release-shape check,
`signoff run --early` on the placed DEF, and equivalence with the RTL of both
the synthesized netlist and the placed netlist (scan held off). Other targets: `make synth`, `make place`,
`make picture`, `make eqcheck`, and `tb/run.sh` for the bench alone.

The project needs the installed `signoff` command, whose verdict is the
project's sign-off, and the team's synthesis, layout, simulation and
equivalence tools, which `tools/` names and drives (see `tools/README.rst`).
The flow's results land in `build/`, which should be a link to a cache
folder.
