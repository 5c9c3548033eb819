=====================
Release 2.1 sign-off
=====================

Release 2.1 is release 2.0's layouts with a metal-only ECO at the top, which
adds ``STATUS.flat_seen`` and ``ID`` version 0x03. The ECO and its figures
are in ``runs/2026-12-22-eco-release-2.1.rst``. This record gives the runs
that sign it off.

Runs
====

The cluster is release 2.0's layout, signed off again in its two
configurations (``signoff/pe_cluster.toml`` and
``signoff/pe_cluster_operating_point.toml``), since its testbench gained the
second bench for the group gates and the GDS is now written without time
stamps. The ECO'd top has two configurations of its own
(``signoff/read_until_filter_eco.toml`` and
``signoff/read_until_filter_eco_operating_point.toml``) with the same locked
limits, release 2.0's goals on power and a ``[frozen]`` table on release
2.0's routed top. The top's were first run with ``--record``, and then every
configuration with ``--release`` in the working tree beside the locked
files, so the lock check ran and passed. Excerpts are in ``runs/excerpts``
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
   * - read_until_filter_eco
     - PASS, 32 checks
     - +0.695 / +0.071
     - 150.04
     - 0.39% / 0.40%
   * - read_until_filter_eco_operating_point
     - PASS, 32 checks
     - +0.695 / +0.071
     - 120.80
     - 0.31% / 0.31%

The cluster's drop at the operating point reads 0.21% / 0.20% here, where
release 2.0's record first gave 0.15% / 0.15% for the same layout and
workload. The worst point lies at the reference bank's pins, whose power is
the stated 6 mW in both configurations, so the figures here agree with the
peak run's. That earlier run's report is gone, and the rebuild below gives
0.21% / 0.20% again, so release 2.0's record is corrected.

Shift mode gives +3.333 ns of setup at ss and +0.071 ns of hold at ff at
the top (release 2.0: +3.663 ns), and +17.52 / +0.087 ns in the cluster. The
mutants of the top's bench are caught 27 of 30 and 16 of 20 in control
logic (release 2.0's bench: 27 of 30, 15 of 20); the cluster's 29 of 30 and
14 of 20 at a release, where its second bench does not count, and 17 of 20
with it.

``make signoff`` on a clean clone of commit 318d410 (empty build folder,
no locked files beside it) passed in 39 min: release 2.0's two levels built
to GDS and held to their digests (all eight OK, GDS included), the ECO, both
cluster configurations (29 checks each, the lock not applicable there), both
ECO configurations (31 checks each), the ECO's equivalence, and every own
check on release 2.1's views. The ECO's final database, DEF, netlist and GDS
came out byte for byte equal to those signed off here.

Release 2.0 stays buildable: a clean clone of commit 6be98ec rebuilt both
levels byte for byte, and ``make check-release-2.0`` holds the rebuilt
databases, netlists, DEFs and GDS to the digests in
``runs/2026-12-22-release-2.0.rst``. The ECO netlist is equivalent to the
patched RTL (``make equivalence-eco``, 8 s), and release 2.0's netlist is
not (``equivalence-eco-bad``, on ``cfg_rdata[8]``).

The project's own checks on release 2.1's views (``make eco-checks``) all
pass: scan shift through every chain (chain 2 now 3,764 flops), four-state
reset at both levels on the patched RTL, flat timing over both levels in
both modes (+0.695 / +0.071 ns func, +3.332 / +0.071 ns shift), the readout
macro's interface at ss and ff, clock arrival at the flops, no reset at the
SRAM pins, and the cluster power in every top configuration against the
cluster's recorded runs. ``make check-bad-inputs`` refuses every bad input,
the new three included (cluster power, release 2.0 digests, ECO
equivalence).

``make handoff`` wrote 63 files with release 2.1's top (the ECO'd top's
GDS, netlist, LEF, Liberty and SPEF, and the SDC written on them), flat
timing on the hand-off parasitics gives the same figures as on the sign-off
parasitics (+0.695 / +0.071 ns func, +3.332 / +0.071 ns shift), and ``make
check-handoff-sdc`` passes.

CI (``.ci/run`` on a clean clone of commit 318d410 with an empty home
folder) passed in 14 min 29 s: model and macro checks, the design,
bench, coverage and mutant checks of the cluster, of release 2.0's top and
of release 2.1's top side by side (the tops' mutants took 790 and 830 s on
five cores each), the cluster through placement with the floorplan check,
its equivalence, and ``signoff run --early`` at both levels. The lock
check had nothing to compare in the clone, which has no locked files beside
it; the release runs above ran it. Its first try,
on commit 95bc05a, built both levels from inside the ECO's bench, because
the spare maps in ``doc/`` were make targets of the final databases, and
collided with CI's own flow run; the maps are now written on request only.

Rebuild on a new machine
========================

The build machine was replaced (Debian 13.6, the same tool versions and
sign-off command 1.6d) with an empty build folder. ``make signoff`` in a
fresh checkout of commit a55c920 passed in 27 min. Release 2.0's eight
digests all matched, so the flow gives the same bytes on the new machine,
and every figure of the four sign-off runs equals the recorded one to the
last digit (cluster +0.519082 / +0.086888 ns, 28.18 and 20.78 mW, drop
0.206% / 0.200% at the peak and 0.205% / 0.199% at the operating point; ECO'd
top +0.695314 / +0.070664 ns, shift +3.332891 ns, 150.04 and 120.80 mW, 23
nets routed again). CI (``.ci/run`` on a clean clone of a55c920, empty home
folder) passed in 11 min 45 s, and ``make handoff`` wrote its 63 files.
CI on a clean clone of commit d7dd745, started with no environment but
``PATH`` and an empty home folder, passed in 11 min 15 s, and on commit
f86c6d7, which adds only records to cfc7c13, in 10 min 11 s.

Two faults in the project's own checks came out of that rebuild and are
fixed:

* The bad inputs had been run on release 2.0's views only. On the ECO'd
  views the reset check's bad input replaced no file, because it named the
  released copy of ``rtl/config_port.v``, so it passed a bad input. It now
  takes the file from the RTL under check.
* The checks took the RTL under check from the flow's own ``TOP_RTL``. Given
  the ECO's copy on the command line, a check that depends on the routed top
  synthesised the top from the patched copy and rebuilt release 2.0's top
  with it, which ``make check-release-2.0`` then refused. The checks now have
  ``CHECK_TOP_RTL``, and ``make final`` restored the top to its digests.

Release 2.1's routed database, DEF, netlist and GDS are now held to digests
as release 2.0's are (``eco/release-2.1.md5``, ``make check-release-2.1``),
taken from the rebuild above, whose figures equal the release runs':

.. code-block:: text

   7fc659805fbe850fce6446bf4375fe64  build/flow/read_until_filter_eco/final.odb
   95873c4722cc7c45395d44307048bdf4  build/flow/read_until_filter_eco/final.def
   c3b9c61dc3426b306d405b6294729ba8  build/flow/read_until_filter_eco/final.v
   7cbd9d45dd74db5570bb979fd060ad76  build/flow/read_until_filter_eco/final.gds

``make signoff`` now also runs those digests, the hand-off with its SDC check,
and every own check on its bad input on the ECO'd views
(``make eco-check-bad-inputs``). Its first run with them, on a clean clone
of commit d7dd745, passed everything else (both release digests, four
sign-off runs, equivalence, checks) in 21 min and failed the bad inputs,
whose hand-off SDC case had no hand-off to read.

With the hand-off built first, ``make signoff`` on a clean clone of commit
cfc7c13 passed in 25 min: both release digests, the cluster and the ECO'd
top at the peak and at the operating point (29 and 31 checks each, the lock
not applicable in a clone), the ECO's equivalence, every own check, the
hand-off (63 files) with its SDC check, and all 13 bad inputs refused. Its
figures again equal the release runs' to the last digit.

Faults of the new flag, and a third machine
===========================================

The ten mutants of ``flat_seen``'s logic, run by hand before the release,
are now faults of ``signoff/read_until_filter_eco.toml``: patches on the
patched copy in ``tests/cases/faults/``, each of which must turn the bench's
``flat_seen`` run from pass to fail. Both ECO configurations were run again
with ``--release`` at commit cef38fc in the working tree beside the locked
files, and both give SIGNOFF PASS, the peak with 33 checks (faults 10 of 10
caught, 217 s) and the operating point with 32, with every figure equal to
the recorded ones (the record check 16 of 16 in each). The excerpts in
``runs/excerpts`` are those runs.

.. code-block:: text

   PASS  faults       10 of 10 items passed, 217 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS read_until_filter_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS read_until_filter_eco_operating_point: 32 passed; not applicable: rebuilt, faults

The build machine was replaced again, with an empty build folder. ``make
signoff`` in a fresh checkout of commit c7ce5f6 passed in 33 min 30 s: all
twelve digests of releases 2.0 and 2.1 matched, the four sign-off runs
passed with the recorded figures (cluster +0.519082 / +0.086888 ns, 28.18
and 20.78 mW, drop 0.206% and 0.205%), as did the ECO's equivalence, every
own check, the hand-off (63 files) with its SDC check, and all 13 bad inputs.

Commit ed8390c then moved the register description of release 2.1 out of the
ECO patch into ``doc/interface.rst``. The patched RTL, testbench and model
are unchanged, and ``make signoff`` on that commit passed in 24 min, with the
twelve digests matching, the peak configuration at 33 checks (faults 10 of
10) and the operating point at 32. CI on a clean clone of commit b8006d0,
with no environment but ``PATH`` and an empty home folder, passed in 10 min
31 s, and on commit 9fde6eb, which adds only this record, in 9 min 22 s.

Not run
=======

* Release 2.0's top configurations were not run again: their layout, bench
  and figures are those of release 2.0's record, and ``make signoff`` now
  signs off release 2.1.
* The ECO route's antenna repair by metal bridges found nothing to repair,
  so it has not been exercised on a real violation.
