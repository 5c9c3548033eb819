Runs
====

Every run that decided something, in order. Setup is the worst slack at
ss_100C_1v60 and hold the worst at ff_n40C_1v95 (at placement: ss only, ideal
clocks). Overflow is the global router's count of gcell edges over their real
capacity. DRC counts the sign-off command's KLayout markers, or the router's
own where no GDS was checked. Area is the standard-cell area in um2 without
fill, taps and macros. Records of the runs are the other files in this folder.
The first top global route reported its overflow in tracks (11,573 over),
not in gcell edges.

=====  ==========  ========  ==================  ======  ======  =======  ======  ===  =======
date   level       PE_COUNT  stage reached       WNS ns  TNS ns  hold ns  ovfl    DRC  area
=====  ==========  ========  ==================  ======  ======  =======  ======  ===  =======
12-21  pe_cluster  32        detailed placement  +1.022  0       -0.042   n/a     n/a  n/a
12-21  top         32        detailed placement  +0.402  0       +0.326   n/a     n/a  n/a
12-21  pe_cluster  36        synthesis (sizing)  n/a     n/a     n/a      n/a     n/a  164,309
12-21  pe_cluster  36        sign-off, full 3    +0.478  0       +0.104   0       2    209,490
12-21  pe_cluster  36        sign-off, full 5    +0.413  0       +0.085   0       0    211,206
12-21  top         36        global route 1      n/a     n/a     n/a      11,573  n/a  n/a
12-21  top         36        sign-off, full 1    +1.062  0       +0.068   0       0    135,142
12-21  pe_cluster  36        sign-off, PASS      +0.413  0       +0.085   0       0    211,206
12-21  top         36        sign-off, repair    n/a     n/a     n/a      0       n/a  n/a
12-21  top         36        sign-off, PASS      +1.065  0       +0.068   0       0    135,040
12-21  pe_cluster  36        sign-off, PASS      +0.812  0       +0.052   0       0    208,992
12-21  top         36        sign-off, full 2    +0.583  0       +0.076   0       0    134,160
12-21  top         36        sign-off, PASS      +0.583  0       +0.076   0       0    134,861
12-21  pe_cluster  36        release 1.0, PASS   +0.812  0       +0.052   0       0    208,992
12-21  top         36        release 1.0, PASS   +0.583  0       +0.076   0       0    134,861
12-21  top         36        ECO 1.1, route 1    +0.094  0       +0.082   0       0    n/a
12-21  top         36        ECO 1.1, sign-off   +0.420  0       +0.076   0       0    135,410
12-21  top         36        ECO 1.1, PASS       +0.427  0       +0.076   0       0    135,434
12-21  pe_cluster  36        release 1.1, PASS   +0.812  0       +0.052   0       0    208,992
12-21  top         36        release 1.1, PASS   +0.427  0       +0.076   0       0    135,434
12-22  pe_cluster  36        2.0, sign-off 1     n/a     n/a     n/a      0       n/a  n/a
12-22  pe_cluster  36        2.0, PASS           +0.519  0       +0.087   0       0    214,520
12-22  top         36        2.0, sign-off 1     +0.958  0       +0.069   0       0    131,260
12-22  top         36        2.0, PASS           +0.699  0       +0.071   0       0    131,500
12-22  top         36        ECO 2.1, route 1    +0.500  0       +0.073   0       0    n/a
12-22  top         36        ECO 2.1, sign-off   +0.695  0       +0.071   0       0    131,502
12-22  top         36        ECO 2.1, PASS       +0.695  0       +0.071   0       0    131,502
12-22  pe_cluster  36        release 2.1, PASS   +0.519  0       +0.087   0       0    214,520
12-22  top         36        release 2.1, PASS   +0.695  0       +0.071   0       0    131,502
12-22  pe_cluster  36        2.1 rebuild, PASS   +0.519  0       +0.087   0       0    214,520
12-22  top         36        2.1 rebuild, PASS   +0.695  0       +0.071   0       0    131,502
12-22  top         36        2.1 faults, PASS    +0.695  0       +0.071   0       0    131,502
12-22  pe_cluster  36        2.1 rebuilt, PASS   +0.519  0       +0.087   0       0    214,520
12-22  top         36        2.1 rebuilt, PASS   +0.695  0       +0.071   0       0    131,502
12-22  pe_cluster  36        3.0 base, tree      +0.097  0       +0.049   n/a     n/a  n/a
12-22  top         36        3.0 base, tree      +0.965  0       +0.041   n/a     n/a  n/a
12-22  pe_cluster  36        3.0 base, slack     +0.374  0       +0.100   0       n/a  n/a
12-22  top         36        3.0 base, slack     +0.819  0       +0.090   0       n/a  n/a
12-22  pe_cluster  36        3.0, sign-off 1     +0.374  0       +0.100   0       0    220,060
12-22  top         36        3.0, sign-off 1     +0.348  0       +0.072   0       0    140,540
12-22  pe_cluster  36        3.0, PASS           +0.578  0       +0.119   0       0    217,506
12-22  top         36        3.0, OPEN           +0.845  0       +0.066   0       0    132,237
12-23  top         36        3.0.1 record, PASS  +0.845  0       +0.066   0       0    132,237
12-23  pe_cluster  36        3.0.1, PASS         +0.578  0       +0.119   0       0    217,506
12-23  top         36        3.0.1, PASS         +0.845  0       +0.066   0       0    132,237
12-23  flat        36        3.0.2 SRAM reserve  +2.187  0       +0.129   n/a     n/a  n/a
12-23  pe_cluster  36        3.0.2, PASS         +0.578  0       +0.119   0       0    217,506
12-23  top         36        3.0.2, PASS         +0.845  0       +0.066   0       0    132,237
12-23  pe_cluster  36        3.0.2 at 5 corners  -0.593  -40.55  +0.119   0       n/a  217,506
12-23  top         36        3.0.2 at 5 corners  -0.674  -24.25  +0.066   0       n/a  132,237
12-23  pe_cluster  36        3.1 repair at four  +0.592  0       +0.074   0       0    230,928
12-23  top         36        3.1 global route 1  n/a     n/a     n/a      1,251   n/a  n/a
12-23  top         36        3.1 reset mux       +0.347  0       +0.075   0       n/a  n/a
12-23  top         36        3.1 feeds, met5     +0.501  0       +0.070   0       n/a  n/a
12-23  pe_cluster  36        3.1 record, PASS    +0.252  0       +0.098   0       0    220,926
12-23  top         36        3.1 record, OPEN    +0.507  0       +0.077   0       0    148,191
12-24  pe_cluster  36        3.2 release, PASS   +0.252  0       +0.098   0       0    220,926
12-24  top         36        3.2 record, OPEN    +0.585  0       +0.058   0       0    145,246
12-24  top         36        3.3 global route 1  n/a     n/a     n/a      1,382   n/a  n/a
12-24  top         36        3.3 feeds held      +0.201  0       +0.103   0       n/a  n/a
12-24  pe_cluster  36        3.3 release, PASS   +0.301  0       +0.107   0       0    220,924
12-24  top         36        3.3 record, PASS    +0.345  0       +0.077   0       0    144,449
12-24  pe_cluster  36        3.3 assertion PASS  +0.301  0       +0.107   0       0    220,924
12-24  top         36        3.3 assertion PASS  +0.345  0       +0.077   0       0    144,449
=====  ==========  ========  ==================  ======  ======  =======  ======  ===  =======

Top area counts the top's own cells only; the clusters come as blocks. The
two PASS rows are the runs of ``make signoff RECORD=--record`` (pe_cluster at
commit f661366, read_until_filter at b978300) whose figures stand in
``runs/signoff.csv``. The top's "repair" run tried a raw bus hold repair for
flat timing and failed the slew limit on one raw bus wire; it was reverted.

The last three rows are the closure runs, after the ECO stage, the new clock
trees, the repeaters taken off macros and the IR feed points: the cluster at
commit 0cdefd7, then the top at 37590fe, which failed an antenna at an SRAM
input and one scan enable net's slew (``runs/2026-12-21-flat-hold-eco.rst``
and the ECO's commit e098fbb give the fix), and the top again at c5e056a.
These PASS rows now stand in ``runs/signoff.csv``. The release rows are
``signoff run --release`` on views rebuilt from a clean clone of commit
e27ea07 (``runs/2026-12-21-release-1.0.rst``).

The ECO rows are release 1.1's functional ECO on release 1.0's routed top
(``runs/2026-12-21-eco-release-1.1.rst``). Route 1 gives the flow's own
figures: its route moved neighbouring nets' met5 wires, which ``[frozen]``
failed, and its cone transfer was not yet equal to the patched RTL. The
first sign-off failed the electrical check on the new nets' slew (the bench,
coverage and mutant checks also failed, because the patched copy did not
yet carry the new bench), and the repair on extracted wires followed. The
PASS row is the recorded run (``--record``), and the release rows are
``signoff run --release`` from a clean clone
(``runs/2026-12-21-release-1.1.rst``).

The 2.0 rows are release 2.0, a new full-layer base with clock gates and
spare cells (``runs/2026-12-22-power-release-2.0.rst``,
``runs/2026-12-22-release-2.0.rst``); each stands for the peak and the
operating-point configuration, which share the layout. The cluster's first
sign-off failed the static drop check because its outline had grown to 1,130
um with the gates and its met4 straps, and so the feed points, had moved;
the outline went back to the frozen 1,120 um. The top's first sign-off
failed the electrical check on the test mode tree (0.84 ns against 0.75 at
the raw stages), which repair did not see under case analysis; it is now
repaired on routed estimates with the case lifted. The baseline of release
1.1 on the new workloads, power only, is in
``runs/2026-12-21-power-baseline.rst``.

The 2.1 rows are release 2.1, the metal-only ECO on release 2.0's routed top
(``runs/2026-12-22-eco-release-2.1.rst``, ``runs/2026-12-22-release-2.1.rst``).
Route 1 gives the ECO's own extraction after the last of three mappings: the
first two failed the electrical limits on two long new wires (0.05 pF on an
a21oi_1, and 1.01 ns of slew behind a nor2_1) and were mapped again. The
first sign-off passed every layout, timing and deck check, with ``[frozen]``
keeping the base layers, placement and via3 to met5, and failed the bench,
coverage, mutant and gate-level checks on the testbench's version, the
equivalence with a stale patched synthesis, and LVS and the level check on a
cluster GDS merged again with new time stamps. The PASS row is the recorded
run (``--record``), and the release rows are ``signoff run --release``; the
cluster's is the same layout as 2.0's. The rebuild rows are ``make signoff``
on a new machine from an empty build folder, whose layouts matched both
releases' digests and whose figures equal the release runs'
(``runs/2026-12-22-release-2.1.rst``, section Rebuild on a new machine). The faults row is
``signoff run --release`` on the ECO'd top with the ten faults of the new
flag, and the rebuilt rows are ``make signoff`` on a third machine
(same record, section Faults of the new flag, and a third machine).

The 3.0 rows are release 3.0, release 2.1's RTL at 100 MHz. The base rows
are the baseline run at 10 ns with release 2.1's flow
(``runs/2026-12-22-baseline-100mhz.rst``): the flow's own figures after the
clock tree, and the sign-off command's timing checks alone on the routed
baseline. The first sign-off at 10 ns passed the cluster and failed the top
on two runs of the locked testbench, whose cycle budgets assume the 82.5 MHz
ratio of the clocks, on the coverage and mutant checks that need every run,
and on the faults, whose item still carried the ECO copy's run name. The
review of the plan's 100 MHz section then gave the cluster's ``rst_n`` 4.5 ns
outside and split shift 10 ns inside each cluster. The PASS and OPEN rows
are the recorded runs (``--record``), open only on the locked bench's two
runs and the checks that need them (``runs/2026-12-22-release-3.0.rst``).

The 3.0.1 rows are release 3.0's layouts with the top testbench's time
budgets (``runs/2026-12-23-release-3.0.1.rst``): the top's recorded runs at
commit 7b1d2a7, then the release runs of both levels at 62ab0dd, each in
both configurations.

The first 3.0.2 row is the timing stage with the SRAM reserve on release
3.0's layouts and the sign-off parasitics
(``runs/2026-12-23-sram-reserve.rst``): the worst SRAM path only, setup at
ss with every SRAM delay and setup check times 2.15, hold at ff with every
SRAM delay and hold check times 0.52, over both levels and flat in both
modes. The other two are the release runs of both levels at commit 587fa0f,
each in both configurations.

The 3.1 rows time all five corners, and setup is the worst over both ss
corners, hold over both ff ones (``runs/2026-12-23-release-3.1.rst``). The
first two are release 3.0.2's layouts at the new corners, with the TNS of
setup and recovery together. The global route row gives the router's total
congestion count. The top's record row is OPEN on the raw bus slew at the
ss corners alone.

The 3.2 rows are the register port's mend (``runs/2026-12-24-release-3.2.rst``):
the cluster's release run on release 3.1's cluster layouts, and the top's
recorded run on its new layout, OPEN on the raw bus slew alone, now also at
tt_025C_1v80 on one crossing.

The 3.3 rows are the read data mend and the raw bus drivers
(``runs/2026-12-24-release-3.3.rst``): the first top run's global route,
which overflowed under ``u_cluster3``, the sign-off slack of the run with
the feeds held, then the cluster's release run and the top's recorded run
on the layouts of commit b6a6123. The top's release runs also PASS.

The 3.3 assertion rows are the PE clock gate assertion's mend
(``runs/2026-12-24-four-state-assertion.rst``): ``make signoff`` on a clean
clone of commit 981a5e5, which rebuilt release 3.3's layouts to their
digests, with the peak runs of both levels.
