=======================
Interface specification
=======================

The filter has four neighbours. The readout macro of its half sends it event
words and takes eject commands, the host link takes its 48-bit results over
a valid/ready port, a configuration host reads and writes its registers over
a four-phase request/acknowledge port, and the other half's raw-sample bus
passes straight through it. All ports except the register port and the
analog pins are synchronous to ``clk`` (10.0 ns in release 3.0, 12.12 ns in
releases 1.0 to 2.1). The register port is
synchronous to ``cfg_clk`` (50 ns), which is asynchronous to ``clk``.

Cycles below are counted in rising edges of the port's own clock. "Edge n"
is the rising edge at which the block samples its inputs, and a signal that
the block drives "from edge n" changes just after edge n and is sampled by the
receiver at edge n + 1.


Top ports
=========

.. list-table:: Ports of ``read_until_filter``
   :header-rows: 1
   :widths: 22 6 6 9 8 14 35

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (func)
     - Notes
   * - ``clk``
     - in
     - 1
     -
     - south
     - 10.0 ns period
     - core clock, under the column channel
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - 50 ns period
     - register port clock
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - half period
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     - half period
     - configuration reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - south
     - constant
     - 0 and 0 in ``func``, 1 and 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - ``clk``, bit 7 ``cfg_clk``
     - south
     - half period
     - scan data in
   * - ``scan_out``
     - out
     - 8
     - ``clk``, bit 7 ``cfg_clk``
     - south
     - half period
     - scan data out
   * - ``raw_in``
     - in
     - 72
     - ``clk``
     - west
     - 5.0 ns
     - other half's raw samples
   * - ``raw_out``
     - out
     - 72
     - ``clk``
     - east
     - 5.0 ns
     - ``raw_in`` delayed by exactly two cycles
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - south
     - 4.0 ns
     - valid/ready source
   * - ``result_data``
     - out
     - 48
     - ``clk``
     - south
     - 4.0 ns
     - result word
   * - ``result_ready``
     - in
     - 1
     - ``clk``
     - south
     - 4.0 ns
     -
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - south
     - 20 ns
     -
   * - ``cfg_addr``
     - in
     - 16
     - ``cfg_clk``
     - south
     - 20 ns
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - south
     - 20 ns
     -
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - south
     - 20 ns
     -
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - south
     - 20 ns
     - valid while ``cfg_ack`` = 1 after a read
   * - ``analog_vref``, ``analog_ibias``
     - in
     - 1
     - analog
     - north
     - none
     - straight to the readout macro's analog pins, no logic
   * - ``analog_monitor``
     - out
     - 1
     - analog
     - north
     - none
     - straight from the readout macro's analog pin

An input budget is how long after the clock edge the input may still change,
and an output budget is how long before the next edge the receiver needs the
output. Both count from the mean clock arrival at the block's registers.
Minimum input and output delays are 0. Every input is driven by a
``sky130_fd_sc_hd__buf_2`` and every output drives 20 fF. In ``shift`` both
clocks run at 40 ns and every scan and other port has 10 ns.

.. list-table:: Supplies
   :header-rows: 1
   :widths: 14 86

   * - Net
     - Pins
   * - ``VDD``, ``VSS``
     - the ends of the met5 straps on the west and east edges, where the
       chip grid joins (1.8 V digital)
   * - ``VDDA``
     - two met5 pins on the north edge, beside the readout macro, for its
       analog 1.8 V rail, never joined to ``VDD``


Clocks, resets and modes
========================

``cfg_clk`` may be stopped while ``cfg_req`` and ``cfg_ack`` are both 0. The
core runs on without it.

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through
a two-flop synchronizer in their own clock domain. Each must stay low for at
least 1 ns, and 3 ns with ``test_mode`` = 1 (integration notes, section
Resets). When a reset pin rises
clear of a clock edge, the logic behind it leaves reset just after the second
rising edge of its clock, and the first cycle after the reset is the one
that ends at the third edge. Inputs sampled at that third edge are taken.
When the pin rises within the setup window of an edge, everything can happen
one edge later. With ``test_mode`` = 1 the synchronizers are bypassed and
the reset pins act directly.

What a reset of each domain alone does at the ports:

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - While ``rst_n`` is low (and two edges after)
     - While ``cfg_rst_n`` is low (and two edges after)
   * - Macro
     - event words are ignored, ``eject_valid`` is 0, ``eject_channel``
       keeps its value
     - unaffected
   * - Result
     - ``result_valid`` is 0, ``result_data`` keeps its value,
       ``result_ready`` is ignored, queued results are lost
     - unaffected
   * - Register
     - no access is performed. The acknowledge of an access that the core
       performed before the reset may still arrive during or after it. A
       request that the core has not performed before the reset is
       performed after it.
     - ``cfg_req`` is ignored, ``cfg_ack`` is 0 and ``cfg_rdata`` keeps the
       word of the last read, a request held across the reset is performed
       again after it
   * - Raw
     - unaffected
     - unaffected

A core reset returns every register to its reset value, sets
``STATUS.core_reset`` and keeps the reference banks' contents. A
configuration reset clears only the register port's front end, and the core
keeps running with its registers. Neither reset touches the raw bus.


Register port
=============

Protocol
--------

The port is a four-phase handshake. Each access goes through these steps.

1. The host drives ``cfg_write`` (1 for a write), ``cfg_addr`` and, for a
   write, ``cfg_wdata``, and raises ``cfg_req``. It holds all of them stable
   while ``cfg_req`` is high.
2. The block performs the access and raises ``cfg_ack``, once. After a
   read, ``cfg_rdata`` is valid from the edge at which ``cfg_ack`` rises.
3. The host drops ``cfg_req``.
4. The block drops ``cfg_ack``. The host must not raise ``cfg_req`` again
   before it has seen ``cfg_ack`` low.

Every access is acknowledged, including writes to read-only or unlisted
addresses and refused writes. No register has a read side effect. An access
takes about six to eight ``cfg_clk`` cycles from ``cfg_req`` to ``cfg_ack``,
an accepted ``REFERENCE`` write about three more, and longer while the core
is in reset. The host must not count on a fixed number. Every access is
performed at least once. Only a reset can make the block perform one twice
(see the meetings below), and ``cfg_ack`` still rises once, while
``cfg_req`` is high.

``cfg_rdata`` has no reset. It is loaded only at the edge at which
``cfg_ack`` rises for a read, and it holds that word through writes and
through either reset until the next read completes. It is unknown from
power-up until the first read. A configuration reset clears only
``cfg_ack``, so at an edge under the reset the host takes either no
acknowledge or the acknowledge with the whole word. A reset that falls just
after the edge at which a read is taken clears ``cfg_ack`` before the host
samples it, and leaves the new word on ``cfg_rdata`` without an
acknowledge.

Inside the block, the front end forwards a request to the core as a level,
with the address and data in registers, once the core's acknowledge level
has been seen low. The level crosses into ``clk`` through a two-flop
synchronizer, and the core performs the access on the rising request while
its acknowledge level is 0. That level crosses back through a two-flop
synchronizer. When the front end sees it, it drops the forwarded request,
and one ``cfg_clk`` edge later it raises ``cfg_ack`` and takes the read
data, if ``cfg_req`` has stayed high since the request was forwarded. A
request that the host dropped first is seen through to the core's
acknowledge but never acknowledged. An accepted ``REFERENCE`` write raises
the acknowledge level 12 ``clk`` cycles after the access, when the word is in
its bank, and the core performs no other access in those cycles. A refused
``REFERENCE`` write is acknowledged at once.

Register map
------------

Registers are 32 bits wide at word addresses. Bits that a register does not
list read 0 and ignore writes.

.. list-table:: Registers
   :header-rows: 1
   :widths: 15 15 11 12 47

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5255_0324
     - [31:16] 0x5255, [15:8] version 0x03, [7:0] ``PE_COUNT`` (36)
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - [0] ``run``, [1] ``eject_enable``, [2] ``eject_on_match``,
       [3] ``eject_flat``
   * - 0x0002
     - ``STATUS``
     - RO, W1C
     - 0x0000_0003
     - [0] ``idle`` (RO), [1] ``core_reset`` (W1C), [2] ``ref_error``
       (W1C), [3] ``flat_seen`` (W1C), [15:8] ``slot_busy`` (RO)
   * - 0x0003
     - ``REF_LENGTH``
     - RW
     - 8,192 (0x2000)
     - [13:0] reference length in levels
   * - 0x0004
     - ``THRESHOLD``
     - RW
     - 0
     - [15:0] a chunk matches when its best cost <= ``THRESHOLD``
   * - 0x0005
     - ``MIN_MAD``
     - RW
     - 1
     - [11:0] a chunk whose MAD < ``MIN_MAD`` is flat
   * - 0x0006
     - ``TIMEOUT``
     - RW
     - 0x0200
     - [15:0] silent-slot timeout in units of 1,024 ``clk`` cycles, 0
       disables it
   * - 0x0007
     - ``CHUNK_CYCLES``
     - RO
     - 0
     - [16:0] cycles of the most recent chunk
   * - 0x0008
     - ``DROPPED``
     - RO
     - 0
     - [15:0] read starts refused for lack of a free slot, saturating at
       0xFFFF
   * - 0x0800 to 0x0FFF
     - ``REFERENCE``
     - WO
     - kept
     - bank = ``cfg_addr[10:9]``, word = ``cfg_addr[8:0]``, level b of the
       word in bits [8b+7:8b], reads return 0

Every other address reads 0 and ignores writes.

``CONTROL.run`` starts the engine. Clearing it stops the engine after the
current chunk, which completes and gives its result. ``eject_enable`` allows
eject commands, and ``eject_on_match`` selects whether matching (1) or
non-matching (0) reads are ejected. A flat chunk (MAD < ``MIN_MAD``) is taken
as a blocked or empty pore and follows ``eject_flat`` instead: with
``eject_flat`` = 1 it is ejected, whatever its cost, and with 0 it never is.
The version field of ``ID`` is 0x03 in this revision, release 2.1. Revision
0x02 (release 2.0) added ``eject_flat``, and with ``eject_flat`` = 0 the
block behaves exactly as revision 0x01. Revision 0x03 added
``STATUS.flat_seen``, and with bit 3 of ``STATUS`` neither read nor written
it behaves exactly as revision 0x02, whose ``STATUS`` bit 3 reads 0.

``STATUS.idle`` is 1 when ``run`` is 0 and the engine has stopped, that is
when the result of its last chunk has been written and any start-up wait has
ended.
``core_reset`` is set by every core reset and ``ref_error`` by every refused
write. ``flat_seen`` is set in the cycle in which a result word with flat = 1
enters the result queue, so firmware can poll it to learn that a pore has
blocked without reading every result, and a core reset clears it. A 1
written to any of the three clears it and a 0 leaves it. ``slot_busy[s]`` is
1 while slot s is not FREE.

A write to ``REF_LENGTH`` is refused (acknowledged without effect, with
``ref_error`` set) when the 32-bit value written is 0, greater than 8,192 or
not a multiple of 4, or when the engine is not idle. A value with any bit
above bit 13 set is therefore refused. A write to
``REFERENCE`` is refused in the same way when the engine is not idle. The
reference layout in the banks, which depends on ``PE_COUNT`` and
``REF_LENGTH``, is given in the design plan, section Reference layout. The
host reads ``PE_COUNT`` from ``ID``.

``THRESHOLD``, ``MIN_MAD``, ``REF_LENGTH``, ``eject_enable``,
``eject_on_match`` and ``eject_flat`` are sampled when the engine takes a
chunk, five cycles before its first event enters the chain, and apply to that
chunk to the end. A write to ``CONTROL`` (or to any of these registers) while
a chunk is in the chain therefore changes nothing for that chunk or for a
chunk already taken, and applies from the next chunk that the engine takes.
The value read back is the value written, from the acknowledge on.
Timeout ticks come every 1,024 cycles. A capturing slot is freed once it has
seen ``TIMEOUT`` or more ticks since its last event word, which is between
(``TIMEOUT`` - 1) x 1,024 + 1 and ``TIMEOUT`` x 1,024 cycles of silence, plus
up to three cycles. A write that lowers ``TIMEOUT`` below a slot's count frees
that slot at once.

``CHUNK_CYCLES`` counts from the cycle in which the chunk's first event is
driven into the chain (cycle 0) to the cycle in which its result is written
into the result queue, and is updated with every result. Its exact value for
a chunk of T tiles is derived in the design plan, section Chunk time.


Result port
===========

.. list-table:: Result word (``result_data``)
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - best cost
     - lowest alignment cost of the chunk against the reference
   * - [28:16]
     - position
     - reference position (0 to ``REF_LENGTH`` - 1) at which the best
       alignment ends, the lowest one on a tie
   * - [37:29]
     - channel
     - the read's channel
   * - [40:38]
     - slot
     - the slot that held the chunk, which depends on timing
   * - [41]
     - match
     - best cost <= ``THRESHOLD``
   * - [42]
     - eject
     - an eject command was sent for this chunk
   * - [43]
     - stale
     - a read start on this channel came after the chunk's last event and
       before the word was first presented
   * - [44]
     - flat
     - the chunk's MAD < ``MIN_MAD``
   * - [47:45]
     - sequence
     - counts results modulo 8, 0 for the first result after a core reset

The eject bit is ``eject_enable`` and not stale and (``eject_flat`` if the
chunk is flat, else match = ``eject_on_match``), with the chunk's sampled
configuration and with stale as it stands when the eject command is sent,
one cycle before the result enters the queue. A word can therefore show both
eject and stale, when the read start came after the eject was sent.

``result_valid`` and ``result_data`` come from registers, with no path from
``result_ready``. A word is transferred at an edge at which ``result_valid``
and ``result_ready`` are both 1.

* Once ``result_valid`` is 1 it stays 1, and ``result_data`` does not change
  in any bit (stale included), until the word is transferred. A core reset is
  the only other way it drops, and the word is then lost. ``result_data``
  has no reset, so it keeps its value through the reset and a word taken at
  an edge under it is whole. It is unknown from power-up until the first
  result.
* After a transfer the next word, if there is one, is presented from the same
  edge, so ``result_valid`` can stay 1 over several transfers.
* ``result_ready`` may be high or low at any time and may depend on
  ``result_valid``.
* A result written into an empty queue at edge w is presented from edge w.
* The block holds at most two results, and it starts a chunk only when an
  entry is free for it. A host that holds ``result_ready`` low loses no
  result, but after two results the engine stops taking chunks, the slots fill
  and further read starts are dropped and counted in ``DROPPED``.


Readout macro interface
=======================

The readout macro (``readout_macro``, instance ``u_readout``) has its digital
pins on its south edge and its analog pins on its north edge.

.. list-table:: Macro pins
   :header-rows: 1
   :widths: 28 10 10 52

   * - Pin
     - Dir
     - Width
     - Notes
   * - ``clk``
     - in
     - 1
     - from the block's ``clk`` tree
   * - ``event_valid``
     - out
     - 1
     - one event word this cycle
   * - ``event_channel``
     - out
     - 9
     - channel 0 to 511
   * - ``event_level``
     - out
     - 12
     - raw level, unsigned
   * - ``event_read_start``
     - out
     - 1
     - this word is the first event of a new read
   * - ``eject_valid``
     - in
     - 1
     - one-cycle eject command
   * - ``eject_channel``
     - in
     - 9
     - channel to eject
   * - ``analog_vref``, ``analog_ibias``
     - in
     - 1
     - analog, from the top pins
   * - ``analog_monitor``
     - out
     - 1
     - analog, to the top pin
   * - ``VPWR``, ``VGND``
     - supply
     -
     - digital 1.8 V on the macro's met4 ring, 4 mW
   * - ``VDDA``
     - supply
     -
     - analog 1.8 V on met5 pins within 40 um of its north edge

The macro's outputs change 1.0 ns (fast view) to 4.8 ns (slow view) after
``clk`` reaches its pin, and its inputs need 4.8 ns of setup and 0.4 ns of
hold at that pin. These figures include its 1.2 ns of internal clock
insertion, so the block's clock tree reaches the macro's ``clk`` pin at the
same time as the block's registers. Registers beside the macro's pins sample
its outputs and drive its inputs.

``event_valid`` is 1 for one cycle per event word and may be 1 in
consecutive cycles. The other event pins matter only while ``event_valid``
is 1. The block never stalls the macro, and it takes or ignores every word
by the rules of the design plan, section Event capture and slots.

An eject command is ``eject_valid`` = 1 for exactly one cycle with
``eject_channel``. It is driven from the edge before the one at which the
chunk's result enters the result queue, so the macro samples it at the edge
at which the result enters the queue, whether or not the host has taken any
result. There is at most one command per chunk, and chunks are at least 256
cycles apart, so ``eject_valid`` is never 1 in two consecutive cycles.
``eject_channel`` matters only while ``eject_valid`` is 1. It has no reset and
holds the last command's channel (unknown from power-up until the first
command), so a core reset clears only ``eject_valid``, and at an edge under
the reset the macro takes either no command or a whole one.


Raw bus
=======

``raw_out`` is ``raw_in`` delayed by exactly two ``clk`` cycles. The word on
``raw_in`` sampled at edge n is driven on ``raw_out`` from edge n + 1 and is
sampled by the east neighbour at edge n + 2. Counting the neighbours' own
flops, the path from the west launch flop to the east capture flop is three
cycles. The two stages have no reset, so the bus is unaffected by either
reset, and ``raw_out`` is unknown only for the first two cycles after power
up. In ``shift`` mode the stage flops are part of the scan chains and
``raw_out`` carries scan data.


PE cluster ports
================

``pe_cluster`` is hardened once and placed four times. Its ports are seen by
the cluster testbench and by the top at each hop.

.. list-table:: Ports of ``pe_cluster``
   :header-rows: 1
   :widths: 34 8 8 50

   * - Port
     - Dir
     - Width
     - Notes
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1
     - ``rst_n`` is the top's synchronized core reset, asserted
       asynchronously: the chain flags and ``ref_out_valid`` clear at once
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the cluster's part of chains 0 to 3
   * - ``chain_in_valid``, ``chain_out_valid``
     - in, out
     - 1
     - an event in this cycle
   * - ``chain_*_first``, ``chain_*_last``
     - in, out
     - 1
     - event 0 and event 255 of a tile
   * - ``chain_*_event``
     - in, out
     - 8
     - normalized level
   * - ``chain_*_load``, ``chain_*_restart``
     - in, out
     - 1
     - load token, and its restart at tile 0, word 0
   * - ``chain_*_load_levels``
     - in, out
     - 6
     - real levels per cluster in the tile being loaded
   * - ``chain_*_cost``
     - in, out
     - 16
     - cost of the event that was on ``chain_*_event`` one cycle earlier
   * - ``chain_*_best_cost``, ``chain_*_best_distance``
     - in, out
     - 16, 8
     - best of the event that was on ``chain_*_event`` two cycles earlier,
       meaningful for the last event only
   * - ``ref_in_valid``, ``ref_out_valid``
     - in, out
     - 1
     - a reference write
   * - ``ref_*_select``
     - in, out
     - 4
     - one-hot, bit 0 selects this cluster
   * - ``ref_*_address``, ``ref_*_data``
     - in, out
     - 9, 32
     - bank word and its four levels

Every ``chain_out_*`` signal repeats its ``chain_in_*`` partner after
``PE_COUNT`` + 1 cycles, except that the cost and best are those computed by
the cluster's PEs. The load token (``load``, ``restart`` and
``load_levels``) is passed on unchanged, with one exception:
``chain_out_load_levels`` is meaningful only in the cycle of a token
(``chain_out_load`` = 1) and holds the last token's value in between, so it
does not repeat ``chain_in_load_levels`` in the other cycles. ``ref_out_*`` repeats ``ref_in_*``
one cycle later with the select rotated right by one (bit 0 moves to bit 3),
and the cluster writes
``ref_in_data`` into word ``ref_in_address`` of its bank when ``ref_in_valid``
and ``ref_in_select[0]`` are 1.

The top drives a cluster's chain inputs by these rules, and the cluster
testbench must keep them too.

* A tile is 256 valid events on consecutive cycles, the first flagged first
  and the last flagged last. The cluster ignores cycles without valid, but
  the top never leaves a gap inside a tile.
* The best input for the first PE is {0xFFFF, 0}, and the cost input is
  0xFFFF for the first tile of a chunk.
* A load token comes at least ``PE_COUNT`` + 1 cycles after event 0 of the
  current tile (the top uses 64) and at least ``PE_COUNT``/4 +
  ``PE_COUNT`` + 4 cycles before event 0 of the tile it loads.
* A restart token goes out 64 cycles into the last tile of every chunk, and
  at every engine start, where event 0 follows no sooner than 6 x
  ``PE_COUNT`` + 32 cycles later. Tile 0 of every chunk is therefore loaded
  before its event 0.


Ordering and collisions
=======================

Read starts
-----------

An event word sampled from the macro at edge n is in the capture register
after edge n, acts on the slot table at edge n + 1, and acts on the engine
and the result queue at edge n + 2. A read start on channel c therefore has
these effects on each piece of work of channel c that began before it.

.. list-table:: A read start on channel c, by the state of c's earlier work
   :header-rows: 1
   :widths: 34 66

   * - State at edge n + 1
     - Outcome
   * - No slot of channel c
     - The lowest FREE slot takes c, with this word as event 0. If none is
       FREE, the read start is dropped and ``DROPPED`` counts it.
   * - CAPTURE slot of c
     - That slot restarts at count 0 with this word as event 0. No new slot
       is taken, even when all eight are busy.
   * - FULL, NORMALIZING, READY or RUNNING slot of c
     - That chunk is marked stale, still runs, and gives a result with stale
       = 1 and eject = 0. The read start also takes a slot as above.
   * - Chunk of c released from its slot, entering the result queue at edge
       n + 3 or later
     - Marked stale. No eject is sent.
   * - Result of c entering the queue at edge n + 2
     - Written stale. Its eject, if one was due, has already gone out, so
       the word shows both eject and stale.
   * - Result of c in the queue, not yet presented
     - Marked stale.
   * - Result of c presented, waiting for ``result_ready``
     - Unchanged. The word was frozen when first presented.
   * - Result of c already transferred
     - Unchanged.

The marking rule in one line: for any read start on its channel sampled at an
edge n after the chunk's event 255, the word shows stale if it is first
presented from edge n + 2 or later, and no eject is sent if the result enters
the queue at edge n + 3 or later.

.. list-table:: Other meetings on slots
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two read starts on one channel in consecutive cycles
     - The first takes a slot (or restarts the channel's CAPTURE slot), and
       the second restarts that same slot, so the second word is event 0.
       Only one slot is used and ``DROPPED`` counts nothing.
   * - Read start on c reaching the slot table at the edge at which the
       timeout would free c's CAPTURE slot
     - The word wins. The slot is not freed, restarts at event 0 and keeps
       its number.
   * - Event word without read start on c at that same edge
     - The word is stored, its idle count starts again and the slot is not
       freed.
   * - Read start on another channel at the edge at which a slot is freed
       (timeout or end of replay) and no other slot is FREE
     - The read start is dropped. A freed slot is available from the next
       edge.
   * - Read start while ``DROPPED`` is 0xFFFF and no slot is free
     - Dropped, and ``DROPPED`` stays at 0xFFFF.

Register port
-------------

.. list-table:: Meetings at the register port
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - W1C write to ``STATUS`` and a new sticky event at the same edge
     - For ``ref_error`` and ``core_reset`` it can't happen. ``ref_error`` is
       set only by a refused host write and ``core_reset`` only by a reset,
       and the port performs one access at a time, so a clear and a set of
       one bit never meet.
   * - W1C of ``flat_seen`` at the edge at which a flat result enters the
       result queue
     - ``flat_seen`` stays set, so no flat chunk goes unseen. The host reads
       1 on its next read of ``STATUS``.
   * - ``REFERENCE`` or ``REF_LENGTH`` write while the engine runs (not
       idle)
     - Acknowledged without effect, ``ref_error`` set. The running chunks
       and their results are unchanged.
   * - ``THRESHOLD``, ``MIN_MAD`` or eject bits (``eject_enable``,
       ``eject_on_match``, ``eject_flat``) written during a chunk
     - The chunk keeps the values it sampled, and the next chunk takes the
       new ones.
   * - Eject bits written at the edge at which the engine takes a chunk
     - The register changes at that edge, and the chunk samples the value
       from before it. The next chunk takes the new value.
   * - ``run`` cleared at the edge at which the engine takes its next chunk
     - The chunk is taken and runs to completion, then the engine stops.
   * - ``run`` cleared, then set again before the current chunk ends
     - The engine goes on as if it had never been cleared.
   * - Core reset during an access, before the core acknowledged it
     - No acknowledge during the reset. The held request is performed once
       after it, on the reset values of the registers.
   * - Core reset during an access, after the core acknowledged it
     - The access was performed once before the reset (a ``REFERENCE`` word
       is in its bank). If the front end has seen the acknowledge, it drops
       its forwarded request, and ``cfg_ack`` rises once, during or after the
       reset. The core performs the access again only if, once out of reset,
       it samples the request before that drop. A repeated read returns the
       register's value after the reset, and a read that is not repeated its
       value before it. If the front end has not seen the acknowledge, the
       request is performed again after the reset and acknowledged once, and
       a read returns the register's value after the reset. Either way the
       reset returns every register to its reset value, so a write
       acknowledged across it can be undone (``THRESHOLD`` written with
       0x0000_FE71 reads 0), and the host learns of the reset from
       ``STATUS.core_reset``.
   * - W1C of ``core_reset`` held across a core reset
     - Performed after the reset, where it clears the flag that this reset
       set, unless the core performed it before the reset, when the flag may
       stay set. A host that resets the core must read ``STATUS`` after its
       access.
   * - Configuration reset during an access
     - ``cfg_ack`` goes to 0 and ``cfg_rdata`` keeps the word of the last
       read. The core keeps running and finishes or abandons the access, and
       a request still held after the reset is performed again, so an access
       can happen twice. A repeated read or write is harmless, but a
       repeated W1C write also clears a flag set between the two. The repeat
       is acknowledged only if ``cfg_req`` is still high when its answer
       arrives, so a later request is never answered for it.
   * - Configuration reset in the 12 ``clk`` cycles in which an accepted
       ``REFERENCE`` write settles, with the request dropped
     - The word is written into its bank exactly once or not at all. The
       acknowledge of the dropped write is lost with the reset, so
       ``cfg_ack`` never rises without a request, and an access raised after
       the reset is performed and acknowledged like any other.
   * - Access raised in the first cycle after either reset
     - Taken like any other access.

Memories
--------

These meetings change only timing inside the block, never what the ports
show.

.. list-table:: Meetings on memory ports
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Capture write and normalizer write-back on port 0 of one event store
       in one cycle
     - Capture wins, because the macro can't wait. The normalizer holds its
       write and repeats it in the next free cycle. The two are always in
       different slots.
   * - Replay read and normalizer read on port 1 of one event store in one
       cycle
     - The replay wins. The normalizer retries in the next cycle, and replay
       takes at most one cycle in four.
   * - Spill write and spill read in one cycle
     - Both complete. The addresses always differ (the read runs about
       4 x ``PE_COUNT`` + 8 entries ahead), so the order is free.
   * - Host write to a bank and a tile load from it
     - Can't happen. Writes are refused unless the engine is idle, loads
       happen only while it is not, and a ``REFERENCE`` write is
       acknowledged only after it has reached its bank.
   * - Result written into the queue and a word transferred in one cycle
     - Both happen.
   * - Core reset asserted during an SRAM write
     - Only the enable is cleared, since the address, data and mask flops
       have no reset. The word is either written correctly or not at all.
