=============================================
SRAM timing reserve on release 3.0's layouts
=============================================

Sign-off times the seven SRAMs on the kit's typical view with 10% either way,
and the design review's row V5 held that the read captures would fail on a
real slow view. This run measures the reserve that a slow and a fast view
would need and times every SRAM path with it on release 3.0's layouts, the
layouts of release 3.0.1, with the sign-off parasitics of its release runs.
The method and the budgets are in the plan, section SRAM timing reserve.

Factors
=======

``make check-sram-factors`` took the worst setup path of each macro and pin
group at ss, flat in ``func``, and timed the same 46 paths at tt and ff. Its
first version summed both clock paths of every path, so that the clock
buffers near the root counted several times, and it took each cell's delay
with the wire before it. It gave 1.816 and 0.661. Two reviews of the stage
showed both (design review, rows W1 and W7). Counted once, cells alone:

.. code-block:: text

   cells                    arcs      tt ns      ss ns      ff ns    ss/tt    ff/tt
   every arc once            379     79.351    148.567     51.240    1.872    0.646
   data path arcs once       166     38.448     74.341     24.177    1.934    0.629
   clock path arcs once      213     40.903     74.226     27.064    1.815    0.662

   arc                         ss ns      tt ns      ff ns    ss/tt    ff/tt
   clock to output            0.5580     0.5073     0.4563    1.100    0.899
   setup                      0.1650     0.1650     0.1650    1.000    1.000
   hold                      -0.0520    -0.0520    -0.0520    1.000    1.000

The second part is the kit's sram_1rw1r_32_256_8_sky130 at 1.8 V and 25 C,
the one SRAM with slow and fast views. The factors first used, 2.00 and
0.56, fall short of the data paths' ratios, and the check refuses them:

.. code-block:: text

   FAIL  R_FAST 0.560 is above the allowed 0.529
   FAIL  R_SLOW 2.000 is below the required 2.127

The stage therefore uses R_SLOW = 2.15 and R_FAST = 0.52.

Paths at the reserve
====================

``make check-sram-reserve`` ran twelve sessions: the cluster, the top with
the cluster's timing view, and both flat, each in ``func`` and ``shift``, at
ss and ff. All twelve pass. The derates took effect as planned, as the
cluster's reports show for the bank (typical arc 0.405 ns at ss, setup
0.103 ns, hold -0.056 ns):

.. code-block:: text

   ss, 2.15:   0.872    8.510 v u_reference_bank.u_sram/dout1[1] (sky130_sram_2kbyte_1rw1r_32x512_8)
   ss, 2.15:  -0.221   12.154   library setup time
   ff, 0.52:  -0.029    1.005   library hold time

The worst path of each kind in ``func`` (``runs/excerpts/sram-reserve.txt``
lists every session):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Sign-off derate
     - Reserve
     - Zero at
   * - event store 0 read capture, setup at ss
     - +2.644 ns
     - +2.187 ns
     - 7.2
   * - reference bank read capture, setup at ss (flat)
     - +2.737 ns
     - +2.311 ns
     - 7.9
   * - spill read capture, setup at ss
     - +3.246 ns
     - +2.791 ns
     - 8.6
   * - any SRAM input, setup at ss (event store 1 addr1)
     - +4.126 ns
     - +4.007 ns
     - 41
   * - any SRAM input, hold at ff (bank addr1)
     - +0.156 ns
     - +0.129 ns
     - none
   * - any read capture, hold at ff from the launching edge
     - +5.214 ns
     - +5.056 ns
     - none
   * - read data hold needed after the next read clock edge (event store 0, ff)
     - 0.172 ns
     - bound 0.52 ns
     -
   * - clock pin pulse width at ss (event store 0 clk0)
     - +3.490 ns
     - +2.365 ns
     -

The reviews found the last two rows missing from the first version of the
stage (rows W2, W3 and W6), and that it passed with factors that loosen the
check (W4, W8). Each check fails on its bad input:

.. code-block:: text

   check-sram-reserve-bad        FAIL  pe_cluster_func_ss_100C_1v60: u_reference_bank.u_sram dout1 setup slack -1.303401 ns at the reserve
   check-sram-clock-pins-bad     FAIL  pe_cluster_func_ss_100C_1v60: u_reference_bank.u_sram/clk1 pulse width or period fails at the reserve
   check-sram-output-hold-bad    FAIL  read_until_filter_func_ff_n40C_1v95: u_capture.u_event_store.u_event_store0.u_sram dout1 needs its read data held 0.172 ns after clk1 rises, over 0.104
   check-sram-factor-bound-bad   FAIL  R_SLOW 1.00 must be at least 1.80 and R_FAST 0.52 between 0 and 0.90
   check-sram-reserve-move-bad   FAIL  pe_cluster_func_ss_100C_1v60: u_reference_bank.u_sram dout1 setup slack did not fall at the reserve (3.169088, 3.169088)
   check-sram-factors-bad        FAIL  R_SLOW 2.000 is below the required 2.127
   check-sram-factor-paths-bad   FAIL  45 SRAM paths in build/checks/sram_factor_paths_bad/paths.txt, not 46

They run R_SLOW = 10, R_SLOW = 5.0 (0.978 ns x 5 against a 4.6 ns pulse), a
model hold of 0.2 ns, R_SLOW = 1.00, a copy of the bank's view whose read
arcs are zero, the factors 2.00 and 0.56, and a path list short of one path.

V5's figure of 1.58 did not hold up, because it counted the half period
before the read as part of the macro's delay. The macro gives its data after
the falling edge with an arc of 0.41 to 0.44 ns, so R_SLOW takes 0.43 to
0.46 ns of a capture's 2.6 to 3.2 ns. The plan expected these layouts to
fail, and they did not.

Outcome
=======

Every SRAM path meets at the reserve, at both levels and flat, in both
modes. As planned for this case, no new layout is made, the read changes
held in reserve are not built, and V5 closes as release 3.0.2 on the same
layouts. Still open: the reserve assumes that a slow view keeps the read
after the falling edge, as the kit's slow view of its other SRAM does. A
view that moved the data later by more than about seven times the typical
arc would not be covered. The read data hold after the next read clock edge
is held to the simulation model's figure, which the kit calls arbitrary.
Every SRAM figure still rests on the typical view and is an estimate.

Release 3.0.2
=============

Release 3.0.2 is the sources of commit 587fa0f on release 3.0's layouts. It
changes no RTL, testbench, constraint or flow script, so ``make
check-release`` meets ``runs/release-3.0.md5``. ``signoff run --release``
at that commit gives, with the lock check:

.. code-block:: text

   SIGNOFF PASS read_until_filter_100mhz: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS read_until_filter_100mhz_operating_point: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pe_cluster_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pe_cluster_100mhz_operating_point: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the figures of release 3.0.1 (top setup +0.845 ns and hold +0.066 ns,
cluster +0.578 and +0.119 ns, top power 173.98 and 137.84 mW).

Release 3.0.1 still builds from commit 62ab0dd. ``make signoff`` on a clean
clone of it, from an empty build folder, passed every step in 40 min 48 s:

.. code-block:: text

   SIGNOFF PASS pe_cluster_100mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pe_cluster_100mhz_operating_point: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS read_until_filter_100mhz_operating_point: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS read_until_filter_100mhz: 31 passed; not applicable: lock, frozen, rebuilt
   md5sum -c runs/release-3.0.md5: all eight OK

``make signoff`` on a clean clone of commit 587fa0f passed every step in
37 min 20 s, with the same four verdicts, all eight digests, the SRAM factors
and all twelve reserve sessions among the checks, and the seven new bad
inputs refused with the others (``runs/excerpts/checks-3.0.2.txt``).

CI (``.ci/run`` with an empty home folder) on a clean clone of commit
6e82983 passed in 7 min 37 s.
