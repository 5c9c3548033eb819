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
group at ss, flat in ``func``, and timed the same 46 paths at tt and ff:

.. code-block:: text

   corner            data ns   clock ns      ratio       data      clock   per path
   tt_025C_1v80       42.496    173.292          1          1          1          -
   ss_100C_1v60       81.805    309.986      1.816      1.925      1.789 1.796-1.846
   ff_n40C_1v95       26.842    115.837      0.661      0.632      0.668 0.648-0.668

   arc                         ss ns      tt ns      ff ns    ss/tt    ff/tt
   clock to output            0.5580     0.5073     0.4563    1.100    0.899
   setup                      0.1650     0.1650     0.1650    1.000    1.000
   hold                      -0.0520    -0.0520    -0.0520    1.000    1.000

The second part is the kit's sram_1rw1r_32_256_8_sky130 at 1.8 V and 25 C,
the one SRAM with slow and fast views. The first factors tried, 1.80 and
0.60, fell short of the cells' own ratios, and the check refused them:

.. code-block:: text

   FAIL  R_SLOW 1.800 is below the required 1.997
   FAIL  R_FAST 0.600 is above the allowed 0.595

The stage therefore uses R_SLOW = 2.00 and R_FAST = 0.56.

Paths at the reserve
====================

``make check-sram-reserve`` ran twelve sessions: the cluster, the top with
the cluster's timing view, and both flat, each in ``func`` and ``shift``, at
ss and ff. All twelve pass. The derates took effect as planned, as the
cluster's report at ss shows for the bank (typical arc 0.405 ns, setup
0.103 ns):

.. code-block:: text

   0.811    8.449 v u_reference_bank.u_sram/dout1[1] (sky130_sram_2kbyte_1rw1r_32x512_8)
  -0.206   12.170   library setup time

and at ff, 0.241 ns on an arc of 0.43 ns. The worst path of each kind in
``func`` (``runs/excerpts/sram-reserve.txt`` lists every session):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Sign-off derate
     - Reserve
     - Zero at
   * - event store 0 read capture, setup at ss
     - +2.644 ns
     - +2.252 ns
     - 7.2
   * - reference bank read capture, setup at ss (flat)
     - +2.737 ns
     - +2.372 ns
     - 7.9
   * - spill read capture, setup at ss
     - +3.246 ns
     - +2.856 ns
     - 8.6
   * - any SRAM input, setup at ss (event store 1 addr1)
     - +4.126 ns
     - +4.023 ns
     - 41
   * - any SRAM input, hold at ff (bank addr1)
     - +0.156 ns
     - +0.156 ns
     -
   * - any read capture, hold at ff
     - +5.214 ns
     - +5.073 ns
     - none

V5's figure of 1.58 did not hold up, because it counted the half period
before the read as part of the macro's delay. The macro gives its data after
the falling edge with an arc of about 0.41 ns, so doubling that arc takes
only 0.37 ns of the capture's 2.6 ns. The plan expected these layouts to
fail, and they did not. To show that the stage can fail, it was run on the
cluster at R_SLOW = 10 (``make check-sram-reserve-bad``):

.. code-block:: text

   4.822   12.461 v u_reference_bank.u_sram/dout1[0] (sky130_sram_2kbyte_1rw1r_32x512_8)
   FAIL  pe_cluster_func_ss_100C_1v60: u_reference_bank.u_sram dout1 setup slack -1.303401 ns at the reserve

Outcome
=======

Every SRAM path meets at the reserve, at both levels and flat, in both
modes. As planned for this case, no new layout is made, the read changes
held in reserve are not built, and V5 closes as release 3.0.2 on the same
layouts. Still open: the reserve assumes that a slow view keeps the read
after the falling edge, as the kit's slow view of its other SRAM does. A
view that moved the data later by more than about seven times the typical
arc would not be covered. Every SRAM figure still rests on the typical view
and is an estimate.
