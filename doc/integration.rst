=================
Integration notes
=================

``read_until_filter`` is a hard block of 3,000 x 1,890 um for one 512-channel
half of the readout chip. It holds four copies of the hardened cluster
``pe_cluster``, seven SRAMs, this half's readout macro ``u_readout`` and the
two flop stages of the other half's raw-sample bus. These notes give what the
chip team needs to place it, feed it, clock it and time it. What the block
does at its ports and registers is specified in the interface specification,
and how it is built in the design plan.

The block is specified from -40 C to 100 C. Release 3.3, the layouts of
commit b6a6123 (run record Release 3.3), is signed off at all five corners
(ss_100C_1v60, ss_n40C_1v60, tt_025C_1v80, ff_n40C_1v95 and ff_100C_1v95).
Both levels give SIGNOFF PASS under ``signoff run --release`` at the peak
workload and at the operating point. The worst setup slack is +0.301 ns in
the cluster and +0.345 ns at the top, both at ss_n40C_1v60. The worst hold
slack is +0.077 ns at the top at ff_n40C_1v95 (+0.095 ns at ff_100C_1v95)
and +0.107 ns in the cluster at ff_n40C_1v95. The hand-off described below
is release 3.3.

The block runs at 100 MHz (10.0 ns) in place of the specified 82.5 MHz
(12.12 ns). Its function is that of release 2.1 with two additions, the
sticky flag ``STATUS.flat_seen`` (bit 3, W1C, set by every flat result that
enters the result queue) and version 0x03 in ``ID``. ``cfg_rdata`` also
keeps the word of the last read through a configuration reset (see
Resets). The outline, the pins and the readout macro's position are those of
release 2.1 (``make check-top-lef`` passes), so the block drops into release
2.1's place on the chip. What the chip has to take up again is the timing:
the clock period, the budgets of the raw bus and the result bus, and the
clock arrival inside the block (see Clocks and Port budgets).

Figures come from release 3.3's sign-off runs (recorded in
``runs/signoff.csv`` as ``pe_cluster_100mhz`` and
``read_until_filter_100mhz``) and the project's own checks on the same views,
unless the text names another run. Timing that touches an SRAM rests on the
kit's typical-only SRAM model, and power and IR drop on the SRAMs' and the
readout macro's stated power, so those figures are estimates.


Outline and orientation
=======================

The block is a rectangle of 3,000 x 1,890 um (1.59:1), with its core from
(5.06, 5.44) to (2,994.94, 1,884.56) um. It is meant to be placed R0, with the
readout macro and its analog supply on the north edge, the raw bus coming in
from the west and leaving to the east, and the host link, the register port,
the clocks and the test controls on the south edge.

Inside, the four clusters form a 2 x 2 array (x 660 to 2,940 um, y 40 to
1,380 um) with 40 um channels, the west column holds the engine's top units
and raw stage A, the north strip holds the event stores and the readout
macro, and the east margin holds raw stage B. The design plan, section
Floorplan, has the details.

The abstract (``read_until_filter.lef``) obstructs every layer from li1 to
met5 over the whole outline, so no chip wire may cross the block. The chip's
wires end at the pins below.


Pins
====

Signal pins are drawn at the die edge. Within a bus, bit 0 is at the lowest
coordinate and the bits follow in order. Every switching port meets a
buffer beside its pin (``sky130_fd_sc_hd__buf_2``, or a larger one where the
repair sized it up), except ``clk``, ``cfg_clk`` and the analog pins.

==========  ==================================================  =====  =====================  =========
edge        pins                                                layer  position (um)          pitch (um)
==========  ==================================================  =====  =====================  =========
west        ``raw_in[71:0]``                                    met3   y 239.7 to 481.1       3.4
east        ``raw_out[71:0]``, each beside its ``raw_in`` bit   met3   y 239.7 to 481.1       3.4
south       ``result_valid``, ``result_ready``,                 met2   x 20.01 to 200.33      3.68
            ``result_data[47:0]``
south       ``cfg_req``, ``cfg_write``, ``cfg_ack``,            met2   x 230.23 to 531.99     3.68
            ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``,
            ``cfg_rdata[31:0]``
south       ``cfg_clk``, ``cfg_rst_n``                          met2   x 549.93, 560.05       10.12
south       ``scan_in[7:0]``, ``scan_out[7:0]``                 met2   x 579.83 to 635.03     3.68
south       ``rst_n``, ``test_mode``, ``clk``, ``scan_en``      met2   x 1,785.03, 1,795.15,
                                                                       1,800.21, 1,805.27
north       ``analog_vref``, ``analog_ibias``,                  met4   x 2,410.86, 2,441.22,
            ``analog_monitor``                                         2,471.58
north       ``VDDA_west``, ``VDDA_east`` (10 x 10 um)           met5   x 1,900 and 2,970
west, east  ``VDD``, ``VSS`` strap ends (see Supplies)          met5   y 22.94 to 1,752.5     60 a pair
==========  ==================================================  =====  =====================  =========

The met2 pins are 0.14 x 0.49 um, the met3 pins 0.8 x 0.3 um and the analog
met4 pins 0.3 x 0.8 um. ``clk`` sits under the channel between the cluster
columns, where the tree's trunk starts. Each analog port is 1.25 um east of
the macro's own pin, inside the gap that the macro's obstruction leaves
around it.


Supplies
========

Digital supply
--------------

The chip feeds ``VDD`` and ``VSS`` only at the ends of the block's met5
straps on the west and east edges. The straps are 5.0 um wide and run east
to west in pairs, with ``VSS`` 10 um above ``VDD`` (centre to centre) and a
pair every 60 um. There are 25 ends of each net on each edge, 100 in all.

=====  =========================  ==========================================
pairs  ``VDD`` centre, y (um)     notes
=====  =========================  ==========================================
3      25.44, 85.44, 145.44       below the raw band
16     480 to 1,380               across the clusters and the west column
6      1,440 to 1,740             north strip, fed from the west. The straps
                                  stop at the macro's halo (x = 1,920 um), so
                                  their east ends are 40 um stubs that feed
                                  only the east margin.
=====  =========================  ==========================================

No strap lies between y = 158 and 477.5 um, which leaves met5 free for the
raw bus, and none above y = 1,752.5 um, which leaves the north edge to
``VDDA``. Inside the block the met5 straps join the top's met4 straps, the
clusters' met4 supply pins and the SRAMs' met4 supply stripes at every
crossing, and top met4 straps reach the readout macro's ring from the south.

The static drop limit of 3% per digital rail is shared out as 2.0% (36 mV)
in the top's grid and 1.0% (18 mV) inside each cluster, because the drops of
the two levels add. The analysis takes each SRAM at 6 mW and the readout macro
at 4 mW, and feeds the grid at the strap ends alone, so any drop in the
chip's grid up to those ends comes on top of these figures.

===============  ============  ===============================================
rail             limit         worst drop (typical corner, estimate)
===============  ============  ===============================================
top ``VDD``      2.0%, 36 mV   8.29 mV (0.46%), read_until_filter sign-off
top ``VSS``      2.0%, 36 mV   8.50 mV (0.47%), same run
cluster ``VDD``  1.0%, 18 mV   3.72 mV (0.21%), pe_cluster sign-off
cluster ``VSS``  1.0%, 18 mV   3.61 mV (0.20%), same run
===============  ============  ===============================================

The top's run feeds the grid at its 50 strap ends a rail and counts each
cluster at its own peak run's 33.23 mW. The cluster's run feeds it only where
the top's met5 straps cross a lower-row copy, whose middle lies under the raw
bus band. The top's worst drop on both rails lies at a supply pin of
``u_cluster3``, so a lower cluster's worst cell sees at most about 0.67% in
all (8.50 mV at the top and 3.61 mV inside on ``VSS``, 8.29 and 3.72 mV on
``VDD``). The sign-off power of the top's run is 173.71 mW for the whole
block at the peak workload (typical corner, estimate), about 97 mA at 1.8 V,
and 137.83 mW at the operating point. That run spaces its chunks 26,000
cycles apart, about 3,850 decisions a second at 100 MHz and above the
specified rate, so its figure errs high. The clock gates lower the average
current, not the current of a busy cycle.

Analog supply
-------------

``VDDA`` is the readout macro's analog 1.8 V. It enters on the two met5 pins
on the north edge, one on each side of the macro, and each pin runs on its
own met5 strap along the north edge to the macro's ``VDDA`` pin on that side.
The two pins meet only inside the macro, so the chip should feed both.
``VDDA`` is never joined to ``VDD``, and LVS keeps it on its own net. The
digital straps end 137 um short of the north edge, so ``VDDA`` crosses none
of them.


Readout macro
=============

``u_readout`` (``readout_macro``, 1,000 x 450 um) is placed R0 at
(1,940, 1,440) um, so it spans x 1,940 to 2,940 um and abuts the north edge.
Its 20 um halo (x 1,920 to 2,960 um, y 1,420 to 1,890 um) holds no cell. No
top wire or strap crosses the macro or its halo on any layer. The only top
metal inside the halo ends on the macro's pins: the signal wires to its south
pins, the met4 straps to its supply stubs, the met5 ``VDDA`` straps and the
analog stubs on the north edge. The registers beside its digital pins sit in
the 40 um strip below the halo.

==============================================  =====  =================================
macro pins                                      layer  position in the macro (um)
==============================================  =====  =================================
``event_valid``, ``event_read_start``,          met2   south edge, x 29.99 to 97.15
``event_channel[8:0]``, ``event_level[11:0]``,
``eject_valid``, ``eject_channel[8:0]``
``clk``                                         met2   south edge, x 499.65
``analog_vref``, ``analog_ibias``,              met4   north edge, x 469.16, 499.52,
``analog_monitor``                                     529.88
``VPWR``, ``VGND``                              met4   ring, ``VPWR`` stubs to the south
                                                       edge at x 197.5, 397.5, 597.5 and
                                                       797.5 (5 um wide)
``VDDA``                                        met5   west and east edges, y 436 to 446
==============================================  =====  =================================

The macro has no layout yet. In the block's merged GDS its cell
``readout_macro`` holds only the pins and labels of its LEF, and the block's
DRC and LVS treat it as a black box. When the analog team's layout replaces
that cell, these must hold:

* The layout's cell is named ``readout_macro``, with the 1,000 x 450 um
  outline and its origin at the lower left corner.
* Every pin is at the place and on the layer given in
  ``macro/readout_macro.lef``.
* The layout keeps its metal within the LEF's obstructions. The block's wires
  reach into the openings that the obstructions leave around the signal pins,
  the ``VPWR`` stubs, the ring's outer edge and the ``VDDA`` pins.
* Its timing and power stay within the macro's Liberty views and 4 mW, or the
  block's timing and IR checks are run again with new views.

DRC then runs again on the merged GDS with the real cell, and the block's LVS
runs again with the macro's netlist in place of the black box, which also
shows that ``VDDA`` stays apart from ``VDD``. Neither has been run yet.


Clocks
======

The block has two clocks, ``clk`` (10.0 ns, 100 MHz) and ``cfg_clk``
(50 ns, 20 MHz), which are asynchronous to each other. In scan shift both run
at 40 ns (25 MHz). Arrivals below are counted from the clock port, and a
range runs from the earliest pin to the latest.

=========================================  ============  ============  ============  ============  ============
pins                                       ss_100C_1v60  ss_n40C_1v60  tt_025C_1v80  ff_n40C_1v95  ff_100C_1v95
=========================================  ============  ============  ============  ============  ============
``clk`` at the top's flops, mean of 1,907  3.566         4.084         1.998         1.340         1.367
``cfg_clk`` at its flops, mean of 91       1.118         1.281         0.636         0.434         0.440
cluster ``clk`` pins (four)                1.328 to      1.475 to      0.750 to      0.513 to      0.527 to
                                           1.369         1.530         0.775         0.530         0.544
cluster flops, from its own ``clk`` pin    2.359 to      2.749 to      1.322 to      0.875 to      0.882 to
                                           2.558         2.969         1.423         0.949         0.961
SRAM clock pins of the top (six)           3.547 to      4.031 to      1.975 to      1.313 to      1.347 to
                                           3.717         4.193         2.059         1.376         1.414
readout macro ``clk``                      3.593         4.057         2.010         1.347         1.384
=========================================  ============  ============  ============  ============  ============

All figures are in ns and come from ``make check-clock-tree`` on release
3.3's final views with the sign-off command's parasitics. The SRAM clock pins
sit behind the SRAM port gates and see the clock only in the cycles of an
access. Each figure is the rising edge's arrival midway between its early and
late value, which with the 0.95 and 1.05 derates is the arrival without OCV.

The top's flops see the clock 0.102 ns earlier at ss_100C_1v60 and
0.038 ns earlier at ff_n40C_1v95 than in release 2.1 (3.668 and 1.378 ns). A
chip tree balanced for release 2.1 should therefore reach ``clk`` that much
later. Left as it is, the block's registers run ahead of the chip's by that
amount, which the input paths lose in setup and the output paths in hold.

Port budgets count from the mean clock arrival at the block's registers, not
from the clock port. At ss_100C_1v60, for example, a ``raw_in`` bit may
change up to 5.0 ns after the clock reaches the registers, which the
hand-off SDC gives as 8.74 ns after the edge at the ``clk`` pin. The chip's
tree should therefore reach ``clk`` earlier than the chip's registers on
these paths by the mean arrival in the table, as the top does for its
clusters. The readout macro's timing already counts its 1.2 ns of internal
insertion, so its pin is balanced with the registers.

The constraints take as reference the register whose arrival lies nearest the
mean. ``make handoff`` writes an SDC for each level, mode and corner
(``LEVEL_MODE_CORNER.sdc``) in which every port delay is a plain number
against the clock port, with the reference register and its early and late
arrival in a comment. These files are timed on the hand-off parasitics, and
``make check-handoff-sdc`` finds every port within 1 ps of the project's
constraints. For the cluster at ss_100C_1v60 the reference is
``pe_stage[20].u_pe.out_best_cost[13]``, at 2.3758 ns early and 2.6259 ns
late, so its 6.14 ns outside budget becomes ``set_input_delay -max 8.7659``
and ``set_output_delay -max 3.5141``, and the 4.5 ns of ``rst_n`` becomes
``set_input_delay -max 7.1259``. At the top the reference at ss_100C_1v60 is
``u_tile_control.wait_count[8]``, at 3.3880 ns early and 3.7447 ns late.

The register port crosses between the clocks. The request level enters
``clk`` through a two-flop synchronizer and the acknowledge level returns
through another into ``cfg_clk``. Address, write data and read data are held
by the handshake while they cross, so they cross as qualified data. Each of
these paths is bounded to one ``clk`` period (10.0 ns) with ``set_max_delay
-ignore_clock_latency`` and has no hold check. No phase relation between the
two clocks is needed.


Port budgets
============

An input budget is how long after the reference arrival the input may still
change, and an output budget is how long before the next edge the receiver
needs the output. Minimum delays are 0 on every port. Every input is driven
by a ``sky130_fd_sc_hd__buf_2`` and every output drives 20 fF, with a
0.75 ns transition limit.

=========================================================  =========  ===================  =========
ports                                                      clock      ``func``             ``shift``
=========================================================  =========  ===================  =========
``raw_in[71:0]``, ``raw_out[71:0]``                        clk        5.0 ns               10 ns
``result_valid``, ``result_data[47:0]``, ``result_ready``  clk        4.0 ns               10 ns
``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,   cfg_clk    20 ns                10 ns
``cfg_ack``, ``cfg_rdata``
``rst_n``, ``scan_in[6:0]``, ``scan_out[6:0]``             clk        5.0 ns (half         10 ns
                                                                      period)
``cfg_rst_n``, ``scan_in[7]``, ``scan_out[7]``             cfg_clk    25 ns (half period)  10 ns
``test_mode``, ``scan_en``                                            held at 0            held at 1
``analog_vref``, ``analog_ibias``, ``analog_monitor``                 none                 none
=========================================================  =========  ===================  =========

The functional budgets on ``clk`` keep release 2.1's share of the cycle at
the shorter period. The raw bus has 5.0 ns against release 2.1's 6.0 ns, the
result bus 4.0 ns against 4.8 ns and the ports at half the period 5.0 ns
against 6.06 ns. The register port, the ``cfg_clk`` ports and every budget in
``shift`` are those of release 2.1.

The analog ports are wired straight to the macro's pins and carry no timing.


Raw bus
=======

The other half's 72-bit raw-sample bus passes through exactly two flop
stages, so ``raw_out`` is ``raw_in`` delayed by two ``clk`` cycles. From the
launch flop in the other half, west of the block, to the capture flop east
of it, the path takes three cycles.

* Stage A (72 ``sdfxtp_4`` scan flops) sits in the west column beside the
  ``raw_in`` pins, at x 35 to 228 um. The path from the pin has
  10.0 - 5.0 - 0.36 = 4.64 ns.
* From stage A the bus crosses the lower cluster row. The clusters use met1
  to met4 only, so no repeater can stand over them. Each wire is driven into
  the crossing by an inverter and a ``sky130_fd_sc_hd__clkinv_16`` in
  series, the second at x = 604 to 629 um just west of ``u_cluster3``. The
  flow keeps the crossing nets from buffering and holds them to met5, where
  every one of them crosses ``u_cluster3``. At stage B each crossing carries
  the antenna repair's load gates (``inv_12`` or ``clkinvlp_4``) beside the
  flop. The crossings come to 0.28 to 0.47 pF and reach stage B with at most
  0.63 ns of slew at ss_n40C_1v60. Stage A to stage B has the whole cycle
  less the uncertainty, 9.64 ns.
* Stage B (72 ``sdfxtp_1`` scan flops) sits in the east margin beside the
  ``raw_out`` pins, at x 2,960 to 2,984 um, and has 4.64 ns to the pin.

The stage flops have no reset, so the bus keeps flowing through either reset,
and ``raw_out`` is unknown only for the first two cycles after power-up. They
are scan flops like all others, so in scan shift ``raw_out`` carries scan
data.


Scan
====

Every flop is a mux-D scan flop. There are eight chains, from ``scan_in[i]``
to ``scan_out[i]``. ``test_mode`` and ``scan_en`` are static in each mode:
both 0 in ``func`` and both 1 in ``shift``. In ``shift`` both clock ports run
at 40 ns (25 MHz) and ``scan_en`` holds every clock gate open. No chain mixes
``clk`` and ``cfg_clk``, so there are no lockup latches. With ``test_mode`` = 1
the reset synchronizers are bypassed and the reset pins act directly.

=======  =========  ==========================  =========================================
chain    clock      flops                       path
=======  =========  ==========================  =========================================
0 to 3   clk        3,756, 3,757, 3,757, 3,821  chain i of ``u_cluster0`` to
                                                ``u_cluster3`` in chain order (903, 903,
                                                903 and 901 flops in each), then top flops
4 to 6   clk        395, 395, 466               top flops
7        cfg_clk    91                          the register port's front end
=======  =========  ==========================  =========================================

The flop counts are from the scan shift check (``make check-scan``,
``chains.txt``), which shifts a pattern through every chain of the routed
netlists and passed at both levels. The longest chain takes 3,821 shift
cycles, about 153 us at 25 MHz. The flag ``flat_seen`` is an ordinary scan
flop, stitched by the flow like every other. The chain lengths are not those
of release 2.1, and a test program must take the counts above.


Resets
======

``rst_n`` resets the core domain and ``cfg_rst_n`` the register port's front
end. Both are active low, asserted asynchronously and released through a
two-flop synchronizer in their own clock domain, and the clusters take the
synchronized core reset. Either reset may be asserted alone at any time, also
in mid-traffic, and the two may be released in either order. Each reset pin
must stay low for at least 1 ns, and for at least 3 ns while ``test_mode`` is
1. In normal operation a pin reaches only its synchronizer's two flops,
whose reset needs 0.41 ns of pulse at ss_n40C_1v60, and the buffers on the
way narrow a pulse by at most 0.20 ns. With ``test_mode`` = 1 the pin
reaches every flop through the bypass, and the buffers narrow the pulse by
up to 1.83 ns at the top's flops (0.90 ns to the cluster pins and 0.20 ns
more inside a cluster), and the widest reset flop (``sdfrtp_4``) needs
0.76 ns (``make reset-pulse``).

A core reset alone stops the engine, empties the slots and the result queue,
returns every register to its reset value and sets ``STATUS.core_reset``,
while the SRAMs keep the reference. While it lasts, ``result_valid`` and
``eject_valid`` are 0, macro events are ignored and the register port
performs no access, though it can still acknowledge, during or after the
reset, one that the core performed before it. ``result_data`` and
``eject_channel`` keep their values, so the host link and the readout macro
take either nothing or a whole word at an edge under the reset, and the host
link need not be reset with ``rst_n``. A configuration reset alone clears
only the register port's front end, and the core keeps running. It drops
``cfg_ack`` but leaves ``cfg_rdata`` with the word of the last read, so the
configuration host takes either no acknowledge or a whole word at an edge
under the reset and need not be reset with ``cfg_rst_n``. ``cfg_rdata`` is
valid only while ``cfg_ack`` is 1 after a read, and it is unknown from
power-up until the first read. Neither reset touches the raw bus. The
timing of the release, the first cycle after it and the fate of an access
held across a reset are given in the interface specification, section
Clocks, resets and modes, and the registers in its section Register port.


Partition budgets
=================

Each path between two clusters runs from a register in the sending cluster
to a register in the receiving one. It is split as 3.5 ns inside the sender,
2.64 ns at the top for the hop, 3.5 ns inside the receiver and the 0.36 ns
setup uncertainty, which makes 10.0 ns. The cluster's constraints therefore
put 10.0 - 3.5 - 0.36 = 6.14 ns outside every chain, reference and scan port
in ``func``. The cluster's ``rst_n`` is no hop. It comes from the top's core
reset synchronizer and gets 4.5 ns outside, which leaves 5.14 ns inside for
the reset tree. In ``shift`` every port has 10 ns inside and 29.64 ns
outside. Where a hop starts or ends at a top register, the top has the whole
6.14 ns.

=================  ====  ==================  =============================================
cluster ports      pins  inside the cluster  at the top, per hop (``func``)
=================  ====  ==================  =============================================
``chain_in_*``     59    3.5 ns              2.64 ns, 6.14 ns from tile control
``chain_out_*``    59    3.5 ns              2.64 ns, 6.14 ns into decision and spill
``ref_in_*``       46    3.5 ns              2.64 ns, 6.14 ns from control
``ref_out_*``      46    3.5 ns              2.64 ns, unused at ``u_cluster3``
``scan_in[3:0]``   4     3.5 ns              2.64 ns, 1.14 ns from the ``scan_in`` ports
``scan_out[3:0]``  4     3.5 ns              2.64 ns, 6.14 ns into top flops
``rst_n``          1     5.14 ns             4.5 ns from the core reset synchronizer
=================  ====  ==================  =============================================

The flat timing check (``make check-flat-timing``, on release 3.3's final
views with the sign-off command's parasitics) links both levels with their
extracted parasitics and reports the worst path through each port group of
each cluster. The slack is that of the whole path from register to register,
so it shows that the hop and both inside parts fit together but does not
split them. ``chain_out`` of one cluster and ``chain_in`` of the next are the
same hop seen from either end.

=============  ==============  ==============  ==============  ==============
ss / ff (ns)   ``u_cluster0``  ``u_cluster1``  ``u_cluster2``  ``u_cluster3``
=============  ==============  ==============  ==============  ==============
chain_in       4.812 / 0.316   5.568 / 0.403   5.005 / 0.458   5.740 / 0.365
chain_out      5.568 / 0.403   5.005 / 0.458   5.740 / 0.365   0.321 / 0.439
ref_in         4.386 / 0.468   5.057 / 0.549   3.984 / 0.735   5.221 / 0.510
ref_out        5.057 / 0.549   3.984 / 0.735   5.221 / 0.510   no path
scan_in        1.442 / 0.358   5.954 / 0.493   5.188 / 0.714   6.125 / 0.454
scan_out       5.954 / 0.493   5.188 / 0.714   6.125 / 0.454   5.272 / 0.596
rst_n          1.722 / 0.990   1.466 / 1.059   1.635 / 0.995   1.732 / 0.988
=============  ==============  ==============  ==============  ==============

Each cell gives the worst setup slack at ss_n40C_1v60 and the worst hold
slack at ff_n40C_1v95, both in ``func``. These are the corners with the least
slack at either side. The hops between clusters keep at least 3.98 ns of
setup slack, so their wires use far less than their 2.64 ns. The smaller
figures belong to paths that lie mostly in the top: ``u_cluster3`` into the
decision's ``tile_position`` register, the ``scan_in[1]`` port into
``u_cluster0`` and the recovery of the reset tree from the top's
synchronizer. Over the whole block the check gives setup +0.299 ns at
ss_n40C_1v60 (a PE cost update inside ``u_cluster3``) and +1.011 ns at
ss_100C_1v60, and hold +0.077 ns at ff_n40C_1v95 (``scan_in[7]`` into the
register port) and +0.095 ns at ff_100C_1v95, with no failing endpoint of
42,585. In ``shift`` the worst path across a cluster boundary has 19.515 ns
of setup slack and 0.316 ns of hold slack.

The top's tree reaches each cluster's ``clk`` pin earlier by the cluster's
own insertion delay, which the tree builder takes from the cluster's timing
model, so the registers of both levels are clocked together. In the flat view
of the clock check, the clusters' flops see the clock at 3.675 ns on average
at ss_100C_1v60, against 3.566 ns at the top's flops, at 4.192 against
4.084 ns at ss_n40C_1v60 and at 1.369 against 1.340 ns at ff_n40C_1v95. The
check holds the two means within 0.2 ns at every corner.


Parasitics
==========

The hand-off SPEF of each level and corner (``LEVEL_CORNER.spef``) is the
extraction that the sign-off command times with. It comes from OpenRCX in
OpenROAD, run on the routed DEF with sky130A's OpenRCX rules
(``rules.openrcx.sky130A.*.calibre``, the ``max`` set at both ss corners,
``nom`` at tt_025C_1v80 and ``min`` at both ff corners). The platform's technology LEF gives the cuts no
resistance, so the extraction sets those of sky130A's nominal technology
LEF, as the sign-off command does.

=====  =====  =====  =====  =====
mcon   via    via2   via3   via4
=====  =====  =====  =====  =====
9.3    4.5    3.41   3.41   0.38
=====  =====  =====  =====  =====

The values are ohms per cut. At all five corners of both levels the files
match the sign-off runs' parasitics line for line, apart from the date in
the header.

The router's own extraction is not handed off. Compared on release 1.0's
top at ss, it reads more capacitance than OpenRCX (10.6% more in all in the
cluster and 2.5% at the top, and about 20% more on the median net) and
about 4% less resistance, which made the worst flat setup look 0.17 ns
worse. Flat timing (``make check-flat-timing``) of release 1.0 on the three
sets of parasitics gives:

======  =========  ===============  ===============  =====================
mode    check      hand-off SPEF    sign-off SPEF    router's extraction
======  =========  ===============  ===============  =====================
func    setup, ss  +0.580 ns        +0.580 ns        +0.413 ns
func    hold, ff   +0.076 ns        +0.076 ns        +0.078 ns
shift   setup, ss  +4.473 ns        +4.473 ns        +4.283 ns
shift   hold, ff   +0.076 ns        +0.076 ns        +0.078 ns
======  =========  ===============  ===============  =====================

On release 3.3's sign-off parasitics flat timing gives the figures below,
and ``make handoff`` repeats it on the hand-off parasitics with the same
figures. The shift setup figure is the register port's crossing to
``u_control.read_data``, held to one ``clk`` period of 10.0 ns.

======  =====  =============  =============  =============  =============
mode    check  ss_100C_1v60   ss_n40C_1v60   ff_n40C_1v95   ff_100C_1v95
======  =====  =============  =============  =============  =============
func    setup  +1.011 ns      +0.299 ns
func    hold                                 +0.077 ns      +0.095 ns
shift   setup  +2.475 ns      +1.558 ns
shift   hold                                 +0.077 ns      +0.095 ns
======  =====  =============  =============  =============  =============

The top's Liberty models are written on the hand-off parasitics. The
cluster's models keep the router's extraction, because the top was
synthesized and routed on them and new models would rebuild it. To time a
cluster on its own, use its netlist and SPEF.


Known limits
============

* The SRAMs have a typical timing view only. The constraints time them at
  every corner with a derate of 10% either way (0.90 early, 1.10 late) in
  place of the cells' 5%, and every figure on a path through an SRAM, like
  the power and IR figures, is an estimate. Every SRAM path also meets with
  its delays and setup checks times 2.15 at ss_100C_1v60 and 2.45 at
  ss_n40C_1v60, and with its delays and hold checks times 0.52 at
  ff_n40C_1v95 and 0.53 at ff_100C_1v95 (worst read capture +1.720 ns,
  worst input hold +0.141 ns). A capture that loads on the next read's
  rising edge needs the read data held up to 0.055 ns after that edge, which
  no view gives. A real slow view of these macros should be run against that
  reserve once it exists.
* The readout macro has no layout, and DRC and LVS with its real cell have
  not been run (see Readout macro).
* The raw bus has an inverter pair on each wire at the west end of its
  crossing (see Raw bus). The chip sees only the pins and budgets above.
* The static drop is computed at the typical corner with ideal sources at
  the strap ends. The chip's own grid and package up to those ends come on
  top.
* The clock reaches the block's flops about 4.1 ns after its pin at
  ss_n40C_1v60 (3.6 ns at ss_100C_1v60), so every clock path outside the
  common trunk carries that much under the 5% OCV derate. The design plan,
  section Clock tree, says what bounds it.
* Spare cells (see Spare cells of ``pe_cluster`` and Spare cells of
  ``read_until_filter``) are ordinary instances with their inputs tied low
  and their outputs open. They are in the netlists, the GDS and LVS, and a
  later metal change may use them.

The open items of the block as a whole are listed in the README.
