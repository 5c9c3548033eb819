Release 3.3: the register port's read data across a configuration reset, and the raw bus slew
==============================================================================================

Release 3.2 left two faults, both needing a new top layout: the raw bus
crossings had become worse than release 3.1's (1.37 ns of slew at stage B at
ss_n40C_1v60, and a pin at tt_025C_1v80), and a configuration reset cleared
``cfg_ack`` and ``cfg_rdata`` bit by bit at the host. This record covers the
mend of both, the layout runs that found three more causes on the way, and
the sign-off of both levels.

Read data under a configuration reset
-------------------------------------

``cfg_ack`` and ``cfg_rdata[31:0]`` were cleared together by ``cfg_rst_n``.
On release 3.2's routed top, static timing of the clear arcs with the
sign-off parasitics put the first data bits at 3.54 ns (bit 12) and 3.60 ns
(bit 10) after the fall at ss_n40C_1v60, ``cfg_ack`` at 4.67 ns and the last
bit at 4.78 ns (1.10, 1.45 and 1.48 ns at ff_n40C_1v95). A host outside the
configuration reset that samples between 3.60 and 4.67 ns completes a read
of ``REF_LENGTH`` (0x00001400) with 0.

``cfg_rdata`` now has no reset and loads only at the edge at which
``cfg_ack`` rises for a read, and the reset clears ``cfg_ack`` alone. A
reset that falls just after that edge clears ``cfg_ack`` before the host
samples it and leaves the new word on ``cfg_rdata`` with no acknowledge,
which the host does not take. No other output of the block is sampled with
a valid or acknowledge bit by a receiver outside its reset domain:
``eject_channel`` and ``result_data`` already had no reset, and the raw bus
has none.

* ``check-sram-pins`` traces the ``cfg_rdata`` port as well. On release
  3.2's top netlist it fails all 32 bits (``sdfrtp_1``); on this release's
  it passes (211 bits traced).
* The top testbench follows the word of the last read at every ``cfg_clk``
  edge and flags any change without a read's acknowledge. The four checks
  that wanted 0 during or after a configuration reset want the held word.
  On release 3.2's RTL ``cfg_reset`` fails with 1,986 errors ("cfg_ack 0,
  cfg_rdata 00000000 during the configuration reset (last read
  52550324)") and ``port_cfg_reset`` with 841; on this RTL all 12 runs pass
  at 12.12 and 10.0 ns. A read cut off by the reset after the front end took
  it occurs 34 times in a ``port_cfg_reset`` run, and its word is checked
  against the values of the register read.
* The four-state reset check judges ``cfg_rdata`` only while ``cfg_ack`` is
  1. Its bad input, which had removed ``cfg_rdata``'s reset, is now the
  result queue without ``result_valid``'s reset (600 unknown samples).
* ``check-read-crossing-bad`` changes both conditions of the front end, the
  acknowledge and the read data load, and is refused on "read data taken at
  61982.300 ns, 7.300 ns after it changed".

Raw bus crossings
-----------------

A crossing is 2.3 mm of met5 over the lower cluster row and comes to 0.28 to
0.47 pF. Its driver was a ``clkbuf_16``, which rises 1.95 ns a picofarad at
ss_n40C_1v60 (Liberty, 0.15 to 0.61 pF). A ``clkinv_16`` rises 1.27 ns a
picofarad, so each crossing is now driven by an inverter and a ``clkinv_16``
in series at the west end of the row. Every crossing crosses ``u_cluster3``
on met5.

========================  ====================  ====================  ====================
slew at raw stage B       release 3.1           release 3.2           release 3.3
========================  ====================  ====================  ====================
ss_n40C_1v60              0.97 ns (42 over)     1.37 ns (52 over)     0.63 ns (none over)
ss_100C_1v60              0.76 ns (2 over)      1.26 ns (1 over)      0.51 ns
tt_025C_1v80              under 0.75 ns         0.90 ns (1 over)      0.30 ns
========================  ====================  ====================  ====================

The slews are OpenSTA's on the sign-off parasitics of each corner, the worst
of the 72 stage B inputs. Both rows of ``tb/pending`` are gone, and the list
is empty.

Three more causes in the top run
--------------------------------

The new RTL moved the placement, and three faults came out that release
3.2's layout had passed by chance or had hidden under the raw bus row of the
pending list:

* Global routing overflowed under ``u_cluster3`` (210 nets crossing a 40 um
  strip of the south margin against 216 tracks). The register port's read
  multiplexer, which belongs to no placement region, had spread into the
  rows there. A soft placement blockage over the south margin under the
  lower cluster row keeps global placement out.
* The repair on extracted wires buffered the east pair's reset feed round
  the south and east margins (-1.42 ns of setup to ``u_cluster1/rst_n``),
  since the nets had been let go for antenna repair. The feeds of the
  cluster pins are held again before that repair.
* A scan enable net to the north strip and both mouths of the row channel
  reached 0.99 ns of slew at sign-off, and ``u_cluster1/ref_in_data[12]``
  0.735 ns against its 0.729 ns limit. The second was already over in
  release 3.2 (0.734 and 0.744 ns at two clusters), where the pending row
  for the raw bus slew covered every pin at the ss corners. The top ECO now
  repeats its limit repair on the extracted routes while any pin is over a
  limit, and a far load gets a ``clkbuf_16`` of its own beside its driver,
  since the channels have no rows for a repeater. In the cluster, 27 ports
  whose buffer placement's repair had moved up to 268 um inside get a buffer
  beside the pin, so ``ref_in_data[12]`` falls from 0.067 to a gate load.

The cluster was therefore laid out again too. Both levels are the layouts of
commit b6a6123 (``runs/release-3.3.md5``).

Runs
----

===================================  ====================  ==============================
run                                  top setup / hold ns   result
===================================  ====================  ==============================
top, inverter drivers                n/a                   global route overflow
top, south margin blocked            -1.423 / +0.100       reset feed detour
top, feeds held                      +0.201 / +0.103       scan enable 1.009 ns
top, ECO limit rounds                n/a                   6 pins over after 3 rounds
top, far loads buffered              n/a                   ref_in_data[12] 0.74 ns
cluster ports buffered, both levels  +0.345 / +0.077       no pin over a limit
===================================  ====================  ==============================

The second row's figures are the flow's own at ss_n40C_1v60, the third and
last the sign-off command's slack and electrical groups, and the two rows
without figures the flow's own limit count after its ECO.

Sign-off
--------

The cluster's release runs and the top's recorded and release runs, all on
the layouts of commit b6a6123 (``runs/excerpts/*-signoff.txt`` hold every
check line of the release runs). Each cell gives the worst setup
and hold in ns from the runs' reports.

==================  =====  ===============  ===============  ===============  ===============  ===============
level               mode   ss_100C_1v60     ss_n40C_1v60     tt_025C_1v80     ff_n40C_1v95     ff_100C_1v95
==================  =====  ===============  ===============  ===============  ===============  ===============
pe_cluster          func   +1.103 / +0.451  +0.301 / +0.374  +2.343 / +0.195  +2.764 / +0.107  +2.750 / +0.126
pe_cluster          shift  +7.603 / +0.451  +7.331 / +0.374  +8.843 / +0.195  +9.264 / +0.107  +9.250 / +0.126
read_until_filter   func   +1.100 / +0.368  +0.345 / +0.342  +3.083 / +0.152  +3.636 / +0.077  +3.587 / +0.095
read_until_filter   shift  +2.476 / +0.368  +1.560 / +0.342  +6.439 / +0.152  +7.868 / +0.077  +7.854 / +0.095
==================  =====  ===============  ===============  ===============  ===============  ===============

.. code-block:: text

   SIGNOFF PASS pe_cluster_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults            (--release)
   SIGNOFF PASS pe_cluster_100mhz_operating_point: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS read_until_filter_100mhz: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS read_until_filter_100mhz_operating_point: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS read_until_filter_100mhz: 32 passed; not applicable: frozen, rebuilt                     (--release)
   SIGNOFF PASS read_until_filter_100mhz_operating_point: 31 passed; not applicable: frozen, rebuilt, faults   (--release)

=========================================  ======================  ======================
figure (top)                               release 3.2 (38822f6)   release 3.3 (b6a6123)
=========================================  ======================  ======================
setup, ss_n40C_1v60 / ss_100C_1v60         +0.585 / +1.376 ns      +0.345 / +1.100 ns
hold, ff_n40C_1v95 / ff_100C_1v95          +0.058 / +0.084 ns      +0.077 / +0.095 ns
power, peak / operating point              173.62 / 137.70 mW      173.71 / 137.83 mW
static IR drop, peak                       0.47%                   0.47%
cells after synthesis                      7,141                   7,301
cell area                                  145,246 um2             144,449 um2
raw bus slew at stage B, ss_n40C_1v60      1.37 ns (52 over)       0.63 ns
pins over a limit, ss_n40C_1v60            52                      none
mutants, control mutants                   27 of 30, 16 of 20      27 of 30, 16 of 20
=========================================  ======================  ======================

The cluster's figures against release 3.2 (its layouts were release
3.1's): setup +0.252 to +0.301 ns at ss_n40C_1v60, hold +0.098 to +0.107 ns
at ff_n40C_1v95, cell area 220,926 to 220,924 um2, power 33.237 to 33.233 mW
at the peak. The top's configurations take the new cluster power
(``check-cluster-power``). The setup margin at the top is smaller than in
release 3.2. Its worst path at both ss corners runs from event store 1's
read capture register into the normalizer's sum, and its worst hold at
ff_n40C_1v95 from ``scan_in[7]`` to the scan input of a ``cfg_rdata``
flop.

Project checks
--------------

``make checks``, ``check-release``, ``check-top-lef``, ``make handoff``
with ``check-handoff-sdc`` at five corners, ``check-bad-inputs`` (22 bad
inputs, all refused) and ``make reset-pulse`` pass on these views
(``runs/excerpts/checks-3.3.txt``). Flat timing gives +0.299 ns of func
setup at ss_n40C_1v60 and +0.077 ns of hold at ff_n40C_1v95. The macro
interface passes at all four slow and fast corners (setup +2.28 ns at
ss_n40C_1v60, hold +0.126 ns at ff_n40C_1v95), and the SRAM reserve at all
four. The buffers now narrow a reset pulse by up to 0.20 ns in func and
1.83 ns with ``test_mode`` = 1 (0.13 and 1.55 ns in release 3.2), which
the documented minimum pulses of 1 and 3 ns still cover with the widest
reset flop's 0.76 ns.

Weaknesses found
----------------

In four-state RTL runs of the top testbench in the project's simulator, the
PE assertion ``gated_hold`` fails at ``u_cluster1`` PE 1 from about 670 ns
on, also at commit 8919e7d. Its event register and shadow pass flag still
hold X from power-up while the group's clock gate is closed, and ``===``
counts X against a known input as a change (``out_event`` X against
``in_event`` 0, ``pass`` X). The sign-off command's two-state runs pass the
assertion. ``check-read-crossing`` and the scripts that run single tests
look for the testbench's verdict line only, so they did not see the
simulator's exit status 1. The assertion and the check are left as they
are, and the README lists the item.

The pending row for the raw bus slew (``slew/*/ss_*``) had covered every pin
at the ss corners, so release 3.2's two ``ref_in_data[12]`` misses at 0.734
and 0.744 ns were not listed. The list is empty now, and no pin is over a
limit.

``make signoff`` on a clean clone of commit 425723a passed every step in
51 min 2 s: both levels rebuilt from an empty build folder to all eight
digests, the four sign-off runs PASS, and the project's checks, the LEF
comparison, the hand-off and the bad inputs pass. CI on a clean clone of the
same commit passed in 9 min 3 s.

Not run
-------

The metal-only ECO procedure of ``flow/eco.mk`` (release 3.0's nets; it
runs in a checkout of commit 587fa0f). Gate-level runs of the changed
testbench outside the sign-off command.
