==========================================
Release 2.1: metal-only ECO on spare cells
==========================================

Release 2.1 adds a sticky flag of flat chunks, ``STATUS.flat_seen`` (bit 3,
W1C), and raises the version in ``ID`` to 0x03, so firmware can poll one
register to learn that a pore has blocked. The base masks of release 2.0 are
made, so the change goes in metal only: every cell of release 2.0's routed top
stays as and where it is, the logic takes nine of the top's spare cells, and
the cluster keeps release 2.0's GDS.

The change
==========

``eco/release-2.1.patch`` changes ``rtl/control.v`` (the flag, its set and
clear, the read value of bit 3 and the version), ``rtl/read_until_filter.v``
(the flat result into the control unit), the testbench and the model.
``doc/interface.rst`` gives release 2.1's bit and version, and release
2.0's difference, in the sources themselves (the patch carried it until
the register description moved there, after the release runs). ``make
eco-source`` applies the patch to a copy of the
sources under ``build/eco/source``, and release 2.0's sources stay as they
are, so ``make final`` still builds release 2.0 (held to its digests by
``make check-release-2.0``).

In release 2.0's netlist the read value of ``STATUS`` bit 3 and of ``ID``
bit 8 are both 0, so each new read value is an OR at the input of the read
data register's o21ai, and the flag's next state is ``(result_write and
result_word[44]) or (flat_seen and not (write to STATUS and wdata[3]))``.
``eco/release-2.1.spares`` writes this as eight gates and a flop on release
2.0's nets, whose functions were read from their cones in the routed netlist:

==============  ===========  ============  =====================================
gate            spare        cell          function
==============  ===========  ============  =====================================
status_value3   spare_04_10  inv_1         read value of bit 3, from net6180
status_bit3     spare_04_16  a21oi_1       not (value3 or (address 2 and flag))
status_drive    spare_04_04  buf_4         drives it back to rebuffer2618
id_bit8         spare_04_01  mux2_1        net4399 and (address not 0), as and2
write_status    spare_04_14  nor2_1        write performed to ``STATUS``
flat_clear      spare_04_11  nand2_1       not (write_status and wdata[3])
flat_next       spare_04_18  a22oi_1       not (flag and clear_n, or flat result)
flat_data       spare_04_08  inv_4         next state of the flag
flat_seen       spare_04_00  sdfrtp_1      the flag
==============  ===========  ============  =====================================

Each gate took the free spare of its type nearest its nets, and all nine came
from group 04 (x 304, y 412 um), beside the control unit. No spare and gate
was left, so ``id_bit8`` is a mux2_1 with its select and its 0 side on one
input. The flop took, by the same query among the sticky status registers,
the clock leaf net ``clknet_leaf_35_clock_west_tap6039``, the core reset net
``net5794`` and the scan enable net ``net6961``, and its place in scan chain
2 between ``u_control.core_reset_flag`` and ``u_control.ref_error`` (a detour
of 48.6 um), so that chain grows from 3,763 to 3,764 flops. Every input of a
used spare left the group's tie net ``spare_04_low``.
The spare map after the ECO,
``doc/spare_cells_read_until_filter_eco.rst``, lists the nine as used and
the other 231 as free.

.. image:: pictures/read_until_filter_eco_changes.png
   :alt: The control unit's area of the ECO'd top with the nine spares used circled


Nets
====

The patch changes the connections of 23 nets: 9 new nets and 14 of release
2.0 (``_01469_``, ``_01470_``, ``net2401``, ``net3704``, ``net4399``,
``net6180``, ``u_config_port.access_write_data[3]``,
``u_decision.result_write``, ``u_decision.result_word[44]``, the clock leaf,
``net5794``, ``net6961``, ``u_control.core_reset_flag``, whose load moved to
the flop in the scan chain, and the tie net). These 23 are routed again on
met1 to met3 and every other net is held as it was, so the configurations'
goal ``nets_rerouted`` is at most 23. Wire of the 23 nets, by layer, before
and after (``flow/eco_wire_report.py``):

.. code-block:: text

   nets added 9, rerouted 14, removed 0
   layer    nets   before um    after um
   met1       23       378.0       670.9
   met2       21       393.5      1091.9
   met3       16        82.1       498.0
   met4        0         0.0         0.0
   met5        0         0.0         0.0

The route took 18 s, with no antenna violation and no wiring fault, so no
antenna repair was needed.

Masks
=====

``flow/mask_diff.py`` compared release 2.0's and 2.1's GDS over the whole
flattened top, layer by layer (``runs/excerpts/masks-release-2.1.rst``).
Six masks change: mcon, met1, via, met2, via2 and met3. Every other layer,
via3 to met5 and all base layers among them, is the same.

Sign-off
========

``[frozen]`` in ``signoff/read_until_filter_eco.toml`` and its operating
point keeps ``base_layers``, ``placement``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree`` of release 2.0's routed top,
and the layers via3, met4, via4 and met5. It passes 12 of 12 items, with the
one spare flop that joined the clock tree under ``except``:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
           note: clock_tree: frozen.except allows 1 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 23

The flop reached its leaf net's other 22 sinks within a few picoseconds
(3.839 ns at ss against 3.836 to 3.840 ns, and 1.292 ns at ff against 1.290
to 1.292 ns, from the ECO's own extraction). Sign-off's clock figures barely
move: skew 0.2415 ns as before, port skew 0.1536 ns against 0.1532 ns.

Before and after, from the sign-off runs of release 2.0 and of release 2.1
(the peak configuration for timing and IR, each configuration for its
power):

=============================================  ===========  ===========
figure                                         release 2.0  release 2.1
=============================================  ===========  ===========
func setup at ss_100C_1v60                     +0.699 ns    +0.695 ns
func hold at ff_n40C_1v95                      +0.071 ns    +0.071 ns
shift setup at ss_100C_1v60                    +3.663 ns    +3.333 ns
shift hold at ff_n40C_1v95                     +0.071 ns    +0.071 ns
static IR drop, VDD / VSS                      0.40%        0.40%
power at the peak                              150.03 mW    150.04 mW
power at the operating point                   120.80 mW    120.80 mW
timed endpoints                                12,066       12,072
=============================================  ===========  ===========

The worst shift path is the register port's qualified crossing from
``u_config_port.access_address[14]`` to ``u_control.read_data[14]``, held
to 12.12 ns. It passes the or3_1 that drives ``_01469_`` (address is not
``STATUS``), which now also drives ``write_status`` about 100 um away, and
its delay grew from 0.99 to 1.22 ns (16 to 41 fF), with the slower slew
after it. The path still has 3.3 ns to spare.

Tests
=====

The patched testbench expects version 0x03 (in ``eject_flat``'s check of
``ID`` too) and carries a new test, ``flat_seen``, written from the
specification and run behind ``raw`` (``+test=raw,flat_seen``), since the
sign-off command takes at most 12 runs. It reads ``ID`` and ``STATUS``
after power-on, sets the flag with a flat chunk and leaves it clear with one
that is not flat, writes 0, bits 1 and 2, and every bit but 3 without
clearing it and bit 3 to clear it, clears it by a core reset with a read in
the first cycle after the reset, and repeats the reads and writes at the
register port's second clock ratio. A W1C write of bit 3 is timed against a
flat result three times, and the outcome is judged on the edges measured in
the run:

==========  ==========  ===========  ======================================
offset      write edge  result edge  ``flat_seen`` read after
==========  ==========  ===========  ======================================
-1, 50 ns   18,107      18,106       0 (set, then cleared)
0, 50 ns    23,590      23,590       1 (same edge: the set wins)
+1, 60 ns   29,399      29,400       1 (cleared, then set)
==========  ==========  ===========  ======================================

The run fails if no trial lands on one edge. The sign-off command's mutant
draw on the patched RTL is release 2.0's (27 of 30 caught, 16 of 20 in
control logic) and holds no mutant in the new logic, so ten mutants of it
were first run by hand on ``flat_seen``, and each failed it: a clear that
wins over a set, no set, a set on any result, a set on the stale bit, no
reset, a reset to 1, no clear, a clear by any write to ``STATUS``, a clear by
bit 2, and the flag read back in bit 4. The same ten are now faults of the
peak configuration: each is a patch on the patched copy
(``tests/cases/faults/flat_seen_*.patch``), which the sign-off command plants
in a copy of the project, and the bench's ``flat_seen`` run must go from pass
to fail. ``signoff run --only faults`` caught all ten in 336 s; its first try
named the run without its ``+cases`` argument, so no item matched, though the
run failed under each fault. The release 2.0 testbench run on the patched
RTL fails in every run on the version alone.

Found on the way
================

* The first mapping drove the new read value of bit 3 from the a21oi_1
  straight back to ``rebuffer2618``, about 100 um north, which the
  extraction read as 0.05 pF against the cell's limit of 0.04 pF. A spare
  buffer now drives that wire.
* The first mapping of ``ID`` bit 8 took ``_01496_`` (address is 0), which
  a nor2_1 drives, and its new 100 um branch gave 1.01 ns of slew against
  0.75 ns. The mapping now takes ``net2401`` (address is not 0), driven by
  an inv_2, through the mux2_1.
* The spare cells are dont_touch, which the database enforces on every pin
  change, so the ECO steps lift it for each edit and set it again.
* The first sign-off runs of the ECO failed the bench, coverage, mutant and
  gate-level checks on the testbench's version (it still expected 0x02), the
  equivalence with ``files.synth`` because the patched synthesis had not
  been run again, and LVS and the level check because a fresh checkout had
  merged the cluster's GDS again with new time stamps, which no cluster run
  had judged. ``eco-route`` now builds the patched synthesis, and the GDS
  writer leaves the time out.

Not run
=======

* No second or third routing attempt was needed: the first route held met4
  and above.
* The route step's antenna repair by metal bridges found nothing to repair,
  so it has not been exercised on a real violation.
* The ECO was judged on the routed database only; it has no placement stage.
