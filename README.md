# Texoma-RUF

Texoma-RUF is the read-until filter of one 512-channel half of a nanopore
readout chip, in sky130 (sky130_fd_sc_hd) at 100 MHz. It collects the first
256 events of each new read from the readout macro, normalizes them, aligns
them against an 8,192-level reference by subsequence dynamic time warping in
a chain of 144 processing elements, and tells the readout macro to eject the
reads that fail the threshold. The top level `read_until_filter` holds four
copies of the hardened partition `pe_cluster` (36 PEs and a 512x32 reference
bank each), three more SRAMs and the readout macro.

![Top level of release 3.3](runs/pictures/read_until_filter.png)

**Release 3.3 is signed off.** Both levels give SIGNOFF PASS under
`signoff run --release`, in the peak and the operating-point
configurations, at all five corners (setup at ss_100C_1v60 and
ss_n40C_1v60, hold at ff_n40C_1v95 and ff_100C_1v95, limits at
tt_025C_1v80 too), and every one of the project's own checks passes on the
same views. Release 3.3 is the layouts of commit b6a6123
(`runs/release-3.3.md5`, `make check-release`), and the figures below come
from its runs and checks (`runs/2026-12-24-release-3.3.rst`).

Release 3.3 closes what release 3.2 left open. The register port's read
data `cfg_rdata` has no reset, so a host outside the configuration reset
takes either no acknowledge or the whole word at an edge under that reset;
the configuration reset used to clear the data bits up to 1.1 ns ahead of
`cfg_ack`. Each raw bus crossing is driven by an inverter and a
`clkinv_16`, and reaches stage B with at most 0.63 ns of slew at
ss_n40C_1v60 against the SDC's 0.75 ns (1.37 ns in release 3.2). Both
levels were laid out again, and `tb/pending` is empty.

## Targets and results

Timing that touches an SRAM rests on the kit's typical-only SRAM model
(timed with a 10% derate, and with the reserve in the SRAM rows), and power
and IR drop on the SRAMs' and the readout macro's stated figures, so those
figures are estimates. Worst setup / hold in ns by corner, from the runs'
reports:

| level, mode | ss_100C_1v60 | ss_n40C_1v60 | tt_025C_1v80 | ff_n40C_1v95 | ff_100C_1v95 |
|---|---|---|---|---|---|
| pe_cluster, func | +1.103 / +0.451 | +0.301 / +0.374 | +2.343 / +0.195 | +2.764 / +0.107 | +2.750 / +0.126 |
| pe_cluster, shift | +7.603 / +0.451 | +7.331 / +0.374 | +8.843 / +0.195 | +9.264 / +0.107 | +9.250 / +0.126 |
| read_until_filter, func | +1.100 / +0.368 | +0.345 / +0.342 | +3.083 / +0.152 | +3.636 / +0.077 | +3.587 / +0.095 |
| read_until_filter, shift | +2.476 / +0.368 | +1.560 / +0.342 | +6.439 / +0.152 | +7.868 / +0.077 | +7.854 / +0.095 |

| target | specification | pe_cluster | read_until_filter |
|---|---|---|---|
| sign-off under `--release`, peak and operating point | SIGNOFF PASS | PASS, PASS (30 checks each) | PASS, PASS (32 and 31 checks) |
| core clock, setup at the ss corners, 5% OCV, 0.36 ns | 10.0 ns | +0.301 ns (ss_n40C_1v60) | +0.345 ns (ss_n40C_1v60) |
| hold at the ff corners, 0.05 ns | >= 0 | +0.107 ns (ff_n40C_1v95) | +0.077 ns (ff_n40C_1v95) |
| scan shift at 25 MHz, setup / hold | >= 0 | +7.331 / +0.107 ns | +1.560 / +0.077 ns |
| flat timing over both levels, func setup ss / hold ff | >= 0 | | +0.299 / +0.077 ns |
| flat timing over both levels, shift setup ss / hold ff | >= 0 | | +1.558 / +0.077 ns |
| slew, capacitance and fanout at every corner | SDC and Liberty limits | pass | pass; raw bus at stage B 0.63 ns at most (0.75 ns) |
| SRAM read captures, worst setup at ss: sign-off derate / reserve (x 2.45 at ss_n40C_1v60) | >= 0 at the reserve | +2.464 / +1.877 ns (bank) | +2.479 / +1.925 ns (event store 0); flat bank +2.307 / +1.720 ns |
| SRAM inputs, worst hold at ff at the reserve (x 0.52) | >= 0 | +0.141 ns | +0.214 ns; flat +0.141 ns |
| SRAM read data hold needed after the next read clock edge (estimate on the model's 1 ns) | at most 1 ns x 0.52 | 0.031 ns | 0.055 ns (event store 0, ff_n40C_1v95) |
| readout macro interface at every slow and fast corner | meets its model | | pass (setup +2.28 ns at ss_n40C_1v60, hold +0.126 ns at ff_n40C_1v95) |
| static IR drop (typical corner, at the peak, fed at the chip's feed points) | 1.0% / 2.0% of 3% | 0.21% | 0.47% |
| power at the peak workload / operating point | 35.86 / 26.44, 190.96 / 153.74 mW | 33.23 / 24.16 mW | 173.71 / 137.83 mW |
| energy a cycle against release 2.1, peak / operating point | at most +5% | -2.7% / -4.1% | -4.5% / -5.9% |
| chunk time, full reference | at most 26,000 cycles | | 14,744 cycles |
| bench, coverage, mutants | every run, 90% lines and branches, 26 of 30 and 14 of 20 | pass; 98.7% lines, 29 of 30 and 14 of 20 control mutants | every run on RTL and both netlists; 98.5% lines, 98.2% branches, 27 of 30 and 16 of 20 mutants |
| register port across either reset (`port_core_reset`, `port_cfg_reset`) | | | pass; both fail on release 3.1's RTL, `cfg_reset` and `port_cfg_reset` on release 3.2's |
| no reset at SRAM pins, `eject_channel`, `result_data` and `cfg_rdata` (`check-sram-pins`) | | pass | pass; the 32 `cfg_rdata` bits fail on release 3.2's netlist |
| cells after synthesis (estimate, ceiling) | 16,500, 33,000 / 13,000, 26,000 | 17,550 | 7,301 |
| placed logic cells, without spares, taps, fill and diodes | about 79,000 in all | 20,767 | 13,233 own |
| spare cells | about 2% of the placed cells | 420 in 21 groups | 240 in 12 groups |
| outline | release 2.1's | 1,120 x 650 um | 3,000 x 1,890 um, pins as release 2.1's |
| channels between clusters / routing layers | at most 40 um / met1-met4, met5 | met4 | 40 um, met5 |
| clock arrival at the flops, mean at ss_100C_1v60 / ff_n40C_1v95 | levels together | 2.50 / 0.93 ns from the cluster pin | 3.57 / 1.34 ns |
| DRC, LVS (VDDA apart from VDD) | clean | clean | clean |

Power is taken on release 2.1's workloads in cycles, with the top's
windows shifted by the 13,187 cycles more that its reference load takes at
100 MHz. The operating point's chunks stay 26,000 cycles apart, about
3,850 decisions a second at 100 MHz, above the specification's rate, so
that figure errs high.

## Status

Closed at release 3.3: sign-off of both levels at all five corners under
`--release`, the raw bus slew, the register port's read data under a
configuration reset, and every check of the project: scan shift through
every chain, four-state reset, the read data crossing on RTL, flat timing
over both levels in both modes at every slow and fast corner, the macro
interface and the clock tree at every corner, no reset at SRAM, macro and
valid-qualified output pins, the SRAM factors and reserve, cluster power in
the top's configurations, the testbench's deliberate bugs, the rebuilt
layouts against `runs/release-3.3.md5`, the top's pins against release
2.1's, the hand-off at five corners with its SDC check, and every check on
its bad input (`runs/excerpts/checks-3.3.txt`). `make signoff` on a clean
clone of commit 425723a passed every step in 51 min 2 s, rebuilding both
levels to all eight digests of `runs/release-3.3.md5`, and CI on a clean
clone of the same commit, with an empty home folder, passed in 9 min 3 s.

Both testbenches also run in four states in `make checks`, and every
four-state run keeps assertions on and fails on the simulator's exit status
as well as on the bench's verdict. Against commit 11da43e, commit 981a5e5
changes only the PE's clock gate assertion and these checks
(`runs/2026-12-24-four-state-assertion.rst`), and its netlists are the same.
`make signoff` on a clean clone of it passed every step in 50 min 28 s,
rebuilding both levels to release 3.3's digests, and the release runs of
both levels there gave SIGNOFF PASS with release 3.3's figures. CI on a
clean clone of commit d69b158, with an empty home folder, passed in
10 min 17 s.

Open, with reasons:

* The check of the PE group gates' enables reaches inside the design, so it
  runs as a second cluster bench, which the sign-off command counts for
  coverage and mutants but not at a release. At a release the three mutants
  that widen a group's enable survive again, and the cluster's control
  mutants are 14 of 20, the bar. They cost power, not function.
* The cluster's workloads are 4,095-cycle windows, because the locked
  cluster testbench has no room for more.
* SRAM timing rests on the kit's typical view, so its figures are
  estimates. The reserve scales the view's arcs and checks, and so assumes
  that a slow view still gives read data after the falling clock edge. The
  read data hold after the next read clock edge is held to the kit's
  simulation model's 1 ns, which the kit calls arbitrary.
* The testbench's `flat_seen` test runs behind `raw`, and the register port
  tests behind the reset tests of their domains, since the sign-off command
  takes at most 12 runs.
* The clock reaches the top's flops about 3.6 ns after its pin at
  ss_100C_1v60. The cluster's own depth (2.5 ns) and the trunk to its pins
  bound it.
* The readout macro has no layout view; its GDS cell holds only its pins, and
  DRC and LVS with the analog team's cell are still to be run
  (`doc/integration.rst`, section Readout macro).
* Static IR is computed at the typical corner with ideal sources at the
  strap ends; the chip's grid and package come on top.
* The metal-only ECO procedure (`flow/eco.mk`) names nets of release 3.0's
  routed top, so it runs in a checkout of commit 587fa0f and stays out of
  `make signoff` and CI.

## Earlier releases

Release 3.2 is the layouts of commit 38822f6 (`runs/release-3.2.md5`) and
release 3.1 those of e749c6b (`runs/release-3.1.md5`); neither was signed
off, both open on the raw bus slew (`runs/2026-12-24-release-3.2.rst`,
`runs/2026-12-23-release-3.1.rst`). Release 3.0.2, the sources of commit
587fa0f on the layouts of 96143a7 (`runs/release-3.0.md5`), was signed off
at 100 MHz at ss_100C_1v60 and ff_n40C_1v95 only
(`runs/2026-12-23-sram-reserve.rst`); release 3.0.1 is the sources of
commit 62ab0dd and release 3.0 commit a2ce31f on the same layouts. Release
2.1 is commit 410a3df (declared at 95bc05a on the layouts of ea82647),
signed off at 82.5 MHz, release 2.0 is the layouts of 591be20, declared at
6be98ec, release 1.1 is commit 45ed940 and release 1.0 commit e27ea07. Each
rebuilds from a checkout of its commit with `make signoff`. The lock now
holds five corners, so `signoff lock` fails in checkouts before release 3.1.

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
| `make ci` | the test command: model self-check, macro view check, sign-off's lock, design, bench, coverage and mutant checks at both levels, the cluster through placement with its floorplan check and equivalence, and `signoff run --early` at both levels |
| `make flow-cluster`, `make flow-top` | each level through detailed placement |
| `make final` | both levels through routing, fill and GDS, with the cluster's views |
| `make spare-maps` | the spare-cell maps in `doc/` from the final DEFs |
| `make checks` | the project's own checks on the final views (scan shift, reset X, both testbenches in four states, the register port's read data crossing on RTL, flat timing, macro interface, clock tree, no reset at SRAM pins, `eject_channel`, `result_data` and `cfg_rdata`, SRAM factors and reserve, cluster power in the top's configurations) and the testbench's deliberate bugs |
| `make reset-pulse` | how far the buffers narrow a reset pulse on its way to the reset flops, in func and with `test_mode` = 1, the figure behind the minimum reset pulse |
| `make check-sram-factors`, `make check-sram-reserve` | the cells' delay ratios on the SRAM paths against the reserve factors, and every SRAM path with the reserve at both levels and flat, in both modes at ss and ff; `make sram-reserve-summary` writes `runs/excerpts/sram-reserve.txt` |
| `make check-top-lef` | the top's outline and pins against release 2.1's |
| `make check-release` | the rebuilt databases, netlists, DEFs and GDS of both levels against release 3.3's digests (`runs/release-3.3.md5`) |
| `make check-bad-inputs` | each own check on a bad input, which it must refuse |
| `make check-bench-faults` | the top testbench's deliberate bugs (`tests/cases/faults`), each of which must end its runs with its own error: every watchdog at 12.12 and 10 ns, a design that stalls, and the checks of phase and chunk span |
| `make bench-top-12ns`, `make bench-top-probes` | the top bench at 12.12 ns with coverage and mutants, and at 8.0 ns and with the 60 ns configuration clock |
| `make power-sensitivity` | power and IR of both levels with the SRAMs and the readout macro at 100 / 82.5 of the specification's power, in configuration copies under `build/` |
| `make handoff` | both levels and their views, flat timing on the hand-off parasitics, and `build/handoff` with each level's GDS, LEF, Liberty and SPEF per corner, netlists, plain SDC per mode and corner, the readout macro's views and a manifest |
| `make check-handoff-sdc` | times each level with the hand-off SDC and with the project's constraints, and fails unless every port agrees within 1 ps |
| `make power-sources` | the IR feed points from the top's grid, against the committed ones |
| `make cell-counts`, `make worst-paths`, `make flat-excerpt` | placed cell counts, and the path excerpts under `runs/excerpts` |
| `make eco-source`, `make eco-route`, `make eco-views`, `make eco-report`, `make mask-diff`, `make equivalence-eco` (the test change unless `ECO_PATCH=NAME.patch ECO_SPARES=NAME.spares`) | a metal-only ECO on the routed top: the patched copy of the sources, the ECO steps, its views, its wire report and picture, the changed mask layers, and its netlist proven equal to the patched RTL; the test change's gate list names release 3.0's nets, so it runs in a checkout of commit 587fa0f |
| `make signoff` | both levels rebuilt from a clean checkout, sign-off of the cluster and the top at the peak and at the operating point, the rebuilt layouts against the release's digests, the own checks, the LEF comparison, the hand-off with its SDC check, and every own check on its bad input |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` holds every result and is never committed; each stage is redone
when the content of its inputs changes.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), port and register interface (`interface.rst`), integration notes with partition budgets (`integration.rst`), design review (`design_review.rst`), spare-cell maps |
| `rtl/` | RTL, one module per file |
| `macro/` | readout macro LEF, Liberty and stub, and their generator |
| `model/` | reference model and test case generator |
| `tb/`, `tests/cases/` | testbenches and their open items, generated cases, the ECO procedure's test change, faults and the testbench's deliberate bugs, and release 2.1's pin table |
| `constraints/` | SDC of each level, modes func and shift |
| `flow/` | layout scripts, one per stage, the spare cells and their map, the metal-only ECO steps (`read_until_filter_eco/`, `eco.mk`), the mask comparison, the LEF pin comparison, the floorplan check, the power table and the hand-off scripts |
| `checks/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configurations (a common part and the peak and operating-point configurations of each level, and the top's bench-only configuration) and the specification's limits |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | tool layer and versions |
