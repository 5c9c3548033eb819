Release 1.1: functional ECO on the released top
================================================

Release 1.1 adds ``CONTROL.eject_flat``: a flat chunk (MAD below
``MIN_MAD``) is taken as a blocked or empty pore and ejected when the bit is
set, whatever its cost. The eject command and result bit 42 become
``eject_enable`` and not stale and (flat ? ``eject_flat`` : match =
``eject_on_match``), the bit is sampled with the other eject bits when the
engine takes a chunk, and ``ID`` reads version 0x02. With ``eject_flat`` = 0
every port behaves as in release 1.0. The cluster does not change.

The change came after release 1.0 was handed off, so it is made as an ECO on
release 1.0's routed top. Release 1.0's RTL, constraints and flow are
untouched, and ``make final`` still builds its routed DEFs byte for byte
(``make check-release-1.0`` compares them with ``eco/release-1.0.md5``, the
digests of the DEFs that the release runs signed off). The RTL, model,
testbench and specification changes are ``eco/release-1.1.patch``, which
make applies to a copy under ``build/eco/source``.

The patch
---------

============================  ================================================
file                          change
============================  ================================================
``rtl/control.v``             ``eject_flat`` register (reset 0, written with
                              ``CONTROL`` bit 3, read back there), version
                              0x02 in ``ID``
``rtl/tile_control.v``        bit 71 of each chunk context holds the sampled
                              ``eject_flat``
``rtl/decision.v``            the new eject rule
``rtl/read_until_filter.v``   the new wires
``doc/interface.rst``         the bit, the rule, the version, and a write to
                              ``CONTROL`` during a chunk
model, bench, cases           the rule in the reference model, the directed
                              runs of release 1.1 and their inputs
============================  ================================================

The ECO steps
-------------

Each step is a script of its own under ``flow/read_until_filter_eco``, with
a database after it, driven by ``flow/eco.mk``:

1. Synthesis of the patched RTL with the release's script and constraints.
2. ``flow/eco_cones.py`` compares the release's and the patched netlists
   sink by sink (every register, clock gate and macro input, every output
   port). Gate and net names differ between the two runs, so each net gets a
   signature from 8,192 random leaf values, with leaves named by register,
   port or macro pin, and the support of its cone. A sink changed if its
   signature differs or its cone reaches a leaf that only the patch has. Of
   6,148 sinks, 14 changed: the three new registers (``eject_flat`` and bit
   71 of both contexts), read data bits 3, 8 and 9, the eject command and
   result bit 42. Each changed cone is rebuilt from the patched netlist, and
   wherever a net's signature and support match a release net whose driver
   still stands in the layout, and the net is seen at both values often
   enough to trust the match, the layout's net is reused.
3. ``edit``: the new cells go into release 1.0's final database. New
   registers are scan flops from the start, take clock, reset and scan
   enable from a register of the same clock and reset, and join that
   register's scan chain right after it. A changed register keeps the
   repeaters that serve its input alone: the eject command's repeater chain
   to the readout macro now starts at the new cone. Dead gates are swept back
   through the old cones.
4. ``place``: new cells go to the mean place of their pins, clear of the
   macros, and are legalized with every release cell locked. Repair may then
   only size the new cells and buffer their nets.
5. ``route``: only the nets whose pins changed are routed. Every other net
   is held for the route as a special net with its wiring copied, except
   those whose met1 or met2 wire crosses a cell with a pin to be routed
   (which they would shut in) and that have no met5 wire. New wires are
   guided on met1 to met3 and routed on met1 to met4.
6. ``repair``: the new nets are judged on their extracted wires, since they
   detour round the held wiring, and mended; ``reroute`` routes the changed
   nets again the same way.
7. ``final``: fill, final views and GDS.

The ECO takes about a minute and a half from the release database.

Result
------

The ECO'd top gives SIGNOFF PASS under its own configuration
(``signoff/read_until_filter_eco.toml``, the locked limits of the top, a
``[frozen]`` table and the ECO's bounds), recorded with ``--record`` and
then under ``--release`` from a clean clone (``runs/2026-12-21-release-1.1.rst``).
``make equivalence-eco`` proves its final netlist equal to the patched RTL,
and the sign-off command's ``equiv`` (against the patched synthesis) and
``rtl`` checks pass too.

Cells, from the steps' change reports and the sign-off ``frozen`` figures:

=======================================  =====
cells                                    count
=======================================  =====
new cones: scan registers                3
new cones: gates                         66
repeaters and sizing of the new nets     53
repeaters after repair on extracted      11
  wires
added in all (``cells_added``)           133
removed, dead in the old cones           47
release cells moved or resized           0
new cells resized by the repair          5
=======================================  =====

The bounds of the configuration follow from the patch: the new cones hold
69 cells, each of which may need one repeater on its output net, so at most
138 cells are added; every removed cell lies in the fan-in cones of the
changed register inputs in release 1.0, which hold 307 cells; and no release
cell may move or change size.

Nets, from ``make eco-report`` (release 1.0's final DEF against the ECO'd
one), with the wire of the nets that changed on each layer:

======  ====  =========  =========
layer   nets  before um  after um
======  ====  =========  =========
met1    413   11,119     12,230
met2    386   16,003     18,677
met3    249   11,200     15,451
met4    166   11,162     18,337
met5    4     166        0
======  ====  =========  =========

133 nets are new, 296 existing nets were routed again (the 103 whose pins
changed, and 193 neighbours freed because their met1 or met2 wire crossed a cell
with a pin to be routed) and 47 went with the removed cells. On met5 only
the wires of four nets whose drivers were removed went; no met5 wire or via
was added or moved.

``[frozen]``, against release 1.0's final DEF:

===============  ======  ==================================================
item             result  excepted
===============  ======  ==================================================
ports, pins,     pass    none
pin order,
outline
placement        pass    the 47 removed cells
clock tree       pass    the 3 new registers, sinks of existing leaf nets
met5, via4       pass    the wires of the 4 nets whose drivers were removed
===============  ======  ==================================================

Timing at sign-off, worst slack in ns (release 1.0 from its release run,
release 1.1 from the ECO'd top's recorded run):

======  =========  ===========  ===========
mode    check      release 1.0  release 1.1
======  =========  ===========  ===========
func    setup, ss  +0.583       +0.427
func    hold, ss   +0.396       +0.395
func    setup, ff  +4.341       +4.344
func    hold, ff   +0.076       +0.076
shift   setup, ss  +4.474       +3.704
shift   hold, ss   +0.396       +0.395
shift   setup, ff  +9.830       +9.535
shift   hold, ff   +0.076       +0.076
======  =========  ===========  ===========

The new worst setup path at ss runs from a chunk context's threshold
through the cost compare and the new eject rule to ``eject_valid`` beside
the readout macro; in ``shift`` it is the register port's read of bit 3,
whose decode the ECO built anew. Flat timing over both levels gives +0.426
ns (func setup at ss) and +0.076 ns (hold at ff), +3.703 and +0.076 ns in
``shift``. Static IR drop stays at 0.51% (VDD) and 0.50% (VSS) of the 3%
limit, and power at 185.6 mW on the workload.

.. image:: pictures/read_until_filter_eco_changes.png

The picture shows the west column and the lower north strip at 1 um a
pixel, with each of the 133 new cells circled: the read data multiplexer's
new bits by the register port (lower left), the context bits and the eject
rule at the column's crossing, and the new repeaters towards the event
stores.

First attempts, and what they taught
------------------------------------

* Structural digests of the cones marked 1,532 of 6,148 sinks changed,
  because synthesis of the patched RTL restructured shared logic (an
  inverter became an ``or3b``). Simulation signatures marked 13.
* Signatures alone missed read data bit 3, whose only change is through a
  full address decode that random values seldom meet, and two different
  decodes that were nearly always 0 matched each other. The equivalence
  check caught both (``eqcheck``, NOT-EQUIVALENT at ``cfg_rdata[3]``, then at
  the ``eject_flat`` write enable). The support rule and the rule that only
  informative nets are reused followed, and the check then passed.
* Placed at the mean of pins 1.5 mm apart, the new eject logic drove the
  long net to the eject register with an x1 gate (setup -12.3 ns with
  placement estimates). Keeping the release's repeater chain for that net,
  and repair restricted to the new cells, brought setup back above 0.
* With a plain incremental route, the router moved 89 neighbouring nets, two
  of them on met5. Naming the met5 nets first and restricting the new wires
  to met1 to met3 did not stop it; holding the other nets as fixed wiring
  did. Holding every net shut some new cells' pins in (``DRT-0073``), so the
  nets crossing a cell with a pin to be routed are freed, unless they have
  met5 wire.
* The new nets then detoured round the held wiring, and the electrical check
  failed on slew (up to 1.67 ns against 0.75 ns), which the repair step on
  extracted wires mends.

Tests
-----

The reference model and the top bench follow the new specification, in the
patch. The run ``+test=eject_flat`` takes the place of the flat case's run
(the command allows twelve): it first runs the flat case with
``eject_flat`` = 0, which must give release 1.0's results exactly, reads
``ID`` (0x5255_0224) and ``CONTROL`` back, then runs ten generated chunks
(``tests/cases/eject_flat``, from ``model/gen_cases.py``). They cover every
combination of ``eject_enable``, ``eject_on_match`` and ``eject_flat`` on
flat chunks, with the threshold set so that the old rule would give the
other eject; a flat chunk whose channel gets a read start before its command
(stale, no eject); two chunks that are not flat, one at MAD = ``MIN_MAD``,
with ``eject_flat`` = 1; and ``CONTROL`` and ``THRESHOLD`` written and read
back while the previous chunk runs, which must keep its own configuration.
After every chunk the bench checks result bits 41 to 44 and that an eject
command goes out exactly when bit 42 says so. Each of six wrong designs
failed the run: release 1.0's RTL, ``eject_flat`` taken live rather than
sampled, the flat branch on ``eject_on_match``, ``CONTROL`` read without bit
3, the context bit taken from bit 70, and stale ignored on the flat path.

The bench's compare mask had left result bits 41 (match) and 43 (stale) out
of every directed run, in release 1.0 too. It now includes them, and every
run passes on both releases.

``+test=cfg_reset`` now repeats the settle sweep of a configuration reset
with ``cfg_clk`` at 60 ns, where the lone acknowledge appeared
(``runs/2026-12-21-cfg-reset-settle.rst``), so CI runs it on both releases.
With the fix of commit 43e2f15 reverted it fails on a ``cfg_ack`` with no
request pending at 906.6 us.

Mutants of the patched copy: 27 of 30 over all modules and 17 of 20 in
control logic caught. The one drawn in the new logic (the ``eject_flat``
write value inverted) is caught. The survivors in the patched units are two
already listed with their reasons in ``runs/2026-12-21-bench.rst``
(``tile_remaining`` without reset, ``context_count[1]`` stuck at 0); the
others lie outside them.

The runs now take 44 s together on the patched copy and 41 s on release
1.0, over the command's 40 s guide, which makes gate-level and mutant runs
slower but fails nothing. The extra cycles are the register port's
reference writes and the normalizer's time per chunk; cutting them would
cut checks.

Not run or not held
-------------------

* met4 and below are not held: the rerouted nets and the freed neighbours
  use them. Holding every net shut new pins in.
* The ECO flow was run only on this patch. Its cone transfer handles no
  removed sink and no output port driven by new logic (it stops with an
  error on either).
* DRC and LVS with the readout macro's own cell are still to be run, as for
  release 1.0.

