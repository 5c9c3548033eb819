pe_cluster: routing and sign-off
================================

The cluster (``PE_COUNT`` 36, die 1,120 x 650 um) was taken from detailed
placement through its own clock tree, repair at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold), global and detailed routing on met1 to met4, antenna
repair, fill and the GDS merge, and then through whole sign-off runs.

==============  =========  ========  ==========================================
stage           setup WNS  hold WNS  notes
==============  =========  ========  ==========================================
place_detail    +1.059     +0.080    ideal clocks
cts             +0.157     +0.051    3,225 sinks, skew bound 0.15 ns
route_global    +0.326     +0.106    overflow 0
route_detail    n/a        n/a       0 router violations, 0 antenna nets
final           +0.283     +0.078    extracted, 728,344 um of wire
==============  =========  ========  ==========================================

Sign-off runs
-------------

The first detailed route left six met4 shorts at the bank's power ring
columns: the kit LEF's met4 obstruction closes the ends of the ring columns
where the GDS has no metal. ``flow/sram_lef.py`` cuts them back in the
run-time copy of the LEF, and the route came out clean.

The first ``layout,timing`` run failed the static drop at the bank,
1.866% against the 1.0% limit (33.6 mV at ``u_reference_bank.u_sram``), since
only the bank's west power column was fed and its whole current crossed its
ring. A second VDD strap on the east column brought it to 0.933%.

Whole run 3 failed DRC on two ``npc.2`` markers at (100.20, 186.45) and
(594.40, 112.68), where an ``and2_0`` abutted a ``buf_1`` and an
``o21ai_0``. ``and2_0`` now gets one site of padding on each side, as
``conb_1`` does. Run 4 then failed the slew limit on 54 pins, the worst the
scan enable (SCE) pins of the bank's read capture registers at 0.854 ns,
because the case analysis on ``scan_en`` hid its tree from repair. One
repair with the case analysis lifted cleared it.

Whole run 5 passed everything but the mutants and the record::

    SIGNOFF FAIL pe_cluster (not signed off): 27 passed; failed: mutants, record
    setup_slack_ns=0.413 hold_slack_ns=0.0848 ir_drop_pct=0.933 router_violations=0
    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

====================  ======  ======
figure                run 3   run 5
====================  ======  ======
setup slack (ns)      0.478   0.413
hold slack, ff (ns)   0.104   0.085
DRC markers           2       0
IR drop (%)           0.933   0.933
cell area (um2)       209490  211206
====================  ======  ======

The mutant draw moved with the change to 36 PEs and six survivors were left
in the PE and the loader. They are answered with better cluster bench runs,
recorded with the bench. Slack figures that touch the bank rest on its
typical-only timing view and are estimates.
