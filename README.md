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

## Targets and results

Figures come from the whole sign-off runs of pe_cluster at commit f661366
and of read_until_filter at commit b978300 (no design, flow or constraint
file differs between the two) and from the project's own checks on the same
views (`make checks`). Timing that touches an SRAM rests on the kit's typical-only
SRAM model (timed with a 10% derate), and power and IR drop on the SRAMs'
and the readout macro's stated figures, so those figures are estimates.

| target | specification | pe_cluster | read_until_filter |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS (28 checks) | PASS (30 checks) |
| core clock, setup at ss_100C_1v60, 5% OCV, 0.36 ns | 12.12 ns | +0.413 ns | +1.065 ns |
| hold at ff_n40C_1v95, 0.05 ns | >= 0 | +0.085 ns | +0.068 ns |
| scan shift at 25 MHz, setup / hold | >= 0 | +17.34 / +0.085 ns | +2.98 / +0.068 ns |
| flat timing over both levels, setup ss / hold ff | >= 0 | | +0.498 ns / **-0.026 ns (open)** |
| readout macro interface at ss and ff | meets its model | | pass at both corners |
| static IR drop (typical corner) | 1.0% / 2.0% | 0.93% | 0.09% |
| chunk time, full reference | at most 26,000 cycles | | 14,744 cycles |
| cells after synthesis | about 16,500 / 13,000 | 16,235 (PE_COUNT 36) | 6,718 (clusters and macros not counted) |
| cluster utilization (cells over core less bank and halo) | 50% | 49.9% at floorplan, 53.8% placed | |
| outline | about 1.6:1 | 1,120 x 650 um | 3,000 x 1,890 um (1.59:1) |
| channels between clusters | at most 40 um | | 40 um |
| routing layers | met1-met4 / met5 | met4 | met5 |
| DRC, LVS (VDDA apart from VDD) | clean | clean | clean |
| power, workload | | 34.9 mW | 187.3 mW (clusters, SRAMs and macro included) |

## Status

Both levels are routed to GDS and give SIGNOFF PASS (see the table for the
commits). The design is not signed off yet: of the project's own checks,
flat timing over both levels misses hold at ff by 0.026 ns, while scan
shift, reset X, macro interface, clock tree and the reference bank's pin
check pass. RTL is frozen at commit 96d2e8c: from there on an RTL change
needs a reason from a report, a review or a failing test.

Closed: specification, reference model, RTL of both levels at full size
(`PE_COUNT` 36, chosen at the first synthesis, `runs/2026-12-21-pe-count.rst`),
both testbenches with coverage and mutants, constraints for `func` and
`shift`, the flow from synthesis to GDS at both levels, and the project's
own checks (scan shift through every chain, four-state reset, flat timing,
macro interface, clock tree, no reset at the reference bank's pins), which
all run and all pass but flat timing.

Open:

* The locked limits plan 33,000 and 26,000 cells, twice the requirements'
  sizes; the row in `signoff/pending` says so.
* The raw bus needs a `clkbuf_16` at the west end of its met5 crossing, one
  repeater on each wire beside the lower cluster row.
* In the first top placement, legalization moved about 700 cells more than
  100 um, mostly repeaters in the channels; not measured since.
* A configuration reset during the 12 cycles in which a reference write
  settles can let one `cfg_ack` cycle through with no request pending; no
  check covers it.
* Flat timing over both levels misses hold at ff by 0.026 ns on seven
  `raw_in` inputs, where the top alone passes; a repair was tried and
  reverted (`runs/2026-12-21-top-signoff.rst`, row `flat_timing` in
  `signoff/pending`).
* Six top mutants survive (27 of 30 and 17 of 20 caught); the reasons are in
  `runs/2026-12-21-bench.rst`.
* The readout macro has no layout view; its GDS cell holds only its pins.

Run records are in `runs/`, with the run table in `runs/runs.rst`.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which is
the project's sign-off: only SIGNOFF PASS is signed off. Synthesis, place
and route, simulation and equivalence run on the tools that `tools/`
names, with their versions, in `tools/README.rst`. Beside them the flow uses
OpenROAD (pictures), OpenSTA, KLayout (GDS merge), Verilator, Yosys and
Python 3 with the standard library.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, macro view check, sign-off's lock, design, bench and mutant checks at both levels, the cluster through placement with its floorplan check and equivalence, and `signoff run --early` at both levels |
| `make flow-cluster`, `make flow-top` | each level through detailed placement |
| `make final` | both levels through routing, fill and GDS, with the cluster's views |
| `make checks` | the project's own checks on the final views (scan shift, reset X, flat timing, macro interface, clock tree) |
| `make signoff` | every level rebuilt from a clean checkout and signed off, then the project's own checks |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` holds every result and is never committed; each stage is redone
when the content of its inputs changes.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), port and register interface (`interface.rst`), design review (`design_review.rst`) |
| `rtl/` | RTL, one module per file |
| `macro/` | readout macro LEF, Liberty and stub, and their generator |
| `model/` | reference model and test case generator |
| `tb/`, `tests/cases/` | testbenches and generated cases |
| `constraints/` | SDC of each level, modes func and shift |
| `flow/` | layout scripts, one per stage, and the floorplan check |
| `checks/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configurations, the specification's limits and open items |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | tool layer and versions |
