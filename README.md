# Texoma-RUF

Texoma-RUF is the read-until filter of one 512-channel half of a nanopore
readout chip, in sky130 (sky130_fd_sc_hd) at 82.5 MHz. It collects the first
256 events of each new read from the readout macro, normalizes them, aligns
them against an 8,192-level reference by subsequence dynamic time warping in
a chain of 144 processing elements, and tells the readout macro to eject the
reads that fail the threshold. The top level `read_until_filter` holds four
copies of the hardened partition `pe_cluster` (36 PEs and a 512x32 reference
bank each), three more SRAMs and the readout macro.

![Top level of release 1.1 after detailed routing](runs/pictures/read_until_filter.png)

Release 1.1 is commit 45ed940. It adds `CONTROL.eject_flat`, so that a
flat chunk (a blocked or empty pore) can be ejected like any other read, and
`ID` reads version 0x02. The change came after release 1.0 (commit e27ea07)
was handed off, so it is an ECO on release 1.0's routed top: release 1.0's
RTL and constraints are unchanged, and so is its flow up to the routed
database, which it still builds byte for byte (only the views stage changed,
to hand off the sign-off extraction); the change is a patch (`eco/release-1.1.patch`) that make applies
to a copy of the sources, and scripted steps carry the changed cones into
the routed database (`runs/2026-12-21-eco-release-1.1.rst`). The cluster
does not change. Both levels of release 1.1, rebuilt from a clean clone,
give SIGNOFF PASS under `signoff run --release` with nothing open
(`runs/2026-12-21-release-1.1.rst`). `make handoff` builds the views that
chip integration takes, described in `doc/integration.rst`.

## Targets and results

Figures come from the release runs of commit 45ed940 (`signoff run
--release` on views rebuilt from a clean clone, which matched the runs
recorded in `runs/signoff.csv` within 2%) and from the project's own checks
on the same views (`make checks` on the ECO'd top). Timing that touches an
SRAM rests on the kit's typical-only SRAM model (timed with a 10% derate),
and power and IR drop on the SRAMs' and the readout macro's stated figures,
so those figures are estimates. The top's column is release 1.1; release
1.0's figure follows in parentheses where the ECO moved it.

| target | specification | pe_cluster | read_until_filter |
|---|---|---|---|
| sign-off, release bars | SIGNOFF PASS | PASS (29 checks) | PASS (31 checks, `[frozen]` included) |
| core clock, setup at ss_100C_1v60, 5% OCV, 0.36 ns | 12.12 ns | +0.812 ns | +0.427 ns (+0.583 ns) |
| hold at ff_n40C_1v95, 0.05 ns | >= 0 | +0.052 ns | +0.076 ns |
| scan shift at 25 MHz, setup / hold | >= 0 | +17.54 / +0.052 ns | +3.704 / +0.076 ns (+4.474) |
| flat timing over both levels, func setup ss / hold ff | >= 0 | | +0.426 / +0.076 ns (+0.580) |
| flat timing over both levels, shift setup ss / hold ff | >= 0 | | +3.703 / +0.076 ns (+4.473) |
| readout macro interface at ss and ff | meets its model | | pass at both corners |
| static IR drop, VDD / VSS (typical corner, fed at the chip's feed points) | 1.0% / 2.0% of 3% | 0.36% / 0.35% | 0.51% / 0.50% (clusters' current included) |
| chunk time, full reference | at most 26,000 cycles | | 14,744 cycles |
| cells after synthesis (estimate, ceiling) | 16,500, 33,000 / 6,800, 26,000 | 16,235 (PE_COUNT 36) | 6,784 (6,782) own logic |
| placed cells, without taps, fill, decap and diodes | about 79,000 in all | 19,410 | 12,482 (12,329) own |
| ECO of release 1.1: cells added, removed, moved, resized | at most 138, 307, 0, 0 (derived from the patch) | | 133, 47, 0, 0 |
| ECO of release 1.1: what stays as in release 1.0 | pins, outline, placement, clock tree, met5 and its vias | | all (`[frozen]` passes) |
| cluster utilization (cells over core less bank and halo) | 50% | 49.9% at floorplan, 53.7% placed | |
| outline | about 1.6:1, fixed at RTL freeze | 1,120 x 650 um (728,000 um2) | 3,000 x 1,890 um (5,670,000 um2) |
| channels between clusters | at most 40 um | | 40 um |
| routing layers | met1-met4 / met5 | met4 | met5 |
| clock arrival at the flops, mean at ss / ff | levels together | 2.46 / 0.94 ns from the cluster pin | 5.03 / 1.87 ns |
| DRC, LVS (VDDA apart from VDD) | clean | clean | clean |
| power, workload | | 34.4 mW | 185.6 mW (clusters, SRAMs and macro included) |

## What changed since release 1.0

* `CONTROL` bit 3 `eject_flat` (RW, reset 0), sampled with the other eject
  bits when the engine takes a chunk; the eject command and result bit 42
  are `eject_enable` and not stale and (flat ? `eject_flat` : match =
  `eject_on_match`); `ID` version 0x02. The interface specification of
  release 1.1 is `doc/interface.rst` as the patch changes it (`make
  eco-source` writes it to `build/eco/source/doc/interface.rst`).
* The ECO'd top: 3 scan registers and 130 gates and repeaters added, 47 dead
  cells removed, no release cell moved or resized, only the nets whose pins
  changed routed again (and those freed beside their pins), with met5 and
  its vias, pins, outline and clock tree as in release 1.0
  (`runs/2026-12-21-eco-release-1.1.rst`). The ECO'd netlist is proven equal
  to the patched RTL (`make equivalence-eco`).
* The hand-off SPEFs are now the sign-off extraction, so flat timing on
  them equals flat timing at sign-off (`doc/integration.rst`, section
  Parasitics).
* The top bench runs the configuration reset sweep at a second clock ratio
  (`cfg_clk` at 60 ns), and its compare now includes result bits 41 and 43,
  which it had left out. CI runs the top's bench and mutants on release 1.0
  and on the patched copy.
* The cluster bench checks every output in every cycle and resets the
  cluster at every depth of its chain.

## Status

Both levels of release 1.1 give SIGNOFF PASS with the locked outline goals,
the ECO's `[frozen]` table and its own bounds, and every one of the
project's own checks passes on the ECO'd views: scan shift through every
chain, four-state reset, flat timing over both levels in both modes, the
macro interface at ss and ff, clock arrival at the flops, no reset at the
SRAM pins, the hand-off SDC against the constraints, and the floorplan
check. `make check-release-1.0` shows that the flow still builds release
1.0's routed DEFs, and `signoff/read_until_filter.toml`, release 1.0's
configuration, still gives SIGNOFF PASS on release 1.0's top with the new
bench. `signoff/pending` is empty.

Open, with reasons:

* The raw bus has a `clkbuf_16` repeater on each wire at the west end of its
  met5 crossing, which the plan had hoped to avoid; a flop alone could not
  drive the 2.3 mm crossing within the slew limit.
* The clock reaches the flops about 5 ns after its pin at ss, all of it
  under OCV outside the common trunk. One clock gate per group of PEs in
  place of the cluster's single shadow gate would shorten both levels' trees
  and is the next thing to try; it needs an RTL change.
* Mutants that no legal test reaches, with the reasons in
  `runs/2026-12-21-bench.rst`: five of the top's on release 1.0 (27 of 30
  and 18 of 20 caught), six on the patched copy (27 of 30 and 17 of 20), and
  three of the cluster's (29 of 30 and 18 of 20), whose resets are not
  needed in function mode.
* The top's bench runs take 41 s together on release 1.0 and 44 s on the
  patched copy, over the sign-off command's 40 s guide, which slows the
  gate-level and mutant runs but fails nothing.
* The ECO reroutes, beside the nets whose pins changed, the neighbours that
  crossed a cell with a pin to be routed (296 existing nets in all); met4
  and below are therefore not held.
* The top's flop spread at ff is 0.218 ns; the no-hold-cell bound of the
  clock check applies inside a cluster only.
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
