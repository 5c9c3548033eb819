=====================================================
Release 3.0.1: the top bench's budgets, and sign-off
=====================================================

Release 3.0 signed off the cluster at 10 ns, but two runs of the top
testbench failed there, on RTL and on both netlists, by budgets that assumed
the 82.5 MHz ratio of ``clk`` to the configuration clock. Release 3.0.1
changes only the top testbench's time budgets and the timing of its
stimulus, runs the top's operating point on the locked six-chunk case again,
and signs off both levels on release 3.0's layouts, which did not change
(``make check-release`` still meets ``runs/release-3.0.md5``).

The locked bench at 10 ns
=========================

As release 3.0's runs saw them (``build/release/read_until_filter_100mhz``,
commit 650045a):

.. code-block:: text

   run/test=cfg_reset       ERROR cycle 124575: watchdog: cfg_reset did not finish within 124574 cycles
   run/test=ref_write_busy  ERROR cycle 36713: reference write: 2 results after 20400 cycles, expected 3

The first is the settle sweep at the 60 ns ``cfg_clk``, which takes a fixed
time over the configuration clock and so more ``clk`` cycles at 10 ns than
its 40,000-cycle watchdog allows. The second waited for the result of the
chunk after its register writes by counting results after the writes had
ended. At 10 ns the chunk's own result came in while the last ``STATUS``
write was still in progress, so the count already held it and the test
waited for a result that no read would make. A run of the changed bench
with the writes started in mid-chunk, as before, passes at 8, 10 and
12.12 ns: the five accesses that must land in the chunk always did, and only
the way the test waited was wrong.

The change, hunk by hunk
========================

The diff is ``git diff a2ce31f -- tb/read_until_filter_tb.sv``. No
``error()``, ``expect_status``, ``expect_register``, scoreboard comparison
or mask changed or went away. Two calls gained an argument: the bin given to
``check_acknowledge_edge``, and the result count taken before the accesses
in place of ``check_inside_next_chunk``'s count taken after them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Hunk
     - Change and reason
   * - clocks (``clk_period``, ``cfg_clk`` generator)
     - The ``clk`` period is rounded to whole picoseconds a half cycle, as
       the simulator rounds each delay, so that phases worked out by the
       tests match the edges (at 8.333 ns they did not). ``cfg_clk`` can
       have one low phase stretched to a time set in ``cfg_rise_at``: at
       10 ns the 50 and 60 ns periods are whole multiples of ``clk`` and
       their phases no longer drift, so a test that needs a phase moves it.
       A stretch only lengthens a low phase. Nothing changes at 12.12, 10.0
       or 8.0 ns unless a test sets ``cfg_rise_at``.
   * - watchdog (``hang_budget``)
     - The watchdog bounds a hang, and most of a test's time goes to
       register accesses over ``cfg_clk``. Each of the thirteen settings is
       now a time, written as its cycle count at 12.12 ns and turned into
       cycles of the run's period, so at 12.12 ns it is the locked bench's
       count and at 10 ns 1.212 times it. The watchdog check itself and its
       message are unchanged.
   * - ``access_edge_cycle``, ``register_access``
     - Each access records the ``clk`` cycle in which the core performs it,
       the third rising ``clk`` edge after the ``cfg_clk`` edge that samples
       the request, the model that the bench's ``wait_access_edge`` already
       uses. Tests that need an access inside a span check this cycle.
   * - ``wait_started``
     - New wait, 16 cycles into the chunk's running window.
   * - watchdog settings (13 places)
     - ``N`` becomes ``hang_budget(N)``, and ``macro_cycle + N`` becomes
       ``macro_cycle + hang_budget(N)``.
   * - ``wait_sampling_bin``, ``check_sampling_bin``, ``check_acknowledge_edge``
     - The settle trials raise a request so that the ``cfg_clk`` edge that
       samples it falls in a given quarter of a ``clk`` cycle. The locked
       bench searched up to 64 falling edges and went on silently in the
       wrong bin if none fitted, which at 10 ns is every time. The search is
       now bounded by the clocks' drift, judged in whole picoseconds with a
       20 ps guard, and falls back on a stretch of ``cfg_clk``; the sampling
       edge's bin is then checked, so a slipped phase is an error. The
       acknowledge-edge checks, which were meant to run "at several phases"
       but at 10 ns all ran at one, now take bins 0 to 3.
   * - ``settle_reset_trial``
     - Uses the bin search above; two locals that it no longer needs go.
   * - ``test_ref_write_busy``
     - The reference and length writes start 16 cycles into the chunk's
       window instead of at its middle, and each of the three scenarios
       (writes while running, ``THRESHOLD`` while running, stop with a held
       write) takes its result count before its accesses and waits for that
       chunk's own result. The cycle of every access that must land in the
       chunk is checked against the chunk's window: the reference write, the
       ``REF_LENGTH`` write, the ``THRESHOLD`` write, the ``CONTROL`` write,
       the ``STATUS`` read and the held ``REF_LENGTH`` write. With
       ``+verbose`` the first scenario prints its cycles.
   * - ``test_timeout``
     - The ``STATUS`` read before the timeout is checked to be performed no
       later than 1,024 cycles after the slots went silent, the earliest
       release being 1,028.
   * - ``flat_clear_trial``
     - Its search for a ``cfg_clk`` edge 1 ns clear of every ``clk`` edge had
       no bound, and in a whole ratio with a bad phase would never end. It
       now stops after 64 steps and stretches ``cfg_clk`` to move every later
       edge to the middle of a ``clk`` cycle.

Every watchdog and budget
=========================

.. list-table::
   :header-rows: 1
   :widths: 38 14 18 30

   * - Budget
     - Counted in
     - Bounds
     - State
   * - the per-test watchdogs: ``workload`` 300,000, ``case`` 220,000,
       ``core_reset``, ``ref_write_busy`` and ``read_restart`` 120,000,
       ``cfg_reset`` and ``timeout`` 100,000, ``eject_flat`` 160,000,
       ``queue`` 60,000, ``raw`` 40,000, and from the start of the settle
       trials, the second-ratio sweep and ``flat_seen`` 60,000, 40,000 and
       60,000
     - time, given in cycles at 12.12 ns
     - a hang
     - converted
   * - the initial ``watchdog_cycles`` of 400,000
     - ``clk``
     - a hang
     - unchanged; every test sets its own before it runs
   * - ``access_limit``, 200 for each phase of an access
     - ``cfg_clk``
     - a hang of the register port
     - unchanged; a count of a clock whose period is fixed in ns is already
       a time
   * - ``wait_results`` limits, multiples of ``chunk_span()``
     - ``clk``
     - result latency
     - unchanged
   * - ``wait_chunks_filled`` and ``wait_directed_fill``, 2,000 to 4,000
     - ``clk``
     - capture of a read at the macro's pace
     - unchanged
   * - ``expect_no_result`` windows, eject within 4 and 12 cycles of its
       result, ``STALE_WINDOW``, the 8-cycle margins of the chunk window,
       ``START_WAIT`` within 64 cycles, the timeout's release between 1,025
       and 2,048 cycles plus 3
     - ``clk``
     - design latency
     - unchanged
   * - the 20 ``STATUS`` reads until ``idle`` rises, and the 20 cycles with no
       acknowledge after a reset
     - register accesses, ``cfg_clk``
     - the engine's stop, a stray acknowledge
     - unchanged; the bound grows in ``clk`` cycles as ``clk`` speeds up
   * - the bin search, and the ``flat_seen`` edge search
     - ``cfg_clk`` edges
     - stimulus
     - bounded, with the stretch behind them

Runs of the changed bench
=========================

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Run
     - Where
     - Outcome
   * - all twelve runs at 10.0 ns, RTL
     - sign-off command, top configuration, recorded and release runs of
       both configurations (commits 7b1d2a7 and 62ab0dd)
     - 16 of 16 bench items
   * - all twelve runs at 10.0 ns on the synthesized and the final netlist,
       from three random starts and from all ones
     - the same runs' gate-level check
     - 24 of 24 items
   * - all twelve runs at 12.12 ns, RTL
     - ``make bench-top-12ns``
     - 16 of 16 bench items
   * - all twelve runs at 8.0 ns, and at 8.0, 10.0 and 12.12 ns with a 60 ns
       ``cfg_clk``, RTL (probes)
     - ``make bench-top-probes``
     - 16 of 16 bench items in each of the four (the design description
       sets ``cfg_clk`` to 60 ns for the last three, and every run gets
       ``+cfg_period_ns=60``)
   * - all twelve runs at 8.0, 8.333, 8.571, 9.0, 9.231, 10.0, 10.909,
       11.0, 12.0 and 12.12 ns, each with a 50 and a 60 ns ``cfg_clk``, RTL
     - a sweep outside the sign-off command, with its Verilator build of the
       same sources and the same models, seed 1
     - all 240 runs pass (bench of commit 125addd, the release's)

The operating point's locked six-chunk case ran at 10 ns in 310,825 cycles
plus its last checks, inside its watchdog of 363,600 (300,000 at 12.12 ns),
with its first result at cycle 143,786 and its sixth at 273,785.

At 8 ns with a 60 ns ``cfg_clk``, the fifth access of ``ref_write_busy``'s
first scenario, the ``REF_LENGTH`` write, is performed 325 cycles into its
664-cycle chunk (``+verbose``: reference write at cycle 17,399, ``REF_LENGTH``
write at 17,699, chunk ending at 18,038).

Each watchdog and each new check on a bad input
===============================================

``make check-bench-faults`` applies each deliberate test bug of
``tests/cases/faults`` to a copy of the sources, runs the named runs through
the sign-off command's bench and requires each run's log to end with its
own error. ``make check-bench-faults-bad`` runs the watchdog set at 10 ns
without its patch and is refused, as every run then passes.
``result_never_valid.patch`` also stands as a fault of the top's
configuration (``fails = "bench:run/test=queue"``), which the sign-off
command's fault check applies on every run.

As run by ``make signoff`` on a clean clone of 62ab0dd (the release's bench):

.. code-block:: text

   watchdog_12ns: +test=workload at 12.12 ns: ERROR cycle 300001: watchdog: workload did not finish within 300000 cycles
   watchdog_12ns: +test=case at 12.12 ns: ERROR cycle 220001: watchdog: case did not finish within 220000 cycles
   watchdog_12ns: +test=core_reset at 12.12 ns: ERROR cycle 120001: watchdog: core_reset did not finish within 120000 cycles
   watchdog_12ns: +test=eject_flat at 12.12 ns: ERROR cycle 160001: watchdog: eject_flat did not finish within 160000 cycles
   watchdog_12ns: +test=ref_write_busy at 12.12 ns: ERROR cycle 120001: watchdog: ref_write_busy did not finish within 120000 cycles
   watchdog_12ns: +test=read_restart at 12.12 ns: ERROR cycle 120001: watchdog: read_restart did not finish within 120000 cycles
   watchdog_12ns: +test=timeout at 12.12 ns: ERROR cycle 100001: watchdog: timeout did not finish within 100000 cycles
   watchdog_12ns: +test=queue at 12.12 ns: ERROR cycle 60001: watchdog: queue did not finish within 60000 cycles
   watchdog_12ns: +test=raw,flat_seen at 12.12 ns: ERROR cycle 40001: watchdog: raw,flat_seen did not finish within 40000 cycles
   watchdog_12ns: +test=cfg_reset at 12.12 ns: ERROR cycle 100001: watchdog: cfg_reset did not finish within 100000 cycles
   watchdog_12ns: +test=cfg_reset +stall_power_on=2 at 12.12 ns: ERROR cycle 94886: watchdog: cfg_reset did not finish within 94885 cycles
   watchdog_12ns: +test=cfg_reset +stall_power_on=3 at 12.12 ns: ERROR cycle 113531: watchdog: cfg_reset did not finish within 113530 cycles
   watchdog_10ns: +test=workload at 10.0 ns: ERROR cycle 363601: watchdog: workload did not finish within 363600 cycles
   watchdog_10ns: +test=case at 10.0 ns: ERROR cycle 266641: watchdog: case did not finish within 266640 cycles
   watchdog_10ns: +test=core_reset at 10.0 ns: ERROR cycle 145441: watchdog: core_reset did not finish within 145440 cycles
   watchdog_10ns: +test=eject_flat at 10.0 ns: ERROR cycle 193921: watchdog: eject_flat did not finish within 193920 cycles
   watchdog_10ns: +test=ref_write_busy at 10.0 ns: ERROR cycle 145441: watchdog: ref_write_busy did not finish within 145440 cycles
   watchdog_10ns: +test=read_restart at 10.0 ns: ERROR cycle 145441: watchdog: read_restart did not finish within 145440 cycles
   watchdog_10ns: +test=timeout at 10.0 ns: ERROR cycle 121201: watchdog: timeout did not finish within 121200 cycles
   watchdog_10ns: +test=queue at 10.0 ns: ERROR cycle 72721: watchdog: queue did not finish within 72720 cycles
   watchdog_10ns: +test=raw,flat_seen at 10.0 ns: ERROR cycle 48481: watchdog: raw,flat_seen did not finish within 48480 cycles
   watchdog_10ns: +test=cfg_reset at 10.0 ns: ERROR cycle 121201: watchdog: cfg_reset did not finish within 121200 cycles
   watchdog_10ns: +test=cfg_reset +stall_power_on=2 at 10.0 ns: ERROR cycle 108130: watchdog: cfg_reset did not finish within 108129 cycles
   watchdog_10ns: +test=cfg_reset +stall_power_on=3 at 10.0 ns: ERROR cycle 122939: watchdog: cfg_reset did not finish within 122938 cycles
   watchdog_flat_seen: +test=raw,flat_seen +stall_power_on=2 at 10.0 ns: ERROR cycle 74269: watchdog: raw,flat_seen did not finish within 74268 cycles
   result_never_valid: +test=queue at 10.0 ns: ERROR cycle 72721: watchdog: queue did not finish within 72720 cycles
   no_stretch: +test=cfg_reset at 10.0 ns: ERROR cycle 37923: ID read: request sampled 7300 ps after a clk edge, outside quarter bin 0
   late_writes: +test=ref_write_busy at 10.0 ns: ERROR cycle 16693: REF_LENGTH write, performed: cycle 16350 lies outside the chunk from 15579 to 16243
   late_status: +test=timeout at 10.0 ns: ERROR cycle 6728: STATUS read before the timeout performed at cycle 6685, after 6683

At 12.12 ns each watchdog fires at its locked count, and at 10 ns at 1.212
times it; ``flat_seen``'s is shown at 10 ns. The second and third stall of
``cfg_reset`` are the settle trials' and the second ratio's watchdogs, set
from their own start (60,000 and 40,000 cycles at 12.12 ns), so their cycle
numbers include the part before. ``make check-bench-faults-bad`` was
refused ("does not fail with") in the same run.

Coverage and mutants
====================

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Bench and period
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - changed, 10.0 ns, all twelve runs (recorded run)
     - 98.7% (886 of 898)
     - 98.4% (436 of 443)
     - 27 of 30
     - 16 of 20
   * - changed, 12.12 ns (``make bench-top-12ns``)
     - 98.7%
     - 98.4%
     - 27 of 30
     - 16 of 20
   * - locked, 12.12 ns, the same configuration and draw
     - 98.7%
     - 98.4%
     - 27 of 30
     - 16 of 20
   * - locked, 10.0 ns, the ten runs that passed (release 3.0)
     - 98.2%
     - 98.0%
     - 27 of 30
     - 16 of 20

The bars are 90% of lines and branches, 26 of 30 and 14 of 20. At 12.12 ns
the two benches drew the same 54 mutants and gave each the same verdict (43
caught, 7 survivors, 2 proven equivalent, 2 set aside), so the change kills
everything that the locked bench killed. The locked bench ran in a scratch
worktree of commit 62ab0dd with ``tb/read_until_filter_tb.sv`` taken from
a2ce31f. The seven survivors are the same at 10 ns: a PE's diagonal bit 15
stuck at 0 and one PE's ``out_valid`` stuck at 1, the acknowledge
synchronizer's first stage without reset, ``normalize_pop`` inverted in the
slot table, ``tile_remaining`` without reset, ``context_count[1]`` stuck at
0 and ``tick_divider[9]`` inverted; the bars allow for them, and none is new.

Power at the specification's and at scaled macro power
======================================================

The goals and the sign-off runs keep the specification's figures, 6 mW an
SRAM and 4 mW the readout macro. An SRAM's dynamic power follows its access
rate, and the figures were given for 82.5 MHz, so ``make power-sensitivity``
also runs both levels' power and IR checks with each SRAM at 7.27 mW and the
readout macro at 4.85 mW (100 / 82.5 of the specification's), in copies of
the configurations that ``flow/power_scaled.py`` writes under ``build/``,
since a configuration cannot override a figure of the locked limits. Each
top copy takes the clusters at their own scaled figure. These runs were
made at commit c613fd6, whose bench is the workload of this release's
(the later changes touch no run that power reads).

.. list-table:: Power (mW, typical corner, estimates on the stated macro power)
   :header-rows: 1
   :widths: 34 16 16 14 20

   * - Level and workload
     - Specification's figures
     - Scaled figures
     - Goal
     - Margin, scaled
   * - pe_cluster, peak
     - 33.42
     - 34.69
     - 35.86
     - 1.17 (3.3%)
   * - pe_cluster, operating point
     - 24.26
     - 25.53
     - 26.44
     - 0.91 (3.4%)
   * - read_until_filter, peak
     - 173.98
     - 183.72
     - 190.96
     - 7.24 (3.8%)
   * - read_until_filter, operating point (six chunks)
     - 137.85
     - 147.59
     - 153.74
     - 6.16 (4.0%)

A cluster rises by 1.27 mW (its bank), the top by 9.74 mW (four clusters,
three SRAMs and 0.85 mW for the readout macro). The goals are release 2.1's
energy a cycle plus 5%, taken with 6 mW SRAMs at 82.5 MHz, so the scaled
figures are the like-for-like comparison, and every level keeps 3 to 4% of
margin there.

.. list-table:: Static IR drop, worst rail (typical corner)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level and workload
     - Specification's figures
     - Scaled figures
     - Limit
   * - read_until_filter, peak
     - 0.475% (VSS at u_cluster3)
     - 0.493% (VSS at u_cluster3)
     - 2.0%
   * - read_until_filter, operating point
     - 0.352%
     - 0.375% (at u_event_store1)
     - 2.0%
   * - pe_cluster, peak
     - 0.207% (VDD at the bank)
     - 0.250%
     - 1.0%
   * - pe_cluster, operating point
     - 0.206%
     - 0.249%
     - 1.0%

With both levels scaled the drops add to 0.74% against 3% a rail.

.. code-block:: text

   pe_cluster_100mhz (scaled):  power total pass 34.69 mW on the run +test=case +case=cluster_workload
                                ir drop/VDD pass 0.24967 % (at most 1), 4.49 mV at u_reference_bank.u_sram
   read_until_filter_100mhz (scaled):
                                power total pass 183.7 mW on the run +test=workload
                                ir drop/VSS pass 0.49278 % (at most 2), 8.87 mV at u_cluster3
   read_until_filter_100mhz_operating_point (scaled):
                                note: activity is counted from 1.43789e+06 to 2.73765e+06 ns of the run's 3.10993e+06
                                power total pass 147.6 mW on the run +test=workload +cases=tests/cases/operating_point

Sign-off of release 3.0.1
=========================

The recorded runs of the top were made on commit 7b1d2a7 (``signoff run
... --record``, figures in ``runs/signoff.csv`` at 62ab0dd) and the release
runs on 62ab0dd, in the working tree beside the locked files, on release
3.0's layouts. Only the operating point's power figure moved in the record,
from 137.843 to 137.845 mW, since its window now lies over the six-chunk
case.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Configuration
     - Verdict
     - Checks
   * - read_until_filter_100mhz, ``--record``
     - SIGNOFF PASS
     - 31 passed (record not compared); faults 11 of 11
   * - read_until_filter_100mhz_operating_point, ``--record``
     - SIGNOFF PASS
     - 30 passed
   * - read_until_filter_100mhz, ``--release``
     - SIGNOFF PASS
     - 32 passed, lock and record included
   * - read_until_filter_100mhz_operating_point, ``--release``
     - SIGNOFF PASS
     - 31 passed
   * - pe_cluster_100mhz, ``--release``
     - SIGNOFF PASS
     - 30 passed, as at release 3.0 (29 of 30 and 14 of 20 mutants)
   * - pe_cluster_100mhz_operating_point, ``--release``
     - SIGNOFF PASS
     - 30 passed, as at release 3.0

Figures are release 3.0's, since the layouts are: top setup +0.845 ns at
ss, hold +0.066 ns at ff, power 173.98 mW at the peak against 190.96 and
137.85 mW at the operating point against 153.74, IR 0.48% (VSS at
u_cluster3), chunk 14,744 cycles; cluster +0.578 / +0.119 ns, 33.42 and
24.26 mW. The excerpts are in ``runs/excerpts/*_100mhz*-signoff.txt``.

.. code-block:: text

   SIGNOFF PASS read_until_filter_100mhz: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS read_until_filter_100mhz_operating_point: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pe_cluster_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pe_cluster_100mhz_operating_point: 30 passed; not applicable: frozen, rebuilt, levels, faults
   faults result_never_valid pass caught by bench:run/test=queue: BENCH FAIL: 1 errors, after: ERROR cycle 72721: watchdog: queue did not finish within 72720 cycles

``make signoff`` on a clean clone of commit 62ab0dd rebuilt both levels
from an empty build folder and passed every step in 34 min 53 s: the four
sign-off runs (SIGNOFF PASS; the lock check is not applicable outside the
working tree), the eight digests of ``runs/release-3.0.md5``, the own
checks with the testbench's deliberate bugs, the LEF comparison, the ECO
procedure, the hand-off with its SDC check, and every check on its bad
input.

.. code-block:: text

   SIGNOFF PASS pe_cluster_100mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pe_cluster_100mhz_operating_point: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS read_until_filter_100mhz_operating_point: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS read_until_filter_100mhz: 31 passed; not applicable: lock, frozen, rebuilt
   build/signoff/verdicts/bad-inputs:0        build/signoff/verdicts/checks:0
   build/signoff/verdicts/eco:0               build/signoff/verdicts/handoff:0
   build/signoff/verdicts/release-digests:0   build/signoff/verdicts/top-lef:0

Continuous integration
======================

``.ci/run`` on a clean clone of commit 21026bb, with an empty ``HOME``,
passed in 8 min 5 s (exit 0). The top's bench, coverage and mutants now run
in its own configuration, on eight cores, in place of the passing-runs
configuration.

What was not run or stays open
==============================

* The sweep over twenty points from 8.0 to 12.12 ns ran outside the
  sign-off command; it covers those points, not every period, and the
  committed targets repeat the four probes at 8.0 ns and with the 60 ns
  ``cfg_clk``.
* The top's seven surviving mutants are the locked bench's; no test was
  added for them in this release, which changes only budgets and timing.
* The check of the cluster's group gates still counts for coverage and
  mutants only outside a release (14 of 20 control mutants at a release).
* The five-chunk case ``tests/cases/operating_point_100mhz`` stays as a
  case of its own and no longer stands for the operating point.
* Power and IR rest on the stated macro power; the sensitivity above is an
  estimate as well.
