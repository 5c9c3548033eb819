# Texoma-RUF

Texoma-RUF is the read-until filter of one 512-channel half of a nanopore
readout chip, in sky130 (sky130_fd_sc_hd) at 82.5 MHz. It collects the first
256 events of each new read from the readout macro, normalizes them, aligns
them against an 8,192-level reference by subsequence dynamic time warping in
a chain of 144 processing elements, and tells the readout macro to eject the
reads that fail the threshold. The top level `read_until_filter` holds four
copies of the hardened partition `pe_cluster` (36 PEs and a 512x32 reference
bank each), three more SRAMs and the readout macro.

![Top level of release 2.1 after its ECO](runs/pictures/read_until_filter_eco.png)

Release 2.1 is release 2.0's layouts with a metal-only ECO at the top. It
adds a sticky flag of flat chunks, `STATUS.flat_seen` (bit 3, W1C), which
firmware can poll to learn that a pore has blocked, and `ID` reads version
0x03. With bit 3 neither read nor written the block behaves exactly as
release 2.0. The change sits on nine of the top's spare cells, and only
mcon, met1, via, met2, via2 and met3 change; every cell stays as and where it
is, and the cluster keeps release 2.0's GDS
(`runs/2026-12-22-eco-release-2.1.rst`). The cluster and the ECO'd top, at
the peak workload and at the operating point, give SIGNOFF PASS under
`signoff run --release`, with the lock check run beside the locked files.
Release 2.1 was declared at commit 95bc05a on the layouts of commit
ea82647, whose routed top is held to the digests in `eco/release-2.1.md5`.
The figures below come from the recorded sign-off runs of commit 09ca6a6
(`runs/signoff.csv`, rows `pe_cluster*` and `read_until_filter_eco*`), the
release runs of commit ea82647 on the same layouts, and the project's own
checks on the same views. The ECO'd top's release runs were repeated at
commit cef38fc, with the faults of the new flag, and rebuilds at cfc7c13
and c7ce5f6 gave the same figures to the last digit
(`runs/2026-12-22-release-2.1.rst`). `make handoff` builds the views that chip
integration takes, described in `doc/integration.rst`.

## Targets and results

Timing that touches an SRAM rests on the kit's typical-only SRAM model
(timed with a 10% derate), and power and IR drop on the SRAMs' and the
readout macro's stated figures, so those figures are estimates. The top's
column is release 2.1, the ECO'd top; release 2.0's figure follows in
parentheses where it differs. The cluster is release 2.0's.

| target | specification | pe_cluster | read_until_filter |
|---|---|---|---|
| sign-off under `--release`, peak and operating-point configurations | SIGNOFF PASS | PASS, PASS (30 checks each) | PASS, PASS (33 and 32 checks) |
| core clock, setup at ss_100C_1v60, 5% OCV, 0.36 ns | 12.12 ns | +0.519 ns | +0.695 ns (+0.699) |
| hold at ff_n40C_1v95, 0.05 ns | >= 0 | +0.087 ns | +0.071 ns |
| scan shift at 25 MHz, setup / hold | >= 0 | +17.52 / +0.087 ns | +3.333 / +0.071 ns (+3.663) |
| flat timing over both levels, func setup ss / hold ff | >= 0 | | +0.695 / +0.071 ns (+0.699) |
| flat timing over both levels, shift setup ss / hold ff | >= 0 | | +3.332 / +0.071 ns (+3.663) |
| readout macro interface at ss and ff | meets its model | | pass at both corners |
| static IR drop, VDD / VSS (typical corner, at the peak, fed at the chip's feed points) | 1.0% / 2.0% of 3% | 0.21% / 0.20% | 0.39% / 0.40% |
| power at the peak workload | not above release 1.1 (184.96 mW at the top) | 28.18 mW | 150.04 mW (150.03) |
| power at the operating point | top at most 85% of release 1.1 (149.29 mW) | 20.78 mW | 120.80 mW, 68.8% of 175.64 |
| chunk time, full reference | at most 26,000 cycles | | 14,744 cycles |
| cells after synthesis (estimate, ceiling) | 16,500, 33,000 / 6,800, 26,000 | 16,335 | 6,805 (6,811) own logic |
| placed cells, without spares, taps, fill, decap and diodes | about 79,000 in all | 19,498 | 11,523 own, and 9 spares in use |
| spare cells | about 2% of the placed cells | 380 in 19 groups, all free | 240 in 12 groups, 231 free |
| ECO: cells added, removed, moved, resized | 0 | | 0, 0, 0, 0 |
| ECO: nets routed again | at most the 23 whose connections change | | 23 |
| ECO: masks changed | met3 and below | none | mcon, met1, via, met2, via2, met3 |
| cluster utilization (cells over core less bank and halo) | 50% | 50.3% at floorplan | |
| outline | about 1.6:1, fixed at RTL freeze | 1,120 x 650 um | 3,000 x 1,890 um |
| channels between clusters | at most 40 um | | 40 um |
| routing layers | met1-met4 / met5 | met4 | met5 |
| clock arrival at the flops, mean at ss / ff | levels together | 2.50 / 0.93 ns from the cluster pin | 3.67 / 1.38 ns |
| DRC, LVS (VDDA apart from VDD) | clean | clean | clean |

The baseline, release 1.1's layouts on the same workloads, is in
`runs/2026-12-21-power-baseline.rst`. The operating point runs six chunks
26,000 cycles apart (about 3,170 decisions a second) and the power is taken
over five whole chunk periods; the cluster's workloads are windows of
`u_cluster0`'s ports with each top run's busy share.

## What changed since release 2.0

* `STATUS.flat_seen` and `ID` version 0x03, in `doc/interface.rst`, and in
  the patch `eco/release-2.1.patch` (RTL, testbench and model), which make
  applies to a copy of the sources. The RTL, testbench and model themselves
  stay at release 2.0, so `make final` rebuilds release 2.0 byte for byte, which
  `make check-release-2.0` holds to the digests in its release record.
* A metal-only ECO procedure on the routed top: the patch's logic as a gate
  list on release 2.0's nets (`eco/release-2.1.spares`), each gate on the
  nearest free spare of its type, the flop on the nearest clock leaf, core
  reset and scan enable and in a scan chain, and only the nets whose
  connections change routed again, on met1 to met3, with every other net
  held (`flow/read_until_filter_eco/`). The sign-off configurations of the
  ECO'd top carry a `[frozen]` table on release 2.0's routed top. The
  changed masks come from a layer comparison of the two GDS files
  (`flow/mask_diff.py`, `runs/excerpts/masks-release-2.1.rst`), and the
  spare map after the ECO is `doc/spare_cells_read_until_filter_eco.rst`.
* The GDS is written without time stamps and rebuilt only when its inputs'
  content changes, so a rebuild gives the same bytes.
* Tests: the cluster testbench, built a second time, checks each PE group
  gate's enable against the plan's closing time from the chain inputs. The
  top testbench reaches the second context entry's stale logic. The patched
  testbench checks the new flag, including a clear that meets a flat result
  at one edge, and ten mutants of the flag's logic are faults of the ECO'd
  top's peak configuration (`tests/cases/faults/`), which its run must
  catch. The power record's sentence on the enable bound is corrected from
  reruns (`runs/2026-12-22-power-release-2.0.rst`).
* A check holds the cluster power typed in each top configuration to the
  cluster's recorded run (`make check-cluster-power`).
* CI runs release 2.1's bench and mutants beside release 2.0's.

## Earlier releases

Release 2.0 is the layouts and figures of commit 591be20, declared at
6be98ec; its sources are still those on this branch, and its record holds
the digests that `make check-release-2.0` checks
(`runs/2026-12-22-release-2.0.rst`). `make signoff-top` signs off its top.
Release 1.0 is commit e27ea07 and release 1.1 commit 45ed940. Each rebuilds
from a checkout of its commit with `make signoff` (release 1.1's runs the ECO
on release 1.0's routed top and checks release 1.0's DEF digests first).
The locked files are now the two limits files alone, and `signoff lock` in a
checkout of either commit beside them gives LOCK PASS (run this time; the
releases themselves were not rebuilt again).

## Status

The cluster and the ECO'd top give SIGNOFF PASS in both configurations
under `--release`, with the locked outline goals, the power goals and the
ECO's goals (no cell added, removed, moved or resized, at most 23 nets routed
again), and every one of the project's own checks passes on release 2.1's
views: scan shift through every chain, four-state reset, flat timing over
both levels in both modes, the macro interface at ss and ff, clock arrival
at the flops, no reset at the SRAM pins, the cluster power in the top's
configurations, the hand-off SDC against the constraints, and the floorplan
check. The ECO netlist is proven equal to the patched RTL, and release 2.0
rebuilds byte for byte, as does release 2.1 against its own digests.
`make signoff` on a clean clone of commit cfc7c13, on a new build machine,
passed in 25 minutes with the hand-off and every own check on its bad
input, and gave the release runs' figures to the last digit, as did a fresh
checkout of commit c7ce5f6 on a third machine in 34 minutes and commit
ed8390c in 24 minutes. CI on a clean clone of commit 9fde6eb passed in
9 min 22 s. The ten
mutants of the new flag's logic, as faults of the ECO'd top's peak
configuration, are all caught (`runs/2026-12-22-release-2.1.rst`).
`signoff/pending` is empty, and no testbench item is listed as open.

Open, with reasons:

* The operating point runs at about 3,170 decisions a second rather than
  3,100, and the cluster's workloads are 4,095-cycle windows, because the
  locked testbenches have no room for more: the top's workload test must fit
  six chunks and its two last-tile reads after a 110,000-cycle reference load
  in 300,000 cycles, and the cluster testbench carries the stimulus line in
  12 bits.
* The check of the PE group gates' enables reaches inside the design, so it
  runs as a second cluster bench, which the sign-off command counts for
  coverage and mutants but not at a release. At a release the three mutants
  that widen a group's enable survive again (the cluster's control mutants 14
  of 20, the bar); they cost power, not function. The cluster's other
  survivors are lost resets that no legal reset reaches, and the top's four
  control survivors are listed with their reasons in
  `runs/2026-12-21-bench.rst` and `runs/2026-12-22-release-2.0.rst`.
* The patched testbench runs the new `flat_seen` test behind `raw` in one
  run (`+test=raw,flat_seen`), since the sign-off command takes at most 12
  runs.
* The raw bus has a `clkbuf_16` repeater on each wire at the west end of its
  met5 crossing; a flop alone could not drive the 2.3 mm crossing within the
  slew limit.
* The clock still reaches the flops 3.7 ns after its pin at ss. The
  cluster's own depth (2.5 ns) and the trunk to its pins bound it, and the
  west column's branch below its tap is the deepest at the top.
* The top's testbench runs take over the sign-off command's 40 s guide
  (62 s together for release 2.0, 66 s for release 2.1), which slows the
  gate-level and mutant runs but fails nothing.
* The spare cells leave the north strip east of the event stores and the
  east margin without a group nearby, since those strips are too thin for a
  group clear of the halos.
* Release 2.1 used nine of group 04's 20 spares. The new read value of
  `STATUS` bit 3 and the flag's write enable reach the read multiplexer and
  the address decode about 100 um away, so the register port's crossing to
  the read data now has 3.3 ns of its 12.12 ns to spare (3.7 ns before).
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
| `make ci` | the test command: model self-check, macro view check, sign-off's lock, design, bench, coverage and mutant checks at both levels and on release 2.1's top, the cluster through placement with its floorplan check and equivalence, and `signoff run --early` at both levels |
| `make flow-cluster`, `make flow-top` | each level through detailed placement |
| `make final` | both levels through routing, the ECO stage, fill and GDS, with the cluster's views |
| `make spare-maps` | the spare-cell maps in `doc/` from the final DEFs |
| `make checks` | the project's own checks on release 2.0's final views (scan shift, reset X, flat timing, macro interface, clock tree, SRAM pins, cluster power in the top's configurations) |
| `make check-bad-inputs`, `make eco-check-bad-inputs` | each own check on a bad input, which it must refuse, on release 2.0's views or on the ECO'd top's |
| `make handoff` | both levels and their views, flat timing on the hand-off parasitics, and `build/handoff` with each level's GDS, LEF, Liberty and SPEF per corner, netlists, plain SDC per mode and corner, the readout macro's views and a manifest |
| `make check-handoff-sdc` | times each level with the hand-off SDC and with the project's constraints, and fails unless every port agrees within 1 ps |
| `make power-sources` | the IR feed points from the top's grid, against the committed ones |
| `make cell-counts`, `make worst-paths`, `make flat-excerpt` | placed cell counts, and the path excerpts under `runs/excerpts` |
| `make eco-source`, `make eco-route`, `make eco-views`, `make eco-report`, `make eco-spare-map`, `make eco-checks` (release 2.1 unless `ECO_PATCH=eco/NAME.patch ECO_SPARES=eco/NAME.spares`) | a metal-only ECO: the patched copy of the sources, the ECO on release 2.0's routed top, its views, its wire report and picture, its spare map, and the project's checks on its views |
| `make check-release-2.0`, `make check-release-2.1` | release 2.0's rebuilt databases, netlists, DEFs and GDS, and the rebuilt ECO's, against their digests |
| `make mask-diff` | the mask layers that differ between release 2.0's and the ECO'd top's GDS |
| `make equivalence-eco` | the ECO'd top's netlist proven equal to the patched RTL |
| `make signoff` | release 2.0 rebuilt from a clean checkout and held to its digests, the ECO of release 2.1 held to its own, sign-off of the cluster and the ECO'd top at the peak and at the operating point, equivalence of the ECO, the project's own checks on the ECO'd views, the hand-off with its SDC check, and every own check on its bad input |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` holds every result and is never committed; each stage is redone
when the content of its inputs changes.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), port and register interface of release 2.1, with what differs in release 2.0 (`interface.rst`), integration notes with partition budgets (`integration.rst`), design review (`design_review.rst`), spare-cell maps |
| `rtl/` | RTL, one module per file |
| `macro/` | readout macro LEF, Liberty and stub, and their generator |
| `model/` | reference model and test case generator |
| `tb/`, `tests/cases/` | testbenches and generated cases |
| `constraints/` | SDC of each level, modes func and shift |
| `flow/` | layout scripts, one per stage (ECO included), the spare cells and their map, the metal-only ECO steps (`read_until_filter_eco/`, `eco.mk`), the mask comparison, the floorplan check, the power table and the hand-off scripts |
| `eco/` | release 2.1's patch and gate list, and release 2.0's digests |
| `checks/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configurations (a common part and the peak and operating-point configurations of each level, and of release 2.1's top), the specification's limits and open items |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | tool layer and versions |
