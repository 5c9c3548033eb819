===========
Design plan
===========

Texoma-RUF is the read-until filter of one 512-channel half of the nanopore
readout chip. It takes the event words of this half's readout macro, collects
the first 256 events of every new read, normalizes them to 8-bit levels and
aligns them against a reference of up to 8,192 levels by subsequence dynamic
time warping. When the best alignment of a read falls on the wrong side of a
threshold, the filter sends an eject command back to the macro, and every
chunk gives a 48-bit result to the host link.

The block runs at 100 MHz (10.0 ns) in sky130hd, the speed grade of release
3.0. Releases 1.0 to 2.1 ran the same design at 82.5 MHz (12.12 ns). It is
a top level, ``read_until_filter``, holding four copies of one hardened
partition, the PE cluster ``pe_cluster`` (instances ``u_cluster0`` to ``u_cluster3``), seven
SRAMs and the readout macro. The clusters form one chain of N = 4 x
``PE_COUNT`` processing elements (PEs). ``PE_COUNT`` (written P below) is 36,
so N = 144. The specification allows 24 to 36 in steps of 4 and asks for the
count that brings a cluster nearest 16,500 cells at its first synthesis,
which gave 16,236 cells at 36 against 14,507 at 32.

What the ports and registers show, bit by bit, is specified in the interface
specification. This document explains how the design
produces it, and how it is laid out, clocked and powered.


Data flow
=========

::

   macro events -> event capture -> event stores <-> normalizer
   event stores -> tile control -> u_cluster0 -> u_cluster1 -> u_cluster2 -> u_cluster3
   u_cluster3   -> spill -> tile control, for the next tile
   u_cluster3   -> decision -> result queue -> host link
   decision     -> eject command -> macro
   raw_in       -> stage A (west edge) -> stage B (east edge) -> raw_out

.. list-table:: Units
   :header-rows: 1
   :widths: 18 10 26 46

   * - Unit
     - Level
     - RTL
     - Job
   * - Event capture
     - top
     - ``event_capture``, ``slot_table``, ``event_store``
     - Registers the macro's event words, gives one of eight slots to each
       new read and stores its first 256 events.
   * - Normalizer
     - top
     - ``normalizer``
     - Computes mean and MAD of a full slot and writes 8-bit levels back
       into it.
   * - Tile control and spill
     - top
     - ``tile_control``, spill SRAM
     - Replays a normalized chunk once per tile, sends the load tokens, and
       returns the chain's last column to the first PE on the next tile.
   * - PE cluster (x4)
     - partition
     - ``pe_cluster``, ``pe``, ``cluster_loader``
     - P PEs, the cluster's reference bank and the loader that fills the
       PEs' shadow levels for the next tile.
   * - Decision
     - top
     - ``decision``, ``result_queue``
     - Keeps the lowest cost and its position over all tiles, compares it
       with the threshold, sends the eject command and queues the result.
   * - Control
     - top
     - ``config_port``, ``control``
     - Register port on ``cfg_clk``, its crossing into ``clk``, the
       configuration and status registers and the reference write path.
   * - Raw pass-through
     - top
     - ``raw_pass``
     - Two flop stages of the other half's 72-bit raw-sample bus.

A chunk is the 256 events of one read. Each chunk is aligned against the
reference in T tiles of N reference positions. During a tile every PE holds
one reference level, the chunk's events enter PE 0 one per cycle and move one
PE per cycle, and the costs leaving the last PE are kept in the spill memory
as the left boundary of the next tile.


Event capture and slots
=======================

A word from the macro carries a 9-bit channel, a 12-bit level and a
read-start flag. The macro can't be stalled, so every word is either stored
or ignored by the rules below, and at most one word arrives per cycle. The
capture registers sit beside the macro's pins.

There are eight slots. Each slot is in one of the states below, and
``STATUS.slot_busy`` shows a 1 for every slot that is not FREE.

.. list-table:: Slot states
   :header-rows: 1
   :widths: 16 44 40

   * - State
     - Meaning
     - Left by
   * - FREE
     - no read
     - a read start that picks this slot
   * - CAPTURE
     - collecting events of one channel
     - the 256th event (to FULL), a silent timeout (to FREE)
   * - FULL
     - 256 events stored, waiting for the normalizer
     - the normalizer taking it
   * - NORMALIZING
     - being normalized
     - the end of write-back (to READY)
   * - READY
     - normalized, waiting for the engine
     - ``chunk_take`` from tile control (to RUNNING)
   * - RUNNING
     - being replayed into the chain
     - the last replay read of its last tile (to FREE)

Allocation works like this.

* A word with the read-start flag on channel c restarts the CAPTURE slot of
  channel c at event 0 if there is one. Otherwise the lowest-numbered FREE
  slot takes channel c. If no slot is FREE the read start is dropped and
  ``DROPPED`` counts it. A channel never has more than one CAPTURE slot.
* The word that carries the read start is event 0 of the read and is stored.
* A word without the flag is stored at the next position of its channel's
  CAPTURE slot, and ignored if the channel has none. The 256th event makes
  the slot FULL and puts it in the normalizer's queue, in order of filling.
  Further words of that read are ignored.
* Every read start on channel c, whatever slot it gets or even none, marks
  stale every FULL, NORMALIZING, READY or RUNNING chunk of channel c, the
  chunk of channel c that has left its slot but not yet reached the result
  queue, and every result of channel c in the queue that has not yet been
  presented on ``result_valid``. A stale chunk still runs and gives its
  result, but it never ejects, because the eject would hit the channel's new
  read.
* A CAPTURE slot whose channel has been silent for ``TIMEOUT`` x 1024 cycles
  is freed (a ``TIMEOUT`` of 0 disables this). A channel whose pore stops
  sending events would otherwise hold its slot for ever, and eight such
  channels would stop the filter. Later words of that read are ignored until
  the channel's next read start.

The timeout uses one free-running 10-bit counter whose wrap is a tick. Each
slot has a 16-bit idle count that is cleared by every word stored into the
slot (the read start included), counts ticks while the slot is CAPTURE and
saturates at 0xFFFF. The slot is freed as soon as its count is equal to or
greater than ``TIMEOUT``, so a smaller ``TIMEOUT`` written later frees such
slots at once. Only CAPTURE slots time out. The resulting window and the
outcome of a word that meets the timeout are given in the interface
specification.

The slots' events live in two event stores of 512 x 32 bits. Slot s uses
store s[2], words {s[1:0], w[6:0]} (128 words a slot). Event e goes into
word e/2, bits 15:0 for an even e and 31:16 for an odd one, as its 12-bit
level zero-extended to 16 bits, written with a two-bit byte mask. After
normalization, words 0 to 63 of the slot hold four 8-bit levels each, with
event 4w + b in byte b of word w.


Normalizer
==========

The normalizer takes FULL slots in order of filling. It reads the slot's 256
events three times (sum, absolute deviation, rescale) and writes the levels
back in place. For events x[0] to x[255] (unsigned 12-bit):

::

   mean   = floor((sum(x) + 128) / 256)                    12 bits
   mad    = floor((sum(|x - mean|) + 128) / 256)            12 bits
   recip  = 0 if mad = 0, else floor((2^20 - 1) / mad)      20 bits
   d      = x - mean                                        13 bits, signed
   scaled = (d * recip + 2^14) >>> 15                       arithmetic shift
   level  = min(max(128 + scaled, 0), 255)                  8 bits

Both averages round half up. ``scaled`` is about 32 d/mad, rounded half up
(towards plus infinity on a tie), so one MAD is 32 levels and the 8-bit range
covers about 4 MAD on each side of the mean. The product d x recip needs 33
signed bits (at most 4,095 x 1,048,575). Anything beyond the range is clamped
to 0 or 255.

A MAD of zero gives ``recip`` = 0 and so every level 128. It happens for a
flat chunk, and also when only a few events differ from the rest (one event
100 above 255 equal ones gives a deviation sum of 100 and a MAD of 0). With
``MIN_MAD`` at its reset value of 1 such a chunk is flat and never ejected.
With ``MIN_MAD`` = 0 it is not flat and is judged on its cost like any
other.

As an example, take a chunk with 200 events at level 2,000, 50 at 2,040 and
6 at 3,000.

.. list-table:: Normalizer example
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Value
   * - sum(x)
     - 520,000
   * - mean
     - floor(520,128 / 256) = 2,031
   * - sum(\|x - mean\|)
     - 200 x 31 + 50 x 9 + 6 x 969 = 12,464
   * - mad
     - floor(12,592 / 256) = 49
   * - recip
     - floor(1,048,575 / 49) = 21,399
   * - x = 2,000
     - d = -31, (-663,369 + 16,384) >>> 15 = -20, level 108
   * - x = 2,040
     - d = 9, (192,591 + 16,384) >>> 15 = 6, level 134
   * - x = 3,000
     - d = 969, (20,735,631 + 16,384) >>> 15 = 633, clamped to level 255

The rescale pass reads event words 2w and 2w + 1 before it writes level word
w, and word w is only read for a level word at or below w. The in-place
write-back therefore never overwrites an event that is still to be read.
The slot becomes READY, with its MAD, when its last level word is written,
and READY slots go to the engine in order of normalization. The rescale
multiplies by shift and add, 13 cycles an event, so a slot takes a few
thousand cycles, far less than a chunk against the full reference. At
realistic event rates (far below one word a cycle on average) the normalizer
therefore keeps ahead of the chain. A long run of back-to-back words into one
event store delays the write-back, but no event is lost.

On an event store, port 0 serves capture writes first and normalizer writes
in the other cycles. Port 1 serves replay reads first (at most one in four
cycles) and normalizer reads in the other cycles. Capture, normalizer and
replay always work on different slots, so they meet on a port but never on
an address.


PE chain
========

Cost recurrence
---------------

PE j holds reference level r[j] of the current tile. For event i (an 8-bit
level q[i]) it computes

::

   D[i][j] = sat16( |q[i] - r[j]| + min(D[i-1][j], D[i][j-1], D[i-1][j-1]) )

where sat16 gives 0xFFFF for any sum of 0xFFFF or more. The boundary values
are:

* D[-1][j] = 0 for every j. A match may start anywhere in the reference, so
  on the event that carries the first flag the own operand D[i-1][j] and the
  diagonal operand D[i-1][j-1] are both 0.
* D[i][-1] is ``chain_in_cost`` of ``u_cluster0``, which is 0xFFFF in tile 0
  and the spill entry i (the chain end's D[i] of the previous tile) in later
  tiles. The diagonal operand of PE 0 is the same input for event i - 1.
* The tile's result is the lowest D[255][j] over its real PEs, with its
  position.

The largest real cost is 256 x 255 = 65,280, so a real PE never saturates.
The own operand is the PE's own cost register, the up operand D[i][j-1] is
the upstream PE's cost register, and the diagonal operand is a copy of the
upstream cost taken on the previous valid event. All three are register
outputs, so the PE's critical path is one three-way minimum, a 16-bit add and
the saturation. The absolute difference is formed one cycle early from the
upstream PE's event register. For that reason a PE switches from its current
to its shadow level when the upstream event register holds the first flag,
in the same cycle. A PE updates only on a valid event, so bubbles pass
through without effect.

Pass PEs and the best
---------------------

Each shadow level has a pass flag, set by the loader for positions beyond the
reference's end. A pass PE uses an absolute difference of 0 and forces its
own and diagonal operands to 0xFFFF, also on the first event. Its cost is
therefore exactly the upstream cost, so the real PEs on either side of it
behave as neighbours.

On the last event (i = 255) a running best (cost and distance) travels with
the chain. Tile control feeds {0xFFFF, 0} into ``u_cluster0``, and each PE
passes on

::

   if (D < best_in.cost and not pass)  best_out = {D, 0}
   else                                best_out = {best_in.cost, best_in.distance + (pass ? 0 : 1)}

An equal cost keeps the upstream best, so the lowest position wins a tie. A
pass PE never takes the best and does not count in the distance. At the chain
end the distance is the number of real PEs downstream of the best, which the
decision subtracts from the tile's last real position.

Cluster boundary and latency
----------------------------

A cluster registers every chain input once and then runs its P PEs. Its
outputs come straight from the registers of PE P - 1 (and from the token and
reference output registers). Every chain signal takes P + 1 cycles through a
cluster, so the chain from tile control's output register to ``chain_out``
of ``u_cluster3`` takes 4(P + 1) cycles, 148 at P = 36. The chain is one-way,
so the extra register on every hop changes no result, and each cluster
boundary is a register-to-register path.

At the chain ports the cost belongs to the event that was on the event and
valid signals one cycle earlier, and the best cost and distance to the event
that was there two cycles earlier. The best is meaningful only for the last
event.


Reference layout
================

For a reference of L levels (a multiple of 4, from 4 to 8,192) and N = 4P:

::

   T  = ceil(L / N)                 tiles
   R  = L - (T - 1) * N             real levels in the last tile (4 to N)
   Rc = R / 4                       real levels per cluster in the last tile

Tiles before the last fill every PE. In the last tile, cluster c has Rc real
levels in its PEs 0 to Rc - 1 and the rest are pass PEs. Spreading the last
tile evenly over the four clusters keeps every bank at exactly L/16 words,
so a full reference fills each 512-word bank for any P from 24 to 36. At
P = 36 the full reference takes T = 57 tiles, and the last tile holds 128
levels, 32 in each cluster. Chain order is ``u_cluster0`` first. PE k of
cluster c holds

::

   pos = t*N + c*P + k              for t < T - 1
   pos = (T-1)*N + c*Rc + k         for t = T - 1 and k < Rc

and that level is stored in bank c, word t*P/4 + k/4, byte k mod 4. The host
writes the banks through the ``REFERENCE`` window of the register map.

.. list-table:: Layout examples for L = 8,192
   :header-rows: 1
   :widths: 22 13 13 13 39

   * - PE_COUNT
     - T
     - R
     - Rc
     - Example positions
   * - 36 (N = 144), the design
     - 57
     - 128
     - 32
     - Position 1,000 is tile 6, cluster 3, PE 28, so bank 3, word 61,
       byte 0. The last tile starts at 8,064, and cluster c holds 8,064 +
       32c to 8,095 + 32c in PEs 0 to 31 (words 504 to 511). PEs 32 to 35 of
       every cluster are pass PEs. Position 8,133 is cluster 2, PE 5, so
       bank 2, word 505, byte 1.
   * - 32 (N = 128)
     - 64
     - 128
     - 32
     - Position 1,000 is tile 7, cluster 3, PE 8, so bank 3, word 58,
       byte 0. Position 8,191 is bank 3, word 511, byte 3. No PE is a pass
       PE.

At P = 36, a best at cluster 2, PE 5 of the last tile reaches the chain end
with a distance of 58 (PEs 6 to 31 of cluster 2 and PEs 0 to 31 of cluster
3, the pass PEs not counting). The decision gives 8,191 - 58 = 8,133, the
position above. A shorter reference works the same way. With L = 1,000 at
P = 36 there are 7 tiles, R = 136 and Rc = 34, so the last tile holds
positions 864 + 34c to 897 + 34c in cluster c.


Tile loading
============

Tile control starts every tile load with a token that travels down the chain
with the events. ``chain_in_load`` is high for one cycle, with
``chain_in_restart`` set to start again at tile 0 and ``chain_in_load_levels``
giving the number of real levels per cluster in the tile being loaded (P, or
Rc for the last tile). The token leaves each cluster unchanged, with the
latency of an event.

A cluster's loader starts when the token leaves the cluster's input
register. On a restart it sets its word pointer to 0. It then reads P/4
words from port 1 of its bank at the pointer, advances the pointer by P/4,
captures each word in the cycle after its read and shifts the P levels into
the shadow registers. Levels with an index of ``load_levels`` or more get the
pass flag. The shadow chain has its own clock gate, enabled only while
shifting, and a load takes at most P/4 + P + 4 cycles (49 at P = 36).

In the last tile of a full reference the loader reads words 504 to 512. The
9-bit address wraps, so word 512 is read from word 0, and its levels (index
32 to 35) are all pass levels, so its contents don't matter.

The token for tile t + 1 leaves tile control 64 cycles after event 0 of tile
t. By then event 0 has passed every PE of a cluster (P + 1 = 37),
so every PE has already moved its shadow level into its current level, and
the load ends at least 192 - 49 = 143 cycles before event 0 of tile t + 1
arrives.


Tile control and the chunk schedule
===================================

A chunk runs as T tiles back to back. Event i of tile t is driven into the
chain at cycle S + 256t + i, where S is the chunk's start. Each event carries
the first flag on i = 0 and the last flag on i = 255. Tile control reads the
chunk's level word i/4 from the event store one word per four cycles (64
reads a tile) and sends the events on consecutive cycles.

.. list-table:: One chunk, relative to its start S
   :header-rows: 1
   :widths: 45 55

   * - What
     - Cycle
   * - Event i of tile t on ``chain_in`` of ``u_cluster0``
     - S + 256t + i
   * - Load token for tile t + 1 (t + 1 < T)
     - S + 256t + 64
   * - Restart token for the next chunk
     - S + 256(T - 1) + 64
   * - Take of the next chunk, when it starts back to back
     - S + 256T - 5
   * - Event i of tile t on ``chain_out`` of ``u_cluster3``
     - S + 256t + i + 4(P + 1)
   * - Spill write of entry i from tile t
     - about S + 256t + i + 4P + 6
   * - Spill read of entry i for tile t + 1
     - about S + 256(t + 1) + i - 2
   * - Tile t's best on ``chain_out`` of ``u_cluster3``
     - S + 256t + 4P + 261
   * - Result written into the result queue (last tile)
     - S + 256T + 4P + 8

The spill is written and read in the same cycle at different addresses. An
entry is read at least 256 - 4P - 8 cycles (104 at P = 36) after it was
written and before it is written again, and in a cycle with both the read
address runs about 4P + 8 entries ahead of the write address. The two never
meet for any P from 24 to 36. The spill holds D in bits 15:0 at address i.
Tile 0 feeds 0xFFFF instead of a spill entry.

Every last tile sends the restart token 64 cycles after its event 0, whether
or not the next chunk is known yet. The shadow levels then hold tile 0 until
the next first flag, however long the engine waits, and the reference can't
change before the engine has gone idle and started again. A chunk starts in
one of two ways.

* Back to back. If, at event 252 of the current chunk's last tile, ``run`` is
  set, a chunk is READY and a result queue entry is free for it, tile control
  takes that chunk (``chunk_take``) and drives its event 0 at S + 256T, right
  after the current chunk.
* From waiting. Otherwise tile control waits, and takes the next chunk as
  soon as ``run`` is set, a chunk is READY and an entry is free. Event 0
  follows five cycles after the take.

An engine start is ``run`` set while the engine is idle, which includes the
first start after a reset. It sends a restart token at once and takes no chunk
for ``START_WAIT`` = 6P + 32 cycles (248 at P = 36), so tile 0 is always
loaded from the current bank contents. ``START_WAIT`` covers the loads of all
four clusters, the last of which ends at most 3(P + 1) + 1 + P/4 + P + 4 =
4.25P + 8 cycles (161) after the token. The restart token of a last tile comes
at least 192 cycles before the next event 0, which is more than a load needs.

The result queue holds two entries, and a chunk counts against it from its
take until its result leaves the queue. Tile control takes a chunk only when
fewer than two entries are used or promised, so the queue can never overflow.
Clearing ``run`` stops the engine after the current chunk, whose result still
arrives. A chunk taken in the cycle in which ``run`` is cleared runs to
completion. Setting ``run`` again before the engine has stopped simply
continues.

``THRESHOLD``, ``MIN_MAD``, ``REF_LENGTH`` and the two eject bits of
``CONTROL`` are sampled when the chunk is taken, five cycles before its event
0 is driven, and hold for the whole chunk. ``REF_LENGTH`` can change only
while the engine is idle, so the restart token and the chunk always see the
same length.

Chunk time
----------

``CHUNK_CYCLES`` counts from the cycle in which event 0 of tile 0 is driven
(cycle 0) to the cycle in which the result is written into the result queue.
With the latencies above it is

::

   CHUNK_CYCLES = 256*T + 4*P + 8

which gives 14,744 cycles (179 us) for the full reference at P = 36 (T =
57), against the specification's limit of 26,000. When READY chunks keep
coming, a chunk starts every 256T cycles (14,592), which is about 5,650
decisions per second against the required 3,100. The testbench's sustained
workload (``+test=workload``) reads ``CHUNK_CYCLES`` after every result and
reports the largest as ``FIGURE chunk_cycles``. It measured 14,744, the
value of the formula.

Size
----

The specification estimates a cluster at about 16,500 cells and the top's
own logic at about 13,000, about 79,000 placed cells in all. The locked
``cells`` limits (33,000 for a cluster, 26,000 for the top) are ceilings at
twice those estimates. They guard against runaway growth, since synthesis
settings alone can move a count by about half, and are not a size target.

The top's own logic synthesizes to 6,782 cells, about half its estimate, and
we plan the top at about 6,800 cells from here on. The estimate was made
before the top's units were designed. In this design the events, the
normalized chunk and the spill column live in SRAM, the normalizer works
serially with one accumulator and a 13-cycle shift-add multiply, and the
decision keeps one running best, so the top is mostly control and narrow
datapaths. Nothing was added to reach the old figure, and no function was
cut.

.. list-table:: Cell counts (synthesized with scan flops not yet swapped
   in; placed counts without taps, fill, decap and antenna diodes)
   :header-rows: 1
   :widths: 28 18 14 20 20

   * - Level
     - Estimate
     - Ceiling
     - Synthesized
     - Placed
   * - ``pe_cluster``
     - 16,500
     - 33,000
     - 16,235
     - 19,410
   * - ``read_until_filter``, own logic
     - 6,800 (was 13,000)
     - 26,000
     - 6,782
     - 12,329
   * - Whole block, four clusters and the top
     - 72,800 (was 79,000)
     -
     - 71,722
     - 89,969

The synthesized counts are the sign-off command's ``synth_cells`` of the runs
recorded in ``runs/signoff.csv``, and the placed counts come from
``make cell-counts`` on the same routed databases. Placement adds the clock
trees, port buffers, the repair's buffers and the hold cells. That is about
a fifth more cells in a cluster, and nearly twice the top's own count,
because the top's nets cross the die and every port and hold path gets its
buffer. The placed total of 89,969 stands against the specification's
"about 79,000 placed cells", which counted the estimates as placed cells.


Decision and result
===================

The decision registers each tile's best from ``u_cluster3`` and turns the
distance into a position:

::

   tile position = last real position - best_distance
   last real position = t*N + N - 1           for t < T - 1
                      = (T-1)*N + R - 1       for the last tile

The chunk's best starts as {0xFFFF, position 0}, and a tile replaces it only
with a strictly lower cost, so the earliest tile wins a tie. Because real
costs are below 0xFFFF, the first tile always replaces the start value. After
the last tile the decision forms

::

   match = best_cost <= THRESHOLD
   flat  = mad < MIN_MAD
   eject = eject_enable and not stale and (flat ? eject_flat : match == eject_on_match)

with the values sampled at the chunk's take, and writes the 48-bit result
into the queue three cycles after the last tile's best leaves ``u_cluster3``.
If ``eject`` is set, a one-cycle ``eject_valid`` with the chunk's channel
goes to the macro in the same cycle, from registers beside its pins, so the
eject never waits for the host. The eject is decided one cycle before the
write, and the word's stale bit one cycle later, so a read start that arrives
in between gives a word with both eject and stale set. The result word and
the rules of ``result_valid`` and ``result_ready`` are in the interface
specification.
The word's stale bit is frozen when it is first presented, the sequence
number counts results modulo 8 from 0 after a core reset, and the eject bit
says whether the command was sent.

The stale state of a chunk is kept in two places. While its slot holds it,
the slot table keeps the bit and shows it on ``chunk_stale``. Tile control
copies it at ``chunk_take`` and from that cycle on also sets it on every
``read_start_seen`` of the chunk's channel, until the result is written. The
copy matters because the slot is released after its last replay read, about
4P + 12 cycles before the result is written, and may already hold a new read
by then. The result queue then marks its entries that have not yet been
presented, and the value written into the queue includes a read start seen in
the same cycle.


Control
=======

The register port is a four-phase handshake on ``cfg_clk`` (20 MHz,
asynchronous to ``clk``). The front end (``config_port``) forwards a host
request to the core as a level, with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` copied into registers that it holds until the core answers.
The level crosses into ``clk`` through a two-flop synchronizer, the core
performs the access and raises its acknowledge level, and that level crosses
back through a two-flop synchronizer. Address and write data cross as
qualified data.

Either reset can clear one side of the handshake while the other still
holds it, so the front end keeps its own record of the access. It forwards a
request only once it has seen the acknowledge level low, drops the forwarded
level as soon as it sees the level high, and raises ``cfg_ack`` one edge
later, with the read data, only if ``cfg_req`` has been high since the
forwarding. An acknowledge therefore always answers the request that is up,
once, even when a core reset makes the core perform the access a second
time, or a configuration reset makes the front end forward a held request
again. The core's read data register has no reset, so an acknowledge that
was crossing when a core reset came still brings its own data. The front end
waits two edges after each drop, and after its own reset, before it forwards
again, so that the synchronizer shows a level sampled after the last access
that the core could still start.

The configuration and status registers sit in the core domain. A reference
write goes from ``control`` to ``u_cluster0`` as ``ref_in_*`` with a one-hot
``ref_in_select`` (1 << bank). Each cluster writes its bank through port 0
when bit 0 of the select is set and passes the write on one cycle later with
the select rotated right by one (bit 0 moves to bit 3). The copies take no
parameter, so every cluster sees its own bank as bit 0. A plain shift would
make ``ref_out_select[3]`` a constant output of the hardened cluster, with no
timed path across its hop. The rotation keeps every output live and changes
no write, because a select bit reaches bit 0 only in its own cluster.

The core raises its acknowledge level for a ``REFERENCE`` write 12 ``clk``
cycles after the access (``REFERENCE_SETTLE_CYCLES`` in ``control``), when the
word is in its bank even in ``u_cluster3``, so a write that was acknowledged
is never lost to a core reset. The write reaches the last bank six cycles
after the access, so the count leaves margin. Reference and length writes are
refused unless the engine is idle (``run`` clear and the last chunk finished).
Since tile loads happen only while the engine is not idle, bank port 0 writes
and port 1 reads never overlap.


Raw pass-through
================

The other half's 72-bit raw-sample bus enters on the west edge and leaves on
the east edge through exactly two flop stages, so ``raw_out`` is ``raw_in``
delayed by two ``clk`` cycles and the outside path from the west launch flop
to the east capture flop is three cycles. Stage A sits beside the west pins
and stage B beside the east pins, and the 2.9 mm between them runs on met5
over the lower cluster row. The flops have no reset, so the bus keeps flowing
through either reset. They are scan flops like all others, so in scan shift
``raw_out`` carries scan data.

A met5 wire of 1.6 um x 2,900 um has about 52 ohm and 0.26 pF (plate and
edge capacitance from the technology LEF), so one strong driver drives it in
well under a nanosecond and no repeater is needed over a cluster. The stage A
to stage B path has the whole period less the uncertainty, 9.64 ns.

Each crossing is driven by two inverters in series, the second a
``clkinv_16``, at the west end of the lower cluster row, and held to met5 by
the router.
Extracted, a straight crossing with free tracks beside it comes to 0.26 pF,
and one that the router packs beside its neighbours or takes partly on
lower layers reaches 0.47 pF. A ``clkinv_16`` rises about 1.27 ns a
picofarad at ss_n40C_1v60, against 1.95 for a ``clkbuf_16``, so the worst
crossing reaches stage B with 0.63 ns of slew there, inside the SDC's
0.75 ns.


Resets
======

Both resets are active low, asserted asynchronously and released through a
two-flop ``reset_sync`` in their own domain. ``test_mode`` bypasses both
synchronizers. The clusters take the synchronized core reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Core reset (``rst_n``) alone
     - Configuration reset (``cfg_rst_n``) alone
   * - Engine, slots, normalizer, chain control, result queue
     - cleared, engine idle, every slot FREE, queue empty
     - keep running
   * - Registers
     - every register back to its reset value, ``STATUS.core_reset`` set,
       ``DROPPED``, ``CHUNK_CYCLES`` and the sequence number 0
     - keep their values
   * - SRAM contents
     - kept, so the reference survives, but ``REF_LENGTH`` returns to 8,192
     - kept
   * - Macro port
     - ``eject_valid`` low, ``eject_channel`` kept, event words ignored
     - unaffected
   * - Result port
     - ``result_valid`` low, ``result_data`` kept, results in the queue are
       lost
     - unaffected
   * - Register port
     - no access performed while in reset. An access performed before it can
       still be acknowledged during or after it, and a request that the core
       has not performed before the reset is performed after it
     - front end cleared (``cfg_ack`` 0, ``cfg_rdata`` kept), a request held
       across it is performed again after it
   * - Raw pass-through
     - unaffected (no reset)
     - unaffected

Flops that drive SRAM address, data and mask pins have no reset. An
asynchronous reset assertion can then only drop the SRAM enables, and never
changes an address or data bit under a write in progress, so a kept
reference word can't be corrupted. The readout macro and the host link sample
their inputs at every edge, also under a core reset, so ``eject_channel`` and
``result_data`` have no reset either, and the reset drops only
``eject_valid`` and ``result_valid``. A command or word taken at an edge
under the reset is then whole. Chain valid, first, last and token flags
are reset. Cost, level and shadow registers need no reset, since each tile
starts from the first flag and a restart token reloads tile 0 before any
chunk.

The register port's read data follows the same rule under a configuration
reset. A host that is not reset with ``cfg_rst_n`` samples ``cfg_ack`` and
``cfg_rdata`` at every ``cfg_clk`` edge, also under the reset. A reset that
cleared both would clear their bits at different times (at ss_n40C_1v60 some
data bits clear about 1.1 ns before ``cfg_ack``), and the host could then
complete a read with part of the word cleared. ``cfg_rdata`` therefore has
no reset and is loaded only at the edge at which ``cfg_ack`` rises for a
read, and the reset clears only ``cfg_ack``.


Memories
========

.. list-table:: SRAMs
   :header-rows: 1
   :widths: 22 26 22 15 15

   * - Instance
     - Macro
     - Contents
     - Port 0 (read/write)
     - Port 1 (read)
   * - ``u_cluster0`` to ``u_cluster3``, ``u_reference_bank.u_sram``
     - sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.54 um)
     - the cluster's levels, four a word
     - host writes
     - tile loads
   * - ``u_capture.u_event_store.u_event_store0.u_sram`` and
       ``u_event_store1.u_sram``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - slots 0 to 3 and 4 to 7
     - capture writes, normalizer write-back
     - normalizer reads, replay
   * - ``u_tile_control.u_spill.u_sram``
     - sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.5 um)
     - one column of 256 costs
     - chain-end writes
     - reads for PE 0

Every SRAM sits behind a wrapper (``sram_512x32``, ``sram_256x32``) that
handles the active-low selects and gives each port a clock gate of its own,
enabled by that port's select. The macro's Liberty draws the same clock pin
energy on every edge whether the port is selected or not (about 4.6 mW a
macro at 82.5 MHz with both pins running), so a port's clock now runs only in
the cycles of its accesses. A reference bank is read for 9 cycles a tile and
written only while the host loads the reference. The spill runs only while
tiles run. An event store's port 1 reads about one cycle in four of a chunk
and for the normalizer, and its port 0 writes captured events and
normalized levels. The gates
take ``scan_en`` as their test enable. The selects come from registers in
the cluster, from the port arbitration in the event store and from tile
control's spill enables. Read data and the capture registers keep the
ungated clock, and the capture register still loads only in the cycle after
a read, so no register sees a different value.

A core reset is asserted asynchronously and clears the selects at once. A
select that falls just before a clock edge could leave the macro a clock
pulse too short for its input registers, and for a write that could put data
into another word. Only the reference banks must keep their contents across a
core reset, so the bank's write port takes its gate enable from a copy of the
write select without asynchronous reset. That copy changes only just after a
clock edge, so the bank always sees a full pulse, with its chip select still
dropped at once by the reset. The event stores and the spill hold nothing
that outlives a core reset, and a cut read only spoils data that is then
thrown away.
The macros give read data after the falling clock edge, and their model drives
it unknown between reads. Each read port therefore has a capture register
beside the output pins that loads only in the cycle after a read, and read
data is valid from that register one cycle after the read request. The read
data reaches the capture register about 6.3 ns after the clock edge at ss,
which at 10 ns leaves about 3.3 ns for the wire and the register's setup.
The kit has typical Liberty only for these
macros, so SRAM timing and power figures are estimates. The constraints time
them at every corner with a derate of 10% either way, in place of the 5% of
the standard cells, and every SRAM path must also meet with the larger
reserve of section SRAM timing reserve. Their address and mask pins carry a 0.04 ns slew limit
that no standard cell meets, and these pins are listed with that reason in the
sign-off configuration. Below, the SRAMs go by their short names
(``u_event_store0``, ``u_spill``).


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 10.0 ns (100 MHz)
     - everything except the register port's front end
   * - ``cfg_clk``
     - 50 ns (20 MHz), asynchronous to ``clk``
     - register port front end and its synchronizers

The two modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(both 1), with both clocks at 40 ns (25 MHz) in ``shift``. Setup uncertainty
is 0.36 ns and hold uncertainty 0.05 ns in both modes. The block works from
-40 C to 100 C, so timing is signed off at both ends of that range, with 5%
OCV: setup at ss_100C_1v60 and ss_n40C_1v60, hold at ff_n40C_1v95 and
ff_100C_1v95, and every check at all five corners with tt_025C_1v80.

At 1.60 V most cells' rising outputs are slower at -40 C than at 100 C and
their falling outputs faster, but the full adder's carry falls 24% slower
(``fa_2`` COUT 0.68 to 0.84 ns at middle load), and that carry chain is the
PE's difference and add. Release 3.0, repaired at ss_100C_1v60 alone, missed
setup at ss_n40C_1v60 by 0.59 ns in the cluster and 0.67 ns at the top (the
core reset's recovery). The flow therefore synthesizes at ss_n40C_1v60, and
from the clock tree on every stage loads the four slow and fast corners, so
that repair sees setup at both ss temperatures and hold at both ff ones. The
cluster is placed at ss_100C_1v60: at ss_n40C_1v60 the electrical repair
inside timing-driven placement added 10% of cell area and took the placed
utilization over the floorplan's bound. Hold gains at 100 C, where the data
cells slow more than the clock buffers at 1.95 V, so ff_n40C_1v95 stays the
hold corner that binds.

The only paths between the clocks are the request and acknowledge levels,
which enter two-flop synchronizers, and the qualified address, write data and
read data. Every one of them is bounded with ``set_max_delay
-ignore_clock_latency`` 10.0 ns and has no hold check. The bound is one
``clk`` period, shorter than the two ``clk`` edges that the request needs to
pass its synchronizer, so the qualified data has settled before the core uses
it. On the way back the front end takes the read data one ``cfg_clk`` edge
after it drops its request. The core can still start an access (a repeat
after a core reset) if it sampled the request before the drop, at the latest
10 ns plus two ``clk`` periods after it, so the read data has settled for the
10 ns of its own bound when the ``cfg_clk`` period is at least 2 x 10 ns plus
two ``clk`` periods. That is 40 ns at 10.0 ns, and 44.24 ns at 12.12 ns,
against the 50 ns of ``cfg_clk``. The top testbench checks the margin on RTL
at every read that the front end takes (``make check-read-crossing``).

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the ``clock_gate``
wrapper. They switch the PE groups, the PE levels and the shadow chain in
each cluster, the slot registers, the normalizer's accumulators and the
configuration registers, and their test enable is ``scan_en``, so every flop
is clocked while the chains shift.

Clock gates of the PE array
---------------------------

The engine runs about 14,700 cycles of every 26,600 at the specified rate of
3,100 decisions a second, and waits for the rest. A PE has 95 flops. Nine of
them hold the shadow level behind the shadow chain's gate, and in release 1.1
the other 86 took ``clk`` in every cycle, busy or not, 3,096 flops a cluster.
The PE array is therefore gated in two ways, neither of which changes any
value that a register holds in any cycle.

*Group gates.* The P PEs of a cluster form six groups of six, PEs 6g to
6g + 5 in group g, and each group has one clock gate for 77 flops of each PE
(valid, first, last and event of the pipeline, difference, cost, diagonal,
best cost and distance, the last-event flag and the pass copy for the best). Its
enable comes from a quiet counter beside the cluster's input registers.
Stage 0 is the input register, and stage k + 1 the output registers of PE
k. In every cycle in which stage 0 differs from stage 1 in valid, first,
last or event, or either of them is valid, the counter is cleared, and
otherwise it counts up and saturates at P + 3. A core reset clears it
asynchronously with the chain flags, so every group is enabled while the
registers without reset shift as they did before. Once stage 0 and stage 1 have
been equal and not valid for n cycles, stage k is constant from k - 1
cycles later. No valid event is then left in PE j or ahead of it, so its
cost, diagonal and best no longer load, its difference is formed from a
constant event and level, and its level does not switch. Every register of
PE j then loads its own value at each edge once the counter has reached
j + 1. Group g is enabled while the counter is below 6g + 8, two more than
its last PE needs, and also by the clearing condition itself, so that a new
value in stage 0 reaches stage 1 at the next edge, before the cleared
counter shows it. A bound of 6g + 6 is the least that passes every testbench
run with the assertion below, and 6g + 5 fails it at PE 5. The cost, best and
token inputs are used only with a valid event or by the loader, so they do not
enter the counter. For example, when
the last event of a chunk enters the input register of ``u_cluster0`` in
cycle c, the counter is cleared in cycles c and c + 1, reads 1 in c + 3 and
8 in c + 10, so group 0 stops at c + 10 and group 5 at c + 40. Only the
input registers, the counter and the loader then take the clock until the
next restart token. These ungated flops are the input registers, the
reference write registers, the counter, the loader with its token delay and
token outputs, and the bank's read capture, so a restart token after any
wait still reaches every cluster's loader and output.

*Level gates.* A PE's level and pass flag load only when the upstream event
register holds a valid first event, once a tile. Each PE has a clock gate of
its own for these nine flops, with that condition as its enable, in place
of a hold multiplexer. It hangs on the cluster's clock rather than on its
group's gated clock, so no flop is more than one gate deep. With the level
gate below the group gate the cluster's insertion grew from 2.46 to 3.08 ns
at ss, and from 2.46 to about 2.67 ns with it beside.

The enables are decoded from flops only, so the latch's setup is an ordinary
path of a few nanoseconds.
Clock tree synthesis builds through every gate. The 36 level gates and the
six group gates each start a branch, and the tree builder balances them
against the ungated input registers and the loader. The gates' setup and
hold are timed at sign-off like any other path.

An assertion in ``pe.v`` checks in every RTL run of both testbenches, in
two states at sign-off and in four states in ``make check-four-state``,
that whenever a group's gate is closed, each of the 77 group-gated flops of
each of its PEs already holds the next value that the PE will use. Valid,
first, last and the last-event flag are compared in every cycle, event and
difference while a valid event arrives, cost and diagonal on a valid event,
the pass copy ahead of a best update, and the best on the last-event flag.
At no other time does the PE use them. The event registers have no reset,
so in four states they stay unknown until an event reaches them, and an
unconditional compare would fail there although nothing is lost. A level
gate passes exactly the edges on which the hold multiplexer would have
loaded, and the shadow flops keep their own gate, so neither is part of the
check. A bound that is too small therefore fails a run at the first cycle
in which the gate would drop a change that the PE uses, even where the
value would not reach a port (``make check-four-state-bad`` closes the
groups three cycles early). The check cannot see an enable that is wider
than needed (any bound from 6g + 6 up gives the same values, and so does an
enable held high), or the netlist, where equivalence compares gated with
gated logic.

A second check sees the enable itself. The cluster testbench, built a second
time with ``CHECK_GROUP_GATES``, keeps its own copy of stages 0 and 1 and of
the quiet count from the chain inputs alone, and requires each group gate's
enable to equal the plan's (input moving, or count below 6g + 8) in every
cycle, so an enable that is wider or narrower than the plan's fails a run.
It reaches inside the design, which the design's own testbench must not do,
so it runs as a second bench of the sign-off configuration, for coverage and
mutants, and not on netlists or at a release.


Scan
====

All flops are mux-D scan flops, swapped in after the floorplan and stitched
by location after a first global placement. There are eight chains.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 14 14 72

   * - Chain
     - Clock
     - Path
   * - 0 to 3
     - ``clk``
     - ``scan_in[i]``, chain i of ``u_cluster0``, then of ``u_cluster1``,
       ``u_cluster2`` and ``u_cluster3`` in chain order, then top flops near
       the chain's turn, to ``scan_out[i]``
   * - 4 to 6
     - ``clk``
     - top ``clk`` flops, balanced between the three chains
   * - 7
     - ``cfg_clk``
     - the register port's front end

At P = 36 a cluster has 3,603 flops, about 900 in each of its chains, so
chains 0 to 3 are the longest at about 3,800 flops with their top flops.
Shifting one pattern takes about 150 us at 25 MHz. The scan ports of a cluster
sit beside its chain ports, so scan wiring follows the chain hops. No chain
mixes ``clk`` and ``cfg_clk``, and the clusters and the top share one balanced
``clk``, so no lockup latches are needed. Each cluster declares its scan ports
in RTL, with the outputs tied low until stitching.


Floorplan
=========

Die and regions
---------------

The die is 3,000 x 1,890 um (1.59:1, long east-west). The clusters sit in a
2 x 2 serpentine with 40 um channels, the west column holds the engine's top
units, and the north strip holds the readout macro and the capture side. The
floorplan script reads the cluster's size from its abstract and places
everything from there, so the west column takes the width that the two
clusters, the column channel and the east margin leave.

::

   y=1890 +---------------------------------------------------+-------------+------+
          | u_event_store0     u_event_store1                 |  u_readout  |      |
          |        capture, normalizer                        |  and halo   |      |
   y=1380 +------------+----------------------+--+------------+-------------+      |
          |  u_spill   | u_cluster0 (R0)      |  | u_cluster1 (R0)          |      |
          |            |                      |  |                          |      |
          |  tile  ----|-> in ------> out ----|->|-> in ------> out --------|--+   |
    y=730 |  control   +----------------------+  +--------------------------+  |   |
          |     ^------|-- out <------ in <---|<-|-- out <------ in <-------|--+   |
          |  decision  | u_cluster3 (R180)    |  | u_cluster2 (R180)        |      |
          |  control   |                      |  |                          |      |
          |  stage A ==|===== raw band on met5 ==============================|=> B  |
     y=40 +------------+----------------------+--+--------------------------+------+
          |  south margin: result, register port, clocks, resets, scan             |
      y=0 +------------------------------------------------------------------------+
          x=0         x=660                x=1780 x=1820                x=2940  x=3000

.. list-table:: Regions
   :header-rows: 1
   :widths: 22 26 52

   * - Region
     - Extent (um)
     - Contents
   * - South margin
     - y 0 to 40
     - south pins, the root of the ``clk`` tree
   * - Lower cluster row
     - y 40 to 690
     - ``u_cluster3`` (x 660 to 1,780) and ``u_cluster2`` (x 1,820 to
       2,940), both R180
   * - Row channel
     - y 690 to 730
     - clock branches to the four cluster clock pins
   * - Upper cluster row
     - y 730 to 1,380
     - ``u_cluster0`` (x 660 to 1,780) and ``u_cluster1`` (x 1,820 to
       2,940), both R0
   * - Column channel
     - x 1,780 to 1,820
     - ``clk`` trunk, hops 0 to 1 and 2 to 3 cross it
   * - West column
     - x 0 to 660, y 40 to 1,380
     - ``u_spill`` in the upper part, tile control and the spill's
       registers at the mouth of the row channel, decision, result queue,
       control, register port front end and raw stage A in the lower part
   * - East margin
     - x 2,940 to 3,000
     - raw stage B, hop 1 to 2, strap ends
   * - North strip
     - y 1,380 to 1,890
     - ``u_readout`` with its halo, the event stores, event capture, slot
       table and normalizer

The widths add up as 660 + 1,120 + 40 + 1,120 + 60 = 3,000 um and the
heights as 40 + 650 + 40 + 650 + 510 = 1,890 um. The spill (479.78 um) is
centred in the west column with about 90 um of routing on each side. The
north strip is the macro (450 um) and its 20 um halo, plus 40 um between the
halo and the upper row for the registers beside the macro's pins. The east
margin takes the 72 stage B flops, a pair of met4 straps and the 109 wires of
hop 1 to 2, which leaves it about 160 vertical tracks on met2 and met4.

.. list-table:: Macro placement (lower-left corner of the placed outline)
   :header-rows: 1
   :widths: 24 20 18 38

   * - Instance
     - Orientation
     - Origin (um)
     - Reason
   * - ``u_cluster0``
     - R0
     - (660, 730)
     - chain inputs face the west column
   * - ``u_cluster1``
     - R0
     - (1,820, 730)
     - inputs face ``u_cluster0``'s outputs across the column channel
   * - ``u_cluster2``
     - R180
     - (1,820, 40)
     - inputs face east, into the east margin below ``u_cluster1``'s
       outputs
   * - ``u_cluster3``
     - R180
     - (660, 40)
     - inputs face ``u_cluster2``'s outputs, outputs face the west column
   * - ``u_readout``
     - R0
     - (1,940, 1,440)
     - abuts the north edge, its east edge in line with ``u_cluster1``'s
   * - ``u_spill``
     - MX
     - (90.19, 922.91)
     - read data pins face south, towards tile control at the channel
       mouth
   * - ``u_event_store0``
     - MX
     - (314.71, 1,453.99)
     - read data pins face south, towards the engine
   * - ``u_event_store1``
     - MX
     - (1,116.95, 1,453.99)
     - read data pins face south, towards the engine

Every macro of the top has a 20 um halo without cells, kept by the tap cells
and by a placement blockage over the macro and its halo. The SRAMs have pins
on all four edges (``clk0`` of the 512-word macro on the west, some ``addr1``
bits on the south), so the scripts read pin sides from the LEF and every SRAM
keeps routing room on all sides. The spill ends 60 um below the north strip.
The event stores sit 20 um below the north edge, 120 um apart, with the east
one 120 um west of the readout macro's halo and 74 um of the north strip below
them. Their origins in the table are these positions snapped to the placement
grid. The three SRAMs of the top are turned MX, chosen by the script from the
``dout1`` pins of the LEF, so that their port 1 read data, which feeds the
replay, the normalizer and the spill return, faces south towards its capture
registers.

No top signal crosses the readout macro or its halo on any layer. Its digital
pins are on its south edge, and the registers beside them sit in the 40 um
strip below the halo. The macro's analog pins are on its north edge at the
die edge, and ``analog_vref``, ``analog_ibias`` and ``analog_monitor`` are
top pins on met4 placed 1.25 um east of them, in the gap that the macro's
obstruction leaves around each pin.

Cluster outline
---------------

Cluster utilization is the standard-cell area after scan over the cluster's
core less its bank and the bank's 20 um halo. The floorplan script computes
it from the synthesized netlist, counting every flop as its scan flop, and
sizes the core width so that the cells fill 50% of that area. The height is
fixed at 650 um by the top's rows. The sign-off command's own utilisation
figure also counts the bank and the tap cells and reads about 70%, so the
floorplan check measures ours.

.. list-table:: Cluster outline at P = 36
   :header-rows: 1
   :widths: 46 54

   * - Quantity
     - Value
   * - Cells at synthesis
     - 16,236
   * - Cell area with scan flops
     - 187,681 um² (about 11.6 um² a cell)
   * - Placement area for 50%
     - 375,362 um²
   * - Bank with its 20 um halo
     - 723.1 x 456.54 um, 330,124 um²
   * - Core height
     - 650 um less 2 rows (5.44 um) on each side, 234 rows, 636.48 um
   * - Core width
     - (375,362 + 330,124) / 636.48 = 1,108.4 um, rounded up to a site,
       with 11 sites (5.06 um) on each side and the outline rounded up to
       10 um
   * - Outline
     - 1,120 x 650 um
   * - Core
     - 1,109.52 x 636.48 um, 706,187 um²
   * - Placement area
     - 706,187 - 330,124 = 376,063 um²
   * - Utilization
     - 49.9%

The outline is fixed at RTL freeze. The floorplan check holds the measured
utilization between 47% and 56%, since placement repair adds buffers. A
cluster of 1,120 um leaves the west column 660 um wide, which is enough for
the spill and the nets that pass it.

In the cluster's R0 frame the bank is placed MX at (218.11, 204.15), centred
east-west, with its halo reaching the core's north edge. The script turns
it by its ``dout1`` pins, so its port 1 read pins face south, towards the
loader and the PEs, and its write pins face north, where about 29 um up to
the outline is left for routing them round the bank. The PEs fill the band
south of the bank and the two regions beside it, and their scan chains run
in four bands from south to north, each from ``scan_in`` on the west edge to
``scan_out`` on the east edge.

.. list-table:: Cluster pins (R0 frame)
   :header-rows: 1
   :widths: 40 12 14 34

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``chain_in_*``, ``ref_in_*``, ``scan_in[3:0]`` (109 pins)
     - west
     - met3
     - from 20 um above the south edge at a 2.04 um pitch, up to 240.3 um
   * - ``chain_out_*``, ``ref_out_*``, ``scan_out[3:0]`` (109 pins)
     - east
     - met3
     - each at the height of its input partner
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - south
     - met2
     - from the middle (x = 560 um) eastwards, 10.12 um apart
   * - ``VDD``, ``VSS``
     - over the core
     - met4
     - the cluster's straps

A hop carries 59 chain wires, 46 reference write wires and 4 scan wires.
Because every output sits at the height of its input, hops 0 to 1 and 2 to 3
are straight horizontal wires of about 40 um across the column channel.
With the lower row turned R180, the pins of ``u_cluster2`` and ``u_cluster3``
end up near the row channel too, so hop 1 to 2 runs from ``u_cluster1``'s
east edge (y 750 to 970 um) down the east margin to ``u_cluster2``'s east
edge (y 450 to 670 um), between 80 and 520 um for each wire, and both ends of
the chain meet tile control at the west mouth of the row channel. No hop
needs tracks along the 40 um column channel, which carries only the ``clk``
trunk and a few top nets.

Pins at the top
---------------

The raw bus pins are on met3 at a 3.4 um pitch, ``raw_in`` on the west edge
and ``raw_out`` on the east edge, from y = 240 um up to 481.4 um. The raw
band over the lower cluster row holds no top met5 strap between y = 160 and
478 um, so the 72 wires can run on met5 at the 3.4 um pitch (244.8 um) with
clearance on both sides. The result pins are on met2 along the south edge
below the west column from x = 20 um, followed by the register port from x =
230 um, ``cfg_clk`` and ``cfg_rst_n`` from x = 550 um and the scan pins from
x = 580 um. The ``clk`` pin is on the south edge under the column channel (x
= 1,800 um), with ``rst_n``, ``test_mode`` and ``scan_en`` beside it. The
analog pins sit on the north edge beside the macro's own, the ``VDDA`` pins
on the north edge beside the macro, and ``VDD`` and ``VSS`` are the met5
strap ends on the west and east edges.


Power grid
==========

Power estimate
--------------

The static drop budget is 3% per digital rail, split as 1.0% inside a
cluster and 2.0% in the top grid because the drops of the two levels add.
The sign-off command computes IR at the typical corner, so the budget is
18 mV for a cluster and 36 mV for the top at 1.8 V. The currents are an
estimate, derived as follows for the typical corner at 82.5 MHz.

* A clocked flop spends about 73 fJ a cycle. That is 40 fJ inside the
  flop's clock pin (``dfxtp_1``, rise plus fall, tt Liberty), 16 fJ for about
  5 fF of pin and wire on the clock net at 1.8 V, and 30% more for the clock
  tree. At 82.5 MHz that is 6.0 uW a flop.
* A logic cell output toggles about 0.25 times a cycle at about 17 fJ a
  toggle (internal energy plus 4 fF of load), 0.35 uW a cell.
* A cluster at P = 36 has 3,603 flops, of which the 324 shadow flops are
  gated, so about 3,300 are clocked every cycle, and 12,600 logic cells.
  That gives 19.7 mW of clock, 2 mW of flop outputs and 4.4 mW of logic,
  about 26 mW, or 1.6 uW a cell.

We use 1.6 uW a cell for both levels (the top has about 6,800 cells at
synthesis), each SRAM at 6 mW and the readout macro at 4 mW. The grid stays
sized on this busy estimate. The clock gates of release 2.0 lower the
average, not the worst cycle, since every gate is open while tiles run.

.. list-table:: Power budget (estimate, typical corner)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Consumer
     - Logic (mW)
     - Macros (mW)
     - Current at 1.8 V (mA)
   * - One cluster
     - 26
     - 6
     - 18
   * - Top's own cells and macros
     - 11
     - 22 (three SRAMs and the readout macro)
     - 18
   * - Whole die
     - 115
     - 46
     - 89

Straps
------

Sheet resistances are from the sky130 technology LEF: met1 0.125 ohm/sq,
met4 0.047 ohm/sq and met5 0.0285 ohm/sq, with via4 at 0.38 ohm a cut. VDD
and VSS straps run in pairs. The widths, pitches and positions below are
those of the power grid scripts of the two levels.

.. list-table:: Digital grid
   :header-rows: 1
   :widths: 10 8 11 10 21 40

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pair pitch (um)
     - Notes
   * - cluster
     - met1
     - horizontal
     - 0.48
     - one rail a row
     - standard-cell rails
   * - cluster
     - met4
     - vertical
     - 1.74
     - 84.83, VDD and VSS 3.4 apart
     - the cluster's supply pins. The pitch is an eighth of the distance
       between the bank's two ground columns and the width is that of a
       column, so pairs lie on the bank's west supply columns and a ground
       strap on its east ground column. One more VDD strap lies on the east
       power column. The straps on the columns (two of each net) are carried
       across the bank on them.
   * - top
     - met4
     - vertical
     - 5.0
     - 100, 10 apart
     - VDD at x = 40 + 100k um, over the top's rows. They stop at the macro
       halos and 5 um short of the SRAM edges, where met4 signal pins lie.
       The straps under the readout macro's supply stubs (200 um apart on
       its south edge) are carried across the halo to them.
   * - top
     - met5
     - horizontal
     - 5.0
     - 60, 10 apart
     - fed at both ends. Three pairs from y = 25 um, then pairs from y =
       480 um to 1,750 um, so none lies between y = 160 and 478 um (the raw
       band) or within 40 um of the north edge. Cut back at the readout
       macro's halo.

The met5 straps join the clusters' met4 pins and the SRAMs' met4 supply
stripes at every crossing. West of the readout macro the straps above the
halo's bottom end at the halo and are fed from the west edge only. The raw
band leaves a gap of about 335 um between straps of one net, so the strap on
either side serves about 197 um instead of 60 um. The band lies over the
reference banks of the lower clusters, where the load is about half that of
the PE band.

The estimate below takes the PE band at 3.8e-8 A/um² (a cluster's 14.4 mA
of logic current over its 376,063 um² of placement area).

.. list-table:: Static drop (estimate)
   :header-rows: 1
   :widths: 50 30 20

   * - Path
     - Model
     - Drop
   * - Top met5 strap across the die (3,000 um, fed at both ends, 60 um of
       the PE band's load)
     - J x 60 x r5 x L² / 8
     - 15 mV
   * - Top met5 strap beside the raw band (197 um of load, 1.9e-8 A/um²
       along its length)
     - J x 197 x r5 x L² / 8
     - 24 mV
   * - Top met5 strap in the north strip (1,920 um, fed from the west, logic
       and two event stores)
     - cantilever
     - 13 mV
   * - Cluster met4 over the raw band (335 um between met5 feeds)
     - J x 84.8 x r4 x s² / 8
     - 1.2 mV
   * - Cluster met1 rail between met4 straps (84.8 um)
     - J x 2.72 x r1 x p² / 8
     - 0.02 mV

The worst total is about 25 mV (1.4%) against 54 mV (3%), and the top's part
of it, 24 mV, is within its 36 mV share. The strap beside the raw band keeps
within that share up to about 1.6 times the estimated logic power. It carries
about 5.6 mA at its end, 1.1 mA/um against the technology LEF's 10.17 mA/um.
The cluster's drop is far below its share, so its strap pitch is set by the
bank's supply columns and uses about 4% of the met4 tracks.

Measured drop
-------------

The sign-off command measures the static drop at the typical corner, with
each SRAM at 6 mW and the readout macro at 4 mW as the specification states,
so both figures are estimates. The clusters' current reaches the top's
figure through their power in the top's configurations.

.. list-table:: Static IR drop at the peak workload (typical corner, estimate)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Release 2.1 (82.5 MHz)
     - Release 3.0 (100 MHz)
     - Limit
   * - ``pe_cluster``, fed where the top's met5 straps cross its met4
     - 3.7 mV (0.21%)
     - 3.7 mV (0.21%)
     - 18 mV (1.0%)
   * - ``read_until_filter``, fed at the met5 strap ends
     - 7.2 mV (0.40%)
     - 8.6 mV (0.48%)
     - 36 mV (2.0%)

The first layout run of the cluster read 16.8 mV, almost all of it at the
bank's own supply pin, where the command loads the bank's whole current at
one point. The cluster's figure now moves little with the clock, since the
bank's 6 mW is fixed and the cells' share is small. The top's rises with its
cells' and the clusters' power.

VDDA
----

The macro's analog supply ``VDDA`` never touches the digital grid. It enters
on two met5 pins (10 x 10 um) on the north edge, 40 um outside the macro on
each side, and runs on met5 from there to the macro's ``VDDA`` pins on its
west and east edges. The digital met5 straps stop at least 40 um below the
north edge (the last pair is at y = 1,750 um), so ``VDDA`` crosses none of
them. The macro's ``VDDA`` pins must therefore lie within 40 um of its north
edge (they are 4 to 14 um below it).


Clock tree
==========

The ``clk`` pin sits on the south edge under the column channel (x = 1,800
um). Its trunk runs north up the column channel to the middle of the row
channel, where it branches. Two branches run about 580 um west and east along
the row channel to x = 1,220 and x = 2,380, where each serves the clock pins
of the cluster above and the cluster below, since every cluster's clock pin
faces the row channel. Further branches serve the west column (tile control
at the mouth, then decision, control and stage A), the north strip and the
macro's clock pin up the column channel, and stage B in the east margin.

Each cluster builds its own tree. The top's tree reaches each cluster clock
pin earlier by that cluster's own insertion delay, so the cluster's registers
and the top's are clocked together. The readout macro's figures already
include its 1.2 ns internal insertion, so the top's tree reaches its clock
pin at the same time as the top's registers. Flat timing with extracted
parasitics over both levels (``make check-flat-timing``) checks the skew
between the trees. ``cfg_clk``
has a small tree in the south-west, next to the register port.

Insertion delay
---------------

The cluster's tree is built of ``clkbuf_8`` and ``clkbuf_16`` from a
``clkbuf_16`` at its clock pin. A stage costs 0.26 to 0.44 ns at ss, and the
wire between stages almost nothing, so insertion is set by the number of
stages. The six group gates and the 36 level gates hang one level below the
root, each with its own branch, and the tree builder balances them against
the input registers, the loader and the bank's port gates.

The channels between the clusters have no rows, so the top's tree builder
can reach the clusters' clock pins and the north strip only round the
cluster array. Left to itself it branched in the north strip and put the
clusters' pins 4.9 ns in at ss. The top's trunk is therefore placed by
script: two ``clkbuf_16`` feeds beside the clock pin drive the clusters' pins
up the column channel and along the row channel, a third drives a tap at the
foot of the north strip, and the west column and the east margin each get a
feed and a tap at the row channel's mouth. The builder builds below the taps
and balances everything against the feeds. The clusters' ``rst_n``,
``test_mode`` and ``scan_en`` pins lie beside their clock pins and are fed the
same way, from buffers at the row channel's mouths that repair leaves alone:
``rst_n`` from the west mouth, where the core reset synchronizer and its
test-mode bypass sit, and the test pins from the mouth on each cluster's own
side. Left to repair, the reset to ``u_cluster1`` and ``u_cluster2`` went
round the south and east margins and missed recovery at ss_n40C_1v60. Each cluster's clock pin has a
diode beside it, since the feeds reach the pins over the channels on met3.
The top's tree keeps ``clkbuf_4`` too, and the clock ports have no port
buffer, which had split the top's tree in two.

.. list-table:: Clock arrival at the flip-flops of ``clk`` (mean, and
   spread in parentheses), from ``make check-clock-tree`` on the signed-off
   views of ``runs/signoff.csv``
   :header-rows: 1
   :widths: 40 30 30

   * - Flops
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Cluster alone, from its clock pin
     - 2.497 ns (0.202)
     - 0.930 ns (0.070)
   * - Clusters' clock pins at the top
     - 1.413 to 1.420 ns
     - 0.546 to 0.551 ns
   * - Clusters' flops, flat
     - 3.730 ns (0.218)
     - 1.397 ns (0.078)
   * - Top's own flops
     - 3.667 ns (0.243)
     - 1.377 ns (0.107)

So the two levels' flops are clocked within 0.07 ns of each other on
average at ss, and every clock path outside the common trunk carries about
3.7 ns at ss under the 5% OCV derate (5.0 ns in release 1.1). What bounds
the insertion now is the cluster's own depth (about 2.5 ns) plus the trunk
to its pins (1.4 ns). At the top the west column below its tap is the
deepest branch: event store 0's port 0 gate in the north-west corner sits
five levels below the tap.


Timing budgets
==============

Port budgets count from the mean clock arrival at the registers. A cluster
boundary path is split as 3.5 ns inside the sending cluster, 2.64 ns for the
hop at the top and 3.5 ns inside the receiving cluster, which with the
0.36 ns setup uncertainty makes 10.0 ns. The derivation is in the section
on the 100 MHz grade below.

.. list-table:: Cluster port budgets
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Mode
     - Inside the cluster
     - At the top
   * - ``chain_in_*``, ``ref_in_*`` (input delay 6.14 ns)
     - func
     - 3.5 ns to the register
     - 2.64 ns from another cluster, 6.14 ns from a top register
   * - ``rst_n`` (input delay 4.5 ns)
     - func
     - 5.14 ns to the recovery check of every flop
     - 4.5 ns from the top's reset synchronizer
   * - ``chain_out_*``, ``ref_out_*`` (output delay 6.14 ns)
     - func
     - 3.5 ns from the register
     - 2.64 ns to another cluster, 6.14 ns to a top register
   * - Every data port (input and output delay 29.64 ns)
     - shift
     - 10 ns
     - 19.64 ns to another cluster, 29.64 ns to a top register
   * - ``test_mode``, ``scan_en``
     - both
     - constant in each mode
     - constant in each mode

The minimum input and output delays are 0, so each level meets hold on its
own. The top's ports and their budgets are listed in the interface
specification.

The risks that these budgets leave are the one-cycle PE update (three-way
minimum, add and saturation at ss with scan flops, about 9 ns), the SRAM read
data after the falling edge, the macro's 4.8 ns setup and 0.4 ns hold (about
0.3 ns of hold repair at its inputs at ff), and the skew between the top's
tree and the clusters' trees, which only flat timing shows.

The 100 MHz grade
=================

Release 3.0 runs the same function at 100 MHz (10.0 ns) in the same place on
the chip. The outline (3,000 x 1,890 um at the top, 1,120 x 650 um for a
cluster), the top's pins and the readout macro's position stay as in release
2.1, and every port keeps its cycle behavior, the cluster's chain latency of
``PE_COUNT`` + 1 included. All masks are new, so RTL, floorplan, clock tree
and flow may change for timing within those rules. The specification's
limits for this grade differ from those at 82.5 MHz only in the ``clk``
period and in the raw bus (5.0 ns in and out) and result bus (4.0 ns), which
keep their share of the period.

The configuration clock keeps its 50 ns period, so at 10 ns one ``cfg_clk``
cycle is exactly five ``clk`` cycles (six at the testbench's second ratio of
60 ns), and the phases of the two clocks no longer drift against each other.
A reference load over the register port also takes more ``clk`` cycles than
at 82.5 MHz (13,187 more for the full reference). The top testbench
therefore gives its watchdogs as times, and where a test needs a request
sampled at a given phase of ``clk`` it stretches one low phase of
``cfg_clk``. The top's power windows are release 2.1's in cycles, moved by
the longer reference load.

Budgets at 10 ns
----------------

.. list-table:: Path budgets, with the 0.36 ns setup uncertainty taken off
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - 12.12 ns
     - 10.0 ns
     - Binding part
   * - register to register in one level (PE cost update, slot state)
     - 11.76 ns
     - 9.64 ns
     - logic depth
   * - cluster to cluster: inside, hop at the top, inside
     - 3.5, 4.76, 3.5 ns
     - 3.5, 2.64, 3.5 ns
     - clock skew between trees
   * - top register to a cluster pin, or back
     - 8.26 ns
     - 6.14 ns
     - wire from the west column
   * - readout macro output to its capture register (changes by 4.8 ns)
     - 6.96 ns
     - 4.84 ns
     - wire
   * - launch register to a macro input (4.8 ns setup)
     - 6.96 ns
     - 4.84 ns
     - wire
   * - SRAM read data (after the falling edge, about 6.3 ns at ss) to capture
     - about 5.5 ns
     - about 3.3 ns
     - the macros' typical view
   * - raw bus, stage A to stage B across the die
     - 11.76 ns
     - 9.64 ns
     - the 2.3 mm met5 crossing
   * - crossing between ``clk`` and ``cfg_clk`` (one ``clk`` period)
     - 12.12 ns
     - 10.0 ns
     - register port read data

The cluster's inside share stays at 3.5 ns, since each chain input is one
port buffer and a register beside its pin and each output comes from the
last PE's register, and the hop at the top takes what is left: 10.0 - 2 x
3.5 - 0.36 = 2.64 ns. A hop crosses one 40 um channel between facing pin
rows, or runs down the east margin from ``u_cluster1`` to ``u_cluster2``,
100 to 520 um of wire and a buffer or two, so 2.64 ns leaves most of it for
the skew between the two clusters' trees, which flat timing over both levels
checks. Paths from a top register (tile control into ``u_cluster0``, the
spill registers from ``u_cluster3`` and the reference writes) see the whole
outside share of 6.14 ns, since their registers sit at the mouth of the
central channel.

The cluster's ``rst_n`` is no chain hop. It comes from the top's reset
synchronizer at the mouth of the central channel, about 1.7 mm of wire from
the farthest cluster pins, which takes well under 3 ns at ss, so it is given
4.5 ns outside. That leaves 5.14 ns inside, where the reset tree reaches
every flop of the cluster, against 3.5 ns at 82.5 MHz. Scan shift splits its
40 ns the same way as the functional hop, with 10 ns inside each cluster and
29.64 ns outside, so that a scan hop between two clusters cannot take two
clusters' whole inside shares.

The crossing bound between the clocks stays one ``clk`` period, now 10.0 ns.
The request passes a two-flop synchronizer, two ``clk`` edges or 20 ns,
before the core reads the address and data, so the qualified bits have
settled well before they are used, and the read data waits for two
``cfg_clk`` edges (100 ns) on the way back.

Path classes
------------

A first run took release 2.1's RTL and flow to 10.0 ns unchanged, through
synthesis, placement and the clock tree at both levels
(``runs/2026-12-22-baseline-100mhz.rst``). Taking 2.12 ns off release 2.1's
slacks predicted about -1.6 ns for the cluster's reset recovery, -1.4 ns for
the slot state behind the timeout and -1.2 ns for the PE cost update.
Synthesis and repair at the new period did better than that estimate,
because at 12.12 ns these paths had slack and synthesis had mapped them for
area. The table gives the worst slack of each class after the clock tree,
setup at ss and hold at ff, and what closes it.

.. list-table:: Path classes at 10.0 ns after the clock tree (baseline run)
   :header-rows: 1
   :widths: 28 12 60

   * - Class
     - Setup
     - Fix
   * - PE cost update
     - +1.18 ns
     - none in RTL; synthesis maps the compares, the add and the
       saturation for the period
   * - cluster reset recovery
     - +0.10 ns
     - the delay cells that the removal check puts on ``rst_n`` at ff lie on
       the recovery path at ss (+0.37 ns at sign-off on the routed baseline);
       ``rst_n`` gets 4.5 ns outside in place of 6.14 ns, 1.64 ns more inside
   * - control and slot state
     - +1.02 ns
     - none
   * - normalizer
     - +0.97 ns
     - none
   * - tile control counters
     - +1.01 ns
     - none
   * - spill capture after the falling edge
     - +3.29 ns
     - none; the capture registers stay beside the port 1 pins
   * - reference bank capture
     - +2.73 ns
     - none
   * - raw bus
     - +2.33 ns
     - none; stages A and B stay beside their pins
   * - register port crossing (``cfg_clk`` to ``clk``)
     - +3.13 ns
     - none
   * - readout macro interface
     - +2.59 ns
     - none; hold at ff +0.09 ns
   * - hold at ff, worst of each level
     - +0.05 ns, +0.04 ns
     - hold repair with a 0.05 ns margin, as before

The clock reaches the flops 3.57 ns after the ``clk`` port at ss (3.71 ns for
the top's flops, 3.55 ns for the clusters', 2.53 ns of it inside a cluster)
and 1.34 ns at ff. The 5% derate takes up to 0.36 ns of a path whose launch
and capture clocks part at the port, less the common part that pessimism
removal gives back, and much less inside one cluster, whose branches part
below its pin.

RTL changes
-----------

No RTL change is needed for 100 MHz, so release 3.0 keeps release 2.1's RTL,
and every port keeps its cycle behavior by construction. If a later run loses
the margin, these are the changes that keep it:

* PE cost update. The minimum of three and the add can trade places: each of
  the three operands gets the difference added and saturated in parallel with
  the compares, and the one-hot select then picks a finished sum. The
  operands are the same registers and the result lands in the same cycle, so
  the chain's behavior is unchanged. The cost is two more adders a PE, about
  720 um2 even as ripple adders, or 25,900 um2 a cluster, which takes the
  cluster from 50% to about 57% utilization against the floorplan check's
  56%. One saturation after the select in place of three saves about
  200 um2 a PE. The change is therefore held back until a trial synthesis
  and placement of one cluster shows it within the outline.
* SRAM reads. The 3.3 ns left after a read rests on the macros' typical
  view with a 10% derate. Should a slow view show the read later by more
  than about 2.7 ns, each bank and spill read can be issued one cycle
  earlier and captured one cycle later. No port sees that, since tile loads
  end at least 143 cycles before they are needed and a spill entry is read
  at least 104 cycles after its write. Every read capture meets the reserve
  of section SRAM timing reserve without it, so it is not built.
* Slot state. The compare of a slot's idle count with ``TIMEOUT`` can be
  taken into a register from the next values of both the count and
  ``TIMEOUT``, the latter being the register's input with the port's write
  in it. Taken from the count alone, a write of a smaller ``TIMEOUT`` would
  free the slot one cycle late, and a read start of the same channel in
  that cycle would restart the old slot instead of taking a free one.
* Anything that adds a register to a path between ports changes a port's
  cycle behavior and is ruled out: a stage on the cluster's ``rst_n`` would
  hold the cluster in reset one cycle after its port is released, and a
  stage on a chain hop would change the chain latency.

Other changes at 100 MHz
------------------------

Power rises with the clock, and the limit is energy per cycle: at most 5%
above release 2.1's on the same workloads in cycles. The clock gates of
release 2.0 stay as they are. The grid was sized on an estimate at 82.5 MHz.
Release 2.1 measured 0.21% (cluster) and 0.40% (top) of drop against the
1.0% and 2.0% shares, and the cluster's figure is mostly its bank, whose
6 mW does not scale with the clock, so the 21% more current of the cells
stays well inside both shares (measured drop above).

The spare groups keep their grid at about 2% of the placed cells, and two
groups of the top's twelve move to where functional changes have landed, the
placement region of the decision, result queue, control unit and register
port, since release 2.1 used 9 of one group's 20 spares beside the control
unit.

SRAM timing reserve
===================

The kit gives the SRAMs a typical view only (tt, 1.8 V, 25 C), and the
sign-off constraints time them at every corner on that view with 10% either
way. A real slow or fast view would move their delays by about as much as the
cells' own, so each SRAM path must also meet with a reserve that covers the
cells' ratio between the corners. The reserve is judged by a timing stage of
our own (``make check-sram-reserve``) on the sign-off parasitics. The sign-off
SDC is read unchanged, and the stage adds derates on the SRAM instances
alone, which take precedence over the SDC's 10% on their library cells.

Factors
-------

We take the factors from the cells that lie on the SRAM paths themselves.
``make check-sram-factors`` picks the worst setup path of every macro and pin
group at ss, flat in ``func`` (46 paths), times exactly those paths again at
tt and ff with each corner's own parasitics, and reads every cell arc on the
data path and on both clock paths, the cell's delay without the wire before
it. An arc that several paths share, such as a clock buffer near the root,
is counted once.

.. list-table:: Cell arcs on the 46 SRAM paths (``runs/excerpts/sram-reserve.txt``)
   :header-rows: 1
   :widths: 28 10 14 14 14 10 10

   * - Arcs
     - Count
     - tt
     - ss
     - ff
     - ss/tt
     - ff/tt
   * - every arc once
     - 379
     - 79.35 ns
     - 148.57 ns
     - 51.24 ns
     - 1.872
     - 0.646
   * - data path arcs
     - 166
     - 38.45 ns
     - 74.34 ns
     - 24.18 ns
     - 1.934
     - 0.629
   * - clock path arcs
     - 213
     - 40.90 ns
     - 74.23 ns
     - 27.06 ns
     - 1.815
     - 0.662

The earlier estimate of 1.64 came from the clock tree alone. Over these
paths even the clock arcs give 1.815, and the data paths' small cells slow
down most, from 1.859 to 1.981 a path at ss. The
slow factor takes the larger of the first two ratios with the same 10% that
sign-off gives a typical-only instance, and never less than 1.80:
R_SLOW = max(1.80, 1.10 x 1.934) = 2.127, so we use 2.15. The fast factor
takes the smaller ratio less 10%, whichever way the 10% is taken:
min(0.90 x 0.629, 0.629 - 0.10) = 0.529, so we use 0.52.

The kit's one SRAM that has slow and fast views, sram_1rw1r_32_256_8_sky130,
gives process-only ratios at 1.8 V and 25 C. Its clock-to-output stretches by
1.10 at ss and shrinks to 0.90 at ff, and its setup and hold times do not
change (0.165 ns and -0.052 ns at all three). Its read data also stays after
the falling clock edge at ss. Our factors are well beyond these, because they
also carry the voltage and temperature of the sign-off corners.

The stage applies them as follows, at each level and flat, in ``func`` and
``shift``:

* At ss, every SRAM delay is derated late by R_SLOW and every setup check by
  R_SLOW. Early delays keep the SDC's 0.90.
* At ff, every SRAM delay is derated early by R_FAST, and late delays keep
  1.10. Setup checks keep R_SLOW. Hold checks are scaled by R_FAST like the
  delays, which brings their negative typical value nearer to zero
  (-0.056 ns becomes -0.029 ns), so they are no smaller than at ss.
* The clock pins' minimum pulse width (0.978 ns) and period (1.956 ns) are
  taken times R_SLOW at both corners, since instance derates do not reach
  these checks.

The stage refuses an R_SLOW under the floor of 1.80, and an R_FAST of 0.90
or more, which would not go beyond the SDC's own early derate. It also fails
if any path that the reserve stretches does not lose slack.

Budgets at the reserve
----------------------

A read port is timed from the macro's data outputs to its capture register,
and every other pin group into the macro. The table gives the worst path of
each macro kind and group in ``func``, setup at ss and hold at ff, at the
sign-off derate and at the reserve, and the factor at which the setup slack
would reach zero. Port 0's read data is not used by any macro, and the write
masks and write enables of the bank and the spill are tied.

.. list-table:: SRAM paths in ``func``, slack in ns, release 3.0's layouts, flat
   :header-rows: 1
   :widths: 18 18 13 13 12 13 13

   * - Macro
     - Group
     - Setup, sign-off
     - Setup at 2.15
     - Zero at
     - Hold, sign-off
     - Hold at 0.52
   * - event store
     - read capture (port 1)
     - 2.644
     - 2.187
     - 7.2
     - 5.214
     - 5.056
   * - event store
     - addr0, din0, wmask0, csb0, web0
     - 6.308
     - 6.190
     - 62
     - 0.191
     - 0.164
   * - event store
     - addr1, csb1
     - 4.126
     - 4.007
     - 41
     - 0.520
     - 0.493
   * - spill
     - read capture (port 1)
     - 3.246
     - 2.791
     - 8.6
     - 5.286
     - 5.140
   * - spill
     - addr0, din0, csb0
     - 6.665
     - 6.547
     - 66
     - 0.318
     - 0.291
   * - spill
     - addr1, csb1
     - 6.815
     - 6.697
     - 67
     - 0.322
     - 0.295
   * - reference bank
     - read capture (port 1)
     - 2.737
     - 2.311
     - 7.9
     - 5.333
     - 5.170
   * - reference bank
     - addr0, din0, csb0
     - 6.444
     - 6.326
     - 64
     - 0.224
     - 0.197
   * - reference bank
     - addr1, csb1
     - 8.295
     - 8.176
     - 82
     - 0.156
     - 0.129
The read captures are the only paths that the reserve moves by much. A read
gives its data after the falling edge, and the macro's own arc is 0.41 to
0.44 ns on the typical view, so R_SLOW costs a capture 0.43 to 0.46 ns of the
2.6 to 3.2 ns that it keeps. A capture fails only at a factor above 7. The
inputs lose only the setup check's growth from 0.103 to 0.221 ns, and at ff
the hold check's 0.027 ns. The clock pins keep at least 2.36 ns of pulse
width and 5.79 ns of period at 2.15. In ``shift`` every setup slack is 15 ns
or more, and the inputs' hold is as in ``func``. The cluster alone and the
top alone with the cluster's timing view give every path the same slack as
flat timing to within 0.02 ns.

The capture's hold in the table is taken against the falling edge that
launches the read, the only arc that the view gives. The kit's simulation
model also drives the read data unknown 1 ns after the next rising edge of
the read clock, a figure that it calls arbitrary. When a port is read in
back-to-back cycles, the capture loads on that same edge, so its data must
hold for a short time after it. The stage lists that need for every capture
(the capture's required time, less the read clock's early arrival at the
macro and the path after it, over every bit and both edges) and holds it to
1 ns x R_FAST = 0.52 ns. The largest need is event store 0's at ff,
0.172 ns, against 0.125 ns at ss, 0.028 ns for the spill and 0.022 ns for a
bank. That bound rests on the model's figure, not on a timing view, so it
stays an estimate.

The earlier estimate that the bank's capture fails at 1.58 took the whole
time from the rising edge to the capture register as the macro's read, half
a period included. The half period is set by the clock, not by the macro,
and the kit's slow view of its other SRAM keeps the read after the falling
edge. A real slow view that moved the read data to a later edge, or
stretched its arc more than about seven times, would break a capture, and
this stage could not show it. Every figure here still rests on the typical
view and is an estimate.

Changes
-------

Every SRAM path meets at the reserve on release 3.0's layouts, so the RTL,
floorplan and layouts stay as they are, and the reserve changes planned for
the read captures (a read one cycle earlier and a capture one cycle later)
are not built. No port sees any difference.
