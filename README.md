# Texoma-RUF

Texoma-RUF is the read-until filter of one 512-channel half of a nanopore
readout chip, in sky130 (sky130_fd_sc_hd) at 82.5 MHz. It collects the first
256 events of each new read from the readout macro, normalizes them, aligns
them against an 8,192-level reference by subsequence dynamic time warping in
a chain of 144 processing elements, and tells the readout macro to eject the
reads that fail the threshold. The top level `read_until_filter` holds four
copies of the hardened partition `pe_cluster` (36 PEs and a 512x32 reference
bank each), three more SRAMs and the readout macro.

![Top level after detailed routing](runs/pictures/read_until_filter.png)

Release 1.0 is commit e27ea07: both levels rebuilt from a clean clone of it
give SIGNOFF PASS under `signoff run --release`, with nothing open
(`runs/2026-12-21-release-1.0.rst`). `make handoff` builds the views that
chip integration takes, described in `doc/integration.rst`.

## Targets and results

Figures come from the release runs of commit e27ea07 (`signoff run
--release` on views rebuilt from a clean clone, which matched the runs
recorded in `runs/signoff.csv` within 2%; no design, flow or constraint file
differs between e27ea07 and the later commits) and from the project's own
checks on the same views (`make checks`). Timing that touches an SRAM rests on the kit's typical-only
SRAM model (timed with a 10% derate), and power and IR drop on the SRAMs'
and the readout macro's stated figures, so those figures are estimates.

| target | specification | pe_cluster | read_until_filter |
|---|---|---|---|
| sign-off, release bars | SIGNOFF PASS | PASS (30 checks) | PASS (31 checks) |
| core clock, setup at ss_100C_1v60, 5% OCV, 0.36 ns | 12.12 ns | +0.812 ns | +0.583 ns |
| hold at ff_n40C_1v95, 0.05 ns | >= 0 | +0.052 ns | +0.076 ns |
| scan shift at 25 MHz, setup / hold | >= 0 | +17.54 / +0.052 ns | +4.474 / +0.076 ns |
| flat timing over both levels, func setup ss / hold ff | >= 0 | | +0.580 / +0.076 ns |
| flat timing over both levels, shift setup ss / hold ff | >= 0 | | +4.473 / +0.076 ns |
| readout macro interface at ss and ff | meets its model | | pass at both corners |
| static IR drop, VDD / VSS (typical corner, fed at the chip's feed points) | 1.0% / 2.0% of 3% | 0.36% / 0.35% | 0.51% / 0.50% (clusters' current included) |
| chunk time, full reference | at most 26,000 cycles | | 14,744 cycles |
| cells after synthesis (estimate, ceiling) | 16,500, 33,000 / 6,800, 26,000 | 16,235 (PE_COUNT 36) | 6,782 (own logic) |
| placed cells, without taps, fill, decap and diodes | about 79,000 in all | 19,410 | 12,329 own; 89,969 in all |
| cluster utilization (cells over core less bank and halo) | 50% | 49.9% at floorplan, 53.7% placed | |
| outline | about 1.6:1, fixed at RTL freeze | 1,120 x 650 um (728,000 um2) | 3,000 x 1,890 um (5,670,000 um2) |
| channels between clusters | at most 40 um | | 40 um |
| routing layers | met1-met4 / met5 | met4 | met5 |
| legalization moves over 100 um | none but ties and cells out of a macro's halo | 1 (tie) | 2 (a tie, and a cell out of the spill's halo) |
| clock arrival at the flops, mean at ss / ff | levels together | 2.46 / 0.94 ns from the cluster pin | 5.01 / 1.86 ns; clusters' flops 4.90 / 1.88 ns flat |
| DRC, LVS (VDDA apart from VDD) | clean | clean | clean |
| power, workload | | 34.4 mW | 185.6 mW (clusters, SRAMs and macro included) |

## Status

Both levels are routed to GDS and give SIGNOFF PASS with the locked outline
goals, and every one of the project's own checks passes on the same views:
scan shift through every chain, four-state reset, flat timing over both
levels in both modes, the macro interface at ss and ff, clock arrival at the
flops, no reset at the SRAM pins, the hand-off SDC against the constraints,
and the floorplan check. `signoff/pending` is empty. RTL was frozen at
commit 96d2e8c; the one change since (commit 43e2f15, the acknowledge of a
reference write whose request drops during its settle) has a failing
testbench run as its reason (`runs/2026-12-21-cfg-reset-settle.rst`).

Closed at this stage: flat hold on `raw_in` (an ECO stage at both levels,
`runs/2026-12-21-flat-hold-eco.rst`); static IR fed at the chip's feed
points with the clusters' current (`runs/2026-12-21-static-ir.rst`);
legalization moves and clock figures at the flops
(`runs/2026-12-21-clock-and-placement.rst`); the configuration reset during
a reference write's settle; cell counts against the plan (design plan,
section Size); the worst paths on record (`runs/2026-12-21-worst-paths.rst`);
the hand-off views with plain SDC and a manifest (`make handoff`).

Open, with reasons:

* The raw bus has a `clkbuf_16` repeater on each wire at the west end of its
  met5 crossing, which the plan had hoped to avoid; a flop alone could not
  drive the 2.3 mm crossing within the slew limit.
* The clock reaches the flops about 5 ns after its pin at ss, all of it
  under OCV outside the common trunk. One clock gate per group of PEs in
  place of the cluster's single shadow gate would shorten both levels' trees
  and is the next thing to try; it needs an RTL change.
* Five top mutants survive (27 of 30 and 18 of 20 caught); no legal test
  reaches them, with the reasons in `runs/2026-12-21-bench.rst`.
* The readout macro has no layout view; its GDS cell holds only its pins, and
  DRC and LVS with the analog team's cell are still to be run
  (`doc/integration.rst`, section Readout macro).
* Static IR is computed at the typical corner with ideal sources at the
  strap ends; the chip's grid and package come on top.

Run records are in `runs/`, with the run table in `runs/runs.rst`.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which is
the project's sign-off: only SIGNOFF PASS is signed off. Synthesis, place
and route, simulation and equivalence run on the tools that `tools/`
names, with their versions, in `tools/README.rst`. Beside them the flow uses
OpenROAD (pictures, the hand-off SDC and the ECO's SRAM antenna check),
OpenSTA, KLayout (GDS merge), Verilator, Yosys and Python 3 with the
standard library.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, macro view check, sign-off's lock, design, bench and mutant checks at both levels (the top's on release 1.0 and on the patched copy of release 1.1), the cluster through placement with its floorplan check and equivalence, and `signoff run --early` at both levels |
| `make flow-cluster`, `make flow-top` | each level through detailed placement |
| `make final` | both levels through routing, the ECO stage, fill and GDS, with the cluster's views |
| `make checks` | the project's own checks on the final views (scan shift, reset X, flat timing, macro interface, clock tree, SRAM pins) |
| `make check-bad-inputs` | each own check on a bad input, which it must refuse |
| `make handoff` | both levels, the ECO and their views, flat timing on the hand-off parasitics, and `build/handoff` with the cluster's and release 1.1's top's GDS, LEF, Liberty and SPEF per corner, netlists, plain SDC per mode and corner, the readout macro's views and a manifest |
| `make check-handoff-sdc` | times each level with the hand-off SDC and with the project's constraints, and fails unless every port agrees within 1 ps |
| `make power-sources` | the IR feed points from the top's grid, against the committed ones |
| `make cell-counts`, `make worst-paths`, `make flat-excerpt` | placed cell counts, and the path excerpts under `runs/excerpts` |
| `make eco-source`, `make eco-route`, `make eco-views`, `make eco-report` | release 1.1: the patched copy of the sources, the ECO on release 1.0's routed top, its views, and its wire report and picture |
| `make check-release-1.0` | release 1.0's routed DEFs, rebuilt by `make final`, against their digests in `eco/release-1.0.md5` |
| `make equivalence-eco` | the ECO'd top's netlist proven equal to the patched RTL |
| `make signoff` | release 1.0 rebuilt from a clean checkout and held to its digests, the ECO, sign-off of the cluster and the ECO'd top, the ECO's equivalence, then the project's own checks on the ECO'd views |
| `make signoff-release-1.0` | the cluster and release 1.0's top signed off with release 1.0's configuration |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` holds every result and is never committed; each stage is redone
when the content of its inputs changes.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), port and register interface (`interface.rst`), integration notes with partition budgets (`integration.rst`), design review (`design_review.rst`) |
| `rtl/` | RTL, one module per file |
| `macro/` | readout macro LEF, Liberty and stub, and their generator |
| `model/` | reference model and test case generator |
| `tb/`, `tests/cases/` | testbenches and generated cases |
| `constraints/` | SDC of each level, modes func and shift |
| `flow/` | layout scripts, one per stage (ECO included), the release 1.1 ECO steps (`read_until_filter_eco/`, `eco.mk`, `eco_cones.py`), the floorplan check and the hand-off scripts |
| `checks/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configurations (release 1.1's top in `read_until_filter_eco.toml`), the specification's limits and open items |
| `eco/` | release 1.1's patch of the RTL, model, bench, cases and interface specification, and release 1.0's DEF digests |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | tool layer and versions |
