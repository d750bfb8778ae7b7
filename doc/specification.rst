Foehn-DEC specification
=======================

Foehn-DEC is one slice of a WFST beam-search decoder for speech recognition,
built in ASAP7 as the flat level ``foehn_dec``. For every frame it takes 4,096
acoustic scores from the score stream, relaxes the arcs of the active tokens
against them, closes the frame over epsilon arcs and writes confirmed word-end
backpointers to memory. Relaxation lanes add token cost, arc weight and
acoustic score, test the sum against the beam and min-merge it into the
destination token. The number of lanes is the parameter ``LANES`` (6 to 10
legal, and the design is built at 6). The decoder runs on ``core_clk`` at 850 MHz. A chip
memory ring passes through the block on its own clock, ``ring_clk`` at
1.1 GHz, and shares no logic with the decoder.

Ports, handshakes, the configuration packet and the score frame layout are
given in the Foehn-DEC interface description.

1 Units
-------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Function
   * - ``score_ingress``
     - Register slice on the score stream. Separates configuration packets
       from score beats, keeps the working and shadow configuration sets.
   * - ``score_buffer``
     - Double buffer of scores, one set loading while the other is decoded.
       A 16:1 score multiplexer beside each bank, so 16 bits leave a bank.
       Read combining for lanes that ask for the same bank row.
   * - ``arc_fetch``
     - AXI4 read master for arc lines, running ahead of the walk. Requests
       the first lines of the next walk before a frame ends.
   * - ``arc_cache``
     - 512 lines of four arcs, tags in flops. Emitting, stream and epsilon
       regions (section 2).
   * - ``token_scheduler``
     - Walks the slots of the current half that the slot state marks as
       live and within reach of the cutoff, prefetches arc lines, hands arcs
       to the lanes,
       runs the epsilon closure alongside the walk and the final pass of an
       utterance.
   * - ``relax_lane`` (``LANES`` copies)
     - Score read, saturating add, beam test, pruning against the running
       histogram cutoff, update request to the token store. Counts
       relaxations.
   * - ``token_store``, 8 ``token_bank``
     - Hash-addressed token store. Each bank has a request queue, its own
       read, compare and write pipeline with forwarding by row, and the slot
       state of its 256 slots in flops.
   * - ``eps_queue``
     - 16 buckets ordered by cost, one-cycle selection of the best nonempty
       bucket.
   * - ``score_histogram``
     - Counts next-frame token costs in 32 bins, gives the running cutoff
       during a frame and the next cutoff at its end.
   * - ``bp_unit``
     - Record buffers, confirmation, drain over the AXI4 write port.
   * - ``frame_ctrl``
     - Frame sequence, parity, tags, status outputs.
   * - ``ring_pipe``
     - Two flop stages in each ring direction, on ``ring_clk`` only.

SRAMs, clock gates and reset synchronizers are instantiated only through the
``sram_*`` wrappers (one for each macro type), ``clock_gate`` and
``reset_sync``.

2 Memories
----------

.. list-table::
   :header-rows: 1
   :widths: 14 20 6 10 50

   * - Use
     - Macro
     - Count
     - Words x bits
     - Organization
   * - Score buffer
     - ``fakeram7_64x256``
     - 8
     - 64 x 256
     - Set 0 is banks 0 to 3, set 1 is banks 4 to 7. Score i of a frame is in
       bank set*4 + i[5:4], row i[11:6], bits 16*i[3:0] + 15 to 16*i[3:0].
   * - Token store
     - ``fakeram_256x64``
     - 8
     - 256 x 64
     - One token per word. Bank = slot[2:0], row = {half, slot[9:3]}. Half 0
       and half 1 hold 1,024 tokens each.
   * - Arc cache
     - ``fakeram_256x128``
     - 4
     - 256 x 128
     - Line i (0 to 511) is in macros 2p and 2p+1 with p = i[0], row i[8:1].
       Arcs 0 and 1 are in macro 2p, arcs 2 and 3 in macro 2p+1.
   * - Epsilon queue
     - ``fakeregfile_128x64`` (1R1W)
     - 2
     - 128 x 64
     - Bucket b is in macro b[0] at words {b[3:1], w[3:0]}. Entry e of a bucket
       is word e[5:2], 16-bit lane e[1:0], slot address in lane bits 9:0,
       written through the write mask.
   * - Record buffers
     - ``fakeram_256x64``
     - 2
     - 256 x 64
     - Buffer p holds the records written by frames of parity p. Entry
       {bank, count[4:0]}, 32 entries for each token bank.

A read returns data in the cycle after the access, and a single-port macro
never reads and writes in one cycle. A fill writes one pair of arc cache
macros, so a line read of the walk waits only for a fill or an epsilon read
of its own pair, or for its own line still being filled. The arc cache lines
are divided into three regions:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Region
     - Lines
     - Use
   * - Emitting
     - 0 to 383
     - Line (s[15:7] mod 3)*128 + s[6:0] for state s, tag s[15:7]. A line
       used in the current frame is kept.
   * - Stream
     - 384 to 447
     - Taken from a free list for a miss whose emitting line was used in this
       frame or is still being filled. Freed when it is read.
   * - Epsilon
     - 448 to 511
     - Sets of two ways, lines 448 + s[5:0] and 448 + (s[5:0] ^ 1), tag
       {s[15:6], s[0]}. A line is requested when its state is pushed and
       pinned while the state is queued. A pushed state takes an empty way of
       its set first, its home line before the other, else a way that is not
       pinned, so two queued states on one index do not evict each other. A
       pop reads its home line, and one whose line is in the other way finds
       it at the lookup and reads it from aside, which is no miss. In an
       utterance with at most two epsilon states in each set no epsilon line
       is read twice.

Every line has valid, tag, pending (fill outstanding), used (this frame) and
pinned flags in flops. The tags are cleared at each utterance start and at a
frame start that changes the WFST base, and the used flags at every frame
start.

Beside each token macro, the bank holds a slot state in flops for each of
its 128 rows:

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Field
     - Bits
     - Meaning
   * - ``bin``
     - 3
     - Next half. 0 for a slot that holds no token of the next frame, else
       1 + min(6, cost >> (shift + 2)) of the token last written, with the
       frame's bucket shift. One bin spans four histogram bins.
   * - ``signature``
     - 3
     - Next half. ``s[12:10] ^ s[15:13]`` of the state last written.
   * - ``walk``
     - 1
     - Current half. The slot holds a live token that the walk has still to
       read.

A next-half slot is live when its bin is not 0. Its bin and signature are
set in the cycle in which an update decides to write it, so the next
decision on that slot already sees them. At a parity flip the next half
becomes the current one, and every row takes walk = 1 when its bin b is not
0 and b - 1 <= min(6, cutoff >> (shift + 2)), with the new cutoff and the
shift that wrote the bins. The bins and signatures are then cleared for the
new next half. A walk read clears the walk bit of its row. At an utterance
start and after a core reset every field is cleared. A WFST base change
clears nothing more, because the tokens of the current frame stay valid
across it and its next half is cleared by the flip before it.

3 Formats
---------

3.1 Token
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - ``tag``
     - Frame number mod 256 of the frame the token belongs to
   * - 55
     - ``valid``
     -
   * - 54
     - ``inq``
     - The slot has an entry in the epsilon queue
   * - 53
     - ``eps``
     - The state has epsilon arcs
   * - 52
     - ``rec_valid``
     - A backpointer record exists for this token
   * - 51:44
     - ``rec_idx``
     - Record entry in the buffer of the writing frame's parity
   * - 43:40
     -
     - Zero
   * - 39:24
     - ``state``
     -
   * - 23:0
     - ``cost``
     - Unsigned, saturating at 0xFFFFFF (section 4.1)

Whether a slot is live is decided by its bin in the slot state (section 2),
not by the word. Every written word still has valid = 1 and the frame's tag,
so that the macro contents can be read on their own. A word of all zeros is
an empty slot, and clearing writes it.

3.2 Arc
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``valid``
     - An invalid arc in a line is skipped
   * - 62
     - ``dest_eps``
     - The destination state has epsilon arcs
   * - 61
     - ``word_end``
     -
   * - 60
     -
     - Zero
   * - 59:48
     - ``ilabel``
     - Score index 0 to 4095, ignored on epsilon arcs
   * - 47:32
     - ``dest``
     - Destination state
   * - 31:16
     - ``weight``
     - Unsigned
   * - 15:0
     - ``olabel``
     - Word id, used when ``word_end`` = 1

3.3 WFST image
~~~~~~~~~~~~~~

The image is read through the arc AXI4 port. A line is one 256-bit beat of
four arcs, arc j in bits 64j+63 to 64j. ``wfst_base`` is 32-byte aligned and
its bits 4:0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Table
     - Byte address of state s
     - Contents
   * - Emitting lines
     - ``wfst_base + 32*s`` modulo 2^40
     - Up to four emitting arcs, unused arcs with valid = 0
   * - Epsilon lines
     - ``wfst_base + 0x20_0000 + 32*s`` modulo 2^40
     - Up to four epsilon arcs, read only for tokens with eps = 1

3.4 Backpointer record
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - ``frame``
     - Utterance frame number whose decode took the word-end arc
   * - 47:32
     - ``word``
     - ``olabel`` of the arc
   * - 31:16
     - ``src``
     - Source state
   * - 15:0
     - ``dest``
     - Destination state

4 Decoding
----------

4.1 Costs
~~~~~~~~~

Costs are 24-bit unsigned, lower is better, and every sum saturates at
0xFFFFFF (written ``sat`` below). Costs are rebased in every frame. A cost
stored in a frame f+1 token is relative to best(f), the lowest cost among the
frame f tokens, which is subtracted as each frame f token is expanded. Beams,
buckets and histogram bins are measured on the scale of the costs that they
are compared with. Ranking therefore does not depend on the length of the
utterance, and absolute path costs are not kept.

4.2 Utterances and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration packet updates the working set of values at once. At the
first score beat of a frame, the working set is copied into that frame's
shadow set, together with the utterance-start flag when an utterance-start
packet has arrived since the previous frame's first beat. The flag is then
cleared. A frame uses its own shadow set from its start to its end, so a
packet never changes a frame whose first beat has passed. A frame whose WFST
base differs from the previous frame's clears the arc cache tags at its start.

A frame with the start flag begins an utterance. The utterance starts, and
``status_done`` and ``status_idle`` fall, when its start frame is complete
and the previous utterance is done. Before that frame is decoded, the token
store (both halves) with its slot state, the region counters of both record
buffers and the arc cache tags are cleared, which takes 256 cycles with all
banks in parallel. The utterance frame counter is set to 0, and the start
token (start state, cost 0, eps = 0) is written into half 0 at the probe 0
slot of its state with tag 0. It is offered only once the store has gone idle
after the clear, so it is written at least 8 cycles after the last row of the
clear. The start state's epsilon arcs are not followed, and
best(0) = cutoff(0) = 0.

Frames outside an utterance, after a reset or after an utterance is done and
without the start flag, are taken from the stream and discarded. The source
must end an utterance before the first beat of the next utterance's first
frame, and the outcome is undefined otherwise.

A packet with both the start and the end bit ends the current utterance
first and then marks the next frame as a start. An end packet without the
start bit cancels a start that is still pending, and also a start whose frame
has begun to load, and that frame is discarded. A packet with both bits
discards such a frame in the same way.

4.3 Frame sequence
~~~~~~~~~~~~~~~~~~

Frame f is decoded from the score set it was loaded into, while the next
frame loads into the other set. The sets are loaded alternately, set 0 first
after a reset. The tokens of frame f are in half f mod 2 with tag f mod 256,
and its records go to buffer f mod 2. Frame f starts when its score_last has
been accepted and frame f-1 is done (or the utterance-start clear is done).
best(f) and cutoff(f) are fixed at the start.

1. Emitting pass. The walk reads the slots of the current half whose walk
   bit is set (section 2), lowest row first in each bank. Every such slot
   holds a live token, and every live token with cost c <= cutoff(f) is
   among them. A token with cost c <= cutoff(f) is expanded with the relative cost
   r = c - best(f). Each valid arc of its emitting line gives
   ``new = sat(r + weight + score[ilabel])``. An arc with new > beam(f) is
   dropped, and any other becomes an update of its destination in the next
   half (section 4.4). The same walk confirms records (section 4.7).
2. Epsilon closure (section 4.5). It runs alongside the emitting pass, from
   the first push of the frame on.
3. End of frame (section 4.6). The frame's work is done when the walk has
   read its last slot, the epsilon queue is empty, no pop waits aside, and
   no relaxation, update or push is in flight, the bank push FIFOs included.
   best(f+1) and cutoff(f+1) are then computed, the status figures of the
   frame are published and the parity flips.

No arc line of frame f+1 is requested before frame f ends, so the first
line reads of a walk wait a whole read latency. Requests before cutoff(f+1)
is known would read lines for tokens that frame f+1 does not expand, and a
warm start after the cutoff is not built, since the first read already goes
out about 13 cycles into a frame.

Because the walk passes over slots, the word of a slot that is not written
again keeps its old tag. At every frame start each bank therefore writes
zeros into two rows of the current half whose walk bit is clear, taken in
turn from a pointer of its own for each half, so that every row of a half is visited
within 128 frames and no stale word reaches the age of 256 frames at which
its tag would match again. This scrub never changes a result.

4.4 Token update
~~~~~~~~~~~~~~~~

An arc that passes the beam test is pruned, and makes no update, when its
cost exceeds hist_cut. hist_cut is the formula for cutoff_hist in section 4.6
applied to the next half's histogram at that moment, or to a registered copy
of it taken some cycles earlier. During a frame a token is created, improved
or replaced by a cheaper one, and never leaves, so every cumulative count of
the histogram only rises and the lowest occupied bin only falls. hist_cut
therefore only falls and ends no lower than the final cutoff_hist, and a
pruned arc's cost exceeds cutoff(f+1). Because the lowest occupied bin is
always kept, a pruned arc costs more than a token already written, so it is
never the cheapest arc of the frame. A pruned
token would not be expanded in frame f+1, its epsilon successors cost at least
as much, and pruning changes neither cutoff(f+1) nor the kept tokens. Which
arcs are pruned depends on the order of the updates.

The probe 0 slot of state s is h = ``s[9:0] ^ {s[13:10], s[15:10]}``, which
maps every aligned block of 1,024 states one to one onto the slots.
Probe k (0 to 3) is bank h[2:0], row {half, (h[9:3] + k) mod 128}, and its
slot address is {row[6:0], bank}. An update of state s with cost new reads
the slot of its probe and acts on the resident token:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Resident
     - Action
   * - Not live (bin 0 in the slot state)
     - Write the new token with inq = 0.
   * - Live, same state
     - Write when new < cost. A tie keeps the resident.
   * - Live, other state, k < 3
     - Retry at probe k+1 as a new update.
   * - Live, other state, k = 3
     - Count one eviction. Write when new < cost, else drop the update.

When a bank takes an update from a lane, it looks up probes 0 to 2 in the
slot state. A probe whose slot is live with a signature other than the
update's holds another state, and it is passed over without a bank read, so
the update starts at the first probe that is not passed over, or at probe 3.
Probe 3 is always read, because an eviction compares costs. This is safe
against updates in flight, since a live slot changes its state only through
an eviction at probe 3, and no state has two probes on one slot. A probe that
the slot state cannot rule out is read, and a live other state found there
gives a retry as in the table.

A written token has valid = 1, tag (f+1) mod 256, the state, cost new and
eps = dest_eps of the arc. Its slot takes the bin of cost new and the
signature of the state. Over a live resident it keeps the slot's inq bit,
including when it replaces another state. A word-end arc allocates a record
(section 4.7) and sets rec_valid and rec_idx, and any other arc clears
rec_valid. A write with eps = 1 and inq = 0 pushes the slot address into the
epsilon queue and sets inq.

4.5 Epsilon closure
~~~~~~~~~~~~~~~~~~~

A push goes to bucket b = min(15, cost >> shift). When bucket b holds 64
entries, the push goes to the nearest bucket with room, tried in the order
b+1, b-1, b+2, b-2 and so on within 0 to 15. The inq bit allows one entry
for each slot, so the 1,024 entries never overflow and a push is never
refused. A pop may take place whenever the queue holds an entry, during the
walk as well as after it, and takes the oldest entry of the lowest nonempty
bucket at that moment. A pop never waits for a relaxation in flight, so an
entry of a worse bucket can be relaxed before the destinations that a better
one is about to push.

A pop reads the resident token of its slot in the next half and clears its
inq bit in the same bank operation. When the resident is live and has
eps = 1, each valid arc of its epsilon line gives ``new = sat(cost + weight)``
without a score. An arc with new > beam(f) is dropped and any other becomes
an update as in section 4.4, with dest_eps and word_end from the arc and the
popped token's state as the source. A resident that is not live or has
eps = 0 ends the pop. A token that replaced a queued token in its slot is
therefore relaxed by that entry's pop, with its own cost at the time of the
pop. A token that is improved after its pop has inq = 0, so it is pushed and
relaxed again. Such a repeated pop adds work but changes no result of
section 4.9.

4.6 End of frame
~~~~~~~~~~~~~~~~

best(f+1) is the lowest cost of every arc of frame f that passed the beam
test, pruned or not, or 0xFFFFFF when none passed. The histogram has 32 bins
over the live next-half tokens, bin = min(31, cost >> shift), kept exact as
tokens are created, improved and replaced. A bin counts up to 1,024 tokens.
Let M be the maximum number of active tokens and k the larger of the lowest
occupied bin and the largest bin for which bins 0 to k hold at most M tokens
together. Then cutoff_hist = ((k+1) << shift) - 1, or 0xFFFFFF when k is 31,
so the last bin never cuts and a crowded lowest bin is kept whole. The next
cutoff is

``cutoff(f+1) = min(sat(best(f+1) + beam(f)), cutoff_hist)``

where the beam, shift and M are all frame f's. The status figures of frame f
are its evictions, its epsilon misses, and the tokens kept, which is the
number of tokens that its walk expanded.

4.7 Backpointer records
~~~~~~~~~~~~~~~~~~~~~~~

A record buffer has 256 entries in eight regions of 32, one region for each
token bank. A word-end update that writes in bank b takes the next entry of
region b in buffer f mod 2 and stores {f, olabel, source state, destination
state} there. When the 32 entries of region b are used, the record is dropped
and counted, and the written token has rec_valid = 0. The region counters of
buffer f mod 2 are reset when frame f starts.

During frame f's walk, a live token with rec_valid = 1,
cost <= sat(best(f) + lookahead(f)) and cost <= cutoff(f) confirms record
rec_idx of buffer (f-1) mod 2, which is then queued for the drain. A token
that is not expanded thus confirms no record, and a pruned word-end arc
changes no confirmed record. Records of that buffer that
frame f does not confirm are discarded without being counted. A record is
drained at an address taken from the backpointer base of the frame that
confirms it, as the interface description, section 6, gives.

4.8 Utterance end
~~~~~~~~~~~~~~~~~

An utterance-end packet applies to the last complete frame N of the
utterance, the most recent frame whose score_last was accepted before the
packet, whether or not frame N has started. After frame N is decoded, a final
pass walks the frame N+1 tokens with cutoff(N+1) and lookahead(N). It
confirms records under the same two limits and counts tokens kept, and reads
no arcs. Its first walk read is issued no earlier than 8 cycles after it
starts, so that frame N's figures stay on the status port for two turns of
the status rotation even when the pass finds no token. At its end the pass
replaces tokens kept (``status_stat`` 0) and leaves frame N's evictions and
epsilon misses. When the drain has finished and every write response has been
received, ``status_done`` is set and the utterance ends. When the utterance
has no complete frame, it ends at once without a pass. An end packet with no
utterance in progress sets ``status_done`` in the same way, and takes
``status_idle`` to 0 for one cycle just before, even when ``status_done`` is
already 1. After a core reset no packet acts before the clear of the store is
over, so such a done comes at least 256 cycles after the release. Packets
after the end packet never affect frame N or the final pass.

4.9 Results and the order of updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Updates reach the token store in an order that depends on bank queues, cache
misses and the AXI latency. The following results are independent of that
order as long as no eviction has occurred in the utterance, and the testbench
compares them exactly with the reference model:

* best(f+1) and cutoff(f+1),
* the set of (state, cost) of the live next-half tokens with
  cost <= cutoff(f+1),
* tokens kept,
* the set of confirmed records of each frame, provided that no region of the
  frame's buffer was full, except for destinations whose final cost was
  reached by more than one update (a tie keeps the first arrival and its
  record). The reference model marks these destinations.

Slot positions, eviction counts, epsilon misses, the pruned arcs, the
design's own relaxation and pop counts, records dropped in a full region, the
drain order of records and their addresses depend on the order. Records
dropped in a full region are compared only where no word-end arc costs more
than the frame's final cutoff_hist, because such an arc is pruned in some
orders and not in others.
After a frame with an eviction, every later result of the utterance depends
on it too.

5 Pipelines and latencies
-------------------------

5.1 Token bank
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Cycle
     - Action
   * - Q
     -
     - Request queue, 4 deep, bypassed when empty. A lane update is taken
       at the first of probes 0 to 2 that the slot state does not pass over,
       or at probe 3, and a bypass grants that probe. Retries go first, then
       pops, the walk, and the lanes in round robin, which starts at lane 0
       after a reset. The scheduler hands a token's arcs to the lanes in arc
       order from a lane pointer that is 0 after a reset.
   * - G
     - 0
     - Grant, SRAM address
   * - M
     - 1
     - SRAM data registered
   * - C
     - 2
     - Forward by row, liveness from the slot state, compare, decide, push
       and record allocation. A write sets the slot's bin and signature at
       the end of the cycle. A walk read has cleared its walk bit at grant.
   * - W
     - 3
     - Write back

An update that writes uses the port in its W cycle. Whether it writes is
decided in C, too late to steer the grant of that cycle, so the bank may then
grant a retry or a lane update tentatively. When the update in C writes, the
write keeps the port and the tentative grant yields: it does not reach M and
waits in the queue again as a retry. An update that does not write thus takes
one port cycle, and one that writes takes two. Pops and walk reads answer at
fixed times and are never granted tentatively. C takes the whole resident
token from the W stage or from the last written row when the row matches, so
an update never acts on a row that an earlier update is about to write. The
token update takes 3 cycles from grant to write-back, against a bound of 5
cycles. Time in the queue, a yielded grant included, is a stall and is
outside the bound.

5.2 Epsilon relaxation
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Action
   * - c0
     - Best bucket select, register file read
   * - c1
     - Grant at the slot's bank
   * - c2
     - M, token data
   * - c3
     - C, inq cleared, resident token available
   * - c4
     - Epsilon line lookup and cache read
   * - c5
     - Arcs registered
   * - c6
     - Lane add and beam test, grant at the destination bank
   * - c7
     - M
   * - c8
     - C, the improved destination is written into its bank's push FIFO

Pop to push takes 8 cycles when the line is in the cache and no bank waits,
which is the bound. A pop whose line is not in the cache waits aside while
later pops go on. It counts as an epsilon miss unless its line was already
being filled by the read that its push started. At most 16 pops wait aside,
and they are served in turn. A line read for an entry aside that finds no
room in the lanes when it lands goes back to a lookup.

5.3 Other latencies
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Operation
     - Latency
   * - Best nonempty bucket select and pop
     - 1 cycle
   * - Walk read, from acceptance to token
     - 3 cycles
   * - Score read, from grant to score at the lane
     - 2 cycles
   * - Arc line read of the walk, from grant to data
     - 2 cycles
   * - Cutoff computation at the end of a frame
     - at most 16 cycles
   * - Ring, each direction
     - exactly 2 ``ring_clk`` cycles

The RTL asserts, on every operation, that a token update writes back within
5 cycles of its grant, that an epsilon relaxation with a hit and no bank wait
pushes within 8 cycles of its pop, that a bucket pop takes 1 cycle, that a
live slot's cost never rises within a frame, and that no push is lost. The
testbench checks the ring latency at the ports. The sign-off bench reaches
no signal inside the design, so the probes (``tb/foehn_probes.sv``) are built
in only for the phase monitor. With them, the testbench checks from the
memory pins that every token write follows its read within 4 cycles (5 from
the grant), that every queue entry follows the write that set its slot's inq
bit, that no slot is still queued at a frame end, and that the kept tokens of
every frame without evictions equal the model's. From signals inside the RTL
it also checks that every pruned arc costs more than cutoff(f+1) and that
every update writes back within 5 cycles of a grant that kept the port.

6 Throughput
------------

The slice must sustain at least 2.5 arc relaxations per cycle on the
workload, measured at the built ``LANES`` = 6. The workload is an HMM-like
WFST of about 8,000 states, each with a self-loop and one to three forward
arcs (to the next state, a skip to the state after it and a jump to a
random state). About one state in ten has an epsilon arc and one arc in 35
is a word end, on a third of the jumps. Arc weights are drawn from 0 to
1,200 on self-loops and next-state arcs, 200 to 1,800 on skips, 400 to 2,400
on jumps and 100 to 1,500 on epsilon arcs. Every arc into a state reads
that state's score, whose index is drawn once for the state. The start state
opens a tree of four arcs at each node, one level of emitting arcs (weights 0
to 400) and three of epsilon arcs (0 to 1,500), to 256 word starts, so that
the token cap (M) is reached from frame 1 on. The workload run has 20 frames of scores
drawn evenly from 0 to 3,000, with beam 7,000, lookahead 3,500, shift 8 and
M 600. The AXI read latency is 60 cycles plus up to 20 at random.

A relaxation is one arc whose cost a lane computed and tested, emitting or
epsilon. Because the closure overlaps the walk, the design may pop a token
more than once, and such repeated work must not raise the figure. The
workload run therefore counts the relaxations that the reference model makes
for the measured frames (the arcs of every expanded token, and the epsilon
arcs of every pop in the model's own bucket order) and divides them by the
design's cycles for the same frames, from the end of frame 1 to the end of the
last frame, over at least 12 frames. It prints:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Line
     - Value
   * - ``FIGURE relax_per_cycle``
     - Model relaxations over the design's cycles
   * - ``FIGURE relax_design``
     - Relaxations that the design's lanes made in the same frames
   * - ``FIGURE repeated_pops``
     - Pops of a slot already popped in the same frame
   * - ``FIGURE arc_read_busy``
     - Read data beats over the same cycles
   * - ``FIGURE eps_misses``, ``FIGURE evictions``
     - Totals over the same frames

The testbench also holds a phase monitor, which prints for each frame its
cycles in the walk alone, in the closure alone, in both, and from the end of
both to the frame end, with the stall causes, score reads a cycle, token
writes, probe retries, evictions, epsilon misses and repeated pops. It is
built in by adding ``tb/foehn_probes.sv`` to the bench files, since the
sign-off bench may not reach inside the design, and then the design's
relaxations and repeated pops are printed beside the figure.

Budget of a measured frame:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Tokens kept, since the histogram keeps whole bins
     - about 564
   * - Relaxations that the reference model makes
     - about 1,714
   * - Score reads of the walk
     - about 1,519
   * - Cycles allowed at 2.5 a cycle, head and tail included
     - about 686
   * - Cutoff computation
     - at most 16 cycles
   * - Score reads a cycle needed during the walk
     - close to 3
   * - Score reads a cycle that 6 lanes find on 4 banks with random labels
     - about 3.3

The figures above are the phase monitor's means over the workload's seeds 1
to 6 (run record 15). Frames hold more work than the first estimate of about
1,410 relaxations, so at 2.5 a cycle a frame may take about 686 cycles. The
loads of the shared resources are given at 565 cycles, the earlier figure,
and at the goal's 686 beside it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Resource
     - Demand a frame
     - Load at 565 cycles
     - Load at 686 cycles
   * - Token bank ports, 8 single-port macros
     - about 3,290
     - 73%
     - 60%
   * - Arc macro pair ports, 2 pairs
     - about 1,290
     - 114%
     - 94%
   * - Emitting tag lookups, one a cycle in the walk
     - about 562
     - 123%
     - 97%
   * - Read channel lines
     - about 487
     - 96%
     - 79%
   * - Score bank reads in the walk
     - about 1,512
     - 101%
     - 80%
   * - Lane relaxations
     - about 1,700
     - 50%
     - 41%

The arc macro pairs and the emitting tag lookups limit the design. A line
buffer for streamed lines halves the pair load, and two lookups a cycle
would halve the lookup load, but neither is built (run record 17).

The token banks have 8 port cycles a cycle, 4,520 in a frame of 565 cycles.
A walk read takes one, an update that does not write one, an update that
writes two, and a pop two (a read, then the write that clears inq). The pop
keeps its write because inq is held in the token word, where every update
reads it for its push decision. Port cycles of a frame of the workload's
seed 1, counted at the macro pins:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Use
     - Every slot walked, every probe read (release 1.0, mean of seeds 1 to 6)
     - With the slot state
   * - Walk reads
     - 1,024
     - 630
   * - Update reads and retries
     - 1,254 and 806
     - 1,091 and 315
   * - Writes
     - 1,005
     - 1,014
   * - Pops, two each
     - 240
     - 230
   * - Total, load at 565 cycles
     - 4,329, 96%
     - 3,289, 73%

Pruning at relaxation removes an estimated 7% of the writes, because in hash
order the running cutoff closes late.

With 64 reads outstanding against at most 80 cycles of latency the read
channel sustains 0.8 lines a cycle, or about 450 in a frame of 565 cycles.

7 Sizes and margins
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Item
     - Size
     - Derivation
   * - Lookahead FIFOs
     - 128 tokens
     - 8 FIFOs of 16 tokens. A token is issued only from the head of its
       bank's FIFO, so each FIFO must hold its own bank's tokens for the read
       latency of 60 + 20 cycles. At 565 cycles for 470 tokens a bank gives
       a token about every 10 cycles, so 8 tokens cover the latency only when
       a bank's tokens arrive evenly. The FIFOs hold twice that.
   * - Epsilon pops aside
     - 16
     - On the workload 30 to 50 of the 80 to 110 pops of a frame miss, and
       each waits 60 to 80 cycles for its line while the pops behind it go
       on. 32 entries gained 3% of throughput for about 850 more flops.
   * - Reads outstanding
     - 64
     - A miss for every token in the 80-cycle window is about 62 reads.
   * - Stream lines
     - 64
     - One for each token in the lookahead window.
   * - Epsilon queue
     - 1,024 entries
     - 16 buckets of 64. One entry for each slot, so it never overflows.
   * - Record regions
     - 32 per bank
     - 256 records a frame. The workload has about 1,410 / 35 = 40 word-end
       relaxations a frame, about 5 for each bank.
   * - Slot state
     - 7,168 flops
     - 7 bits for each of the 1,024 rows: the bin and signature of the next
       half and the walk bit of the current half. The current half needs no
       bin, because the cutoff is known at the flip, and no signature,
       because only next-half slots are probed.
   * - Bin width
     - 4 histogram bins
     - With the workload's shift of 8 a bin spans 1,024, and the beam of
       7,000 falls in bin 6. A walk also reads the live tokens above
       cutoff(f) in the bin that holds it, about half a bin of tokens.
   * - Signature
     - 3 bits
     - A resident at the same probe depth as the update has the same hash
       and differs in s[15:10], so the signature tells them apart exactly
       when s[15:13] = 0 (states below 8,192, as in the workload). A
       resident from another probe depth matches by chance in 1 of 8 cases.
       A false match costs one read and a retry.
   * - Token slots
     - 1,024 per half
     - 600 tokens kept is about 60% of the slots, and up to four probes
       before an eviction.
   * - Bank queue, push FIFO, record FIFO
     - 4 each
     - A bank stops granting while its push FIFO is full, so no push is lost.
   * - Score load
     - 256 cycles
     - One beat a cycle, 45% of the 565-cycle frame.
   * - Histogram bin
     - 0 to 1,024
     - Every slot of a half can fall into one bin.

8 Clocks and resets
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Drives
   * - ``core_clk``
     - 1.176 ns
     - 35.3 ps (3%)
     - 8 ps
     - All decoder logic and all 24 macros
   * - ``ring_clk``
     - 0.909 ns
     - 27.3 ps (3%)
     - 8 ps
     - The ring stages and their reset synchronizer

Setup is timed at SS, 0.63 V and 100 C with OCV, and hold also at FF. The
clocks are asynchronous to each other and no signal crosses between them.

Each domain has its own active-low reset, ``core_rst_n`` and ``ring_rst_n``.
It is asserted asynchronously and released through a two-flop ``reset_sync``
of its own domain, whose flops are the only ones with an asynchronous clear.
Every other register takes the synchronized reset as a synchronous input,
because the ASAP7 scan flops have no reset pin. Every clock gate is held open
while its reset is asserted, so the registers behind it are reset too. The
ready and valid outputs of the score stream and the AXI4 ports are gated after
their port registers by the synchronizer's output, which falls asynchronously.

A core reset alone returns the decoder to idle. Transactions in flight are
abandoned, the configuration sets take their reset values, both score sets
are empty and no utterance is in progress. The token store, the record
counters and the arc cache tags are then cleared as at an utterance start
(section 4.2), and the other SRAM contents are never used before they are
rewritten. The ring keeps passing data.

A ring reset alone clears both stages of both ring directions, and the
decoder is not disturbed. The port timing of both resets and of the first
cycles after release is given in the interface description, section 8.

9 Modes and scan
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 38 25 25

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - ``core_clk`` 850 MHz, ``ring_clk`` 1.1 GHz
     - 0
     - 0
   * - ``shift``
     - both clock ports at 10 ns (100 MHz)
     - 1
     - 1

The design has full scan in 16 chains, and no chain mixes clocks. Chains 0 to
13 are on ``core_clk``, chain 14 holds the eastbound ring stages and chain 15
the westbound ones (544 flops each). The core chains are balanced at scan
insertion. Clock gates are ICG cells behind ``clock_gate`` with the test
enable on ``scan_en``. ``test_mode`` bypasses both reset synchronizers, whose
flops are not scanned.

10 Floorplan
------------

10.1 Outline
~~~~~~~~~~~~

The outline is a rectangle of about 2:1 with the long side west to east. It
was sized at RTL freeze from the frozen netlist for 47% starting utilization
and is fixed since, so the floorplan takes its figures and reports
utilization on it. Utilization is the area of the synthesized standard
cells, scan included, plus the macro area, over the core area. The core
height is an even number of rows and its width whole sites.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - 10 ``fakeram_256x64`` (16.72 x 42.0 um)
     - 10 x 702.2 um2
   * - 4 ``fakeram_256x128`` (16.72 x 84.0 um)
     - 4 x 1,404.5 um2
   * - 8 ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 8 x 1,556.1 um2
   * - 2 ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 2 x 280.9 um2
   * - Macros
     - 25,651 um2
   * - Die
     - 445.554 x 224.640 um (100,089 um2)
   * - Core, at a 2.16 um margin on every side
     - 441.234 x 220.320 um (97,213 um2), 816 rows of 0.27 um and 8,171
       sites of 0.054 um
   * - Starting utilization, layout 1.1 (run record 18)
     - 50.2%, synthesized cells 23,119 um2 with the macros
   * - Standard cells after routing, layout 1.1 (run record 18)
     - 30,304 um2, 183,849 cells

The last two rows are figures of a layout, not of the outline. They come
from the floorplan check and the whole sign-off run of the layout named in
the row, and are replaced when a later run record supersedes it.

In the figures below, W = 441.234 um is the core width, the core spans
x 2.16 to 443.394 um and y 2.16 to 222.48 um, and its middle is at
y 112.32 um.

10.2 Regions
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - South row, y 2.16 to 48.96 um
     - The 8 score banks as four face-to-face pairs, pins toward a shared
       channel that holds the score multiplexers. The score ingress at the
       west end.
   * - Center band, y 48.96 to 180.43 um
     - Lanes, crossbars, token scheduler, epsilon queue logic and its two
       register files (face to face at mid-width, y about 97.9 to 131.5 um),
       histogram, frame control.
   * - North row, y 180.43 to 222.43 um
     - The token banks as face-to-face pairs, each bank pipeline in the
       channel at its macro's pins. The record buffers and ``bp_unit`` at the
       west end under the ``bp_axi`` pins.
   * - North-east, y 138.43 to 222.43 um
     - Arc cache (84 um high) east of the second ring fence, and
       ``arc_fetch``. The ``arc_axi`` port registers and skid buffers in a
       region 30 um wide against the east edge at y 94.23 to 130.41 um,
       between the base's pins on the north edge and the south half of the
       east edge, where the late change puts them.
   * - Ring fences, y 112.32 to 222.48 um
     - Two columns 6 um wide across the north half, centered at x = 2.16 +
       W/3 = 149.24 um (eastbound stage 1, westbound stage 2) and x = 2.16 +
       2W/3 = 296.32 um (westbound stage 1, eastbound stage 2). The north
       row leaves gaps for them.
   * - East edge, south half
     - No pins and no macros, kept for the late change.

The macro pins are on one vertical edge on M4, so macros are placed R0 or MY
only, facing a logic channel, and each channel leaves room for hold buffers
on the macro inputs. The macros are clocked from the register tree slightly
early, which helps hold at their inputs and setup at their outputs. Signals
route on M1 to M7, and lane-to-bank traffic runs north and south on M5 and
M7.

10.3 Ring
~~~~~~~~~

The ring is 2 x 272 wires west to east. Its 544 pins on each side stand on
M6 over the north half of the west and east edges, between y 112.8 and
222.0 um, with bit i of a direction at the same height on both sides. They
keep clear of the M8 straps, under which the supply via stacks cut M6, so
they take y 112.9 to 219.4 um. The ring runs on M6 spread over the whole
north half (110.16 um), and on M4 where no macro lies. Over the north half
M6 has 110.16 um / 64 nm = 1,721 tracks, of which the ring takes 544 (32%).
Over the 42 um token bank row alone it would take 544 of 656 tracks (83%).
Power via stacks from M5 to M8 stand between ring bundles. Each ring segment
(pin to stage 1, stage 1 to stage 2, stage 2 to pin) is about W/3 = 147 um
long.

10.4 Power grid
~~~~~~~~~~~~~~~

The grid has M1 and M2 rails, M5 straps over the rows and across the macro
M4 pins, and an M8 and M9 mesh that carries the supply. The static IR drop
is at most 3% per rail, with 2 mW for every macro accessed every cycle
(48 mW for the 24 macros) and the logic at the workload's activity. This
limit is the block's share, from its supply pins down. The chip grid's drop
adds to it and is budgeted at the chip level.
