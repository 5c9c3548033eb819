Release 1.1
===========

Release 1.1 of Texoma-RUF is commit 45ed940: release 1.0's cluster and its
top after the functional ECO that adds ``CONTROL.eject_flat``
(``runs/2026-12-21-eco-release-1.1.rst``). Its views were rebuilt from a
clean clone with an empty build folder and signed off with the release
bars, which allow nothing open (``signoff/pending`` is empty).

Commands, in the clone::

    make final
    make eco-source eco-route eco-views
    make cluster-views
    signoff run signoff/pe_cluster.toml --release -j 6
    signoff run signoff/read_until_filter_eco.toml --release -j 8

The clone's ``make final`` built release 1.0's routed DEFs byte for byte
(``eco/release-1.0.md5``: ``b15dd6c7...`` for the cluster and
``7b879e31...`` for the top, the DEFs of release 1.0's own release runs),
and its ECO steps built the same ECO'd DEF as the working build
(``11113da9...``), so both the flow and the ECO repeat exactly. The cluster
was signed off from the clone at commit bbd5077, whose cluster files, bench
and configuration are those of 45ed940; the top at 45ed940. The ``record``
check of each run compared its figures with ``runs/signoff.csv`` and found
every one within 2%. The lock check is not applicable in the clone, which
lies outside the project's folder; the working build's run passed it.

========================  ===========================  ===========================
verdict                   pe_cluster                   read_until_filter (1.1)
========================  ===========================  ===========================
``signoff --release``     SIGNOFF PASS, 29 checks      SIGNOFF PASS, 31 checks
record against the csv    14 of 14 figures             16 of 16 figures
``[frozen]``              (not an ECO)                 9 of 9 items
ECO bounds                                             133 added (at most 138),
                                                       47 removed (at most 307),
                                                       0 moved, 0 resized
setup at ss               +0.812 ns                    +0.427 ns
hold at ff                +0.052 ns                    +0.076 ns
static IR, VDD / VSS      0.36% / 0.35%                0.51% / 0.50%
power (workload, tt)      34.4 mW                      185.6 mW
cells after synthesis     16,235                       6,784
cell area                 208,992 um2                  135,434 um2
outline                   728,000 um2                  5,670,000 um2
========================  ===========================  ===========================

The project's own checks passed on the working build's views of the same
commit, which are byte for byte the clone's (``runs/excerpts/checks.txt``):
scan shift through every chain of both levels (the top's chains now hold
the three new registers), four-state reset at both levels on the patched
RTL, flat timing in ``func`` (setup +0.426 ns at ss, hold +0.076 ns at ff)
and ``shift`` (+3.703 ns, +0.076 ns), the readout macro's interface at ss
and ff, clock arrival at the flops (the levels' means 0.123 ns apart at
ss), and no reset at the SRAM pins. ``make equivalence-eco`` proved the
ECO'd netlist equal to the patched RTL. ``make handoff`` built
``build/handoff`` (63 files in its manifest) with the cluster's views and
release 1.1's top, and flat timing on the handed-off parasitics, which are
now the sign-off extraction, equals flat timing at sign-off.
``make check-handoff-sdc`` timed each level, mode and corner with the
hand-off SDC and with the project's constraints, and all 12 agreed to 1 ps.

``make signoff``, run afterwards in the same clone at commit 816f3b3 with
the release runs' build kept, took 30 minutes and gave a 0 verdict for each
of its steps: release 1.0's DEFs against their digests, the cluster's
sign-off (SIGNOFF PASS, 29 checks), the ECO'd top's (SIGNOFF PASS, 31
checks), the ECO's equivalence with the patched RTL, and the project's
checks on the ECO'd views, with the figures above.

Release 1.0's own configuration still runs: ``signoff run
signoff/read_until_filter.toml`` on the working build's release 1.0 top, with
the bench of this release (the second clock ratio and the wider compare),
gave SIGNOFF PASS with 31 checks, the lock check and the record against
``runs/signoff.csv`` included.

``make check-bad-inputs`` on the working build saw each of the project's
checks refuse its bad input, the two new ones included: the flat clock view
with the cluster's SPEF missing, and release 1.0's digests against a top
DEF with one byte changed.

CI (``.ci/run`` in a clean clone of commit 972c2fd with an empty HOME)
passed in 17 min 9 s. It now runs the top's bench, coverage and mutants on
release 1.0 and on the patched copy side by side (623 s and 684 s for the
two mutant checks), with the configuration reset sweep at the second clock
ratio in both.

The release runs' excerpts are ``runs/excerpts/pe_cluster-signoff.txt`` and
``runs/excerpts/read_until_filter_eco-signoff.txt``. Not run for the
release: DRC and LVS with the analog team's readout macro cell, which does
not exist yet, and any corner beyond the three of the limits.
