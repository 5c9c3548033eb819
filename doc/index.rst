==========
Texoma-RUF
==========

Texoma-RUF is the read-until filter of one 512-channel half of the nanopore
readout chip, a subsequence dynamic time warping engine with four hardened
PE clusters, built in sky130hd at 100 MHz (release 3.0; releases 1.0 to 2.1
ran at 82.5 MHz).

* `Design plan <plan.rst>`_ covers the units, the arithmetic, the chunk
  schedule, the floorplan, the power grid and the clocking.
* `Interface specification <interface.rst>`_ gives the ports, the register
  map, the result word and what happens when requests meet.
* `Integration notes <integration.rst>`_ give what the chip needs to place
  the block: pins, supplies, the readout macro's place, clock arrivals, and
  the port and partition budgets with their measured slack.
* `Design review <design_review.rst>`_ lists the faults found in the plan,
  their fixes and the runs that cover them.
