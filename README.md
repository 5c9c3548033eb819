# Texoma-RUF

Texoma-RUF is the read-until filter of one 512-channel half of a nanopore
readout chip, in sky130 (sky130_fd_sc_hd) at 100 MHz. It collects the first
256 events of each new read from the readout macro, normalizes them, aligns
them against an 8,192-level reference by subsequence dynamic time warping in
a chain of 144 processing elements, and tells the readout macro to eject the
reads that fail the threshold. The top level `read_until_filter` holds four
copies of the hardened partition `pe_cluster` (36 PEs and a 512x32 reference
bank each), three more SRAMs and the readout macro.

![Top level of release 3.2](runs/pictures/read_until_filter.png)

Release 3.2 mends the register port and the readout macro's pins across a
reset of one domain. On release 3.1's RTL a core reset after an access made
the core perform it again and acknowledge it after the host had finished, a
configuration reset with the request held did the same from the front end,
so later reads came back one behind, a core reset while a read's
acknowledge crossed back gave `cfg_ack` with `cfg_rdata` 0, and a core reset
cleared `eject_valid` and `eject_channel` bit by bit inside the macro's
setup window. The front end now keeps its own record of each access and
raises `cfg_ack` only for the request that is up, and the core's read data,
`eject_channel` and `result_data` have no reset
(`runs/2026-12-24-release-3.2.rst`, interface specification, sections
Clocks, resets and modes and Register port). An access takes one
`cfg_clk` cycle more. The top was laid out again; the cluster's layouts are
release 3.1's. Release 3.2 is the layouts of commit 38822f6
(`runs/release-3.2.md5`, `make check-release`), and the figures below come
from its recorded runs and the cluster's release runs.

**Release 3.2 is not signed off.** The cluster signs off at all five
corners under `--release`. The top meets setup and hold at every corner, but
its raw bus crossings reach stage B with up to 1.37 ns of slew at
ss_n40C_1v60 (52 pins), 1.26 ns at ss_100C_1v60 and 0.90 ns at tt_025C_1v80
(1 pin each, raw bit 10, which the router left without a met5 track) against
the SDC's 0.75 ns, listed in `tb/pending`. Release 3.1 (e749c6b) had the
same item at 0.97 ns and no tt pin. Release 3.0.2 (below) stays signed off
at ss_100C_1v60 and ff_n40C_1v95 from commit 587fa0f on release 3.0's
layouts; its lock check now fails against the five corners, as earlier
releases' do. Release 2.1 stays signed off at 82.5 MHz at its three corners.

### Release 3.2 by corner

Worst setup / hold in ns from the runs' figures (`runs/signoff.csv` and the
runs' reports, commit 38822f6's layouts).

| level, mode | ss_100C_1v60 | ss_n40C_1v60 | tt_025C_1v80 | ff_n40C_1v95 | ff_100C_1v95 |
|---|---|---|---|---|---|
| pe_cluster, func | +1.104 / +0.409 | +0.252 / +0.370 | +2.282 / +0.192 | +2.704 / +0.098 | +2.668 / +0.122 |
| pe_cluster, shift | +6.059 / +0.409 | +5.409 / +0.370 | +7.833 / +0.192 | +8.530 / +0.098 | +8.530 / +0.122 |
| read_until_filter, func | +1.376 / +0.217 | +0.585 / +0.194 | +3.019 / +0.152 | +3.551 / +0.058 | +3.520 / +0.084 |
| read_until_filter, shift | +2.607 / +0.217 | +1.257 / +0.194 | +6.491 / +0.163 | +7.850 / +0.058 | +7.813 / +0.084 |

| target | pe_cluster | read_until_filter |
|---|---|---|
| sign-off, peak and operating point | PASS, PASS under `--release` (30 checks each) | OPEN, OPEN in the recorded runs (raw bus slew only); `--release` not run |
| raw bus slew at stage B, at most 0.75 ns (SDC) | | 1.37 ns at ss_n40C_1v60 (52 pins), 1.26 ns at ss_100C_1v60, 0.90 ns at tt_025C_1v80 (1 pin each): open |
| power at the peak workload / operating point | 33.24 / 24.16 mW (goals 35.86 / 26.44) | 173.62 / 137.70 mW (goals 190.96 / 153.74) |
| static IR drop | 0.21% | 0.47% |
| chunk time, full reference (at most 26,000) | | 14,744 cycles |
| DRC, LVS | clean | clean |
| bench, coverage, mutants | pass; 29 of 30, and 14 of 20 control mutants at a release | every run on RTL and both netlists; 98.5% lines, 98.2% branches, 27 of 30 and 16 of 20 mutants |
| register port across either reset (`port_core_reset`, `port_cfg_reset`, 656 swept points) | | pass; both fail on release 3.1's RTL |
| no reset at SRAM pins, `eject_channel` and `result_data` (`check-sram-pins`) | pass | pass; 57 bits fail on release 3.1's netlist |
| read data crossing on RTL (`check-read-crossing`) | | pass at 10.0 and 12.12 ns; refuses data taken at the drop edge |
| project checks, hand-off, bad inputs | pass (see Status) | pass (see Status) |
| clean-clone `make signoff` (9f2ad73) | pass, 40 min 20 s | every step passes, the runs OPEN as above |
| top `--release` runs | | not run |

## Release 3.0.2

Release 3.0.2 is the 100 MHz speed grade at ss_100C_1v60 and ff_n40C_1v95:
the sources of commit 587fa0f on
release 3.0's layouts. It closes the design review's row V5: every SRAM path
meets with a reserve for a slow and a fast SRAM view, which the kit does not
give, so the layouts stay as they were (`runs/2026-12-23-sram-reserve.rst`,
and the plan's section SRAM timing reserve). Release 3.0 laid out release
2.1's RTL at 100 MHz in release 2.1's outline, with the same pins and the readout macro in the same
place, so it drops into release 2.1's place on the chip (`make
check-top-lef` compares its LEF with release 2.1's). Function and every
port's cycle behavior are release 2.1's, `STATUS.flat_seen` and `ID`
version 0x03 included (`runs/2026-12-22-baseline-100mhz.rst`, and the
plan's section on the 100 MHz grade). Release 3.0.1 changes only the top
testbench's time budgets and the timing of its stimulus, which had assumed
the 82.5 MHz ratio of `clk` to the configuration clock, and the top's
operating point runs the locked six-chunk case again
(`runs/2026-12-23-release-3.0.1.rst`). Release 3.0.2 adds a timing stage
with an SRAM reserve, its checks and its records; the design, the bench and
the layouts are release 3.0.1's.

The layouts are those built from the sources of commit 96143a7 on, which
every later commit rebuilds byte for byte (`runs/release-3.0.md5`, `make
check-release`). The figures below come from the recorded sign-off runs in
`runs/signoff.csv` (the top's runs of commit 7b1d2a7, recorded in 62ab0dd,
and the cluster's of release 3.0), the release runs (`signoff run
--release`) of commit 587fa0f on the same layouts, and the project's
own checks on the same views (`runs/2026-12-22-release-3.0.rst`,
`runs/2026-12-23-release-3.0.1.rst` and `runs/2026-12-23-sram-reserve.rst`).
`make handoff` builds the views that chip integration takes, described in
`doc/integration.rst`.

## Targets and results

Timing that touches an SRAM rests on the kit's typical-only SRAM model
(timed with a 10% derate, and with the reserve in the SRAM rows), and power
and IR drop on the SRAMs' and the readout macro's stated figures, so those
figures are estimates. Release
2.1's figure follows in parentheses where it helps.

| target | specification | pe_cluster | read_until_filter |
|---|---|---|---|
| sign-off under `--release`, peak and operating-point configurations | SIGNOFF PASS | PASS, PASS (30 checks each) | PASS, PASS (32 and 31 checks); the recorded runs also PASS |
| core clock, setup at ss_100C_1v60, 5% OCV, 0.36 ns | 10.0 ns | +0.578 ns | +0.845 ns |
| hold at ff_n40C_1v95, 0.05 ns | >= 0 | +0.119 ns | +0.066 ns |
| scan shift at 25 MHz, setup / hold | >= 0 | +5.438 / +0.119 ns | +2.656 / +0.066 ns |
| flat timing over both levels, func setup ss / hold ff | >= 0 | | +0.703 / +0.066 ns |
| flat timing over both levels, shift setup ss / hold ff | >= 0 | | +2.656 / +0.066 ns |
| SRAM read captures, worst setup at ss: sign-off derate / SRAM delays x 2.15 | >= 0 at the reserve | +2.723 / +2.297 ns (bank) | +2.644 / +2.187 ns (event store 0); flat +2.644 / +2.187 ns |
| SRAM inputs, worst setup at ss / hold at ff: sign-off derate, then setup checks x 2.15 and SRAM delays and hold checks x 0.52 at ff | >= 0 at the reserve | +6.444 / +0.156 ns, then +6.326 / +0.129 ns | +4.126 / +0.191 ns, then +4.007 / +0.164 ns; flat +0.129 ns hold |
| SRAM read data hold needed after the next read clock edge, worst at ss and ff (estimate on the model's 1 ns) | at most 1 ns x 0.52 | 0.022 ns | 0.172 ns (event store 0, ff) |
| SRAM clock pins at x 2.15, pulse width / period slack | >= 0 | +2.502 / +5.795 ns | +2.365 / +5.795 ns |
| readout macro interface at ss and ff | meets its model | | pass at both corners (setup +2.43 ns at ss, hold +0.10 ns at ff) |
| static IR drop (typical corner, at the peak, fed at the chip's feed points) | 1.0% / 2.0% of 3% | 0.21% (0.21%) | 0.48% (0.40%) |
| static IR drop with each SRAM at 7.27 mW and the readout macro at 4.85 mW (sensitivity) | 1.0% / 2.0% of 3% | 0.25% | 0.49% |
| power at the peak workload, release 2.1's cycles | energy a cycle at most 5% above release 2.1's: 35.86 / 190.96 mW | 33.42 mW (28.18 at 82.5 MHz) | 173.98 mW (150.04) |
| power at the operating point | 26.44 / 153.74 mW | 24.26 mW (20.78) | 137.85 mW (120.80) |
| power with each SRAM at 7.27 mW and the readout macro at 4.85 mW, peak / operating point (sensitivity, goals as above) | 35.86 / 26.44, 190.96 / 153.74 mW | 34.69 / 25.53 mW | 183.72 / 147.59 mW |
| energy a cycle against release 2.1, peak / operating point | at most +5% | -2.2% / -3.7% | -4.3% / -5.9% |
| chunk time, full reference | at most 26,000 cycles | | 14,744 cycles |
| bench, coverage, mutants | every run, 90% lines and branches, 26 of 30 and 14 of 20 | pass; 29 of 30, and 14 of 20 control mutants at a release | every run on RTL and both netlists; 98.7% lines, 98.4% branches, 27 of 30 and 16 of 20 mutants |
| cells after synthesis (estimate, ceiling) | 16,500, 33,000 / 13,000, 26,000 | 17,988 | 7,179 own logic |
| placed cells, without spares, taps, fill, decap and diodes | about 79,000 in all | 21,083 | 11,703 own |
| spare cells | about 2% of the placed cells | 440 in 22 groups, all free | 240 in 12 groups, all free |
| outline | release 2.1's | 1,120 x 650 um | 3,000 x 1,890 um, pins as release 2.1's |
| channels between clusters | at most 40 um | | 40 um |
| routing layers | met1-met4 / met5 | met4 | met5 |
| clock arrival at the flops, mean at ss / ff | levels together | 2.65 / 0.99 ns from the cluster pin (2.50 / 0.93) | 3.53 / 1.32 ns (3.67 / 1.38) |
| DRC, LVS (VDDA apart from VDD) | clean | clean | clean |

Power is taken on release 2.1's workloads in cycles. The cluster's windows
are release 2.1's scaled by 10 / 12.12. The top's reference load runs over
the 50 ns configuration clock and takes 13,187 more cycles at 100 MHz, so
its windows start that many cycles later: the peak holds release 2.1's
243,003 cycles, and the operating point release 2.1's five chunk periods of
the locked six-chunk case (first result at cycle 143,786, sixth at
273,785). Those chunks stay 26,000 cycles apart, about 3,850 decisions a
second at 100 MHz, above the specification's rate, so that figure errs
high. The specification's SRAM and readout macro power (6 and 4 mW) is
given for 82.5 MHz, so the sensitivity rows take it at 100 / 82.5 of that
(`make power-sensitivity`); the goals, which came from release 2.1 with
6 mW SRAMs, compare like for like with those rows, and every level keeps
3 to 4% of margin there.

## What changed since release 3.0.1

* A timing stage of our own times every SRAM path with a reserve for the
  missing slow and fast views: at ss every SRAM delay and setup check times
  R_SLOW = 2.15, at ff every SRAM delay and hold check times R_FAST = 0.52, on the sign-off
  parasitics, at both levels and flat, in `func` and `shift` (`make
  check-sram-reserve`). It also checks the clock pins' pulse width and
  period times R_SLOW, and the read data hold that each capture needs after
  the next read clock edge, which no timing view gives. The factors come
  from the cells' own delay ratios on the SRAM paths, ss/tt 1.934 and ff/tt
  0.629 on the data paths, with sign-off's 10% for a typical-only instance
  (`make check-sram-factors`). Both checks are in `make checks` and fail on
  their bad inputs.
* Every SRAM path meets at the reserve, so the reserve changes to the reads
  are not built, and the RTL, flow and layouts are release 3.0.1's.

## Release 3.0.1 against release 3.0

* The top testbench's watchdogs, which bound hangs, are times, given as
  their cycle counts at 12.12 ns: at 12.12 ns they are the released counts,
  at 10 ns 1.212 times them. Latency bounds stay in cycles.
* Its directed scenarios that depend on the ratio of `clk` to `cfg_clk`
  are set up so that they happen at every `clk` period from 8.0 to 12.12 ns
  with the 50 and 60 ns configuration clocks, and they check that they did:
  each access that must land in a running chunk is checked against the
  chunk's window, and each request that must be sampled at a phase of `clk`
  is checked in its phase bin. In a whole ratio of the periods, where the
  phases no longer drift, the testbench stretches one low phase of
  `cfg_clk`. No check, expected value or mask changed.
* The top's operating point runs the locked six-chunk case again.
* Deliberate test bugs in `tests/cases/faults` show every watchdog and every
  new check failing (`make check-bench-faults`), and a design that never
  presents a result is a fault of the top's configuration.
* The passing-runs configuration is gone; `signoff/read_until_filter_bench.toml`
  runs the top bench at other periods (`make bench-top-12ns`, `make
  bench-top-probes`).

## Release 3.0 against release 2.1

* The patch of release 2.1 is folded into the sources, and the 100 MHz
  limits, testbench and cases are the locked ones.
* Constraints at 10.0 ns: raw bus 5.0 ns in and out, result bus 4.0 ns,
  crossings bounded to one `clk` period. The cluster's ports keep 3.5 ns
  inside (6.14 ns outside), its `rst_n` gets 4.5 ns outside from the top's
  synchronizer, and shift splits 10 ns inside each cluster.
* Two of the top's twelve spare groups stand where functional changes land,
  in the placement region of the decision, result queue, control unit and
  register port (`doc/spare_cells_read_until_filter.rst`).
* The metal-only ECO procedure runs on release 3.0's routed top with a test
  change of its own (`tests/cases/eco/`: `STATUS` bit 5 and `ID` version
  0x04 on 13 spares, 28 nets routed again on met1 to met3, the ECO netlist
  proven equal to the patched RTL, only mcon to met3 changed;
  `runs/2026-12-22-eco-procedure-3.0.rst`). A net with wire on met4 or met5
  now stops the spares step, and a gate may name its spare group.
* New checks: the top's outline and pins against release 2.1's
  (`flow/lef_pins.py`), path classes of a stage (`flow/path_classes.tcl`).

## Earlier releases

Release 3.1 is the layouts of commit e749c6b (`runs/release-3.1.md5`),
the 100 MHz grade at five corners, which was never signed off: its top was
open on the raw bus slew (0.97 ns at ss_n40C_1v60,
`runs/2026-12-23-release-3.1.rst`). Release 3.0.1 is the sources of commit 62ab0dd and release 3.0 commit
a2ce31f, both on the layouts of 96143a7, the same layouts as release 3.0.2.
Release 2.1 is commit 410a3df (declared at 95bc05a on the layouts of
ea82647), release 2.0 is the layouts of 591be20, declared at 6be98ec,
release 1.1 is commit 45ed940 and release 1.0 commit e27ea07. Each rebuilds
from a checkout of its commit with `make signoff`; in a checkout of 410a3df,
`make final`, the ECO steps (`make eco-source eco-route`), `make
check-release-2.0` and `make check-release-2.1` rebuild release 2.0 and 2.1
and hold them to their digests, which they met in full on this release's
build machine (`runs/2026-12-22-release-3.0.rst`). The lock now holds the
100 MHz limits and the release 2.1 testbench, so `signoff lock` in those
checkouts fails (three locked files differ at 410a3df), though their own
sign-off configurations still read the 82.5 MHz limits.

## Status

Release 3.2 is open, on the raw bus slew alone. At commit 38822f6's
layouts the cluster gives SIGNOFF PASS under `--release` in both
configurations, and the top's recorded runs give SIGNOFF OPEN: every check
passes but the slew at raw stage B, listed in `tb/pending`. The project's
checks pass on these views: scan shift, reset X, the read data crossing,
flat timing at every slow and fast corner (func setup +0.249 ns at
ss_n40C_1v60, hold +0.058 ns at ff_n40C_1v95), the macro interface and the
clock tree at every corner, SRAM pins, SRAM factors and the SRAM reserve at
all four slow and fast corners (release 3.0.2's 0.524 ns read data hold
need at event store 0 no longer binds), cluster power, the testbench's
deliberate bugs, the rebuilt layouts against `runs/release-3.2.md5`, the
top's pins against release 2.1's, the hand-off at five corners with its SDC
check, and every check on its bad input (`runs/excerpts/checks-3.2.txt`).
`make signoff` on a clean clone of commit 9f2ad73 passed every step in
40 min 20 s, rebuilding both levels to all eight digests (the top's runs
OPEN on the same item), and CI on a clean clone of the same commit passed
in 7 min 32 s. Not run on release 3.2: the top's `--release` runs, which
the open item would fail. The metal-only ECO procedure
(`flow/eco.mk`) names nets of release 3.0's routed top, so it runs in a
checkout of commit 587fa0f and stays out of `make signoff` and CI. Next
work: the raw bus crossings, which need a crossing that the router cannot
pack (pre-routed met5 or a repeater site), not more router settings.
What follows describes release 3.0.2.

Both levels give SIGNOFF PASS at 10.0 ns under `signoff run --release`, in
the peak and the operating-point configurations, with the lock check, on
release 3.0's layouts at commit 587fa0f: **release 3.0.2 is signed off**.
Every SRAM path meets with the reserve for a slow and a fast SRAM view, at
both levels and flat, in both modes, so the design review's row V5 is
closed (`runs/2026-12-23-sram-reserve.rst`). The top's recorded runs
(`--record`) of release 3.0.1 give SIGNOFF PASS on the same sources of the
design and bench. Every one of the project's own checks passes on the views:
scan shift through every chain, four-state reset, flat timing over both
levels in both modes, the macro interface at ss and ff, clock arrival at the
flops, no reset at the SRAM pins, the SRAM factors and reserve, the cluster
power in the top's configurations, the top's outline and pins against
release 2.1's, the hand-off SDC against the constraints, the metal-only ECO
procedure on the routed top, the testbench's deliberate bugs, and every
check on its bad input. `make signoff` on a clean clone of commit 587fa0f
passed every step in 37 min 20 s, rebuilding both levels from an empty
build folder to all eight of release 3.0's digests, and on a clean clone of
commit 62ab0dd (release 3.0.1) in 40 min 48 s to the same eight digests
(`runs/excerpts/checks-3.0.2.txt`). CI on a clean clone of commit 6e82983
passed in 7 min 37 s. `tb/pending` is empty.

Open, with reasons:

* The check of the PE group gates' enables reaches inside the design, so it
  runs as a second cluster bench, which the sign-off command counts for
  coverage and mutants but not at a release. At a release the three mutants
  that widen a group's enable survive again, and the cluster's control
  mutants are 14 of 20, the bar (29 of 30 over all modules). They cost
  power, not function.
* The cluster's workloads are 4,095-cycle windows, because the locked
  cluster testbench has no room for more.
* SRAM timing rests on the kit's typical view, so its figures are
  estimates. The reserve scales the view's arcs and checks, and so assumes
  that a slow view still gives read data after the falling clock edge, as
  the kit's slow view of its other SRAM does. A read capture would fail only
  if that data came more than about seven times the typical arc late. The
  read data hold after the next read clock edge is held to the kit's
  simulation model's 1 ns, which the kit calls arbitrary.
* Energy a cycle falls by 2 to 6% against release 2.1, partly because the
  specification's SRAM and readout macro power is a fixed 6 and 4 mW,
  which spreads over more cycles a second at 100 MHz. Taken at 100 / 82.5
  of those figures, every level still meets its goal by 3 to 4% (see the
  sensitivity rows).
* The testbench's `flat_seen` test runs behind `raw` in one run
  (`+test=raw,flat_seen`), since the sign-off command takes at most 12 runs.
* The raw bus has a `clkbuf_16` repeater on each wire at the west end of its
  met5 crossing; a flop alone could not drive the 2.3 mm crossing within the
  slew limit.
* The clock reaches the flops 3.4 to 3.5 ns after its pin at ss. The
  cluster's own depth (2.65 ns) and the trunk to its pins bound it.
* The top's testbench runs take over the sign-off command's 40 s guide,
  which slows the gate-level and mutant runs but fails nothing.
* The top testbench's scenarios were run at 20 points from 8.0 to 12.12 ns
  with both configuration clocks, not at every period; the bin search and
  the stretch of `cfg_clk` are written for any ratio.
* The north strip holds one spare group, for the capture side, since two of
  the top's groups moved to the decision and control region; the east margin
  has none.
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
| `make ci` | the test command: model self-check, macro view check, sign-off's lock, design, bench, coverage and mutant checks at both levels, the cluster through placement with its floorplan check and equivalence, and `signoff run --early` at both levels |
| `make flow-cluster`, `make flow-top` | each level through detailed placement |
| `make final` | both levels through routing, fill and GDS, with the cluster's views |
| `make spare-maps` | the spare-cell maps in `doc/` from the final DEFs |
| `make checks` | the project's own checks on the final views (scan shift, reset X, the register port's read data crossing on RTL, flat timing, macro interface, clock tree, no reset at SRAM pins, `eject_channel` and `result_data`, SRAM factors and reserve, cluster power in the top's configurations) and the testbench's deliberate bugs |
| `make reset-pulse` | how far the buffers narrow a reset pulse on its way to the reset flops, in func and with `test_mode` = 1, the figure behind the minimum reset pulse |
| `make check-sram-factors`, `make check-sram-reserve` | the cells' delay ratios on the SRAM paths against the reserve factors, and every SRAM path with the reserve at both levels and flat, in both modes at ss and ff; `make sram-reserve-summary` writes `runs/excerpts/sram-reserve.txt` |
| `make check-top-lef` | the top's outline and pins against release 2.1's |
| `make check-release` | the rebuilt databases, netlists, DEFs and GDS of both levels against release 3.2's digests (`runs/release-3.2.md5`) |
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
