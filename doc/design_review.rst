=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it, recomputing its budgets and looking for faults that could be shown with a
failing case. Rows R1 to R11 come from the plan as first written and rows S1
to S6 from the revised plan. Every fix is in the design plan and the
interface specification.

The last column names the testbench run (``+test=NAME`` of
``tb/read_until_filter_tb.sv`` or ``tb/pe_cluster_tb.sv``, with
``+case=NAME`` for a generated case in ``tests/cases``) or the flow run that
shows the fix. Runs marked planned have not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - After a reset, an engine start or a reference change nothing loads
       tile 0 before event 0, so positions 0 to N - 1 are scored against
       random or old shadow levels, and the spill carries the error into
       every later tile. A loader that counted first flags would also lose
       step after an abandoned chunk.
     - high
     - A load token travels down the chain (``chain_in_load``,
       ``chain_in_restart``). Every engine start and every chunk's last tile
       send a restart token, and after an engine start event 0 waits until
       all four tile 0 loads are done.
     - ``+test=core_reset`` and ``+test=ref_write_busy``, gate-level run
       from a random start state (planned)
   * - R2
     - The absolute difference is formed one cycle early from the upstream
       event register, but the level switched on the PE's own first flag a
       cycle later, so rows 0 and 1 of every later tile used the previous
       tile's level.
     - medium
     - The PE switches on the first flag in the upstream event register, in
       the cycle the difference is formed.
     - ``+test=case +case=tile_levels``, and case ``cluster_tile_levels`` in
       ``tb/pe_cluster_tb.sv``, checked row by row (planned)
   * - R3
     - At any ``PE_COUNT`` other than 32 a bank can't hold a quarter of the
       reference in whole tiles (at 24, bank 0 would need 86 x 24 = 2,064
       levels), so up to 128 levels are never aligned.
     - high
     - Every shadow level has a pass flag, and the last tile is spread
       evenly over the four clusters. Shorter references use the same flag.
     - ``+test=case`` with ``+case=last_tile_full`` and
       ``+case=short_reference`` (planned)
   * - R4
     - No reset clears the configuration, so after power-up or scan the run
       bit and thresholds are random, and a live read can be ejected before
       the host writes anything.
     - medium
     - ``rst_n`` resets the configuration to a stopped engine with ejects off
       and sets ``STATUS.core_reset``.
     - ``+test=core_reset``, four-state simulation with no control output
       unknown after reset (planned)
   * - R5
     - The host clears ``run`` and writes the reference while the current
       chunk still runs for up to 16,520 cycles. A refused write would block
       the port, and a silently dropped one corrupts every later chunk.
     - medium
     - Clearing ``run`` stops the engine after the chunk and
       ``STATUS.idle`` shows it. A reference write while not idle is
       acknowledged without effect and sets ``ref_error``.
     - ``+test=ref_write_busy`` (planned)
   * - R6
     - A read restarts on a channel whose chunk is queued, running or not
       yet delivered, and the old read's eject removes the new read. A
       restart during capture mixes two reads in one slot.
     - medium
     - A read start restarts a capturing slot at event 0 and marks the
       channel's other chunks stale, so they send no eject (widened by S2).
     - ``+test=read_restart``, ``+test=case +case=restart`` (planned)
   * - R7
     - The SRAM model drives read data unknown after every edge and new data
       only after a read, so capture registers that load every cycle feed
       unknowns to the replay and the loader. The plan also put port 1 pins
       on the north and east edges only, but ``clk0`` and some ``addr1`` bits
       are on the south edge.
     - medium
     - Capture registers load only in the cycle after a read. Scripts read
       pin sides from the LEFs, and every SRAM keeps routing room on all four
       sides.
     - gate-level simulation with the SRAM models, cluster and top detailed
       routing without pin-access errors (planned)
   * - R8
     - The readout macro's LEF obstructed met1 to met5 over the whole macro,
       covering its signal pins, its ring and its ``VDDA`` pins, so the
       router can't reach them and straps landing on them count as shorts.
     - high
     - The obstruction is cut back around the signal pins, the ring's outer
       edge and the ``VDDA`` pins. ``VDDA`` enters on north-edge pins and
       reaches the macro along the north edge.
     - top detailed route without pin-access errors, sign-off routing and
       LVS with ``VDDA`` on its own net (planned)
   * - R9
     - The sign-off command's utilisation figure counts the SRAM, so a
       cluster sized at 50% by cell area reads about 70% there.
     - medium
     - Utilization is defined as cell area over the core less the bank and
       its halo and is measured by the floorplan script. No locked limit uses
       the command's figure.
     - CI floorplan check (planned)
   * - R10
     - A 480 um spill in a 520 um west column leaves 40 um for the 100 to
       150 nets that pass it near the chain's turn, so global routing
       overflows there.
     - medium
     - The west column is 600 um wide, the spill sits in its upper part with
       60 um on each side, its registers sit at the channel mouth, and the
       raw band runs over the lower cluster row.
     - top global route without overflow, with its congestion map (planned)
   * - R11
     - The bench figure was claimed to need the name ``cycles``.
     - rejected
     - Every ``FIGURE NAME N`` line becomes the figure ``bench_NAME``, so
       ``FIGURE chunk_cycles N`` gives ``bench_chunk_cycles``, which the
       locked goal bounds.
     - ``+test=workload`` in the first top-level sign-off run (planned)
   * - S1
     - A capture slot whose channel goes silent is never freed, and eight
       such slots stop the filter for good.
     - high
     - A programmable silent timeout (``TIMEOUT``) frees a capturing slot
       whose channel has sent nothing for ``TIMEOUT`` x 1,024 cycles.
     - ``+test=timeout``, eight silent channels (planned)
   * - S2
     - When the old read's slot is full, normalizing, ready or running
       rather than capturing, a read start on its channel takes a new slot,
       and the old chunk's decision can eject the new read.
     - medium
     - Every read start marks stale all earlier full, queued, running or
       undelivered chunks of its channel, whether or not it gets a slot.
     - ``+test=read_restart``, a restart in each slot state (planned)
   * - S3
     - An asynchronous core reset can change SRAM address and enable flops at
       slightly different times, so a write in progress lands at a wrong
       address and corrupts a kept reference word.
     - high
     - Flops that drive SRAM address, data and mask pins have no reset, so a
       reset can only drop the enable.
     - structural check of the synthesized netlists that no flop driving an
       SRAM address, data or mask pin has an asynchronous reset (planned)
   * - S4
     - In a partly filled last tile the pass PEs counted in the distance, so
       the reported reference position was wrong.
     - medium
     - Pass PEs forward the distance unchanged, and the decision subtracts
       it from the tile's last real position.
     - ``+test=case +case=short_reference``, matches in each of the four
       clusters of the last tile (planned)
   * - S5
     - With every cluster pin on the edge that faces the central channel,
       two hops need more tracks than the 40 um channel has.
     - high
     - Chain, reference and scan inputs are on the cluster's west edge and
       outputs on its east edge (R0 frame), with clock and test pins in the
       middle of the south edge. Hops 0 to 1 and 2 to 3 cross the column
       channel straight, and hop 1 to 2 runs down the east margin.
     - top global route without overflow (planned)
   * - S6
     - A read start while a result waits for ``result_ready`` sets its stale
       bit, so ``result_data`` changes while ``result_valid`` is held.
     - medium
     - The stale bit is frozen when the word is first presented.
     - ``+test=read_restart``, data stability with ``result_ready`` held low
       across read starts (planned)

The review also checked these and found them sound: the spill's write before
read for every ``PE_COUNT`` from 24 to 36, the chunk time, the 16-bit cost
(the largest real cost is 256 x 255 = 65,280), the hop budget of 3.5 + 4.76 +
3.5 + 0.36 ns, the die and region sizes, the raw bus on met5 without
repeaters, the PE update at about 9 ns at ss, the SRAM read arrival of about
6.6 ns, the macro interface slacks, the pin sides under R180 and the drop
split of 1.0% and 2.0%.
