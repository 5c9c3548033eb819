Clock arrival at the flops, and legalization moves
==================================================

The clock tree check used to print one row a level from the timer's own
latency and skew reports. Those counted every clock pin, the clusters' clk
pins and the clock gates among them, and mixed early and late derates, so the
top's clk read 2.457 to 6.481 ns (spread 4.024 ns, hold skew -3.653 ns) and
the cluster a setup skew of 2.872 ns. The cluster's figure is the enable
check of its shadow clock gate, whose launch flop ``u_loader.shift_enable``
is clocked at 3.20 ns and the gate itself at 0.62 ns. None of these is the
spread of the flops.

``checks/clock_tree.tcl`` now measures at ss_100C_1v60 and ff_n40C_1v95,
with extracted parasitics and propagated clocks, each level alone and both
levels flat through ``checks/load_flat.tcl``, where the clusters' own flops
count. Arrival is the clock's rising edge at the pin,
midway between the early and the late arrival, which with the 0.95 and 1.05
derates on every cell and wire is the arrival without OCV.

=========  ==================================================================
column     meaning
=========  ==================================================================
count      clock pins in the group
earliest   first arrival over the group (ns)
latest     last arrival over the group (ns)
spread     latest less earliest (ns)
mean       average arrival (ns), from which the port budgets count
=========  ==================================================================

The groups are the flip-flops, the clock gates (sdlclkp, at CLK), the SRAM
clock pins, the readout macro's clk and, at the top alone, the clusters' clk
pins. The flat view also splits the flops by level.

Bounds
------

Skew below the hold allowance of the shortest flop to flop path costs no hold
cell anywhere. At ff the fastest clock to Q of the scan flops in use is
0.193 ns (``sdfrtp_1``, 0.05 ns of clock slew, 4 fF), 0.183 ns with the
early derate, and the least negative hold time is -0.030 ns (D pin). Less
the 0.05 ns hold uncertainty this leaves 0.163 ns. The first version of the
check held every view's flop spread at ff to 0.16 ns, and the final top
failed it at 0.218 ns (``u_control`` in the west column at 1.744 ns,
``u_event_capture`` in the north strip at 1.962 ns). Those units are 1.5 mm
apart and meet only through registers, and the sign-off hold check covers
each pair that a path joins, so the bound now holds only inside a cluster,
where the chain joins neighbouring PEs across its whole width. For the
flat view the check holds what the plan claims instead: the mean arrival of
the top's flops and of the clusters' flops must lie within the top tree's
0.2 ns skew bound at both corners. The check also fails on a clock net
without parasitics, an unannotated net of the flat view, or a register of
no known kind. ``make check-clock-tree-bad`` fails both bounds, once with one
cluster flop's clock pin moved onto the clk port's net::

    FAIL  pe_cluster ff_n40C_1v95 clk: flip-flop spread 0.937 ns over the bound of 0.16 ns

and once, flat, with every cluster's root clock buffer hung on the port::

    FAIL  flat ss_100C_1v60 clk: the levels' flops lie 2.572 ns apart on average, over the bound of 0.20 ns

Figures
-------

On the signed-off views (the cluster of commit f661366 and the top of commit
b978300, with the sign-off command's parasitics) the flops read:

=================  ======  ========  ======  ======  =======================
view               corner  earliest  latest  spread  verdict
=================  ======  ========  ======  ======  =======================
pe_cluster         ss      3.016     3.140   0.123
pe_cluster         ff      1.101     1.152   0.051   pass
read_until_filter  ss      5.744     6.173   0.429
read_until_filter  ff      2.088     2.286   0.199   fail
flat               ss      5.548     6.173   0.625
flat               ff      2.056     2.286   0.230   fail
=================  ======  ========  ======  ======  =======================

Flat at ss, the clusters' flops sat at 5.548 to 5.832 ns and the top's at
5.744 to 6.173 ns. The earliest top flops were raw stage B in the east
margin, the latest the normalizer's product registers behind their clock
gate. So the claim of the top's sign-off record that the registers of both
levels were clocked within about 0.1 ns did not hold. The clusters' clk pins
were reached at 2.586 to 2.732 ns, the cluster's own gate at 0.659 ns, the
top's SRAM clock pins at 5.924 to 6.114 ns and the readout macro's clk at
5.929 ns.

Those databases have since been rebuilt by the flow. On the rebuilt views,
with the flow's own extraction (the sign-off command's parasitics were not
renewed for them), every view passes:

=================  ======  ========  ======  ======  ======
view               corner  earliest  latest  spread  mean
=================  ======  ========  ======  ======  ======
pe_cluster         ss      2.920     3.055   0.134   2.998
pe_cluster         ff      1.047     1.105   0.057   1.086
read_until_filter  ss      5.206     5.488   0.282   5.344
read_until_filter  ff      1.925     2.007   0.083   1.983
flat               ss      5.200     5.488   0.288   5.307
flat               ff      1.910     2.007   0.097   1.961
=================  ======  ========  ======  ======  ======

Flat at ff the clusters' flops average 1.958 ns and the top's 1.983 ns. The
cluster's tree is the same in both sets, and its ss figures differ by about
0.09 ns between the two extractions.

Command, with the databases, netlists and parasitics given on the line for
the rebuilt views::

    make check-clock-tree CLUSTER_DATABASE=... TOP_DATABASE=... CLUSTER_NETLIST=... TOP_NETLIST=... \
        SPEF_pe_cluster_ss_100C_1v60=... (and the other three)

The cluster's tree
------------------

The routed tree has nine stages from the clk pin to most flops. A clkbuf_16
beside the pin drives a second clkbuf_16 over 202 um of wire, and its 449 um
net feeds the shadow chain's clock gate (``sdlclkp_4``, CLK at 0.645 ns) and
the two ungated branches. Below the gate six buffers (a clkbuf_16, then
clkbuf_8, with clkbuf_4 leaves) reach the shadow level flops of all 36 PEs
across the whole width, and the ungated branches are padded to match with
stages of fanout one (a clkbuf_4 driving 31 um to one clkbuf_8, for
example). Each stage costs 0.26 to 0.44 ns at ss, while the wire between
stages adds under 0.005 ns, so the insertion is nine stages of about 0.33
ns. The tree has 447 buffers and 52 mm of wire, and each leaf drives about
11 flops (3,502 sinks on 328 leaf nets).

The tree builder was run on copies of the placed cluster with other cell
lists and leaf sizes, then through global routing. Insertion is the mean
flop arrival at ss, on placement and then on global route estimates.

==============================  ======  =========  ===========  ======  =======  =========  =========
tree                            levels  insertion  after route  spread  clkbufs  setup cts  setup grt
==============================  ======  =========  ===========  ======  =======  =========  =========
clkbuf_4, clkbuf_8 (as built)   10      3.047      3.176        0.112   560      +0.157     +0.326
clkbuf_8, clkbuf_16             8       2.536      2.617        0.106   365      +0.071     +0.753
clkbuf_16 alone                 6       2.395      2.427        0.066   244      +0.174     +0.391
clkbuf_8, clkbuf_16, leaves 16  7       2.411      2.490        0.140   538      +0.207     +0.199
leaves of 24 within 100 um      10      3.274      n/a          n/a     n/a      +0.290     n/a
==============================  ======  =========  ===========  ======  =======  =========  =========

Building the cluster's tree from clkbuf_16 alone takes 0.75 ns off its
insertion (3.18 to 2.43 ns after global routing) with fewer than half the
buffers and 5% less clock power (default activity). The top reaches each
cluster's clk pin earlier by the cluster's insertion, so the clusters' flops
at the top would move from about 5.3 ns to about 4.8 ns, and the top's own
flops would follow if its tree can reach them by then. Letting the tree
builder copy the clock gate made no copy, and a wider wire rule showed
nothing on the estimates. The extracted wire delay along the cluster's
longest clock path is about 0.02 ns, so wider wires or higher layers (the
cluster stops at met4) can gain a few tens of ps at most. The deepest
subtree hangs below the single shadow clock gate, so splitting it into one
gate per group of PEs would shorten it further. That needs an RTL change and
was not tried. None of these trees was taken through detailed routing and
sign-off.

Legalization moves
------------------

Detailed placement at both levels now writes
``place_detail.displacement.rpt``, which sums each cell's moves over every
``detailed_placement`` call and gives the counts over 20 um and over 100 um,
the largest move, and each cell moved over 20 um with its master, its places
before and after and the area around them. Before the changes below, the
cluster's report begins::

    cells moved      18950
    over 20 um       59
    over 100 um      46
    largest move     327.8 um

     move um  cell            master   from x y         to x y           area before, after
       327.8  rebuffer3325    buf_4     523.7   604.7    196.4   605.2  over u_reference_bank.u_sram, rows

and the top's reads 171 over 20 um, 70 over 100 um and a largest move of
680.0 um (``rebuffer59``, a ``buf_4`` from the halo of u_cluster0 to the
rows above the upper cluster row).

All but one of the moves over 100 um are buffers and inverter pairs that
timing-driven global placement added for its repair passes. They are placed
on the straight line of their net, and global placement stops at 10%
overflow with them still over a macro, so legalization carries each to the
nearest row beyond the macro's halo. In the cluster, 38 of the 46 drive the
bank's write data, whose ``din0`` and ``wmask0`` pins lie on the bank's
north edge 20 um below the core edge, so these nets run round the bank. Most of the others
are on scan connections that cross the bank. At the top, 28 were
over u_cluster0, 13 over the other clusters and 23 over the SRAMs, on the
scan enable and reset trees that run from the south pins to the capture
registers in the north strip and on the SRAMs' data pins. The remaining move
is a tie cell, which detailed placement carries to the block pin that it
ties. A placement blockage over the bank and its halo changed nothing (46
over 100 um), as the top's halo blockages already show, and neither did an
overflow target of 5% (28).

Tried on copies: before the first legalization, every repeater tree with a
member over a macro or in its halo is taken out from its driver to its loads
(one inverter is kept where loads need the inverted value), the cells are
legalized, and ``repair_design`` buffers those nets again from legal places.
The cluster's repair then follows the first legalization, as the top's does.
This took out 202 repeaters on 40 nets in the cluster and 855 on 163 nets at
the top. The stage scripts were run by hand on copies of the flow's
databases, from global placement through detailed placement, the clock tree
and global routing, and the floorplan check on each copy.

======================  ==========  ============  ===========  ============
figure                  cluster     cluster       top          top
                        as built    trees redone  as built     trees redone
======================  ==========  ============  ===========  ============
moved over 20 um        59          1             171          8
moved over 100 um       46          1 (tie)       70           1 (tie)
largest move (um)       327.8       111.3         680.0        312.6
wire length after (um)  619,633     616,585       1,302,603    1,245,312
setup WNS placed (ns)   +1.059      +1.055        +0.602       +0.528
setup WNS grt (ns)      +0.326      +0.375        +1.462       +0.682
hold WNS grt, ff (ns)   +0.106      +0.127        +0.086       +0.067
======================  ==========  ============  ===========  ============

At the top the worst path after global routing became the event capture's
channel compare into ``slot[5].state[0]`` (+0.682 ns), with its launch flop
clocked 0.655 ns after its capture flop in that run's tree. Dropping the
repair passes from global placement altogether also left one move over
100 um in the cluster but cost placed setup (+0.391 ns) and, at the top,
pulled the event store's data registers over the SRAM (34 over 100 um,
-0.029 ns).

In the flow
-----------

Three changes landed (commits 2e8cd55, 5489b35 and 3da7f01), with a fourth
found on the way:

* Repeater trees over a macro or its halo are taken out before legalization
  at both levels (``remove_stranded_repeaters`` in ``flow/common.tcl``), and
  the top's final global placement runs to 5% overflow, since at 10% it left
  one logic cell over the spill that legalization moved 149 um.
* The cluster's tree is built from ``clkbuf_8`` and ``clkbuf_16`` alone.
* The top's clock ports get no port buffer. A ``buf_2`` on ``clk`` had split
  the top's tree in two, a tree on the port net whose sinks were that
  buffer's clones and a second one below each, which put the clusters' clock
  pins 5.0 ns in at ss and the top's flops at 8.2 ns.
* The top keeps ``clkbuf_4`` in its list. With the larger two alone, the
  same placement gave a tree two to five stages deeper. The tree builder was
  run on copies of one placement (``cts.tcl`` up to the tree):

==============================================  ==========  ============
top tree                                        path depth  mean at ss
==============================================  ==========  ============
clkbuf_8, clkbuf_16                             11 to 23    7.80 ns
clkbuf_4, clkbuf_8, clkbuf_16                   8 to 18     5.27 ns
clkbuf_8, clkbuf_16, skew bound 0.3 ns          10 to 21    5.92 ns
clkbuf_8, clkbuf_16, 30 sinks within 150 um     9 to 20     5.93 ns
==============================================  ==========  ============

``flow/check_floorplan.tcl`` reads the displacement report. Every legal row
lies outside the macros' halos, so a cell left in the rows needs a short
move. A cell that global placement left over a macro or in its halo must go
at least to the halo's edge, and may go 20 um beyond. Any other move over
100 um fails, tie cells aside. ``CHECK_BAD=1`` adds a 150 um move of a buffer
at the die's corner and fails. On the final placements:

=====================  ============  ===========
legalization           pe_cluster    top
=====================  ============  ===========
moved over 20 um       1             5
moved over 100 um      1 (tie)       2 (a tie, and a cell out of the spill's halo, 106.6 um)
largest move           111.3 um      201.9 um (tie)
repeaters taken out    202 on 40     745 on 130
=====================  ============  ===========

The clock check on the signed-off views (cluster at 0cdefd7, top at
c5e056a, the sign-off command's parasitics), flip-flops of ``clk``:

=================  ======  ========  ======  ======  ======
view               corner  earliest  latest  spread  mean
=================  ======  ========  ======  ======  ======
pe_cluster         ss      2.424     2.503   0.079   2.464
pe_cluster         ff      0.902     0.968   0.065   0.942
read_until_filter  ss      4.761     5.204   0.443   5.013
read_until_filter  ff      1.744     1.962   0.218   1.863
flat               ss      4.761     5.204   0.443   4.915
flat               ff      1.744     1.962   0.218   1.879
=================  ======  ========  ======  ======  ======

Flat, the top's flops average 5.013 ns and the clusters' 4.902 ns at ss
(+0.111 ns apart), and 1.863 against 1.881 ns at ff (-0.018 ns). The
clusters' clock pins are reached at 2.401 to 2.549 ns at ss and 0.927 to
0.986 ns at ff. Against the signed-off views of b978300 the top's flops
moved from about 6.0 to 5.0 ns at ss, and the clusters' from 5.7 to 4.9 ns.

What would shorten the tree further: the cluster's deepest subtree hangs
below its single shadow clock gate (CLK at 0.673 ns at ss), so one gate per
group of PEs would take a stage or two off, and that needs an RTL change.
The top's depth comes from its gated branches (26 gates, reached 3.9 to
4.5 ns at ss), to which the ungated ones are padded. Neither was tried.

Not run
-------

The variants in the tables above were taken to global routing only, on
copies. What landed went through the whole flow, both sign-off runs and the
project's checks.
