=========================================
Baseline at 100 MHz: release 2.1 at 10 ns
=========================================

The first run of the 100 MHz grade took release 2.1's RTL (the patch of
release 2.1 folded into the sources, commit ``09c9488``) and its flow
unchanged, with only the ``clk`` period at 10.0 ns, the raw and result
budgets of the 100 MHz limits and the crossing bound at one period
(constraints of commit ``24ab37a``). Both levels went through synthesis,
placement and the clock tree, and on to routing, so that the sign-off
command could time them too. The classes below come from
``flow/path_classes.tcl`` on each stage's database, setup at ss_100C_1v60
and hold at ff_n40C_1v95, with parasitics estimated from placement.

Taking 2.12 ns off release 2.1's slacks gave an estimate of about -1.6 ns
for the cluster's reset recovery, -1.4 ns for the slot state behind the
timeout and -1.2 ns for the PE cost update. The run did much better, because
synthesis maps each path for the period that it is given. At 12.12 ns these
paths had slack, and the adders and compares were mapped for area.

Synthesis
=========

Synthesis times with ideal clocks and wires by fanout, before any repair,
so its figures are dominated by the high-fanout reset and scan nets.

=====================  ==========  ==========  ======  =========
level                  WNS ns      TNS ns      cells   registers
=====================  ==========  ==========  ======  =========
pe_cluster             -1.641      -607.3      17,989  3,610
read_until_filter      -2.236      -125.4
=====================  ==========  ==========  ======  =========

The cluster has 17,989 cells against release 2.1's 16,335 at 12.12 ns, 10%
more, most of it faster adders and compares in the PEs.

Placement and clock tree
========================

.. list-table:: pe_cluster, worst slack by class in ns (failing endpoints)
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Class
     - placed, setup
     - placed, hold
     - tree, setup
     - tree, hold
   * - PE cost update
     - +1.192
     - +0.189
     - +1.177
     - +0.159
   * - PE event and level
     - +1.143
     - +0.177
     - +1.189
     - +0.108
   * - PE running best
     - +2.080
     - +0.068
     - +1.873
     - +0.079
   * - loader and bank (bank capture after the falling edge)
     - +2.742
     - +0.166
     - +2.730
     - +0.126
   * - chain and reference ports
     - +1.626
     - +0.172
     - +1.110
     - +0.177
   * - reset recovery and removal
     - +1.432
     - -0.229 (2)
     - +0.102
     - +0.139
   * - other
     - +1.723
     - -0.000 (2)
     - +1.290
     - +0.051

.. list-table:: read_until_filter, worst slack by class in ns (failing endpoints)
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Class
     - placed, setup
     - placed, hold
     - tree, setup
     - tree, hold
   * - control and slot state
     - +0.480
     - +0.175
     - +1.023
     - +0.100
   * - normalizer
     - +0.182
     - +0.173
     - +0.965
     - +0.184
   * - tile control counters
     - +0.679
     - +0.185
     - +1.006
     - +0.191
   * - spill capture after the falling edge
     - +3.107
     - +0.234
     - +3.287
     - +0.214
   * - event capture and stores
     - +1.304
     - +0.166
     - +1.795
     - +0.101
   * - decision and result
     - +0.124
     - +0.187
     - +1.065
     - +0.202
   * - raw bus
     - -0.120 (3)
     - +0.035
     - +2.331
     - +0.036
   * - register port, ``cfg_clk`` to ``clk`` crossing
     - +1.960
     -
     - +3.134
     -
   * - register port, ``clk`` to ``cfg_clk`` crossing
     - +7.262
     -
     - +7.656
     -
   * - readout macro pins
     - +3.613
     - -0.145 (10)
     - +2.585
     - +0.089
   * - cluster pins
     - -0.051 (1)
     - +0.511
     - +1.548
     - +0.482
   * - reset recovery and removal
     - +3.278
     - -0.138 (2)
     - +1.916
     - +0.073

At placement the clocks are ideal, and only electrical repair has run, so
the misses there are the raw bus's long crossing, one cluster's reset pin and
the hold at the macro's inputs and the reset synchronizers, which the tree
stage repairs. After the tree no class fails. The tightest setup class is the
cluster's reset recovery (+0.10 ns): the delay cells that hold repair puts on
``rst_n`` for the removal check at ff lie on the recovery path at ss. The PE
cost update, the path that the architecture fixes at one cycle, has 1.18 ns.

The flow's own report of the routed levels read +0.362 ns (cluster) and
+0.744 ns (top), and the sign-off command's timing checks (``--only
slack,electrical``) on the routed views passed with +0.374 ns and +0.100 ns
at the cluster and +0.819 ns and +0.090 ns at the top, setup and hold.

Clock insertion
===============

``make check-clock-tree`` on the routed baseline, with the sign-off
command's parasitics, mean arrival at the flops from the ``clk`` port:

=========================  ==========  ==========  ==================
view                       ss          ff          release 2.1, ss/ff
=========================  ==========  ==========  ==================
cluster, from its pin      2.528 ns    0.943 ns    2.50 / 0.93 ns
top's flops                3.711 ns    1.407 ns    3.67 / 1.38 ns
both levels flat           3.571 ns    1.341 ns
=========================  ==========  ==========  ==================

The 5% derate takes up to 5% of each side of a path's clock, 0.36 ns where
launch and capture part at the port, less what pessimism removal gives back
on the common part.

Power
=====

The sign-off command's power check on the routed baseline, on release 2.1's
workloads in cycles: cluster 33.56 mW at the peak and 24.37 mW at the
operating point, top 174.76 mW over the whole peak run. The operating-point
case of release 2.1 failed at 10 ns, since its reference load over the 50 ns
configuration clock takes 13,187 more cycles of ``clk`` and the test's
watchdog of 300,000 cycles ran out before its last read. A case with five
chunks at the same spacing took its place
(``tests/cases/operating_point_100mhz``).

Decision
========

No class needs an RTL change, so release 3.0 keeps release 2.1's RTL and
every port's cycle behavior. The reserve changes, should a later run lose
the margin, are in the plan's section on the 100 MHz grade.
