Release 3.2: the register port and the macro's pins across a reset of one domain
================================================================================

Either reset may be asserted alone in mid-traffic, and three faults of the
register port and one at the readout macro's pins followed from that on
release 3.1's RTL. This record covers the faults, the mend, the tests that
show them, the new top layout and its sign-off.

Faults
------

The core performed an access whenever its synchronized request was 1 and its
acknowledge level 0, and ``cfg_ack`` followed the synchronized acknowledge
level. Both sides of that handshake are cleared by a reset of their own
domain, so neither kept a record of the access:

* A core reset after the core had performed an access cleared the request
  synchronizer and the acknowledge level. The request was still up when the
  core left reset, so the core performed it again, and that acknowledge
  rose after the host had finished, so the next read returned the one
  before it, and the port stayed one behind until it went idle.
* A configuration reset just after an acknowledge, with the request held,
  made the front end register the held request again, and its acknowledge
  answered the host's next request.
* A core reset while a read's acknowledge crossed back cleared the read data
  register, and ``cfg_ack`` rose with ``cfg_rdata`` = 0.
* ``eject_valid`` and ``eject_channel[8:0]`` cleared asynchronously under a
  core reset, each at its own time inside the macro's 4.8 ns setup window,
  so the macro could take a command with some channel bits already 0.
  ``result_valid`` and ``result_data`` had the same form at the host link.

Mend
----

The front end now keeps its own record of an access. It forwards a request
only once it has seen the core's acknowledge level low, drops the forwarded
level when it sees the answer, and raises ``cfg_ack`` one ``cfg_clk`` edge
later, with the read data, only if ``cfg_req`` stayed up from the forwarding.
After each drop, and after its own reset, it waits two edges before it
forwards again. The core's read data register, ``eject_channel`` and
``result_data`` have no reset, so a core reset drops only the valid flags.
An access now takes one ``cfg_clk`` cycle more, six to eight from
``cfg_req`` to ``cfg_ack`` (the bench's latency count on the same run: 27
accesses of 5 cycles and 73 of 7, against 4 and 6 before).

The front end takes the read data one edge after it drops its request. The
core can still repeat a read after a core reset if it sampled the request
before the drop, at most 10 ns plus two ``clk`` periods after it, so the
data has settled for the crossing's 10 ns bound at the taking edge while
``cfg_clk`` is at least 40 ns at 10.0 ns (44.24 ns at 12.12 ns).
``make check-read-crossing`` times the core's read data against every
``cfg_ack`` of a read on RTL.

Tests
-----

Two tests join the top testbench, each chained to the reset test of its
domain, since the sign-off command takes at most 12 runs
(``+test=core_reset,port_core_reset`` and
``+test=cfg_reset,port_cfg_reset``). The host raises each request at the
first falling ``cfg_clk`` edge after it has sampled ``cfg_ack`` low, writes
``THRESHOLD`` and reads ``ID``, ``THRESHOLD``, ``TIMEOUT``, ``STATUS`` and
``MIN_MAD``, never one register twice in a row, with values that differ. A
monitor flags a ``cfg_ack`` without a request, or already high at the edge
that samples a request, or twice for one request, and each read must give
its own register's value (before or after a core reset that it overlaps).
The reset is swept over 12 ``cfg_clk`` cycles of an access, 194 points of
3.1 ns for the core reset (3 to 150 ns wide) and 462 of 1.3 ns for the
configuration reset (2 ns to three ``cfg_clk`` cycles wide, the request held
0 to 4 cycles after the acknowledge).

On release 3.1's RTL both fail at every period the bench runs (10.0, 12.12
and 8.0 ns, each with the 50 and 60 ns configuration clock). At 10 ns:

.. code-block:: text

   port_core_reset: BENCH FAIL: 41 errors
   ERROR cycle 6733: cfg_ack without a request
   ERROR cycle 6738: reset point 25 (77.50 ns after the raise, 17.50 ns wide, mode 1, hold 0): read of THRESHOLD
     raised at 67357.3 ns gives 52550324 (the data of the read of ID before it), expected 00000000
   port_cfg_reset: BENCH FAIL: 19 errors
   ERROR cycle 21648: reset point 149 (193.70 ns after the raise, 2.91 ns wide, mode 1, hold 4): read of MIN_MAD
     raised at 216407.3 ns gives 00000003 (the data of the read of STATUS before it), expected 00000555
   ERROR cycle 21663: reset point 149 (...): cfg_ack rises a second time for one request by 216632.3 ns

In the sign-off command's two-state bench the core test also stops on
"read of ID ... gives 00000000 (0)", the third fault. On this release's RTL
both pass at every one of those periods. The settle tests' exact
acknowledge edge moves one ``cfg_clk`` edge later, and nothing else in the
bench changed.

``check-sram-pins`` now also traces the readout macro's ``eject_channel``
pins and the ``result_data`` port to flops without reset. On release 3.1's
top netlist it fails 57 bits (9 of ``eject_channel``, 48 of
``result_data``, all ``dfrtp_1``); on this release's it passes.
``check-read-crossing`` passes on this RTL at 10.0 and 12.12 ns (338, 832 and
274 reads taken in the three tests) and refuses a copy of the front end that
takes the data at the edge at which it drops its request ("read data taken
at 61982.300 ns, 7.300 ns after it changed", 5 times).

Layout
------

The cluster's RTL did not change, and its layouts rebuild to release 3.1's
digests. The top was laid out again with the same flow and settings
(``runs/release-3.2.md5``). Timing is close to release 3.1's, but the raw
bus crossings routed differently: 51 of the 72 are on met5 where they cross
x = 1,500 um, against 54 in release 3.1, and raw bit 10 found no free met5
track and runs on met1 to met4 over its whole 2.3 mm. Routed again alone on
the routed database it took the same layers. Its slew at stage B is
1.37 ns at ss_n40C_1v60 and 0.90 ns at tt_025C_1v80, so the open row in
``tb/pending`` now carries these figures and a row for tt.

Sign-off
--------

The recorded runs (``--record``) of both levels and configurations on the
layouts of commit 38822f6, and the cluster's release runs (``--release``).
Each cell gives the worst setup and hold in ns from the runs' figures.

==================  =====  ===============  ===============  ===============  ===============  ===============
level               mode   ss_100C_1v60     ss_n40C_1v60     tt_025C_1v80     ff_n40C_1v95     ff_100C_1v95
==================  =====  ===============  ===============  ===============  ===============  ===============
pe_cluster          func   +1.104 / +0.409  +0.252 / +0.370  +2.282 / +0.192  +2.704 / +0.098  +2.668 / +0.122
pe_cluster          shift  +6.059 / +0.409  +5.409 / +0.370  +7.833 / +0.192  +8.530 / +0.098  +8.530 / +0.122
read_until_filter   func   +1.376 / +0.217  +0.585 / +0.194  +3.019 / +0.152  +3.551 / +0.058  +3.520 / +0.084
read_until_filter   shift  +2.607 / +0.217  +1.257 / +0.194  +6.491 / +0.163  +7.850 / +0.058  +7.813 / +0.084
==================  =====  ===============  ===============  ===============  ===============  ===============

.. code-block:: text

   SIGNOFF PASS pe_cluster_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults            (--release)
   SIGNOFF PASS pe_cluster_100mhz_operating_point: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF OPEN read_until_filter_100mhz (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, record
   SIGNOFF OPEN read_until_filter_100mhz_operating_point (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record
   slew/func/ss_n40C_1v60 fail 52 pins over; worst u_raw_stage_b.data_out[10]$_DFF_P_/D 1.366 ns (at most 0.75), antload19/A 0.9194 ns
   slew/func/ss_100C_1v60 fail 1 pins over; worst u_raw_stage_b.data_out[10]$_DFF_P_/D 1.255 ns (at most 0.75)
   slew/func/tt_025C_1v80 fail 1 pins over; worst u_raw_stage_b.data_out[10]$_DFF_P_/D 0.8953 ns (at most 0.75)

=========================================  ======================  ======================
figure (top)                               release 3.1 (e749c6b)   release 3.2 (38822f6)
=========================================  ======================  ======================
setup, ss_n40C_1v60 / ss_100C_1v60         +0.507 / +1.222 ns      +0.585 / +1.376 ns
hold, ff_n40C_1v95 / ff_100C_1v95          +0.077 / +0.096 ns      +0.058 / +0.084 ns
power, peak / operating point              174.15 / 138.02 mW      173.62 / 137.70 mW
static IR drop, peak                       0.48%                   0.47%
cells after synthesis                      7,295                   7,141
cell area                                  148,191 um2             145,246 um2
raw bus slew over 0.75 ns, ss_n40C_1v60    42 pins, 0.97 ns        52 pins, 1.37 ns
raw bus slew over 0.75 ns, tt_025C_1v80    none                    1 pin, 0.90 ns
mutants, control mutants                   27 of 30, 16 of 20      27 of 30, 16 of 20
=========================================  ======================  ======================

The first recorded run of the top failed its faults check: the deliberate
bug ``result_never_valid`` no longer applied to the result queue, whose word
lost its reset. The patch was written again for the same change (commit
0b158d5) and the run repeated. The excerpts of every check line are in
``runs/excerpts/*-signoff.txt``, and the project's own checks on these
views in ``runs/excerpts/checks-3.2.txt``.

Project checks
--------------

``make checks`` on these views passed but for two items, both mended before
the top's runs were repeated:

* ``check-sram-pins`` stopped its trace of ``eject_channel`` at the hold
  repair's ``clkdlybuf4s50_1`` cells, which are delay buffers, so they now
  pass through it like ``dlygate`` cells. Release 3.1's routed top still
  fails the extended check on all 57 bits.
* ``check-cluster-power`` found the top's configurations still giving each
  cluster release 3.0's power (33.416 and 24.264 mW) against release 3.1's
  cluster runs (33.237 and 24.156 mW), which release 3.1 had not checked.
  The configurations now take the runs' figures, and both top runs were
  repeated with them.

Flat timing gives +0.249 ns of func setup at ss_n40C_1v60 and +0.058 ns of
hold at ff_n40C_1v95, the SRAM reserve passes at all four slow and fast
corners at both levels, and event store 0's read data hold need at
ff_n40C_1v95 fell from 0.172 to 0.077 ns. The bad input of
``check-sram-output-hold-bad`` (the model's hold at 0.20 ns, 0.104 ns at the
reserve) therefore passed, and now takes 0.10 ns (0.052 ns at the reserve),
which the check refuses at event store 0 and the spill memory.

Not run
-------

``--release`` runs of the top (its recorded runs are OPEN, so a release run
can only fail). ``make signoff`` on a clean clone of commit 9f2ad73 passed
every step in 40 min 20 s, with all eight digests and the top's runs OPEN on
the same item, and CI on a clean clone of it passed in 7 min 32 s. ``make handoff``,
``check-handoff-sdc`` at five corners and ``check-bad-inputs`` (22 bad
inputs, all refused) ran on these views. The metal-only ECO procedure of
``flow/eco.mk`` names nets of release 3.0's routed top; on release 3.1's it
stops in its spares step (``eco: no net net3611``), so it has left ``make
signoff`` and runs in a checkout of commit 587fa0f.
