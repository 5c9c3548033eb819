Static IR drop fed from the strap ends
======================================

The earlier sign-off runs fed VDD and VSS over the whole length of every
supply pin, which at the top is every met5 strap from edge to edge, so the
top read 0.089% and showed little. The chip's grid reaches this block only at
the met5 strap ends on the west and east edges, and a cluster only where the
top's met5 straps cross its met4 pins. ``flow/power_sources.tcl`` now reads
those points from the top's routed database (50 strap ends a net at the top,
and the crossings over ``u_cluster3`` in the cluster's own frame) and writes
them as the ``[power]`` sources of both configurations. Each cluster draws
34.4 mW at the top, the power of its own sign-off run, set by name because
the command gives a hardened block no power when no run of its own matches
its GDS (seen: 0 W for all four in a top run with ``--only levels,ir``).

Cause and fix
-------------

With the real feed the cluster missed its 1.0% share on VDD::

    fail drop/VDD: 1.1209 % (at most 1), 20.2 mV at u_reference_bank.u_sram (559.66, 412.42)

Standard cells drop under 2 mV. In the lower row the bank lies under the raw
bus band, which has no met5 straps, and its supply ring was fed from the
south ends of its two columns alone: the core straps carried over the bank
on the ring's columns were wires, not pins, so the top's met5 straps crossed
them without a via. The cluster's ``pdn.tcl`` now makes each of those four
pieces a supply pin. The top's macro grid then drops a via wherever a met5
strap crosses a ring column, which adds six VDD and four VSS feed points over
the lower copy (63 and 64 in all).

A fourth strap pair below the raw band (the pair count leaves room for one
more under 220 um) was tried as feed points alone: no change without the
pins, 0.24% with them. It would take met5 tracks beside the raw bus, so it was
not made.

=======================  =================  =================
static drop (tt)         before             after
=======================  =================  =================
pe_cluster VDD           1.121% (20.2 mV)   0.357% (6.43 mV)
pe_cluster VSS           0.933% (16.8 mV)   0.347% (6.24 mV)
read_until_filter VDD    0.520% (9.36 mV)   0.513% (9.23 mV)
read_until_filter VSS    0.503% (9.05 mV)   0.501% (9.01 mV)
=======================  =================  =================

The "before" figures come from ``--only ir`` runs on the databases of
commit daf9439 with the new feed points, the "after" ones from the whole
sign-off runs of the cluster at 0cdefd7 and the top at c5e056a (the top's
VDDA reads 0.01%). The limits are the specification's shares, 1.0% for a
cluster and 2.0% for the top, of the 3% per rail.

The top's worst point is the event store ``u_event_store1`` in the north
strip. At the lower clusters' pins the top drops 8.7 mV (VDD) and 8.9 mV
(VSS), so a lower cluster's worst cell sees about 0.85% in all, against 3%.

Notes
-----

The command counts the clusters' current at the top: the met4 to met5 vias
over ``u_cluster0`` and ``u_cluster3`` carry 19.4 to 20.4 mA each, which is
a cluster's power at 1.8 V. Its solver ties all the shapes of a macro's supply pin to
one node through 1 mOhm, so at the top each cluster acts as an ideal joint
between its pins and its drop is read at that joint. The SRAMs are taken at
their simulated power plus the limits' 6 mW (10.6 mW for a bank), which is
more than the specification's 6 mW. Only the typical corner was run, with
ideal sources and no package resistance. DRC and LVS were not run on the
layout with the new pins; the router's checker and the grid check passed on
a rebuild of both levels.
