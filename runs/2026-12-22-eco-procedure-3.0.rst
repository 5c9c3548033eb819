=========================================
ECO procedure on release 3.0's routed top
=========================================

The metal-only ECO procedure of release 2.1 must stay runnable on each new
routed top, so it has a test change of its own in ``tests/cases/eco/``:
``STATUS`` bit 5 ``eject_seen`` (W1C, reset 0, set when a result word with
its eject bit enters the result queue, a set meeting a clear leaving it set)
and ``ID`` version 0x04. It changes the RTL, the model and the interface
specification in a copy of the sources, like release 2.1's patch, but no
testbench, since its check is the proof that the ECO netlist equals the
patched RTL. The gate list maps it onto release 3.0's routed top (final.def
md5 ``b69beb05...``), whose nets it names by their function.

Runs
====

The first port put the flag at bit 4, as planned. The spares step stopped
with ``eco: net net4567 has wire on met4 or met5``: bit 4's write data
reaches the control logic only on its flop's output and one buffered copy,
and both have met4 wire, which the procedure must not route again. The step
that refuses such nets is new in this release, and on a trial copy without
it the rest of the port was clean, with one via3 and one met4 shape changed.
A table of the free ``STATUS`` bits' write-data nets then showed bit 5's
inverted copies on met1 and met2 (bits 6 and 7 also had usable nets, bits 16
to 31 only far from the control logic), so the flag moved to bit 5 at the
cost of one spare inverter.

.. code-block:: text

   spares: 13 used, 28 nets with changed pins
     group 04: 04_08 inv_4, 04_16 a21oi_1, 04_01 mux2_1, 04_11 nand2_1,
               04_15 nor2_1, 04_09 inv_2, 04_13 nand3_1, 04_07 buf_2
     group 10: 10_10 inv_1, 10_19 a22oi_1, 10_08 inv_4, 10_00 sdfrtp_1, 10_03 buf_4
   flop: clknet_leaf_19_clock_west_tap5860, 3.665 ns at ss and 1.238 ns at ff
         (the leaf's other 25 sinks 3.664 to 3.665 and 1.238 ns), reset net5620,
         scan enable net6022, in the chain between u_decision.chunk_position[12]
         and chunk_position[0]
   route: 0 violations, 0 antenna violations, 0 wiring faults
   timing: setup WNS +0.724 ns, hold WNS +0.072 ns (routed top +0.722 / +0.072)
   make equivalence-eco: EQUIVALENT (exit 0)
   make equivalence-eco-bad: NOT-EQUIVALENT (exit 1), first at cfg_rdata[10]
   make mask-diff: mcon, met1, via, met2, via2, met3 changed; via3 to met5 and
                   every base layer unchanged (runs/excerpts/masks-eco-procedure-3.0.rst)

Group 04, nearest the read multiplexer, lies under dense met1 wiring that
the route must keep, and an earlier mapping with every gate there left one
spare's output without pin access and then two met1 shorts. The flag
and its set logic therefore take focus group 10 beside the decision, which a
gate line may now name. The wire report per layer:

.. code-block:: text

   nets added 13, rerouted 15, removed 0
   layer    nets   before um    after um
   li1         0         0.0         0.0
   met1       28       670.3      1077.1
   met2       24       658.4      1443.2
   met3       16        86.0       623.5
   met4        0         0.0         0.0
   met5        0         0.0         0.0

Not run on the ECO'd top: a sign-off run (the procedure's test change has no
configuration of its own, since no change was asked for), its views and the
project's checks on them.
