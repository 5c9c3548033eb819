==========================================
Release 2.0: power at the operating point
==========================================

Release 2.0 recovers the power that the block spent while its engine
waited. Release 1.1's power at the operating point was 175.64 mW
(``runs/2026-12-21-power-baseline.rst``), and the target is 85% of that,
149.29 mW, without raising the peak of 184.96 mW. Release 2.0 gives
120.80 mW at the operating point (68.8%) and 150.03 mW at the peak (81.1%).
Every figure is the sign-off command's power check on the final netlist with
extracted parasitics, from the recorded runs of commit ``591be20``. The
SRAMs' and the readout macro's Liberty is typical only, so all of them are
estimates.

Where the power went
====================

The baseline showed that a cluster's power was nearly all clock. At the
operating point, with the engine waiting 42% of the cluster window, the PE
array's flops still took 12.1 mW and the cluster's tree 6.1 mW, because
every PE flop and every tree buffer switched in every cycle. The reference
bank took 4.6 mW of Liberty clock-pin energy although it is read in only 9
cycles of a tile's 256, since the macro's Liberty charges each clock edge
whether the port is selected or not. Four clusters at 31.9 mW were 127.5 mW
of the top's 175.6 mW, and the top's three SRAM clock pins another 12.3 mW.
The top's own cells were 13.7 mW, of which 4.7 mW was its tree.

Changes
=======

The plan (``doc/plan.rst``, sections Clock gates of the PE array and
Memories) and its review (``doc/design_review.rst``, rows S17 to S24) came
before the RTL.

1. *Group gates.* Six PEs share a clock gate, enabled while anything at the
   cluster's input registers has moved within the cycles that the group's
   last PE needs to settle. It stops 77 flops of each PE and the tree below
   them while the engine waits. No register holds another value in any
   cycle, and the assertion ``gated_hold`` checks that in every RTL run of
   both testbenches. We reran the bench check of both levels with the bound
   lowered by one, two and three cycles (``ENABLE_LIMIT`` at ``LAST_PE + 2``,
   ``LAST_PE + 1`` and ``LAST_PE``). Two cycles shorter (6g + 6) still passed
   all 11 cluster runs and all 12 top runs. Three cycles shorter failed the
   assertion at PE 5 in every cluster run and in every top run but
   ``test=raw``, which starts no chunk. The bound therefore keeps two cycles
   of margin. The operating-point case starts
   every chunk after a wait of more than 11,000 cycles, and its results
   match the model.
2. *Level gates.* Each PE's level and pass flag take a gate of their own,
   open once a tile, in place of a hold multiplexer in every cycle. They hang
   on the cluster's clock: below the group gate they had made the cluster's
   tree 3.08 ns deep at ss, beside it 2.67 ns.
3. *SRAM port gates.* Each SRAM port's clock runs only in the cycles of its
   accesses. The bank's write port takes its gate enable from a copy of the
   select without asynchronous reset, so that a core reset cannot cut a
   write's pulse short (review row S23).
4. *The top's trunk.* With the SRAM port gates the top's tree builder took
   its whole tree round the cluster array, since the channels have no rows,
   and put the registers 7.2 ns in at ss. A trunk placed by script now feeds
   the clusters' pins, the north strip and both margins, and the tree is
   built below its taps (``flow/read_until_filter/cts.tcl``).

The first three were judged together on routed layouts, because a level
goes from synthesis to GDS in about two minutes here, and then separated by
unit in the instance tables. The loader and the top's own units were not
gated: at the operating point they take 4.4 mW in all, and the target was
met without them.

.. list-table:: What each change gave, in mW, at the operating point
   (instance tables, ``runs/excerpts/power-baseline.txt`` and
   ``runs/excerpts/power-release-2.0.txt``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Release 1.1
     - Release 2.0
     - Change
   * - PE array flops and gates, a cluster (1 and 2)
     - 12.109
     - 7.153
     - -4.956
   * - cluster's clock tree buffers (1, 2)
     - 6.078
     - 4.391
     - -1.687
   * - reference bank's clock pins (3)
     - 4.576
     - 0.072
     - -4.504
   * - a cluster in all
     - 31.880
     - 20.778
     - -11.102
   * - top SRAMs' clock pins (3)
     - 12.347
     - 2.207
     - -10.140
   * - top's clock tree buffers (4)
     - 4.734
     - 3.942
     - -0.792

At the peak the group gates stay open, so a cluster saves the bank's 4.5 mW
and 1.7 mW of PE flops from the level gates (34.23 to 28.18 mW).

Results
=======

.. list-table:: Power in mW (``report.json`` of the recorded runs)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Run
     - Release 1.1
     - Release 2.0
     - clock
     - sequential
     - combinational
     - macro
   * - cluster, peak
     - 34.231
     - 28.179
     - 6.315
     - 11.768
     - 3.996
     - 6.099
   * - cluster, operating point
     - 31.880
     - 20.778
     - 4.513
     - 7.717
     - 2.475
     - 6.072
   * - top, peak
     - 184.964
     - 150.031
     - 4.478
     - 5.582
     - 3.356
     - 136.615
   * - top, operating point
     - 175.640
     - 120.796
     - 4.486
     - 5.604
     - 3.387
     - 107.319

The goals in the configurations hold these bounds: each cluster and the
top's peak not above release 1.1, and the top's operating point at most
149.29 mW. All four pass.

IR drop stays computed at the peak, as before; it is lower than release
1.1's because the peak is lower (``runs/2026-12-22-release-2.0.rst``).

Clock trees
===========

.. list-table:: Clock trees before and after (mean arrival at the
   flip-flops with spread, ``make check-clock-tree`` on the sign-off
   parasitics)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Flops
     - 1.1 ss
     - 1.1 ff
     - 2.0 ss
     - 2.0 ff
     - buffers 1.1 / 2.0
   * - cluster, from its pin
     - 2.464 (0.079)
     - 0.942 (0.065)
     - 2.497 (0.202)
     - 0.930 (0.070)
     - 319 / 245
   * - top's own flops
     - 5.029 (0.436)
     - 1.868 (0.216)
     - 3.667 (0.243)
     - 1.377 (0.107)
     - 317 / 234 (8 of them the trunk)
   * - clusters' flops, flat
     - 4.906 (0.226)
     - 1.882 (0.122)
     - 3.730 (0.218)
     - 1.397 (0.078)
     -

Clock power (the ``clock`` group, tree buffers and gates) at the operating
point is 4.51 mW in a cluster (6.08 mW in release 1.1) and 4.49 mW in the top
(4.79 mW).

Not done
========

* The operating-point case has a chunk every 26,000 cycles, about 3,170
  decisions a second rather than 3,100, so that six chunks fit in the locked
  testbench's workload run (``runs/2026-12-21-power-baseline.rst``).
* The cluster workloads are 4,095-cycle windows of ``u_cluster0``'s ports,
  since the locked cluster testbench carries the stimulus line in 12 bits
  of its expected file; their busy shares equal the whole top runs'.
* The gates were not judged one at a time at placement: the three RTL
  changes were judged together on routed layouts and separated by unit.
