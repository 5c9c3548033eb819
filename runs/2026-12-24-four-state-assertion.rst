The PE clock gate assertion in four-state runs
==============================================

The assertion ``gated_hold`` in ``pe.v`` failed in every four-state
simulation of the top level, from the 21st clock edge after the core reset
on, with no traffic. In the four-state reset check without its
``$assertoff`` (3,000 cycles, seed 1) it failed 2,980 times, all at
``u_cluster1`` PE 1, and the simulator ended with exit status 1. At the
first failure, 587.82 ns, that PE showed ``group_active`` 0, ``in_valid`` 0,
``out_valid`` 0, ``in_event`` 0x00 and ``out_event`` X. Every other term of
the assertion held.

Cause
-----

The event and difference registers have no reset. ``u_cluster1``'s input
register held X until ``u_cluster0``'s chain had passed a known event down
its 36 PEs, at 576 ns. Until then the group's enable, which compares the
input register with PE 0's, was unknown once the settling count had run
out, and PE 0 and PE 1 kept X. The input register turned 0, PE 0 took it,
and the enable fell to 0 at the next edge, before the known event reached
PE 1. The assertion compared ``out_event`` with ``in_event`` by ``===`` in
every cycle, and counted X against 0 as a change that the gate dropped.
The PE uses the event and the difference only with a valid event, so
nothing was lost. The pass copy for the best was compared in every cycle in
the same way, and is used only at a best update.

The sign-off command's bench runs are two-state and passed. The four-state
reset check turned assertions off for this reason, and
``check-read-crossing`` looked only for the bench's verdict line, so none
of the project's checks failed.

Fix
---

The assertion now compares the event and difference only while a valid
event arrives, and the pass copy only ahead of a best update. The term for
the level and pass flag at a level switch is gone. Both sit on their own
gate off the cluster's clock, which a closed group gate does not affect, and
a switch needs a valid event, which the valid term already refuses while
the gate is closed. The design's logic is unchanged.

The checks:

* ``check-reset-x`` keeps assertions on, and lists the failed assertions
  when the simulator's exit status is not 0.
* ``check-read-crossing`` fails on the simulator's exit status as well as
  on the bench's verdict and probe count.
* ``check-four-state`` (new, in ``make checks``) runs every test line of
  both testbenches in four states at 12.12 ns, and fails on exit status or
  verdict. The 23 runs take about 40 s.
* ``check-reset-x-assertion-bad`` puts back the event compare without its
  valid condition. It is refused on ``u_pe.gated_hold`` (580 failures at
  ``u_cluster1`` PE 1) while the bench prints RESET X PASS.
* ``check-four-state-bad`` closes the PE groups three cycles early (a
  bound of 6g + 5). It is refused at PE 5, 11, 17, 23 and 29 of the cluster
  bench, so the mended assertion still fails where a gate drops a change
  that the PE uses. A bound of 6g + 6 passes all 11 cluster runs in four
  states, as the plan states for two.

Before and after, four states, seed 1:

=============================================  ======================  ======================
run                                            previous assertion      mended assertion
=============================================  ======================  ======================
reset check, assertions on, 600 cycles         580 failures, exit 1    pass, exit 0
top bench, 12 test lines at 12.12 ns           all fail, 331 to        all pass, exit 0
                                               101,037 failures each,
                                               verdict BENCH PASS
top bench, 12 test lines at 10.0 ns            all fail, 340 to        all pass, exit 0
                                               110,620 failures each
``check-read-crossing``, 6 runs                fails at the first run  pass, 274 to 832 reads
                                               (exit status 1)         taken a run
cluster bench, 11 test lines                   pass                    pass
=============================================  ======================  ======================

The cluster bench drives known chain inputs from time 0, so its PEs never
hold X, and it passed before as well. The runs at 10.0 ns were made by hand
with the same files; ``make check-four-state`` runs 12.12 ns only.

Netlists and sign-off
---------------------

Assertions are not synthesized. The cluster's synthesized netlist is
byte-identical to release 3.3's, the top's synthesis does not read
``pe.v``, and the flow, which redoes a stage only when its inputs' content
changes, stopped after synthesis. Both levels therefore keep release 3.3's
layouts (commit b6a6123), and no new layout was needed.

``make signoff`` on a clean clone of commit 981a5e5 passed every step in
50 min 28 s. It rebuilt both levels to all eight digests of
``runs/release-3.3.md5``, and the sign-off command gave SIGNOFF PASS for
both levels in both configurations with the locked limits. Every figure of
its reports equals that of release 3.3's runs, but for the simulation times.
``make checks`` passed, now with the 23 four-state runs, and
``make check-bad-inputs`` refused all 24 bad inputs
(``runs/excerpts/checks-four-state.txt``):

.. code-block:: text

   SIGNOFF PASS pe_cluster_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS read_until_filter_100mhz: 32 passed; not applicable: frozen, rebuilt
   check-reset-x-assertion-bad: refused (u_pe.gated_hold)
   check-four-state-bad: refused (u_pe.gated_hold)

The release runs of both levels in both configurations, ``signoff run
--release`` in the same clone, also gave SIGNOFF PASS (30, 30, 32 and 31
checks), again with every figure equal to release 3.3's but for the
simulation times: mutants 29 of 30 and 14 of 20 at the cluster, 27 of 30
and 16 of 20 at the top.

.. code-block:: text

   SIGNOFF PASS read_until_filter_100mhz: 32 passed; not applicable: frozen, rebuilt
   figures: bench_chunk_cycles=14744 synth_cells=7301 ... power_mw=173.71 period_ns=10 setup_slack_ns=0.34539 hold_slack_ns=0.076578

What was not run
----------------

The four-state runs use one seed. The netlist simulations of the sign-off
command stay two-state, and the project's gate-level scan shift runs carry
no assertions.
