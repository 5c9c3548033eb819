=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it, recomputing its budgets and looking for faults that could be shown with a
failing case. Rows R1 to R11 come from the plan as first written and rows S1
to S6 from the revised plan. Row S7 is a fault of the engine's RTL against
the plan's stale rule, found and fixed in the design. Row S8 is a fault of
the register port that a directed run showed after RTL freeze, which is the
reason for the RTL change that fixed it. Rows S9 to S12 are faults of the
sign-off set-up and the hand-off found at closure, and rows S13 to S16 are
findings of the review of release 1.0 and of its ECO. Rows S17 to S24 come
from the review of release 2.0's clock gates (the PE array's group and
level gates and the SRAM port gates), made on the plan before their RTL, and
rows S25 to S28 from the review of release 2.0 as released, which changed
no design and only tests and records. Rows V1 to V7 come from the review of
the 100 MHz grade of release 3.0, made on the plan's section on that grade
and the grade's limits after the first run at 10 ns. Rows T1 to T4 come
from the review of the top testbench's change to time budgets in release
3.0.1, made on the interface specification and the change, and are fixed in
the testbench. Row V5 was closed in release 3.0.2 by a timing stage with an
SRAM reserve. Rows W1 to W5 come from a review of that stage and of the
plan's section on it, and rows W6 to W11 from a second review of the fixes. Every other fix is in the design plan and the interface
specification.

The last column names what shows the fix: a testbench run (``+test=NAME``,
with ``+case=NAME`` for a generated case in ``tests/cases``) of the top
testbench or, where marked cluster, of the cluster testbench, a project
check (``make check-NAME``), a flow stage, or a check of the sign-off
command. Where nothing covers a fix yet, the cell says so and why.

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
     - ``+test=core_reset`` (chunks after each core reset against the
       bench model), ``+test=ref_write_busy`` (a chunk against a reference
       rewritten while idle), cluster ``+test=reset`` and ``+test=case
       +case=cluster_restart``, sign-off gate-level simulation from random
       start states (passes at both levels)
   * - R2
     - The absolute difference is formed one cycle early from the upstream
       event register, but the level switched on the PE's own first flag a
       cycle later, so rows 0 and 1 of every later tile used the previous
       tile's level.
     - medium
     - The PE switches on the first flag in the upstream event register, in
       the cycle the difference is formed.
     - ``+test=case +case=tile_levels`` (reads across each tile boundary),
       cluster ``+test=case +case=cluster_tile_levels`` and ``+test=tiles``,
       which check the cost of every event at the cluster's output
   * - R3
     - At any ``PE_COUNT`` other than 32 a bank can't hold a quarter of the
       reference in whole tiles (at 24, bank 0 would need 86 x 24 = 2,064
       levels), so up to 128 levels are never aligned.
     - high
     - Every shadow level has a pass flag, and the last tile is spread
       evenly over the four clusters. Shorter references use the same flag.
     - ``+test=workload`` (full reference at 36 PEs, with matches in the
       last tile), ``+test=case +case=short_reference``, cluster
       ``+test=pass``
   * - R4
     - No reset clears the configuration, so after power-up or scan the run
       bit and thresholds are random, and a live read can be ejected before
       the host writes anything.
     - medium
     - ``rst_n`` resets the configuration to a stopped engine with ejects off
       and sets ``STATUS.core_reset``.
     - ``+test=core_reset`` (reset values in the first access after the
       reset), ``make check-reset-x`` (four-state simulation of both levels)
   * - R5
     - The host clears ``run`` and writes the reference while the current
       chunk still runs for up to 14,744 cycles. A refused write would block
       the port, and a silently dropped one corrupts every later chunk.
     - medium
     - Clearing ``run`` stops the engine after the chunk and
       ``STATUS.idle`` shows it. A reference write while not idle is
       acknowledged without effect and sets ``ref_error``.
     - ``+test=ref_write_busy``
   * - R6
     - A read restarts on a channel whose chunk is queued, running or not
       yet delivered, and the old read's eject removes the new read. A
       restart during capture mixes two reads in one slot.
     - medium
     - A read start restarts a capturing slot at event 0 and marks the
       channel's other chunks stale, so they send no eject (widened by S2).
     - ``+test=read_restart``, ``+test=case +case=restart``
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
     - every testbench run and ``make check-reset-x`` (with the kit's SRAM
       models), the detailed routing stage of both levels (no pin-access
       errors)
   * - R8
     - The readout macro's LEF obstructed met1 to met5 over the whole macro,
       covering its signal pins, its ring and its ``VDDA`` pins, so the
       router can't reach them and straps landing on them count as shorts.
     - high
     - The obstruction is cut back around the signal pins, the ring's outer
       edge and the ``VDDA`` pins. ``VDDA`` enters on north-edge pins and
       reaches the macro along the north edge.
     - the top's detailed routing stage (pins reached), sign-off LVS with
       ``VDDA`` on its own net (passes at the top)
   * - R9
     - The sign-off command's utilisation figure counts the SRAM, so a
       cluster sized at 50% by cell area reads about 70% there.
     - medium
     - Utilization is defined as cell area over the core less the bank and
       its halo and is measured by the floorplan check. No locked limit uses
       the command's figure.
     - ``make check-floorplan`` (47% to 56% of the core less the bank and
       its halo)
   * - R10
     - A 480 um spill in a 520 um west column leaves 40 um for the 100 to
       150 nets that pass it near the chain's turn, so global routing
       overflows there.
     - medium
     - The west column takes the die width that the clusters leave, 660 um
       with clusters 1,120 um wide. The spill is centred in its upper part
       with about 90 um on each side, its registers sit at the channel
       mouth, and the raw band runs over the lower cluster row.
     - the top's global routing stage, which ends with no gcell edge short
       of tracks, and detailed routing with no violation
   * - R11
     - The bench figure was claimed to need the name ``cycles``.
     - rejected
     - Every ``FIGURE NAME N`` line becomes the figure ``bench_NAME``, so
       ``FIGURE chunk_cycles N`` gives ``bench_chunk_cycles``, which the
       locked goal bounds.
     - ``+test=workload`` (prints ``FIGURE chunk_cycles 14744``)
   * - S1
     - A capture slot whose channel goes silent is never freed, and eight
       such slots stop the filter for good.
     - high
     - A programmable silent timeout (``TIMEOUT``) frees a capturing slot
       whose channel has sent nothing for ``TIMEOUT`` x 1,024 cycles.
     - ``+test=timeout`` (eight silent channels, a ninth read start
       dropped, ``TIMEOUT`` = 0 keeping a slot)
   * - S2
     - When the old read's slot is full, normalizing, ready or running
       rather than capturing, a read start on its channel takes a new slot,
       and the old chunk's decision can eject the new read.
     - medium
     - Every read start marks stale all earlier full, queued, running or
       undelivered chunks of its channel, whether or not it gets a slot.
     - ``+test=read_restart`` (restarts while capturing, just after the
       fill, while running, while queued with the engine stopped, and while
       results wait)
   * - S3
     - An asynchronous core reset can change SRAM address and enable flops at
       slightly different times, so a write in progress lands at a wrong
       address and corrupts a kept reference word.
     - high
     - Flops that drive SRAM address, data and mask pins have no reset, so a
       reset can only drop the enable.
     - ``make check-sram-pins``: every address, data and mask pin of the
       reference bank traces to a flop without reset in the final netlist
       (``check-sram-pins-bad`` plants one and fails). The event stores and
       the spill are reported only, since a core reset discards their
       contents.
   * - S4
     - In a partly filled last tile the pass PEs counted in the distance, so
       the reported reference position was wrong.
     - medium
     - Pass PEs forward the distance unchanged, and the decision subtracts
       it from the tile's last real position.
     - ``+test=case +case=short_reference`` (a match in the last tile of
       each of the four clusters), cluster ``+test=pass``
   * - S5
     - With every cluster pin on the edge that faces the central channel,
       two hops need more tracks than the 40 um channel has.
     - high
     - Chain, reference and scan inputs are on the cluster's west edge and
       outputs on its east edge (R0 frame), with clock and test pins in the
       middle of the south edge. Hops 0 to 1 and 2 to 3 cross the column
       channel straight, and hop 1 to 2 runs down the east margin.
     - ``make check-floorplan`` (pin edges and orientations), the top's
       global routing stage (see R10)
   * - S6
     - A read start while a result waits for ``result_ready`` sets its stale
       bit, so ``result_data`` changes while ``result_valid`` is held.
     - medium
     - The stale bit is frozen when the word is first presented.
     - ``+test=read_restart`` (read starts while ``result_ready`` is held
       low, any change of ``result_data`` while it waits fails)
   * - S7
     - The decision read the stale bit of the chunk's slot when it wrote the
       result. The slot is released about 4P + 12 cycles before that, and a
       new read that takes it in between clears the bit, so a stale chunk
       ejects the new read.
     - medium
     - Tile control copies the stale bit at ``chunk_take``, keeps it with
       the chunk's context until the result is written, and sets it on
       every read start of the chunk's channel in between.
     - ``+test=read_restart`` (read start while the chunk is in the chain,
       checked through the eject). No run yet takes the released slot for a
       new read inside those cycles, so the failing case itself is not
       covered.
   * - S8
     - A configuration reset during a reference write's 12-cycle settle could
       let one ``cfg_ack`` through with no request pending. The end of the
       settle raises the acknowledge level even when the request has
       dropped. After a 20 ns reset in settle cycle 1, an access raised in
       the first cycle after it is acknowledged without being performed (a
       read returns the previous read's data, a write is lost). With
       ``cfg_clk`` at 60 ns (``+cfg_period_ns=60``) ``cfg_ack`` also rises
       with no request.
     - medium
     - The control unit notes a request that drops during the settle and
       then raises no acknowledge at its end. The word is still written, and
       the next access is performed and acknowledged like any other.
     - ``+test=cfg_reset`` (settle cycles 1 to 12, short and long pulses,
       the first access a read or a write in the first cycle after the
       reset, every interrupted write judged against the bench model), also
       alone as ``+test=cfg_reset_settle``
   * - S9
     - The static IR check fed VDD and VSS over the whole length of every
       met5 strap pin, and the top's run read 0.09%, while the chip can
       reach the block only at the strap ends on the west and east edges,
       and a cluster only where the top's met5 straps cross it. Fed that
       way, a lower-row cluster's VDD dropped 1.12% against its 1.0% share,
       at its bank under the raw bus band.
     - medium
     - Both configurations take their feed points from the top's routed
       grid (``flow/power_sources.tcl``), the clusters draw their own run's
       power at the top, and the cluster straps carried over the bank are
       supply pins, so the top's straps land on the bank's ring.
     - Sign-off ``ir`` at both levels, ``make power-sources`` (the committed
       points against the layout), ``runs/2026-12-21-static-ir.rst``
   * - S10
     - Flat timing missed hold at ff by 0.026 ns on ``raw_in`` where the
       top alone passed. The port delays count from the register clock pin
       nearest the mean arrival, and flat the clusters' registers, clocked
       earlier at ff, pull that reference 0.075 ns earlier.
     - medium
     - The ECO stage puts a delay cell beside every raw stage A input under
       0.2 ns of hold at ff, leaving the bus wiring as it is.
     - ``make check-flat-timing`` (setup at ss, hold at ff, both modes),
       ``runs/2026-12-21-flat-hold-eco.rst``
   * - S11
     - The clock tree check gave the top's clk a spread of 4.0 ns and the
       cluster a setup skew of 2.9 ns, while a record said the registers of
       both levels were clocked within 0.1 ns. The timer's skew counted the
       clusters' clock pins and the clock gates' enable checks, and neither
       figure was the spread of the flops.
     - low
     - The check reports arrival at the flip-flops alone per level, corner
       and clock, and flat, with gates, SRAM, macro and cluster clock pins
       apart, and bounds the flop spread at ff by the shortest path's hold
       allowance (0.16 ns).
     - ``make check-clock-tree`` (``-bad``: one flop clocked from the port),
       ``runs/2026-12-21-clock-and-placement.rst``
   * - S12
     - The hand-off SDC was the project's own, which chooses its mode by a
       variable and finds the port delays' reference through the sign-off
       command's installed helper, so chip integration could not read it.
     - medium
     - ``make handoff`` writes plain SDC for every level, mode and corner,
       each port delay a number against the clock port, with its reference
       register and arrival in a comment.
     - ``make check-handoff-sdc`` (every port's slack equal within 1 ps to
       the project's constraints; ``-bad``: one budget 0.1 ns longer)
   * - S13
     - The cluster's release run named three mutant survivors (the loader's
       ``read_wait``, PE 25's ``out_first`` and PE 35's ``best_update``, each
       with its reset lost) that the records did not list.
     - low
     - The cluster bench checks every output in every cycle and resets the
       cluster at each depth of the chain. The three stay, since a reset of
       the two edges that the core synchronizer always gives clears them;
       their resets are not needed in function mode.
     - cluster ``+test=reset_sweep``, ``runs/2026-12-21-bench.rst``
   * - S14
     - ``make checks`` gave the flat clock tree view ``SPEF=/CORNER.spef``,
       a file that does not exist, and the view passed, since it reads the
       levels' SPEFs under other names.
     - low
     - Each view gets the parasitics that it reads by name, and fails when
       one is missing.
     - ``make check-clock-tree-missing-spef``
   * - S15
     - The hand-off SPEF was the router's extraction, on which flat setup
       read +0.413 ns against +0.580 ns on the sign-off extraction, so chip
       integration would have timed with other parasitics than sign-off.
     - medium
     - The views stage writes the hand-off SPEF with the sign-off command's
       extractor, rules and cut resistances from the routed DEF.
     - ``make handoff``, flat timing on the hand-off parasitics equal to
       that on the sign-off parasitics (``doc/integration.rst``, section
       Parasitics)
   * - S16
     - The ECO's first cone transfer reused release nets whose random
       signatures matched but whose functions did not (read data bit 3, the
       ``eject_flat`` write enable), and its first route moved met5 wires of
       neighbouring nets.
     - high
     - Cones are matched by signature and support, only nets seen at both
       values are reused, and the route holds every other net as fixed
       wiring.
     - ``make equivalence-eco``, sign-off ``frozen`` and ``equiv`` of
       ``signoff/read_until_filter_eco.toml``,
       ``runs/2026-12-21-eco-release-1.1.rst``

   * - S17
     - The plan named the PE array, the input registers, the counter and
       the loader as what stays clocked during a wait, but not the token
       delay and output registers beside PE 35. On group 5's gate, the
       restart token of an engine start after a wait of 40 cycles or more
       would stop in ``u_cluster0``, and clusters 1 to 3 would align tile 0
       against old levels.
     - medium
     - The token delay and outputs stay in the loader on the ungated clock.
       The plan lists every ungated flop.
     - ``+test=case +case=operating_point`` (every chunk starts after a
       wait of thousands of cycles, results against the model), cluster
       ``+test=case +case=cluster_operating_point`` (tokens checked every
       cycle)
   * - S18
     - The assertion, as the plan worded it, covered all 95 flops of a PE,
       so the shadow levels shifting during a restart load and the level
       registers (whose D is the shadow level) would fail correct runs. The
       pass flag was listed under both gates.
     - medium
     - The assertion covers the 77 group-gated flops, each against its
       ungated load condition. The pass flag is on the level gate.
     - assertion ``gated_hold`` in ``pe.v``, in every RTL run of both
       testbenches: a bound of 6g + 5 fails it at PE 5, 6g + 6 passes
   * - S19
     - The assertion cannot see an enable wider than needed, unknown
       values after reset, or the netlist, and mutants that widen an enable
       change no value.
     - low
     - None in the design: a wider enable costs power only. The plan states
       the blind spots, and such mutants are listed as unreachable.
     - the mutant records of the release runs
   * - S20
     - The plan gave no reset value for the quiet counter. Reset to its
       saturated value, the registers without reset would keep stale values
       after a reset; without a reset it would be unknown until the first
       event.
     - low
     - The counter is reset asynchronously to 0 with the chain flags, so
       every group is enabled after a reset.
     - cluster ``+test=reset``, ``+test=reset_sweep``, top
       ``+test=core_reset``, each with the assertion
   * - S21
     - The plan counted 95 flops a PE clocked in every cycle of release
       1.1, though nine of them were already behind the shadow chain's gate.
     - low
     - 86 a PE (3,096 a cluster): 77 on the group gate and 9 on the level
       gate.
     - the power record of release 2.0
   * - S22
     - The example's closing cycles were two cycles early: with the last
       event in stage 0 in cycle c, group 0 stops at c + 10 and group 5 at
       c + 40, not at 8 and 38.
     - low
     - The example is corrected.
     - assertion ``gated_hold`` (bounds 6g + 6 and up pass)
   * - S23
     - A core reset asserted just before a clock edge clears a bank's write
       select while its gate's latch is open, so the bank could get a clock
       pulse too short for its input registers and write another word,
       which a core reset must keep.
     - medium
     - The bank's write port takes its gate enable from a copy of the
       select without asynchronous reset, which changes only just after a
       clock edge. The chip select still drops at once.
     - not by a run: a simulation without delays cannot show a short
       pulse. The sign-off times the enable as a path from that register.
   * - S24
     - The plan said that the event stores are idle while the engine waits,
       but capture and the normalizer use them exactly then.
     - low
     - The saving is stated per port, and taken from the workloads'
       activity.
     - the power record of release 2.0
   * - S25
     - Three cluster mutants that widen a PE group's clock enable (the
       activity compare, or the bound held true) survive, because the hold
       assertion cannot see an enable wider than needed.
     - medium
     - The cluster testbench, built again with ``CHECK_GROUP_GATES``, keeps
       the quiet count from the chain inputs and requires each group gate's
       enable to equal the plan's in every cycle. It reaches inside the
       design, so it runs as a second bench, which does not count at a
       release.
     - cluster, second bench, all runs; the three mutants fail it
   * - S26
     - The top's mutant ``stale_marked1`` inverted (the second context
       entry's stale flag toggling instead of holding) survives with no
       worked reason.
     - medium
     - A read start on the channel of a chunk in the second context entry,
       sent twice one cycle apart, so either parity of the toggle shows.
     - ``+test=read_restart``
   * - S27
     - The power record said that an enable bound one cycle shorter passed
       and two shorter failed, where the plan says 6g + 6 (two shorter)
       passes and 6g + 5 fails.
     - low
     - Rerun at 6g + 7, 6g + 6 and 6g + 5 on both levels' benches: the plan
       is right and the record is corrected.
     - the power record of release 2.0
   * - S28
     - The top's configurations type each cluster's power by hand, so a
       changed cluster can leave a stale figure.
     - low
     - A check holds every top configuration's figure to the cluster's
       recorded run.
     - ``make check-cluster-power``, refused on a copy with 1 mW added
   * - V1
     - The reserve change for the slot state took the timeout compare from
       the idle count's next value alone. A write of ``TIMEOUT`` from 100 to
       2 while a slot's count is 5 then frees the slot at edge w + 2 instead
       of w + 1, and a read start of the same channel in cycle w + 1
       restarts the old slot instead of taking slot 0, so ``STATUS`` shows
       0x02 instead of 0x01.
     - medium
     - The plan takes the compare from the next values of both the count
       and ``TIMEOUT`` (the register's input with the port's write). The
       change is a reserve and is not built.
     - none needed, since release 3.0 keeps release 2.1's RTL; a test of a
       smaller ``TIMEOUT`` written one cycle ahead of a read start comes
       with the change
   * - V2
     - The reserve change for the PE cost update adds two sums a PE, about
       25,900 um2 a cluster even as ripple adders, which takes the cluster
       to about 57% utilization against the floorplan check's 56% in the
       locked outline.
     - medium
     - The plan gives the area and holds the change back until a trial
       synthesis and placement of one cluster shows it within the outline.
     - none needed, since the change is not built
   * - V3
     - The section's IR headroom quoted 0.21% and 0.40%, which the plan's
       own measured figure (16.8 mV, 0.93%, from the cluster's first layout
       run) contradicted; with 21% more current that figure would reach
       20.3 mV against 18 mV.
     - medium
     - The plan's measured drop is brought to the current layouts: 0.21%
       (cluster) and 0.48% (top) at 100 MHz, against 0.21% and 0.40% in
       release 2.1, and the cluster's figure is mostly its bank's fixed
       6 mW.
     - sign-off ``ir`` of ``pe_cluster_100mhz`` and
       ``read_until_filter_100mhz``
   * - V4
     - The cluster's reset recovery had +0.10 ns after the tree, and its
       +0.37 ns after routing rested on no recorded run. The delay cells of
       the removal check at ff lie on the recovery path at ss, and the plan
       named no remedy.
     - medium
     - The routed baseline's sign-off timing is recorded
       (``runs/2026-12-22-baseline-100mhz.rst``), and the cluster's
       ``rst_n`` gets 4.5 ns outside in place of 6.14 ns, since it comes
       from the top's synchronizer at the channel mouth. Flat timing checks
       the top's part.
     - sign-off ``slack`` of ``pe_cluster_100mhz``, ``make
       check-flat-timing``
   * - V5
     - The SRAM read captures rest on the typical view with a 10% derate.
       The bank's capture fails if the real ss read is over 1.58 times the
       typical one, and a ratio taken from the cells' clock tree gives
       about 1.64.
     - medium
     - No slow view exists for these macros, so every SRAM path must meet
       with a reserve: delays and setup checks times 2.15 at ss and delays
       and hold checks times 0.52 at ff, from the cells' own ratios on the
       SRAM paths (1.934 and 0.629 on the data paths) and the 10% that
       sign-off gives a typical-only instance. Every path meets it on release 3.0's layouts
       (worst read capture +2.187 ns), so the planned change to the reads is
       not built. The 1.58 took the half period before the read as the
       macro's delay. Figures on the typical view stay estimates.
     - closed in release 3.0.2: ``make check-sram-factors`` and ``make
       check-sram-reserve`` (both levels and flat, ``func`` and ``shift``,
       ss and ff), each refused on its bad input
   * - V6
     - In shift each cluster port had 10 ns outside, so each cluster could
       use 29.64 ns inside and a scan hop between clusters could need over
       59 ns of a 40 ns period while both clusters pass alone.
     - low
     - Shift splits like the functional hop: 10 ns inside each cluster,
       29.64 ns outside.
     - sign-off ``sdc`` and ``slack`` of ``pe_cluster_100mhz`` in shift,
       ``make check-flat-timing`` in shift
   * - V7
     - The raw pass-through section still gave the stage A to stage B path
       11.76 ns, and the memories section left the SRAM read "about half a
       period".
     - low
     - Both give the 10 ns figures: 9.64 ns and about 3.3 ns.
     - the plan
   * - T1
     - The top testbench's search for a phase bin waited up to 64
       ``cfg_clk`` cycles a trial before stretching the clock. Where the two
       periods are nearly in a whole ratio (8.571, 9.231 and 10.909 ns with a
       60 ns ``cfg_clk``) the phase moves a few picoseconds a cycle, nearly
       every trial waited the whole 64, and ``+test=cfg_reset`` ended by its
       watchdog.
     - high
     - The search ends once the drift has swept one ``clk`` cycle, and is
       skipped where that would take over 64 cycles.
     - ``+test=cfg_reset`` from 8.0 to 12.12 ns with both configuration clocks
   * - T2
     - At 9.231 ns (9.232 ns in the simulator) the search took a sampling
       edge 2.308 ns after a ``clk`` edge as bin 1, and the check at that edge
       read the same time as bin 0 by floating-point rounding, a false error.
     - medium
     - Phases are judged in whole picoseconds, and a bin is taken only 20 ps
       or more inside its edges.
     - ``+test=cfg_reset`` at 9.231 ns
   * - T3
     - The access cycle that the testbench works out from the sampling edge
       came one cycle late when that edge lay 1 ps before a ``clk`` edge,
       against the RTL's own perform strobe.
     - low
     - The comparison is made in whole picoseconds.
     - checks with 8 cycles of margin or more, so no run changed
   * - T4
     - The new check that the ``STATUS`` read after the timeout is performed
       after the slots' release could not fail, because the read is raised
       only after that cycle.
     - low
     - The check is removed; the read before the timeout keeps its check.
     - ``make check-bench-faults`` (``bench_late_status``)
   * - W1
     - The slow factor summed both clock paths of every SRAM path, so the
       shared clock buffers counted about four times over and set the
       ratio at 1.816. Counted once, the arcs give 1.860, and the data paths
       alone 1.924, which asks for 2.117 against the 2.00 in use; at ff the
       ratio less 0.10 gave 0.548 against 0.56.
     - medium
     - Each arc is counted once, the slow factor covers the larger of the
       ratios over all arcs and over the data paths, and the fast factor
       the smaller, less 10% taken either way: 2.15 and 0.52 (after W7).
     - ``make check-sram-factors``, refused on the first factors by ``make
       check-sram-factors-bad``
   * - W2
     - A read capture's hold was timed only from the falling edge that
       launches the read. The kit's model drives the data unknown soon after
       the next rising edge of the read clock, and with back-to-back reads
       the capture loads on that edge: event store 0's capture needs its data held
       0.17 ns after it at ff, a figure that no view gives, while the plan
       showed 5 ns of hold.
     - medium
     - The stage lists each capture's need and holds it to the model's 1 ns
       times R_FAST (0.52 ns); the worst is 0.172 ns. The bound rests on
       the model's figure, which it calls arbitrary, so the plan marks it as
       an estimate.
     - ``make check-sram-reserve``, ``make check-sram-output-hold-bad``
   * - W3
     - The clock pins' minimum pulse width and period were not listed, and
       the instance derates do not reach those checks.
     - low
     - The stage reads both limits from the view and checks them times
       R_SLOW at each clock pin (worst pulse width slack +2.365 ns).
     - ``make check-sram-reserve``, ``make check-sram-clock-pins-bad``
   * - W4
     - The stage passed with factors below one (R_SLOW 0.50, R_FAST 1.50),
       which loosen the check, and the factor session took as few as 20 of
       the 46 paths.
     - low
     - The stage refuses R_SLOW under 1.80 or R_FAST over 0.90, fails if
       a path that the reserve stretches keeps its slack, and the factor
       session needs all 46 paths.
     - ``make check-sram-factor-bound-bad``
   * - W5
     - The plan gave the capture's cost as 0.9 x 0.41 = 0.37 ns, where the
       tables showed 0.365 to 0.392 ns on arcs of 0.41 to 0.44 ns.
     - low
     - The plan gives the range, 0.43 to 0.46 ns at 2.15.
     - the plan
   * - W6
     - The read data hold took the bit with the worst hold slack, not the
       largest need: the spill's bit 4 needs 0.028 ns where bit 7 was
       reported at 0.026 ns.
     - low
     - The need is taken over every bit and both edges.
     - ``make check-sram-reserve``
   * - W7
     - The factor's arcs carried the wire before each cell. Cells alone give
       0.629 on the data paths at ff, which allows 0.529 against the 0.53 in
       use.
     - low
     - The reports list input pins and only the cells' delays are counted:
       1.934 and 0.629, so R_FAST is 0.52.
     - ``make check-sram-factors``
   * - W8
     - R_FAST of 0.90 passed the stage's bound and then failed on a path
       that did not move, and the read data hold bound was a fixed 0.53 ns
       rather than the model's 1 ns times R_FAST.
     - low
     - R_FAST must be below 0.90, and the bound is MODEL_HOLD times R_FAST.
     - ``make check-sram-factor-bound-bad``, ``make
       check-sram-output-hold-bad``
   * - W9
     - The plan kept the hold checks at ff typical because that is larger
       than the value times R_SLOW, while the delays at ff scale by R_FAST.
       Scaled the same way, the bank's addr1 hold falls from +0.156 to
       +0.129 ns.
     - low
     - Hold checks are scaled by R_FAST at ff.
     - ``make check-sram-reserve``
   * - W10
     - No bad input reached the fixes of W1 and W4: the factors that the
       first version passed wrongly were 2.00 and 0.56, and neither the move
       check nor the path count was ever seen to fail.
     - low
     - The factor check's bad input is 2.00 and 0.56, a copy of the bank's
       view with zero read arcs fails the move check, and a path list short
       of one path fails the count.
     - ``make check-sram-factors-bad``, ``make check-sram-reserve-move-bad``,
       ``make check-sram-factor-paths-bad``
   * - W11
     - The run record quoted the 2.00 run's report lines, the plan gave the
       levels' agreement with flat for the clock pins too, rounded the
       period slack up, and gave hold in ``shift`` as in ``func`` for the
       read captures; the excerpt named a commit whose script could not
       write it.
     - low
     - Corrected, and the excerpt is written again from the last runs.
     - the plan, ``runs/2026-12-23-sram-reserve.rst``,
       ``runs/excerpts/sram-reserve.txt``

The review also checked these and found them sound: the spill's write before
read for every ``PE_COUNT`` from 24 to 36, the chunk time, the 16-bit cost
(the largest real cost is 256 x 255 = 65,280), the hop budget of 3.5 + 4.76 +
3.5 + 0.36 ns, the die and region sizes, the raw bus on met5 without
repeaters, the PE update at about 9 ns at ss, the SRAM read arrival of about
6.6 ns, the macro interface slacks, the pin sides under R180 and the drop
split of 1.0% and 2.0%. For the clock gates it found sound the enables'
setup (about 4 ns of slack at ss) and hold at ff, the hop budget, scan shift
through every gate, the area (about 49% utilization), the closing and
reopening of the groups around a chunk, a new chunk after a long wait, the
spill's write and read in one cycle behind two gates, and the saving of
about 6.5 to 9 mW a cluster from the PE gates. For the 100 MHz grade it
found sound the 10 ns budget arithmetic (9.64 ns in one level, 3.5 + 2.64 +
3.5 + 0.36 ns for a hop, 6.14 ns from a top register, 4.84 ns each way at
the macro), the hop within 2.64 ns with the derate's 0.36 ns, the crossing
bound against the synchronizer's two edges, the chain latency and chunk
time with the RTL unchanged, the PE reserve change's function, the reasons
against a register stage on ``rst_n``, the energy per cycle, the top's drop
and current density, hold at ff, scan shift at 40 ns, the spare count and
the limits. For the testbench's change it found no check, expected value or mask
changed or removed, the watchdogs converted and the design's latency bounds
kept in cycles, every access of ``+test=ref_write_busy`` performed inside its
chunk at 8 ns with a 60 ns ``cfg_clk`` (the fifth 317 cycles into a 648-cycle
window), the configuration writes of ``+test=eject_flat`` with at least 350
cycles to spare, the stretch of ``cfg_clk`` only ever lengthening a low
phase, and ``flat_seen``'s stretch path, forced at 10 ns, still meeting its
result at one edge.
