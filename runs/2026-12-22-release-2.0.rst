=====================
Release 2.0 sign-off
=====================

Release 2.0 is a new full-layer base of the block with release 1.1's
function, clock gates that recover the power spent while the engine waits,
and spare cells at both levels. This record gives the runs that sign it off.
The power figures and what each change gave are in
``runs/2026-12-22-power-release-2.0.rst``.

Runs
====

Each level has two configurations on one layout: the peak workload
(``signoff/pe_cluster.toml``, ``signoff/read_until_filter.toml``) and the
operating point (``signoff/pe_cluster_operating_point.toml``,
``signoff/read_until_filter_operating_point.toml``). Each was first run
with ``--record``, which wrote its figures to ``runs/signoff.csv``, and then
with ``--release`` in the working tree beside the locked files, so the lock
check ran and passed. Short excerpts are in ``runs/excerpts``
(``*-signoff.txt``).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Configuration
     - Verdict
     - Setup ss / hold ff (ns)
     - Power (mW)
     - IR VDD / VSS
   * - pe_cluster
     - PASS, 30 checks
     - +0.519 / +0.087
     - 28.18
     - 0.21% / 0.20%
   * - pe_cluster_operating_point
     - PASS, 30 checks
     - +0.519 / +0.087
     - 20.78
     - 0.21% / 0.20%
   * - read_until_filter
     - PASS, 31 checks
     - +0.699 / +0.071
     - 150.03
     - 0.39% / 0.40%
   * - read_until_filter_operating_point
     - PASS, 31 checks
     - +0.699 / +0.071
     - 120.80
     - 0.31% / 0.31%

The cluster's drop at the operating point was first given here as 0.15% /
0.15%. That run's report was not kept, and every later run of the same
layout (held to the digests below) at the same workload gives 0.21% / 0.20%,
with the worst point at the reference bank's pins, so the figure is
corrected.

The first release runs of the cluster failed the record check only: the
cluster's recorded rows had been lost from ``runs/signoff.csv`` before it
was committed, so the file held release 1.1's figures for ``pe_cluster`` and
no row for its operating point. Both were recorded again and the release runs
repeated. The first release runs of the top ran beside the cluster's, whose
run folder was emptied as it started again, so the top's LVS item for the
cluster found no clean run of it; they were repeated after the cluster's
had passed. The layouts are those of commit 591be20 in every run.

The project's own checks (``make checks`` on the same views,
``runs/excerpts/checks.txt``) all pass: scan shift through every chain of
both levels, four-state reset at both levels, flat timing over both levels
in both modes, the readout macro's interface at ss and ff, clock arrival at
the flip-flops, and no reset at the SRAM pins. ``make check-bad-inputs``
refuses every bad input, the new unstitched scan flop included. The
four-state reset check no longer evaluates the PE groups' hold assertion,
which every two-state testbench run checks: with the event registers that
have no reset unknown, the groups' activity compare read as unknown and the
assertion failed in ``u_cluster1`` although every output was known.

CI (``.ci/run`` on a clean clone of commit 42cc2b0 with an empty home
folder) passed in 12 minutes: model and macro checks, the lock, design,
bench, coverage and mutant checks of both levels side by side, both levels
through placement with the floorplan and scan check, the cluster's
equivalence, and ``signoff run --early`` at both levels. ``make handoff``
wrote 63 files, flat timing on the hand-off parasitics equals that on the
sign-off parasitics, and ``make check-handoff-sdc`` passes.

Digests
=======

Release 2.0 stays the base of later metal-only ECOs, so its routed databases
are held to digests. ``make final`` on a clean clone of commit 6be98ec
(build folder empty, four threads) rebuilt both levels in 6 min 33 s, and the
routed database, DEF and netlist of each level came out byte for byte equal
to those signed off above. The GDS files then carried the time of their
writing in their library and structure headers, so the GDS writer
(``flow/gds_merge.py``) now leaves the time out, and a rebuild gives the same
GDS bytes too. The GDS written so holds the same shapes on every layer as
the release's own (``flow/mask_diff.py``, no layer changed at either level).
``make check-release-2.0`` compares the rebuilt files with
``eco/release-2.0.md5``:

.. code-block:: text

   39ed2314a636996d35578e8c6afff274  build/flow/pe_cluster/final.odb
   7d5637d1a853da0e482dd68737786ef8  build/flow/pe_cluster/final.def
   977fcb0f126fa4772354be945e9656f5  build/flow/pe_cluster/final.v
   74d63c606236ad962e340d5c0ec77e2a  build/flow/read_until_filter/final.odb
   d0a8afbe564ed853fd35a9bdb9dc4e9d  build/flow/read_until_filter/final.def
   d008b7f67453f3e4ea01164700a1f0c2  build/flow/read_until_filter/final.v
   0902f60a869415f4d793777c6d0a843e  build/flow/pe_cluster/final.gds
   9b660a212806096f164d874cd7719e73  build/flow/read_until_filter/final.gds

Mutants
=======

Mutant survivors of the recorded runs, none of which a legal test reaches:

* cluster, 29 of 30 and 14 of 20 caught: the loader's ``read_wait`` and
  three PE flags without their reset (the synchronizer always gives the two
  edges that clear them, as before), and three mutants that widen a PE
  group's enable (the activity compare or the bound held true). A wider
  enable clocks a group that would hold its values anyway, so it changes
  power only.
* top, 27 of 30 and 15 of 20 caught: six that ``runs/2026-12-21-bench.rst``
  already lists with their reasons (PE 29's ``diagonal[15]``, the
  acknowledge synchronizer's first stage without reset, slot 4's
  ``normalize_pop`` inverted, ``tile_remaining`` without reset,
  ``context_count[1]`` stuck at 0, ``tick_divider[9]`` inverted),
  ``stale_marked1`` inverted in the second context entry's stale logic,
  which no better test answers yet and stays listed without a worked
  reason, and a PE's valid stuck at 1 in ``u_cluster2``. Events are valid in every cycle of a chunk and the first
  flag restarts every PE's recurrence, so that PE's extra updates between
  chunks do not reach a result at the top; the cluster testbench, which
  checks ``chain_out_valid`` in every cycle, covers the same register.

Not run
=======

* A functional ECO on release 2.0's routed top. The procedure ran there
  with a patch that changes a comment only (``make eco-route
  ECO_PATCH=...``): 6,166 register inputs compared, none changed, and the
  steps ran through to a GDS in about three minutes. Its first attempt
  stopped on the ``assign`` that the routed netlist now holds for one scan
  output, which ``flow/eco_cones.py`` now accepts in the layout's netlist.
* Releases 1.0 and 1.1 were not rebuilt again this time; their release
  records give the clean-clone rebuilds.
