read_until_filter: routing and sign-off
=======================================

The top (die 3,000 x 1,890 um) was taken from detailed placement through its
clock trees, repair at ss and ff, routing on met1 to met5, antenna repair,
filler cells and the GDS merge with the clusters' GDS. The readout macro has
no layout: the merge writes it as a cell that holds only its LEF pins and
labels.

==============  =========  ========  ==========================================
stage           setup WNS  hold WNS  notes
==============  =========  ========  ==========================================
place_detail    +0.380     -0.507    ideal clocks, hold repaired from cts on
cts             +1.120     +0.059    clk 1,913 sinks, cfg_clk 87 sinks
route_global    +1.025     +0.073    overflow 0
route_detail    n/a        n/a       0 router violations, 0 antenna nets
final           +0.963     +0.070    extracted, 1,407,370 um of wire
==============  =========  ========  ==========================================

The tree reaches the clusters' clock pins at 2.71 to 2.79 ns (ss), against
a mean of 6.08 ns at the top's registers; with the clusters' own insertion
of 3.22 to 3.52 ns from their slow view, the registers of both levels are
clocked within about 0.1 ns. The readout macro's clock pin arrives at
5.92 ns and the SRAM clock pins at 5.95 to 6.11 ns.

Causes and fixes
----------------

The first detailed route left 24 pins not drawn on met5 and one met4
spacing fault: the supply pins ran past the readout macro's keep-out, and a
met4 strap lay over the spill's ``wmask0[1]`` pin. The pins are clipped at
the keep-out and every strap end stops 5 um short of an SRAM.

The first ``layout,timing`` run failed parasitics on the three analog nets,
which were drawn on the macro's own pins and got no wire. The ports now sit
1.25 um beside the pins, inside the obstruction's cut-out, and the router
draws a stub.

Run 5 failed the slew and capacitance limits on the raw bus: a stage A
``sdfxtp_1`` drove 2.3 mm of met5 across the lower cluster row
(7.495 ns, 518.3 fF at ``u_raw_stage_a.data_out[43]``). The stage A flops are
now ``sdfxtp_4`` and drive a ``clkbuf_16`` at the west end of the crossing,
which gives 0.95 ns at stage B. Note that this puts one repeater on each raw
wire at the edge of the cluster row, which the plan had hoped to avoid.

Run 6 failed the slew limit at the scan enable pins of the slot table
(1.565 ns): the case analysis on ``scan_en`` hid its tree from repair and
antenna cells loaded it. The routed repair now runs with the case analysis
lifted and aims 20% under the slew limit. Seven switching ports had no
buffer, so every switching port now gets a ``buf_2``.

The cluster's own met3 from its pins to the first gate broke the top's
antenna ratios at ``ref_in_address[0]`` (630 against 400), ``ref_in_select[3]``
(807) and ``clk`` (1,055). The cluster keeps its port buffers and puts a
diode at every input pin.

Whole run 2::

    SIGNOFF FAIL read_until_filter (not signed off): 28 passed; failed: gatesim, levels, record
    setup_slack_ns=1.065 hold_slack_ns=0.068 ir_drop_pct=0.089 router_violations=0
    fail gatesim: 0 of 22 ... ERROR cycle 0: result that no captured read explains

DRC and LVS pass, with VDDA on its own net. The gate-level failures come
from the bench: from a random start state the outputs are judged before
reset has acted. ``levels`` follows the cluster's verdict. The top's IR drop
leaves out the clusters' current, because the command gives the hardened
blocks no power at the top; the clusters' own grid is checked in their run.

Flat timing over both levels
----------------------------

With both levels signed off, the project's flat timing (each level's final
netlist and the command's extracted parasitics, ``make check-flat-timing``)
passed setup at ss (+0.58 ns func) but missed hold at ff by 0.026 ns
(TNS -0.111 ns) on seven raw bus inputs, ``raw_in[48]`` to stage A the
worst, where the top alone reads +0.068 ns. Flat timing counts the port
delays from the mean clock arrival over the registers of both levels, and
at ff that mean lies later than the top's own.

A repair that tightened the minimum input delay of ``raw_in`` by 0.12 ns in
its own session brought flat hold to +0.070 ns, but the top's next sign-off
run failed the slew limit on one raw bus wire (``load_slew6841`` driving
``load_slew6842``, 1.31 ns at ss against 0.75 ns). The change was reverted,
the top rebuilt to the signed-off figures (setup +0.963 ns, hold +0.070 ns
in the flow's report), and the miss stays open in ``signoff/pending``.

=====================  ==============  ==============
flat hold, func ff     before repair   with repair
=====================  ==============  ==============
WNS (ns)               -0.026          +0.070
top electrical         pass            fail (2 pins)
=====================  ==============  ==============

Corrections
-----------

Three statements above were found wrong at closure. The flat mean clock
arrival at ff lies earlier than the top's own, not later, which is why flat
hold was worse (``runs/2026-12-21-flat-hold-eco.rst``). The registers of
both levels were not clocked within about 0.1 ns: flat at ss the clusters'
flops sat at 5.548 to 5.832 ns and the top's at 5.744 to 6.173 ns
(``runs/2026-12-21-clock-and-placement.rst``). And the command does count
the clusters' current at the top when their own run matches their GDS; the
0.089% came from feeding every met5 strap over its whole length
(``runs/2026-12-21-static-ir.rst``).
