Release 3.1: the 100 MHz grade at -40 C and 100 C
===================================================

The specification's 100 MHz limits now time both ends of the block's
operating range: ss_n40C_1v60 joins ss_100C_1v60 as a slow corner and
ff_100C_1v95 joins ff_n40C_1v95 as a fast one. This record covers release
3.0.2's layouts at the five corners, the new layouts that followed, and what
is still open.

Release 3.0.2 at five corners
-----------------------------

The sign-off command's timing (``--only timing``) on release 3.0's layouts,
with the cluster's own views written for each new corner in a session of that
corner alone, and the project's checks on the same views and parasitics.
Each cell gives the worst setup (setup, recovery and output setup) and the
worst hold (hold, removal and output hold), in ns.

==========  =====  ===============  ===============  ===============  ===============  ===============
level       mode   ss_100C_1v60     ss_n40C_1v60     tt_025C_1v80     ff_n40C_1v95     ff_100C_1v95
==========  =====  ===============  ===============  ===============  ===============  ===============
pe_cluster  func   +0.578 / +0.392  -0.593 / +0.353  +2.253 / +0.219  +2.694 / +0.119  +2.693 / +0.129
pe_cluster  shift  +5.438 / +0.392  +4.626 / +0.353  +7.519 / +0.219  +8.339 / +0.119  +8.351 / +0.129
top         func   +0.845 / +0.187  -0.674 / +0.147  +2.904 / +0.135  +3.545 / +0.066  +3.521 / +0.089
top         shift  +2.656 / +0.187  +1.396 / +0.147  +6.253 / +0.135  +7.696 / +0.066  +7.677 / +0.089
flat        func   +0.703 setup                      .                +0.066 hold      +0.089 hold
                   -0.677 at ss_n40C_1v60
flat        shift  +2.656 setup                      .                +0.066 hold      +0.089 hold
                   +1.396 at ss_n40C_1v60
==========  =====  ===============  ===============  ===============  ===============  ===============

At ss_n40C_1v60 the cluster missed setup by 0.59 ns on 266 endpoints and
recovery by 0.23 ns, the top missed setup by 0.44 ns (the slot state behind
the timeout compare), recovery by 0.67 ns (the core reset), the cluster
view's minimum period by 0.85 ns, and 67 pins read over the SDC's 0.75 ns of
slew (the reference data into the clusters at 0.83 ns and the raw bus
crossings at 0.82 ns). Hold improved at ff_100C_1v95, so ff_n40C_1v95 stays
the hold corner that binds. The readout macro interface passed at all four
corners (setup +2.43 ns, hold +0.10 ns at the worst), the clock tree check
at all five, and the SRAM reserve at all four but on one item: at
ss_n40C_1v60 the top's event store 0 needs its read data held 0.524 ns after
the read clock edge against the bound of 0.520 ns.

The five worst paths of each new corner, with their clock arrivals and the
share of their data delay in rising outputs, are in
``runs/excerpts/release-3.0.2-new-corners.txt``. They are not the rising
chains that the corner suggests. The cluster's worst paths rise for only 36
to 43% of their 9.0 to 9.6 ns: they are the PE's absolute difference and
cost add, and their four full adders' carries fall in 0.90 to 0.96 ns each
(``fa_2`` COUT falls 24% slower at -40 C, 0.68 against 0.84 ns at middle
load, while a ``nand2_1`` rises 26% slower and falls 26% faster). The top's
worst are the core reset's recovery, all rising, through 10.7 ns of buffers
from the synchronizer. The clock differs little: the clusters' flops are
clocked 2.85 to 3.25 ns after their pin, 0.3 ns later than at ss_100C_1v60.

Fixes
-----

Synthesis now maps at ss_n40C_1v60, and the clock tree and every stage after
it load all four slow and fast corners, so repair sees both ends (the
sign-off command's own view of the cluster's Liberty is then one per corner).
That alone closed the cluster. The top needed more, found by reading its
failing paths after each run:

* Its reset bypass mux, which synthesis leaves without a module name, went
  to the ``rst_n`` pin 1,000 um away, and the clusters' reset ran along the
  south margin, whose global route then overflowed (210 nets against 216
  tracks). The mux now joins its synchronizer's region.
* The clusters' ``rst_n``, ``test_mode`` and ``scan_en`` pins lie in the row
  channel, which has no rows. Repair reached ``u_cluster1`` and
  ``u_cluster2`` through the west column and 2.3 mm along the channel to the
  east margin and back (1.38 ns of slew on ``test_mode``, -0.77 ns of
  recovery on ``rst_n``). Each pin is now fed from a buffer at a mouth of the
  row channel that repair leaves alone.
* Repair removed the port buffer of ``result_ready`` in one run, so port
  buffers are kept from repair.
* One raw bus crossing kept a met5 antenna ratio of 34,000 against 3,872 at
  stage B through three repair rounds, and gets an ``inv_12`` load beside the
  flop.
* At ss_n40C_1v60 the electrical repair inside the cluster's timing-driven
  placement added 10% of cell area (placed utilization 58.5% against the
  floorplan's 56%), so the cluster is placed at ss_100C_1v60 (55.2%).

The raw bus crossings stay over the SDC's slew limit at ss_n40C_1v60. A
crossing is 2.3 mm of met5 over the lower cluster row, driven by a
``clkbuf_16`` that rises about 2 ns a picofarad there. Straight and with a
free track on each side it comes to 0.26 pF, but packed beside its
neighbours (up to 0.25 pF of coupling) or taken partly along the row channel
on met3 it reaches 0.45 pF. Three layouts tried to spread them, each routed
them worse:

========================================  ====================================  ====================
attempt                                   what the router did                   worst slew at stage B
========================================  ====================================  ====================
crossings held to met5 (kept)             most straight, packed on next tracks  0.83 ns at ss_n40C
non-default rule, twice the met5 spacing  took them onto met3 through channels  3.65 ns
alternate met5 tracks blocked             took them on met1 in the south margin 2.37 ns
drivers and stage B at twice the pitch    more coupling, jogs between tracks    1.79 ns
band widened to 92-657 um                 no gain (0.83 ns); cluster drop 1.06% kept to 220-480 um
========================================  ====================================  ====================

Runs
----

=============================  ====================  ====================  ================================
run                            pe_cluster            read_until_filter     outcome
=============================  ====================  ====================  ================================
release 3.0.2, timing only     -0.593 / +0.119       -0.674 / +0.066       misses at ss_n40C_1v60
synthesis and repair at four   +0.592 / +0.074       global route overflow mux and reset path found
reset mux in its region        .                     +0.347 / +0.075       test_mode slew 1.38 ns
feeds, met5 crossings          .                     +0.501 / +0.070       raw slew 0.83 ns (35 pins)
cluster placed at ss_100C      +0.252 / +0.098       +0.507 / +0.070       raw slew 0.97 ns at ss_n40C
antenna load at stage B        .                     +0.507 / +0.077       recorded, OPEN on raw slew
=============================  ====================  ====================  ================================

Each figure is the sign-off command's worst setup and hold over all five
corners and both modes. The last row's layouts are release 3.1 (digests in
``runs/release-3.1.md5``). With the cluster placed anew, the top's crossings
routed differently: 42 pins at ss_n40C_1v60 up to 0.97 ns, and 2 pins at
ss_100C_1v60 at 0.76 ns, which release 3.0.2 met.

Release 3.1 sign-off
--------------------

The cluster's recorded runs (``--record``, peak and operating point) give
SIGNOFF PASS at all five corners: setup +0.252 ns (ss_n40C_1v60, +1.104 at
ss_100C_1v60), hold +0.098 ns (ff_n40C_1v95), cell area 220,926 um2 (217,506
in release 3.0), power 33.24 and 24.16 mW, static drop 0.21%, clock arrival
at its flops 2.49 ns at ss_100C_1v60 (2.65 in release 3.0) and 2.89 ns at
ss_n40C_1v60. The top's recorded runs give SIGNOFF OPEN, with 30 of 31
checks passed and only the raw bus slew at the ss corners open in
``tb/pending``: setup +0.507 ns (ss_n40C_1v60, +1.222 at ss_100C_1v60), hold
+0.077 ns (ff_n40C_1v95, +0.096 at ff_100C_1v95), cell area 148,191 um2
(132,237 in release 3.0), power 174.15 and 138.02 mW (goals 190.96 and
153.74), static drop 0.48%, chunk time 14,744 cycles, no DRC marker.

Not run for release 3.1: the release runs (``--release``), the project's
checks (flat timing, macro interface, clock tree, SRAM factors and reserve,
scan, hand-off) on the new layouts, the metal-only ECO procedure on the new
top, ``make handoff`` at the new corners, and ``make signoff`` from a clean
clone. The checks at the new corners ran on release 3.0's layouts only
(above).
