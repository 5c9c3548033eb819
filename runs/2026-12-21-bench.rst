Benches, coverage and mutants
=============================

Both benches run in the sign-off command's simulator build. The top bench
has twelve runs (about 36 s together), the cluster bench ten. Coverage
passes at both levels (top 98.6% of lines and 98.4% of branches at the first
run). The mutant figures moved as follows:

==========  =========  ===================  ==================  ====
level       draw       first run            after better runs   bar
==========  =========  ===================  ==================  ====
top         all        none (every run      27 of 30            26
                       failed with no
                       mutant on)
top         control    none                 17 of 20            14
pe_cluster  all        24 of 30             29 of 30            26
pe_cluster  control    18 of 20             18 of 20            14
==========  =========  ===================  ==================  ====

The first top run failed with no mutant on: the mutant flow's front end
read the normalizer's variable part-select write (``level_word[8*level_byte
+: 8]``) as a write of byte 0 only. The RTL now writes constant byte slices
under a case on the byte index.

Better runs answered the survivors: ``CHUNK_CYCLES`` checked exactly
(256 T + 4 PE_COUNT + 8), ``+test=queue`` (a full result queue with ready
low, slots 4 to 7 filled out of order), a ``REF_LENGTH`` write held across
the end of a chunk (an access is performed once), a configuration reset in
mid-access, the specified timeout window, and in the cluster random flags on
bubbles and ``+test=probes`` (single cheap columns that expose the first
event's operands, one shadow level, costs across 0x8000 and best distances
up to 55).

Survivors that no legal test reaches, with the reason:

* ``u_config_port.u_ack_sync.first_stage`` without reset: the core drops its
  acknowledge within three clk cycles of the request register's reset, long
  before the configuration reset is released.
* slot 4's ``normalize_pop`` inverted: it moves the slot from full to
  normalizing one cycle early, and the ports treat both states alike.
* ``tile_control.tile_remaining`` without reset: it is reloaded at every take
  and read only while running.
* ``context_count[1]`` stuck at 0: the count is 2 only in the 152 cycles
  between a back-to-back take and the older chunk's result, and the next
  take comes at least 251 cycles after event 0.
* ``tick_divider[9]`` inverted: it shifts the timeout tick's phase by 512
  cycles, which the specified window allows.
* ``u_cluster0`` PE 29 ``diagonal[15]``: a cost at or above 0x8000 before a
  cheap column cannot be steered through normalized reads at the top; the
  cluster bench's probe covers the same logic.

The gate-level runs first failed from random start states, because the top
bench judged results before the resets had first been asserted. The bench
now judges results and ejects only after that, and all 24 gate-level runs
pass on the synthesized and final netlists.

Cluster survivors after the release
-----------------------------------

The cluster's release run names three survivors that the list above left
out: ``u_loader.read_wait`` with its reset lost (the draw over all
modules), and ``out_first`` of PE 25 and ``best_update`` of PE 35 with their
resets lost (the draw in control logic). The cluster bench now checks every
output in every cycle, bubbles included, and its run ``+test=reset_sweep``
resets the cluster for two edges, the shortest reset that the core's reset
synchronizer gives it, at each depth of event 0 in the chain, one to six
cycles after a restart token, and around the last event and the best at the
chain end. All three still survive, and no legal test can reach them:

* ``read_wait`` shifts the loader's token input, which the cluster's input
  register holds at 0 during reset, so two edges inside any reset clear it.
  Only a reset of one edge or less reaches it (a scratch bench with such a
  reset shows a false ``chain_out_load``). The reset is not needed in
  function mode, and it matters only where ``test_mode`` lets the reset pin
  act directly.
* ``out_first`` of PE 25 takes PE 24's first flag, which is reset, so the
  first edge inside a reset clears it. Only a reset with no clock edge
  reaches it. Each PE's own reset is therefore not needed; dropping all of
  them at once would need a reset of about ``PE_COUNT`` edges.
* ``best_update`` of PE 35 takes that PE's own valid and last flags, both
  reset, so the first edge clears it. Even a reset with no edge changes only
  ``chain_out_best_cost`` in cycles without a last event, where the best has
  no meaning, so no test written from the specification can see it. The
  reset is not needed for function.

==========  =========  ============  ===========
level       draw       before        after
==========  =========  ============  ===========
pe_cluster  all        29 of 30      29 of 30
pe_cluster  control    18 of 20      18 of 20
==========  =========  ============  ===========

The bench now takes 0.69 s of simulation for its 11 runs (0.32 s before),
and coverage stands at 98.7% of lines and 98.2% of branches.
