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

## Release 1.2

Release 1.2 is commit `a6d605b`. `STATUS.fifo_overflow` clears when `STATUS`
is written with bit 0 set, instead of only at a core reset, and `ID` reads a
`REVISION` field (1) in bits 11:8, so a driver can tell the two apart
(`doc/interface.rst`). The block also carries 52 groups of spare cells for a
later fix in metal alone. Everything else at the ports is release 1.1's.

The change was made the way a closed block is changed: by an ECO on release
1.1's routed database (the specification's section Release 1.2 functional
ECO). make rebuilds that database from release 1.1's RTL and scripts, which
stay in place, and holds its DEF and GDS to the digests of run F6. The RTL change is
`eco/rtl.patch`, applied to a copy; `flow/eco_function.tcl` puts 18 gates and
8 tie cells in front of the changed registers and adds the spare cells, with
every cell of release 1.1 locked in its place, and reroutes only the nets it
touches. Sign-off's frozen check holds ports, clock tree, placement, pins,
pin order and outline to release 1.1's layout, with the 52 spare flops
excepted from the clock tree (`signoff/lorikeet_cca_eco.toml`).

Run F7, `make signoff` itself on a clean checkout of `a6d605b` with an empty
`build/`, ended `SIGNOFF PASS` with 29 checks passed (`frozen` among them),
every own check passing and the gate check passing for 52 of 52 pins.
`signoff run --release` on the same build then ended `SIGNOFF PASS` with 30
checks passed, the recorded figures compared equal. The ECO added 650 cells (18 gates and 8 tie
cells of the change, 624 spare cells), removed, resized and moved none, and
rerouted 142 nets. Every timing and power figure equals release 1.1's within
0.01 mW and 0.1 ps (`runs/f7_release.rst`). `tb/pending` is empty.

Release 1.1 is commit `2112b18` (runs F5 and F6), release 1.0 commit
`98576a0` (F3 and F4). To rebuild release 1.2, 1.1 or 1.0, check its commit
out into an empty `build/` and run `make signoff`. On the current commit,
`make signoff` rebuilds release 1.1's layout as the ECO's start and release
1.2's ECO on it, held to F6's and F7's digests, and
`signoff/lorikeet_cca.toml` still describes release 1.1 for `signoff run`.
Release 1.3 (below) rebuilds the four-chain block unchanged, so its
four-chain figures are release 1.2's.

## Release 1.3: the two-chain part

![Routed two-chain part](runs/layout_2ch_small.png)

Release 1.3 is commit `7c9d5e0` (run F9); its first release run, F8, was
on `7d7364c`. It adds the two-chain part,
`lorikeet_cca_2ch`: the same RTL at `LANES` = 1, a product of its own for
access points with two receive chains: one lane, chains 0 and 1, 24 macros,
`smp_data[63:0]` and `ID` 0x4C4B_0101, in an outline of 272.646 x 182.520 um
(the small picture above: 256x64 SRAMs in blue, register files in green,
orange and purple, cells in grey, pins in red; `make two-picture-small`). Its
RTL is release 1.2's with `two_chain/rtl.patch` on top, which renames the top
and takes the lane count from a define (the specification's section
Two-chain part). Its floorplan, pin table and spare stage are its own
(`flow/two_chain`), the block's other stage scripts serve it unchanged, its
view rules serve it through variables, and it has its own sign-off configuration,
`signoff/lorikeet_cca_2ch.toml`. The four-chain block does not move: `make
eco` holds its rebuilt layouts to the digests of runs F6 and F7, and release
1.3 adds the R27, R26 and R23 core-reset tests to the bench of both levels.

Run F8 (`runs/f8_release.rst`) ran on a clean checkout of `7d7364c` with an
empty `build/`, one after another: `make signoff` of the four-chain block
(`SIGNOFF PASS`, 29 checks passed, `frozen` among them, both digest checks
passing, the gate check 52 of 52, every own check passing, views checked),
`make two-signoff` of the part (`SIGNOFF PASS`, 28 checks passed, the gate
check 28 of 28, every own check passing, its 11 views checked), and
`signoff run --release` for each level on the same build (`SIGNOFF PASS`,
30 checks passed for the block and 29 for the part, the recorded figures
compared equal). Both
`--record` runs wrote exactly the figures committed before, and the part's
routed DEF and GDS equal those of its first layout (P3, D1) by digest.
`tb/pending` is empty.

The commits after `7d7364c` changed two build files: `.ci/run` checks the
free disk space first, and each level's view names are set with `:=` in the
Makefile, so that no environment variable moves them. Run F9
(`runs/f9_head.rst`) repeated `make signoff` and `make two-signoff` on a
clean checkout of `7c9d5e0`: `SIGNOFF PASS` for both levels (29 and 28
checks passed), every figure, own check and layout digest as in F8, and
each level's views equal to F8's but for the GDS header dates. F8's release
runs were not repeated on `7c9d5e0`.

| target | required | two-chain part (F8 on `7d7364c`) | four-chain block (F8) |
|---|---|---|---|
| core clock | 1.44 GHz, setup at SS with 5% OCV | +20.3 ps | +26.8 ps |
| hold | met at SS and FF | +4.5 ps at FF, +17.7 ps at SS | +3.5 ps, +18.4 ps |
| modes | func, shift at 100 MHz | shift setup +439.0 ps | +473.7 ps |
| core insertion delay | at most 380 ps, every mode | 319.1 ps (own check) | 350.5 ps |
| SRAM clock lead (review R5) | at least 45 ps at FF | 48.4 to 59.3 ps; input hold +16.5 ps (estimate) | 50.6 to 72.8 ps; +16.3 ps |
| Vt | SLVT at most 32% | 24.6% of 83,744 cells, 24.7% without spares | 24.9%, 25.0% |
| outline | near 1.5:1, 56% starting utilisation | die 272.646 x 182.520 um (49,763 um2, goal 49,764), 56.0% at the floorplan | 87,970 um2, 55.6% |
| power | at most 150 mW (the part's goal) | 138.9 mW (estimate) | 238.2 mW (goal 290) |
| static IR drop | 3% per rail | 1.67% on VDD, 1.05% on VSS (estimate) | 1.77%, 1.72% |
| latency | flags within 2,200 core cycles | 1621 cycles, 0 frames lost | 1621, 0 |
| coverage | 90% of lines and branches | 100% and 100% | 100%, 100% (99.8%, 99.7% in F7) |
| mutants | survivors get better tests | 96.7% and 100%; the survivor is the block's mutant 23 (run M22) | 96.7%, 90.0% |
| routing, DRC, LVS | no router marker, no class beyond a stock block's | 0 markers, DRC and LVS pass | pass |
| equivalence | netlists equal the RTL | routed netlist EQUIVALENT (own); sign-off `equiv` and `rtl` pass | pass |
| crossings | every crossing verified | 10 of 10 | 10 of 10 |
| spare reach | within the specification's bound | 85.5 um against 92 um (29 groups) | 76.4 um against 81 um |
| release shapes | only release shapes | pass on the netlists, DEF and GDS | pass |
| clock gates | every macro clock within its enable | 28 of 28 | 52 of 52 |
| hand-off views | GDS, LEF, Liberty, netlist, DEF, SPEF, SDC, macro list | 11 views, view check passes | 11 views, passes |

Every figure of both columns comes from F8, from sign-off's reports or from
the own checks and views of the same build, and F9 gave each of them again. The part's synthesis, sign-off's
`equiv` and own checks ran in `make two-signoff`; the synthesised netlist's
own equivalence run (`make two-equivalence`) is not part of it; it ran in
the work tree on the sources of `7c9d5e0` beside F9 and found the netlist
equal to the RTL. The SRAM macros have typical-only views, so the power
and IR drop, and every figure on a path through a macro, are estimates.

To rebuild a level from a clean checkout of `7c9d5e0`: `make signoff` for the
four-chain block (about 1 h 50 min and 23 to 27 GB in F8 and F9) and then `make
two-signoff` for the part (about 1 h and 16 GB), never side by side. The
part's results land in `build/2ch`.

## Last sign-off runs

The last `make signoff` and `make two-signoff` ran one after the other on a
clean checkout of `6c4982f`, whose design is release 1.3's (run F10,
`runs/f10_head.rst`). Both levels gave `SIGNOFF PASS`, with every figure, own
check and layout digest as in release 1.3. The block's lock group ran apart
on the same clone and passed.

## Targets and results

Every figure of release 1.2 comes from F7 on `a6d605b`, from sign-off's
report or from the own checks and views that ran in the same clean checkout.
Release 1.1's figure (F6, `2112b18`) stands beside each. F8, release 1.3's
run of the same block, gave the same figures but for coverage (100% of lines
and branches with release 1.3's bench).

| target | required | release 1.2 (F7) | release 1.1 (F6) |
|---|---|---|---|
| function | `STATUS` write-one-to-clear, `ID.REVISION` | bench passes on the patched RTL (`+revision=1`) and on release 1.1's (`+revision=0`); the ECO's netlist proved equal to the patched RTL's synthesis (`equiv`) and, masked, to release 1.1's RTL | n/a |
| frozen layout | ports, clock tree, placement, pins, pin order, outline of release 1.1 | pass; 650 cells added, 0 removed, resized or moved, 142 nets rerouted; the 52 spare flops excepted from the clock tree | n/a |
| power | at most 290 mW in the sustained workload | 238.2 mW (estimate); spare cells 0.7 uW | 238.2 mW |
| core clock | 1.44 GHz, setup at SS with 5% OCV | +26.8 ps worst setup slack (func, SS); +74.0 ps through the new logic (final stage) | +26.8 ps |
| sample and register clocks | 320 MHz, 100 MHz | met with over 1.2 ns and 4.4 ns of slack (final stage) | same |
| hold | met at SS and FF, 8 ps uncertainty | +3.5 ps worst (FF), +18.4 ps at SS; +38.6 ps through the new logic (FF) | +3.5 ps, +18.4 ps |
| clock gates | gating checks met at every corner | setup +200.6 ps (SS), hold +109.9 ps (FF), read in F7; gate check 52 of 52 | same, read in F5 |
| modes | func, shift at 100 MHz | both met at SS, TT and FF; shift setup +473.7 ps | +473.7 ps |
| port budgets | samples 1.4 ns, report 350 ps, registers 4.5 ns | met; port registers within 7.3 ps of the mean arrival | same |
| core insertion delay | at most 380 ps, every mode, through the gates | 350.5 ps at most (slow corner, func and shift) | 350.5 ps |
| SRAM clock lead (review R5) | at least 45 ps at FF | 50.6 to 72.8 ps; SRAM input hold +16.3 ps at FF (estimate) | same |
| Vt | SLVT at most 32% of cells | 24.9% of 150,645 placed cells; 25.0% of 150,021 without the spares | 25.0% of 149,995 |
| outline | near 1.5:1, 56% starting utilisation | die 362.016 x 243.000 um (87,970 um2, the locked goal), 55.6% at the floorplan, 60.4% routed (60.3% without the spares) | same outline, 60.3% |
| pins and layers | samples west, report east, registers north; signals M1 to M7 | every pin where F4 had it (frozen), pin spans checked; routed checks and sign-off routing pass | pass |
| static IR drop | 3% per rail | 1.77% on VDD, 1.72% on VSS (estimate) | same |
| routing | no overflow, no router marker, no open | 0 markers, 0 unrouted nets | same |
| DRC and LVS | no class of error beyond a stock block's | pass; 173,467 markers in rules that stock blocks break too | pass; 173,331 |
| crossings | every crossing and reset pin verified | 10 of 10 | 10 of 10 |
| latency | flags within 2,200 core cycles | 1621 cycles, worst of 21 frame sets in the workload | 1621 |
| frames lost | 0 at the full input rate | 0 | 0 |
| coverage | 90% of lines and branches | 99.8% and 99.7% by the main bench alone | same |
| mutants | survivors get better tests | 96.7% (all) and 90.0% (control); survivors as in release 1.1 | same |
| release shapes | netlist, DEF and GDS use only release shapes | pass on release 1.1's and the ECO's netlist, DEF and GDS | pass |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, macro list | built and checked by the view check (11 views) | same |

The SRAM macros have typical-only views, so every figure on a path through
them, and the power and IR drop, are estimates.

## What is closed and what is open

Closed in release 1.3: the two-chain part's plan in the specification and
its review (design review T1 to T15), the bench and model at one lane, the
R27, R26 and R23 core-reset tests for both levels, the part's synthesis,
floorplan, pin table, layout with spare cells, own checks, views and both
sign-off runs (F8, and F9 on `7c9d5e0`), the spare reach check for both levels, and the four-chain
block's rebuild held to F6's and F7's digests.

Open in release 1.3, and not blocking sign-off:

- The part's least SRAM clock lead is 48.4 ps at FF against review R5's
  45 ps; the own check reports the lead and fails only on negative hold at
  the SRAM inputs, as the block's does.
- The FFT register files of the part's stages 2 and 3 sit east of its centre
  (design review T8); no other floorplan was tried.
- `tools/bench_sim --random-start` names the block's top, so `tb/run.sh` in
  the simulator's own mode does not run the part; sign-off's Verilator runs
  of the part's bench do.
- Duplicates left in place: `flow/two_chain/floorplan.tcl` and `spares.tcl`
  repeat much of the block's frozen floorplan and ECO scripts,
  `flow/two_chain_rtl.py` the patch-applying lines of `flow/eco_rtl.py`,
  `flow/two_chain_checks.mk` each rule of `flow/checks.mk` with the part's
  paths, and the bench's two top files the same lane-count define block.
- The stand-alone SDC of the part's views is up to 30.9 ps pessimistic on
  outputs; `rtl` rests on random cycles for 491 of 72,211 compare points.
- The bench's register access limit (`ACCESS_MAX`, 300 ns, and one register
  period) is below the interface's bound for a table access that waits for a
  clear and then for its bank (about 386 ns). No bench run makes that
  sequence, so nothing fails on it.
- Run L1 measured the latency at the rated clocks and, for the slowest case
  only, at a sample clock 10% and 12% fast; it did not measure the two-chain
  part. The top of each RTL range of the four waiting cases is the sum of
  L1's steps, one cycle above what its runs reached.

Closed in release 1.2: the register changes in the interface and the
specification, their review (design review R23 to R31, with the false
overflow edge of R23 fixed in the RTL), the bench's checks of both releases
(`+revision`), the rebuild of release 1.1 held to F6's digests, the ECO stage
with its spare cells, the frozen check, the proof that the ECO's netlist
equals release 1.1's RTL once the change is masked (`make equivalence-eco`),
the own checks with the spare cells measured apart, the pin span check that
replaced reading the pin regions, and both sign-off runs of the release in
F7.

Open from release 1.2, and not blocking sign-off:

- Surviving mutants: 23 (release 1.0's 22, the core reset inverter), 106 and
  110, as in release 1.1. No permitted run can reach any of them: run M22
  for 23, design review R10 and R18 for the others. The draw of release 1.2
  holds no mutant of the changed lines.
- The comparison of the ECO's netlist with release 1.1's RTL needs the masks,
  and its bad case is a flipped `rpt_valid` driver: the unmasked netlist's
  search had not ended after 40 minutes (`tools/README.rst`).
- The core-reset test of R23 (a core reset after an overflow, at nine
  phases) fails when the core reset leaves the flag set, but not when the
  toggle's edge is unmasked: that edge reaches the core inside the 16 ns
  reset, which clears the flag again. The tests of R27 and R26, added in
  release 1.3's bench, each fail on a mutant of their own.
- At F7's commit no own check read the slew section of the flow's final
  report, so the ECO's one slew miss was first seen by sign-off (run E2). The
  route check reads it from `c941c5c` on, after F7, and fails on any
  violator that `tb/pending` does not list.
- Register groups are not gated (W1 bounds their saving at 47 mW). The
  stand-alone SDC of the views is up to 40 ps pessimistic on outputs; the
  suggested keep-out is untried at a top; `rtl` rests on random cycles for
  982 of 113,128 compare points, as in release 1.0.

## Using the repository

The test command, which CI runs:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage`,
the checks of the flow's own scripts on bad inputs, the flow at full size
from synthesis to GDS with the floorplan and scan check, the ECO of release
1.2 on that layout with the check of its start, the release-shape check,
`signoff run --early` on the placed DEF, the route check (router markers,
unrouted nets and negative slack that `tb/pending` does not list),
equivalence with the RTL of the synthesized netlist, of the ECO's routed
netlist with the patched RTL and, masked, with release 1.1's RTL (scan held
off), and the project's own checks on the ECO's layout. The same steps run
for the two-chain part: its sign-off groups on sources, its flow to GDS, its
early sign-off, route check, release shapes, equivalence, own checks and
hand-off views with their check. One make
runs these steps side by side as far as their inputs allow, and
`runs/ci_time.rst` gives their times. Its build folder grows to about
10 GB; `.ci/run` stops with a plain message when the checkout's file system
has less than 14 GB free.

`make signoff` rebuilds every result from a clean checkout to GDS, release
1.1's layout and the ECO of release 1.2, and runs the full `signoff run` of
`signoff/lorikeet_cca_eco.toml` and the own checks; it runs outside CI.
`make eco` runs the ECO alone (start check, ECO stage, final stage, GDS and
the paths through the new logic), `make equivalence-eco` the comparison with
release 1.1's RTL. `make views`
builds the hand-off views in `build/views/` from the routed database: GDS,
abstract LEF, Liberty for the slow, typical and fast corners (one session
each), netlist, DEF, SPEF, a stand-alone SDC for each mode and the list of
release macros with their digests, and checks them against the layout.
`doc/integration.rst` is written for the team that receives them. Other
targets: `make synth`, `make place`,
`make cts`, `make route`, `make gds`, `make picture`, `make picture-small`,
`make own-checks`, `make check-spare-reach`, and `tb/run.sh` for the bench
alone. `python3 tests/latency_probe.py --out DIR` measures the RTL's latency
in the specification's cases, step by step (run L1).

The two-chain part has targets of its own: `make two-rtl`, `two-synth`,
`two-gds` (floorplan to GDS), `two-own-checks`, `two-check-release`,
`two-check-route`, `two-equivalence-layout`, `two-picture-small`,
`two-views` (the part's views in `build/2ch/views`, from the block's view
rules, with the view check), and
`make two-signoff`, which runs its whole `signoff run` and the gate check
after those. Run `make signoff` and `make two-signoff` one after the other,
never side by side. `make` refuses `DESIGN`, `RTL_FILES` or `LANES` on its
command line, which would rewrite the block's content stamps.

The project needs the installed `signoff` command, whose verdict is the
project's sign-off, and the team's synthesis, layout, simulation and
equivalence tools, which `tools/` names and drives (see `tools/README.rst`).
The flow's results land in `build/`, which should be a link to a cache
folder.
