First placement of both levels
==============================

The first full-size netlists (``PE_COUNT`` 32 at the time) were taken
through floorplan, power grid, scan swap, global placement with stitching by
location, and detailed placement, with ss_100C_1v60, 5% OCV and 0.36 ns of
setup uncertainty, scan flops and clock gates in, and ideal clocks.

============  =========  ========  ==========  ===========================
level         setup WNS  hold WNS  placed      scan
============  =========  ========  ==========  ===========================
pe_cluster    +1.022     -0.042    17,046      4 chains of 804 to 806
top           +0.402     +0.326    ~11,700     8 chains, 0 to 3 via clusters
============  =========  ========  ==========  ===========================

Both levels met the placement target (WNS no worse than about -0.6 ns) with
no RTL change. The worst top path was the synchronized core reset into the
clusters' ``rst_n`` (recovery, +0.40 ns), then the event store read
registers into the normalizer's sum (+0.90 ns). The one RTL path seen to go
negative in an earlier placement of the top was the event capture's 8-slot
channel compare and free-slot choice followed by the 16-bit DROPPED
increment in the same cycle (-0.159 ns); later placements met it, but it
stays the top's tightest logic path.

The first top global route overflowed by 11,573 tracks over the event
stores: the capture logic was held to the thin rows under them. Moving the
spill 160 um lower and a placement density of 0.35 were tried and made it
worse (17,723 and 22,062 over). Extending the capture region over the west
block above the spill and joining the input cones of the capture registers
and event stores to it (2,751 cells) removed the real overflow.

Legalization moved about 700 cells of the top more than 100 um (largest
845 um), mostly repeaters that timing-driven placement put into the channels
between the clusters. This is still open: it costs wire but no timing so far.
