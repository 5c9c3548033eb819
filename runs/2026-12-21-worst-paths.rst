Worst paths at sign-off
=======================

``runs/excerpts/worst-paths.txt`` (``make worst-paths``) lists the five worst
setup paths at ss_100C_1v60 and hold paths at ff_n40C_1v95 of each level in
each mode, from the sign-off runs of the cluster at commit 0cdefd7 and the top
at c5e056a, and of both levels flat (``make check-flat-timing`` on the same
views). ``runs/excerpts/flat-timing.txt`` (``make flat-excerpt``) adds the
flat summary and the ten worst paths across a level boundary in each mode and
corner. What limits each group:

=====================  =======  ==========================================================
group                  worst    what limits it
=====================  =======  ==========================================================
cluster, func, setup   +0.812   A PE's absolute difference: the upstream PE's valid selects
                                the level, then an 8-bit subtract rippling through seven
                                ``fa_1`` carries and the conditional negate. The cost
                                update behind it has more slack.
cluster, func, hold    +0.052   Chain, reference and scan inputs straight into the input
                                registers: 0 ns minimum delay at the port, held by the
                                flow's hold cells with 0.05 ns of margin.
cluster, shift, setup  +17.54   The bank's read data, which leaves the SRAM after the
                                falling edge (typical view, +10% derate), into its capture
                                register at the 40 ns shift period.
cluster, shift, hold   +0.052   The same input registers as in ``func``.
top, func, setup       +0.583   The normalizer's sum accumulator fed from the event store's
                                read delay register, and the slot table's timeout compare:
                                wide adds and compares through ripple logic, both near the
                                north strip, 5 ns into the clock tree.
top, func, hold        +0.076   Register port inputs on ``cfg_clk`` (``scan_in[7]``,
                                ``cfg_req``, ``cfg_write``), then the decision's eject
                                outputs into the readout macro, whose 0.4 ns hold the flow
                                pads to.
top, shift, setup      +4.474   The register port's address into the control unit's read
                                mux, a crossing held to one ``clk`` period of 12.12 ns by
                                ``set_max_delay`` in both modes.
top, shift, hold       +0.076   As in ``func``.
flat, func, setup      +0.580   The top's normalizer path, the same as the top alone
                                within 3 ps. The worst path across a boundary is
                                ``u_cluster3``'s best distance into the decision, +1.411.
flat, func, hold       +0.076   The register port inputs, then each cluster's first PE
                                shifting its shadow level into the scan chain (+0.104).
                                The raw bus inputs now read +0.244.
flat, shift, setup     +4.473   The register port crossing, as at the top.
flat, shift, hold      +0.076   As in ``func``.
=====================  =======  ==========================================================

Paths through an SRAM rest on its typical-only view, so their figures are
estimates. Only ss setup and ff hold were listed; the sign-off runs also time
tt, where every group passes with more slack.
