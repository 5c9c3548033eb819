Flat hold on raw_in, and the ECO stage
======================================

The top's sign-off at commit b978300 passed hold at ff by +0.068 ns, but
flat timing over both levels (``make check-flat-timing``, the command's
parasitics) missed by 0.026 ns (TNS -0.111 ns) on seven ``raw_in`` inputs
to raw stage A. The record of that run put it down to the flat mean clock
arrival lying later at ff. The figures say the opposite.

Cause
-----

Each raw bus input counts its 0 ns minimum delay from the reference pin that
``at_mean_arrival clk`` picks, the register clock pin nearest the mean
arrival. Timing the same routed views at ff, once with the top alone (the
clusters as their ff timing model, which has no register of its own) and
once flat:

=====================  ==============================================  ============  ===========
view                   reference pin                                   early arr.    mean
=====================  ==============================================  ============  ===========
top alone              ``u_decision.chunk_position[1]/CLK``            2.02 ns       2.127 ns
flat                   ``u_cluster0/pe_stage[11].u_pe.out_best_cost``  1.95 ns       2.047 ns
=====================  ==============================================  ============  ===========

At ff the clusters' registers were clocked ahead of the top's (1.95 against
2.23 ns at the stage A flops), so once they join the mean, the reference
lies 0.075 ns earlier. The input's data then arrives 0.075 ns earlier
against an unchanged capture clock, and hold slack falls by as much: the
worst input read +0.076 ns alone and +0.001 ns flat on the flow's own
extraction, and +0.068 and -0.026 ns on the command's.

Fix
---

The fix is a stage of its own, ``flow/<level>/eco.tcl``, between detailed
routing and fill at both levels. It restarts from the routed checkpoint,
extracts both corners, and puts a ``dlygate4sd3_1`` beside every register
input that is short of hold. At the top these are the stage A D pins under
0.2 ns at ff (the 0.1 ns that flat timing can lose, and as much again in
hand). Only the new cells may move in legalization (every other cell is
locked), only the nets whose pins changed lose their wires, and the router
runs incrementally. The stage then repairs on extraction and writes every
added or resized cell to ``eco.changes.rpt``. The port buffers and the
bus's met5 crossing are untouched, unlike the repair that was tried and
reverted before (a rebuffered raw wire at 1.31 ns of slew). The cluster's
stage looks for register inputs under 0.05 ns at ff and found none.

Results
-------

The stage's first use was on the top rebuilt at commit e098fbb. It found 17
stage A inputs under 0.2 ns and gave each a delay cell. The same run's limits
and antenna steps added 77 more cells, listed in the same report.
``make check-flat-timing`` on the sign-off parasitics of the top at c5e056a
and the cluster at 0cdefd7:

=============================  ===============  ===============
flat timing                    b978300 views    after the ECO
=============================  ===============  ===============
hold at ff, func, WNS          -0.026 ns        +0.076 ns
hold at ff, worst ``raw_in``   -0.026 ns        +0.244 ns
hold at ff, TNS                -0.111 ns        0
setup at ss, func, WNS         +0.498 ns        +0.580 ns
setup at ss, shift, WNS        +2.983 ns        +4.473 ns
failing endpoints of 42,480    7                0
=============================  ===============  ===============

The worst flat hold paths are now the register port's inputs on ``cfg_clk``
(``scan_in[7]``, ``cfg_req``), not the raw bus. The top's own sign-off hold
stayed at +0.076 ns, and no slew or capacitance limit was broken. Row ``flat_timing`` has left
``signoff/pending``.

Second use: the top's last limits and an SRAM antenna
-----------------------------------------------------

The top's first whole sign-off after the stage landed (commit 37590fe)
failed two checks::

    fail nets: 1 nets break an antenna rule: net934 on met3 at
        u_capture.u_event_store.u_event_store1.u_sram/addr0[5] (ratio 518.00, at most 400.00)
    fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf8863/A 1.355 ns (at most 0.75),
        load_slew8844/X 1.307 ns (at most 0.75)

The slew is on the scan enable tree: a ``buf_4`` at the south pins drove
1.7 mm of wire to the east margin. Repair with the case analysis lifted
cannot keep its rounds there, because the shift paths then read 7 ns short at
the functional period and every round is taken back, while with the case
analysis on it sees no slew on that tree. The router's antenna check passes
an SRAM input behind a diode anywhere on its net, so the repeater step of
detailed routing never saw the pin. The stage now runs ``repair_design``
with the test controls free (it weighs limits alone), repeats the antenna
rounds after its reroutes, checks the written DEF in OpenROAD, and puts a
buffer beside each SRAM input that still breaks a rule (one, ``addr0[5]``).
The whole sign-off of the top at c5e056a then passed, with 94 cells added
by the stage, all listed in ``eco.changes.rpt``.

==========================  ===========  ===========
top sign-off                37590fe      c5e056a
==========================  ===========  ===========
antenna                     1 net        pass
slew at ss, worst           1.355 ns     pass
setup at ss                 +0.583 ns    +0.583 ns
hold at ff                  +0.076 ns    +0.076 ns
verdict                     FAIL         PASS
==========================  ===========  ===========
