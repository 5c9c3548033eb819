Release 1.0
===========

Release 1.0 of Texoma-RUF is commit e27ea07. Its views were rebuilt from a
clean clone of that commit, with an empty build folder, and signed off with
the release bars, which allow nothing open (``signoff/pending`` is empty).

Commands, in the clone::

    make final
    make top-views
    signoff run signoff/pe_cluster.toml --release -j 8
    signoff run signoff/read_until_filter.toml --release -j 8
    make -k checks
    make handoff
    make check-handoff-sdc

The clone's routed DEFs of both levels were byte for byte those of the
working build that the sign-off runs of ``runs/signoff.csv`` had judged, so
the flow repeats exactly. The ``record`` check of each release run compared
its figures with ``runs/signoff.csv`` and found every one within 2%.

========================  ===========================  ===========================
verdict                   pe_cluster                   read_until_filter
========================  ===========================  ===========================
``signoff --release``     SIGNOFF PASS, 30 checks      SIGNOFF PASS, 31 checks
record against the csv    14 of 14 figures             16 of 16 figures
setup at ss               +0.812 ns                    +0.583 ns
hold at ff                +0.052 ns                    +0.076 ns
static IR, VDD / VSS      0.36% / 0.35%                0.51% / 0.50%
power (workload, tt)      34.4 mW                      185.6 mW
cells after synthesis     16,235                       6,782
cell area                 208,992 um2                  134,861 um2
outline                   728,000 um2                  5,670,000 um2
========================  ===========================  ===========================

The project's own checks in the same clone, on the release runs' views and
parasitics, all passed (``runs/excerpts/checks.txt``): scan shift through
every chain of both levels, four-state reset at both levels, flat timing in
``func`` (setup +0.580 ns at ss, hold +0.076 ns at ff) and ``shift``
(+4.473 ns, +0.076 ns), the readout macro's interface at ss and ff, clock
arrival at the flops (the levels' means 0.111 ns apart at ss), and no reset
at the SRAM pins. ``make handoff`` then built
``build/handoff`` (66 files in its manifest): GDS, LEF, Liberty and SPEF at
ss, tt and ff, netlists and plain SDC for each mode and corner of both
levels, the readout macro's views, and flat timing on the handed-off
parasitics, which passed with setup +0.413 ns at ss and hold +0.078 ns at ff
in ``func``. The router's extraction, which the hand-off carries, reads the
worst setup path about 0.17 ns worse than the sign-off command's own.
``make check-handoff-sdc`` timed each level, mode and corner with the
hand-off SDC and with the project's constraints, and all 12 agreed to 1 ps.
The manifest names commit e36e850, whose files build the same views as
e27ea07.

The release runs' excerpts are ``runs/excerpts/pe_cluster-signoff.txt`` and
``runs/excerpts/read_until_filter-signoff.txt``. Not run for the release:
DRC and LVS with the analog team's readout macro cell, which does not exist
yet, and any corner beyond the three of the limits.

Later: the hand-off of release 1.1 carries the sign-off command's own
extraction in place of the router's, so flat timing on the handed-off
parasitics equals flat timing at sign-off (``doc/integration.rst``, section
Parasitics). The routed DEFs of this release are named by digest in
``eco/release-1.0.md5``. The excerpts under ``runs/excerpts`` now hold
release 1.1's runs and a later run of this release's top; this release's
own excerpts are those of commit c23a248.
