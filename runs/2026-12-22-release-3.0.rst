==============================
Release 3.0: the 100 MHz grade
==============================

Release 3.0 runs release 2.1's function at 100 MHz on a new full-layer base
in the same outline, with the same pins and the readout macro in the same
place. This record gives the runs that decided it, from the rebuild of
release 2.1 to the sign-off of both levels at 10 ns.

Release 2.1 rebuilt
===================

Before any change, release 2.1 was rebuilt once in a fresh checkout of
commit 410a3df with an empty build folder: ``make final``, ``make
eco-source eco-route``, ``make check-release-2.0`` and ``make
check-release-2.1``. It took 3 min 36 s, and all twelve digests matched:

.. code-block:: text

   build/flow/pe_cluster/final.odb: OK           39ed2314a636996d35578e8c6afff274
   build/flow/pe_cluster/final.def: OK           7d5637d1a853da0e482dd68737786ef8
   build/flow/pe_cluster/final.v: OK             977fcb0f126fa4772354be945e9656f5
   build/flow/read_until_filter/final.odb: OK    74d63c606236ad962e340d5c0ec77e2a
   build/flow/read_until_filter/final.def: OK    d0a8afbe564ed853fd35a9bdb9dc4e9d
   build/flow/read_until_filter/final.v: OK      d008b7f67453f3e4ea01164700a1f0c2
   build/flow/pe_cluster/final.gds: OK           0902f60a869415f4d793777c6d0a843e
   build/flow/read_until_filter/final.gds: OK    9b660a212806096f164d874cd7719e73
   build/flow/read_until_filter_eco/final.odb: OK 7fc659805fbe850fce6446bf4375fe64
   build/flow/read_until_filter_eco/final.def: OK 95873c4722cc7c45395d44307048bdf4
   build/flow/read_until_filter_eco/final.v: OK   c3b9c61dc3426b306d405b6294729ba8
   build/flow/read_until_filter_eco/final.gds: OK 7cbd9d45dd74db5570bb979fd060ad76

``signoff lock`` in that checkout, beside the new lock, fails on three files
(the two 100 MHz limits and the release 2.1 testbench, which 410a3df keeps as
a patch), as it must. The bench of release 2.1's ECO configuration passed
there (16 of 16 items), and its workload run took 243,003 cycles at
12.12 ns. ``make eco-views`` in the same checkout gave release 2.1's top LEF,
from which ``flow/lef_pins.py`` wrote ``tests/cases/release_2.1/
read_until_filter_pins.txt``: the outline and the shapes of all 306 pins.

Sign-off at 10 ns
=================

The first run at 10 ns took release 2.1's RTL and flow unchanged
(``runs/2026-12-22-baseline-100mhz.rst``). The cluster then gave SIGNOFF
PASS (+0.374 ns setup, +0.100 ns hold), and the top failed on the locked
bench below and on its faults, whose item still carried the ECO copy's run
name (``bench:run/test=raw,flat_seen,cases=cases``, which matched nothing
once the flag was in the sources). The review of the plan's 100 MHz section
gave two budget changes: the cluster's ``rst_n`` 4.5 ns outside in place of
6.14 ns, since it comes from the top's synchronizer at the channel mouth,
and shift split 10 ns inside each cluster. Both levels were laid out again,
and two of the top's spare groups moved to the decision and control region.

.. list-table:: Sign-off runs at 10 ns (ss setup, ff hold)
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Run
     - Setup
     - Hold
     - Power
     - Verdict
   * - ``pe_cluster_100mhz``, first
     - +0.374
     - +0.100
     - 33.56
     - PASS
   * - ``read_until_filter_100mhz``, first
     - +0.348
     - +0.072
     - 174.89
     - FAIL: bench, coverage, mutants, gatesim, faults
   * - ``pe_cluster_100mhz``, recorded
     - +0.578
     - +0.119
     - 33.42
     - PASS (29 checks)
   * - ``pe_cluster_100mhz_operating_point``, recorded
     - +0.578
     - +0.119
     - 24.26
     - PASS (29 checks)
   * - ``read_until_filter_100mhz``, recorded
     - +0.845
     - +0.066
     - 173.98
     - OPEN: bench, coverage, mutants, gatesim (27 passed)
   * - ``read_until_filter_100mhz_operating_point``, recorded
     - +0.845
     - +0.066
     - 137.84
     - OPEN: the same (26 passed)
   * - ``pe_cluster_100mhz``, ``--release``
     - +0.578
     - +0.119
     - 33.42
     - PASS (30 checks)
   * - ``pe_cluster_100mhz_operating_point``, ``--release``
     - +0.578
     - +0.119
     - 24.26
     - PASS (30 checks)
   * - ``read_until_filter_100mhz``, ``--release``
     - +0.845
     - +0.066
     - 173.98
     - FAIL: bench, coverage, mutants, gatesim (28 passed)
   * - ``read_until_filter_100mhz_operating_point``, ``--release``
     - +0.845
     - +0.066
     - 137.84
     - FAIL: the same (27 passed)

The recorded runs are ``make signoff-top RECORD=--record`` (the cluster's)
and the top's two configurations run again with the cluster power of those
runs. The release runs are ``signoff run --release`` beside the locked
files, on the same views (``runs/excerpts/*_100mhz*-signoff.txt``). The
cluster's worst path is still the reset's recovery, now +0.578 ns (the
loader's registers); its hold is +0.119 ns. At a release its mutants are 29
of 30 and 14 of 20 in control logic, since the group-gate bench does not
count there. The top's worst setup path is the ``rst_n`` port into the core
reset synchronizer (+0.845 ns), and its worst hold +0.066 ns. The top's
shift mode has +2.656 ns setup and +0.066 ns hold, the cluster's +5.438 ns
and +0.119 ns. The ten faults of ``STATUS.flat_seen`` are all caught.

The locked bench at 10 ns
=========================

Two runs of the locked top testbench fail at 10 ns, on RTL and on both
netlists, by the bench's own cycle budgets, not by the design:

* ``+test=cfg_reset``. Its settle sweep runs ``cfg_clk`` at a fixed 60 ns
  under a watchdog of 40,000 ``clk`` cycles from the sweep's start. The sweep
  takes a fixed time over the configuration clock, which at 10 ns is more
  ``clk`` cycles than at 12.12 ns, and it overruns the watchdog by one cycle
  (cycle 124,575 against 124,574). At 12.12 ns the whole test ends at cycle
  90,921. No error other than the watchdog's is printed.
* ``+test=ref_write_busy``. The test waits until a short directed chunk is
  half done, then writes the reference, ``STATUS``, ``REF_LENGTH`` and
  ``STATUS`` again over the 50 ns configuration clock, and waits for the
  result of the chunk after those writes. At 10 ns the chunk ends before the
  four writes do, so the result it waits for is the one it has already seen,
  and no read is left to make another (2 results after 20,400 cycles,
  expected 3).

Both runs pass at 12.12 ns. The design's cycle behavior at its ports is
release 2.1's, since the RTL is release 2.1's. What changes is the ratio of
the configuration clock to ``clk``, which the two tests' budgets assume. The
items stand in ``tb/pending``, so the top's configurations give SIGNOFF
OPEN. Coverage and mutants need every run to pass, so they are open too, and
``signoff/read_until_filter_100mhz_passing_runs.toml`` measures them over the
other ten runs (``flow/bench_design.py`` leaves the two runs out of the
design description): lines 98.2% (882 of 898), branches 98.0% (434 of 443),
mutants 27 of 30 over all modules and 16 of 20 in control logic, as release
2.1's patched top gave with all twelve.

Power
=====

Power is the sign-off command's check on the final netlists and parasitics,
each cluster in the top at the power of its own run.

.. list-table:: Power at 100 MHz against release 2.1 (mW, estimate)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Run
     - Release 2.1
     - Release 3.0
     - Goal
     - Energy a cycle, 2.1 (pJ)
     - Energy a cycle, 3.0 (pJ)
   * - cluster, peak
     - 28.179
     - 33.416
     - 35.86
     - 341.6
     - 334.2
   * - cluster, operating point
     - 20.778
     - 24.264
     - 26.44
     - 251.9
     - 242.6
   * - top, peak
     - 150.04
     - 173.98
     - 190.96
     - 1,818.7
     - 1,739.8
   * - top, operating point
     - 120.80
     - 137.84
     - 153.74
     - 1,464.2
     - 1,378.4

Energy a cycle falls by 2 to 6%, since leakage and the SRAMs' and the
readout macro's fixed power spread over more cycles a second. The
workloads are release 2.1's in cycles: the cluster's windows scaled by
10 / 12.12, the top's peak from cycle 13,187 to the end of the run (the
reference load over the 50 ns configuration clock takes that many cycles
more at 10 ns, 256,190 against 243,003), and the top's operating point over
four chunk periods of a case with five chunks 26,000 cycles apart, since the
locked six-chunk case no longer fits the workload test's 300,000 cycles at
10 ns (its run timed out at cycle 300,001).

Clock tree
==========

``make check-clock-tree`` on each release's views, mean arrival at the
flops from the ``clk`` port, and the spread between the earliest and the
latest (release 2.1 on its hand-off parasitics, release 3.0 on the sign-off
command's):

=========================================  ==============  ==============
arrival from the ``clk`` port, ns           release 2.1     release 3.0
=========================================  ==============  ==============
top flops, mean at ss / ff                  3.668 / 1.378   3.527 / 1.324
top flops, spread at ss / ff                0.243 / 0.107   0.283 / 0.128
cluster flops from the cluster pin, ss/ff   2.497 / 0.930   2.649 / 0.990
cluster flops, spread at ss / ff            0.202 / 0.070   0.277 / 0.083
cluster ``clk`` pins at ss / ff             1.417 / 0.548   0.808 / 0.320
all flops flat, mean at ss / ff             3.723 / 1.394   3.426 / 1.287
all flops flat, spread at ss / ff           0.270 / 0.117   0.340 / 0.128
=========================================  ==============  ==============

The cluster's tree is 0.15 ns deeper at ss, and the top reaches the cluster
pins 0.6 ns earlier to balance it, so the flops of both levels see the clock
0.3 ns earlier than in release 2.1. The spread grew by 0.07 ns, within the
sign-off command's clock check (skew 0.284 ns at the top, 0.278 ns in the
cluster).

Checks
======

``make -k checks``, ``make check-top-lef`` and ``make handoff
check-handoff-sdc`` on the recorded runs' views passed
(``runs/excerpts/checks.txt``):

.. code-block:: text

   SCAN PASS (cluster, 4 chains; top, 8 chains through the clusters)
   RESET X PASS: outputs known for 600 cycles after reset (both levels)
   flat timing func_ss_100C_1v60_setup: pass, WNS 0.703 ns, worst across a boundary 1.193 ns
   flat timing func_ff_n40C_1v95_hold: pass, WNS 0.066 ns, worst across a boundary 0.430 ns
   flat timing shift_ss_100C_1v60_setup: pass, WNS 2.656 ns
   flat timing shift_ff_n40C_1v95_hold: pass, WNS 0.066 ns
   macro interface ss_100C_1v60: pass (worst setup +2.427 ns, eject_channel[4])
   macro interface ff_n40C_1v95: pass (worst hold +0.102 ns, eject_channel[7])
   clock tree: pass in all nine views and corners
   sram_pin_resets: 1 SRAMs, 50 pins traced to flops; 3 SRAMs, 122 pins
   cluster power: pass (2 configurations, within 0.0005 mW of the runs)
   lef pins: pass, outline and 306 pins as in tests/cases/release_2.1/read_until_filter_pins.txt
   handoff sdc: pass, 446 figures a cluster file and 604 a top file within 1 ps, 12 files

The flat timing on the hand-off parasitics gives the same figures, since the
hand-off SPEFs differ from the sign-off command's only in their date line.
``make check-bad-inputs`` then had every check refuse its bad input, the
comparison of the top's pins with release 2.1's among them (``pin
result_valid: moved``, on a copy of the LEF with that pin 1 um east), and
``make check-release-bad`` refused a DEF with one byte changed.

The digests of release 3.0's routed levels are in ``runs/release-3.0.md5``,
which ``make check-release`` holds a rebuild to.

CI (``.ci/run`` with an empty ``HOME`` on a clean clone) passed at commit
f7bcdf3 in 8 min 16 s and at commit 4f6a58c in 8 min 56 s: the cluster's bench, coverage and mutants, the top's
bench with its two open runs, the top's coverage and mutants over its ten
passing runs, the cluster through placement with its floorplan check and
equivalence, and ``signoff run --early`` at both levels.

Rebuild from a clean clone
==========================

``make signoff SIGNOFF_JOBS=5`` on a clean clone of commit 60b73a0 with an
empty build folder (the clone has no locked files beside it, so its lock
checks are not applicable) took 37 min 12 s. Both levels rebuilt to the
digests of ``runs/release-3.0.md5`` (all eight OK), the cluster's runs gave
SIGNOFF PASS and the top's SIGNOFF OPEN with the figures of the recorded
runs, and the own checks, the LEF comparison, the hand-off with its SDC check
and every own check on its bad input passed (13 refusals, among them
``check-release-bad``). Only the ECO step failed, because its gate list for
this routed top was not yet committed at that commit.

The same command in the same clone, pulled to commit 73825b9 (the build
folder kept, so only what changed was redone), passed every step in 29 min
49 s: the four sign-off runs with the same verdicts and figures, the
digests, the own checks, the LEF comparison, the ECO procedure with its
test change (``make eco-route equivalence-eco``: EQUIVALENT, and the ECO'd
top's DEF, netlist and GDS equal to the earlier ECO run's, md5 907cc938,
2e1f349e and afdcc9fe), the hand-off with its SDC check, and all 13 bad
inputs refused.
