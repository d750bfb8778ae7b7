Foehn-DEC design review
=======================

The plan was reviewed by reading, against the requirements, before design
work, and changed for every finding but DR-11. DR-13 to DR-16 come from a
second review of the plan, and DR-17 to DR-20 from the review of the
revision after the first full pass. DR-21 to DR-28 come from a review of
the revised plan by a reader who had only the requirements and the plan.
Every finding held against the plan, DR-11 included, which the trial timing
run showed. The RTL as built already excludes the cases of DR-21 and DR-22,
and the case of DR-23 cannot arise, as their rows say. DR-29 to DR-33 come
from the review of the second revision after release 1.0, and DR-34 onward
from a review by a reader who had only the requirements and the revised
specification. The RTL as built excludes the cases of DR-38, DR-40 and
DR-44, and the findings on parts that were not built say so in their rows.
DR-47 to DR-49 are faults of function found on the RTL of release 1.1.
Runs are testbench runs and trial flow runs, whose records are kept with
the runs. The assertions are in the RTL and are active in every run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 35 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - In a frame of 900 tokens about 165 epsilon pushes arrive before the
       first pop. Buckets of 16 entries overflow in about 40% of frames, and
       a stalled push deadlocks the emitting pass.
     - high
     - A slot is queued at most once (inq bit). Entries are 10-bit slot
       addresses, four to a word, so the 1,024 entries hold every slot. A
       push to a full bucket goes to the nearest bucket with room, and a pop
       reads the current cost.
     - ``epsilon`` (every next-frame token has epsilon arcs, all
       costs in one bucket). Assertion that no push is lost.
   * - DR-2
     - A configuration packet for the next utterance passes the ingress while
       the previous utterance's last frame decodes. The rest of that frame
       uses the new WFST base, bucket width and backpointer base.
     - high
     - Each frame captures a shadow set at its first beat and uses only that.
       A new WFST base clears the cache tags at the start of its frame, and
       each record drains at the base of the frame that confirms it.
     - ``config``
   * - DR-3
     - States X (cost 40) and Y (cost 50) share a slot. Y reads the row
       before X writes it and writes 50 over 40 without counting an
       eviction.
     - high
     - The bank pipeline matches in-flight updates by row and forwards the
       whole resident token.
     - ``collisions``. Assertion that a live slot's cost never rises
       within a frame.
   * - DR-4
     - Three winning updates reach one single-port bank within two cycles.
       They need six port cycles, so the third misses a 5-cycle bound that
       includes arbitration.
     - high
     - The bound runs from the bank grant to write-back, which takes 3
       cycles. Each bank has a queue, and queue time counts as a stall. The
       revision replaced the write cycle reserved at the grant: an update
       that does not write gives its write cycle back to a tentative grant,
       which yields when the update writes.
     - Assertion on every update. ``collisions`` (all lanes on one bank).
       With the monitor's probes built in, the testbench's check that every
       update write lands within 5 cycles of a grant of its row that did not
       yield.
   * - DR-5
     - With lines of eight arcs the cache holds 256 states, and nearly every
       line of a 900-token frame misses. The read channel caps throughput at
       about 1.55 relaxations per cycle.
     - high
     - Lines of four arcs in one beat, 512 lines, a separate epsilon table,
       lines used in the frame kept and later misses streamed past the
       cache, a prefetch 80 cycles ahead with 64 reads outstanding, a cap of
       600 tokens on the workload and a read channel budget in the
       specification.
     - ``workload``, measuring ``relax_per_cycle`` of at least 2.5 and the
       read channel's busy share.
   * - DR-6
     - Epsilon lines prefetched at an early push are evicted before the pop.
       9 to 48 misses a frame at 60 to 80 cycles each bring throughput down
       to between 0.6 and 1.9.
     - high
     - Epsilon lines are pinned while their state is queued. A pop that
       misses waits aside with its read outstanding while later pops go on.
     - ``workload``, with epsilon misses per frame. ``epsilon`` (cache
       filled during the emitting pass).
   * - DR-7
     - At the asserting edge of a core reset the ready outputs are still
       high, so a beat is taken while the register clears. R and B beats and
       half a W burst from before the reset are taken as new traffic after
       it.
     - high
     - Ready and valid outputs are gated after their port registers by the
       asynchronously asserted reset. The score source and the AXI4
       subordinates are reset with the core, as an integration rule, and the
       first beat after release starts a new packet.
     - ``core_reset`` (reset in mid-traffic on every port, a beat in the
       first cycle after release). ``backpressure``.
   * - DR-8
     - After a core reset the frame tags restart while the SRAMs keep their
       contents, so stale tokens read as live. Registers behind a closed
       clock gate keep old values. The last frame's word-end records are
       never confirmed, so the last word of every utterance is lost.
     - high
     - Every utterance starts by clearing the token store, the record buffer
       counters and the cache tags. Clock gates are open in reset. An
       utterance end runs a confirmation pass and drains before done.
     - ``core_reset`` (reset in mid-frame, new utterance from random SRAM
       contents, last word of each utterance checked). The four-state reset
       simulation.
   * - DR-9
     - The ring's 544 wires over the 42 um token bank row, where M6 is the
       only horizontal signal layer, need 83% of its 656 tracks.
     - medium
     - The ring and its pins spread over the whole north half (1,453 M6
       tracks, 37% used) and M4 beside the macros. Power via stacks stand
       between ring bundles.
     - Record of the first global route, with the ring's layer use and
       overflow over the north half.
   * - DR-10
     - The closure pops A from bucket 2 and then B from bucket 9 while A is in
       flight. A pushes C into bucket 2, so B is relaxed at a worse cost and
       pushed again.
     - medium
     - A pop from a worse bucket waited while a relaxation from a better
       bucket was in flight. The revision drops the wait and its assertion,
       because the closure now runs beside the walk and the wait cost about
       20 cycles at each of about 11 bucket changes a frame. A token improved
       after its pop is pushed and relaxed again, which changes the work but
       not the results.
     - ``closure`` (slots pushed again after their pops during the walk),
       with the monitor's probes built in for its checks of one queue entry
       for each slot and an empty queue at every frame end. ``workload``,
       with the repeated pops printed by the monitor.
   * - DR-11
     - With the ``arc_axi`` registers in the north-east corner and the clock
       tree frozen, the late change's 645 ps output budget was estimated at
       525 ps of path against 496 ps.
     - medium, as reported
     - The trial run showed the finding held: ``arc_axi_arready`` reached
       the request queues and counters through logic, and the read port's
       registers sat beside the arc cache. The AR channel now has a skid
       register, so that ``arc_axi_arready`` loads only the AR port and
       skid registers, and the read port's registers and their reset
       synchronizer are placed in a region against the east edge at mid
       height.
     - Record of the trial timing run with the late budgets and pin
       positions, repeated on the layout with the skid register.
   * - DR-12
     - A graph dense in word ends fills a 256-record buffer. A record can
       neither wait, because confirmation needs the next frame, nor be lost
       silently.
     - medium
     - Each bank owns a region of 32 records. A record that finds its region
       full is dropped and counted in the status outputs.
     - ``records`` (more than 32 word-end records in one bank and more
       than 256 in a frame).
   * - DR-13
     - Costs are never rebased. At 8,192 a frame every cost saturates after
       2,048 frames, and 16 buckets of 1,024 are passed after two frames, so
       ranking is lost in long utterances.
     - high
     - Fixed in the specification. Costs are stored relative to the previous
       frame's best, and beams, buckets and bins are measured on that scale.
     - ``long`` (more frames than unrebased costs would take to
       saturate, past the wrap of the frame tags).
   * - DR-14
     - An utterance-end packet sent after the last frame's scores goes to the
       next frame's shadow set and waits for scores that never come. Done is
       never reported.
     - high
     - The end applies to the last complete frame and acts when that frame
       is decoded, without further scores.
     - ``config``
   * - DR-15
     - With one slot for each state, about 900 states must hash into 1,024
       slots to leave 600 tokens, and about 300 are lost although they are
       inside the beam and slots are free.
     - high
     - An update probes up to four rows of the same bank before an eviction.
     - ``collisions`` (five states in one probe window). ``workload``, with
       evictions per frame.
   * - DR-16
     - A queued token is replaced by a state that also has epsilon arcs.
       Keeping the in-queue bit loses the new state's arcs, and clearing it
       gives the slot two entries and breaks the 1,024-entry bound.
     - high
     - The in-queue bit belongs to the slot and survives replacement. A pop
       clears it in the bank pipeline and relaxes the resident token when it
       is live and has epsilon arcs.
     - ``collisions`` (a queued token replaced at the fourth probe by a
       state with epsilon arcs).
   * - DR-17
     - The measured frames hold about 1,410 relaxations, so 2.5 a cycle
       needs a frame of about 565 cycles, not 760. With the cutoff, a cold
       first read and the epsilon tail, the walk needs close to 3 score
       reads a cycle, while 6 lanes on 4 score banks find about 3.3.
     - high
     - Budgets restated from the measured frames. The first lines of each
       walk are requested before the previous frame ends. Score bank
       conflicts are named as the next limit.
     - ``workload`` with the phase monitor, seeds 1 to 6: cycles a frame in
       the walk, overlap, closure and tail, score reads a cycle and stall
       causes, before and after each change.
   * - DR-18
     - Costs are relative to best(f), so the best_next term of the first
       pruning rule could never drop an arc that the beam test keeps, and the
       histogram term stays open until the cap is passed.
     - medium
     - Pruning uses the running histogram cutoff only, with its expected
       gain of about 7% of the writes.
     - With the monitor's probes built in, the testbench's check in every
       run that each pruned arc costs more than the frame's final
       cutoff(f+1), and its comparison of the kept tokens of every frame
       without evictions with the model. ``workload`` with writes, probe
       retries and evictions per frame.
   * - DR-19
     - Shift 4, cap 600, every next cost at least 80. Bin 5 passes the cap,
       the running cutoff becomes 79 and an arc of 81 is pruned, so a best
       taken from the writes reads 84 where the model gives 81.
     - low
     - best(f+1) is the lowest cost of every arc that passes the beam test,
       pruned or not, and the histogram keeps at least the lowest occupied
       bin (DR-49), so the cutoff here stays at 95 and no arc of bin 5 is
       pruned.
     - ``closure`` (all next costs in bin 5, 256 states against a cap of
       100, the cheapest arcs late in the walk, cutoff 95, no arc pruned and
       256 tokens kept in frame 4), with best(f+1) compared with the model
       after every frame when the monitor's probes are built in.
   * - DR-20
     - The ring pins were given at y 93 to 186 um, and on the fixed outline
       about 113 east ring pins would fall into the south half of the east
       edge, which is kept for the moved read port.
     - low
     - Restated on the fixed outline (y about 113 to 222 um, 32% of 1,721
       M6 tracks). The pin script places them from the middle up.
     - The floorplan check's pin-side rule, which allows no pin in the south
       half of the east edge.
   * - DR-21
     - The last walked pair reaches a bank queue while a tentative grant has
       yielded. Walk done, queue empty, nothing aside and nothing between
       grant and write-back: an end test on those alone ends the frame, and
       the queued update lands after the half flips.
     - high
     - None needed in the RTL: the end test also waits for every bank's
       queue, arrivals and pipeline (the store's busy), the lanes' queues
       and the pops and aside reads in flight, so a queued or yielded update
       holds the frame open.
     - ``closure`` (heavy re-pushes during the walk). With the probes built
       in (``make bench-probes``), the checks that no slot is still queued
       at a frame end and that every queue entry follows the write that set
       its slot's in-queue bit.
   * - DR-22
     - A slot holds cost 90 with its in-queue bit set. An update to 80 is
       granted, and the pop of the slot reads 90 before the update writes.
       The update sees the bit set and does not push, so the token at 80 is
       never relaxed again, or the pop writes 90 over 80.
     - high
     - None needed in the RTL: a pop is an operation of the bank pipeline.
       It reads the slot with the forwarding of in-flight updates and
       writes it back with the bit cleared, and an update after it sees the
       bit clear and pushes.
     - ``epsilon`` and ``closure``, compared with the model. Assertion that
       a pop's improved destination is pushed within 8 cycles.
   * - DR-23
     - Warm-start reads issued late in frame f with the WFST base of one
       utterance return after frame f+1 has opened the next utterance and
       cleared the cache tags, and install lines of the old WFST as valid.
     - high
     - The warm start was not built: the first line read of a walk already
       issues in cycle 13 of a frame, so it could gain about 1%. The case
       cannot arise.
     - ``config`` (back-to-back utterances with other WFST bases).
   * - DR-24
     - 110 queued states in a table of 128 lines of 4 ways evict about 15
       lines a frame, and a push that finds its set full of pinned lines
       cannot stall its fixed write-back.
     - medium
     - The epsilon table keeps two ways in 64 lines, so it holds at most
       64 queued states. A push into a full set leaves the line unpinned,
       and the pop waits aside for its read. Open as a weakness: the
       workload shows about 16 epsilon misses a frame.
     - Phase monitor, epsilon misses a frame on the workload.
   * - DR-25
     - The token banks carry about 3,470 port cycles a frame (walk,
       updates, probe retries, writes and pops), 79% of the cycles after the
       cutoff even with a perfect hash, so the banks limit before the score
       buffer does.
     - medium
     - Budgeted in the run record of the revision from the phase monitor.
       The monitor shows the arc macro pairs as the first limit (about
       1,168 pair-cycles a frame against 1,130) and the banks next.
     - Phase monitor, bank waits and port use a frame on the workload.
   * - DR-26
     - 6 lanes on 4 score banks with random labels find about 3.04 reads a
       cycle, not 3.3, because a lane that loses keeps its bank.
     - medium
     - None yet: the walk feeds the lanes 1.3 to 1.5 reads a cycle, so the
       score banks are not the limit. A request window of two a lane is
       the option if they become one.
     - Phase monitor, score reads a cycle and score conflicts.
   * - DR-27
     - The ``bp_axi`` inputs had 0.3 ps at the late 645 ps budget, and the
       late change may not move their registers or the clock tree. The ECO
       moving about 630 read-port flops would reroute their leaf clock
       nets.
     - medium
     - The ``bp_axi`` and score port registers stand in regions at their
       pins in the base. The ECO moves the read port's buffers and gates,
       not its registers, which already stand in the read port's region at
       the east edge, so no clock net changes.
     - Late-change trial on the closed base. The ECO report's comparison
       of every clock net between the two databases.
   * - DR-28
     - The grid statement gives no figure, and 3.63% needs a cut of at
       least 17% of the drop. Via stacks under the ring's M6 band take its
       tracks.
     - low
     - The cause was two 0.12 um M5 straps a net across each register
       file, which draws about 6.7 mW. The M5 straps are 0.216 um wide, and
       the stacks and the M8 pitch are unchanged, so the ring's tracks are
       too.
     - Sign-off's IR check. The floorplan check's ring pin rule and the
       global route's overflow.
   * - DR-29
     - The walk passes over slot X, whose token stays above the cutoff and is
       never written again. 256 frames later its tag comes round, an update
       at no lower cost finds a live resident of the same state and does not
       write, and the next frame drops a token that the model keeps.
     - high
     - Liveness is taken from the slot state's bin, not from the tag. The
       next half's bins and signatures are cleared at every flip and every
       field at an utterance start and a core reset. A base change clears
       nothing more, because the current frame's tokens must stay.
     - ``stale_tags`` of ``make bench-rev`` (264-frame utterance with tokens
       above the cutoff, compared with the model), failed by its fault in
       ``make bench-rev-selftest``.
   * - DR-30
     - The emitting tags answer one lookup a cycle, and about 470 tokens in a
       walk window of about 465 cycles load that port to about 100%. Marking
       kept lines from next-half writes would add a lookup for each write.
     - high
     - Not built. A second lookup belongs with the line buffer and kept
       lines of DR-31 and DR-33, which were left out. The lookups are in the
       budget at 122.9% of the walk window (``make budget``, seeds 1 to 6),
       one of the two limits with the arc macro pairs.
     - ``make budget`` (lookups in the walk window). The run record of the
       second revision.
   * - DR-31
     - Streamed lines held in flops need a line buffer of 32 to 64 lines of
       256 bits and a wide read multiplexer, which with the slot state comes
       close to the cell headroom under the size limit.
     - high
     - Not built. A 64-line buffer with kept lines cut the arc macro pair
       load from 113.5% to 54.9% but gained 1% of cycles and failed the
       fetch check on seed 1. Synthesis gave 135,243 cells with it and
       144,546 with the slot state, each against 112,573, so both would pass
       the limit of 159,000. The pairs stay at 113.9%.
     - Synthesis cell counts and the bench with probes, in the run record
       of the second revision.
   * - DR-32
     - The score-bank load was taken over the whole frame. Over the walk
       window of about 465 cycles it is about 2.8 reads a cycle against
       about 3.3, above the 75% line.
     - high
     - Budgeted over the walk window, where the score banks run at 100.6%
       (``make budget``, seeds 1 to 6). Spreading the reads over the banks
       was not built, because a second score read of a lane, tried with the
       line buffer, lowered the mean of the seeds.
     - ``make budget`` (score reads and refusals in the walk window). The
       run record of the second revision.
   * - DR-33
     - Requesting frame f+1's lines before cutoff(f+1) is known reads lines
       for up to 450 tokens that are never expanded, raising the demand from
       about 485 lines to between 615 and 935.
     - medium
     - No line is requested before cutoff(f+1). Keeping lines across frames
       was not built (see DR-31). The read channel runs at 96.3% of a
       565-cycle frame with an emitting hit rate of 29.8%.
     - ``make budget`` (read channel lines and hit rate). The run record of
       the second revision.
   * - DR-34
     - Two emitting lookups in one cycle choose line 0 for states of two
       banks. Both replace it, so two reads with one arid are outstanding, or
       one lookup hits a line that the other replaces.
     - high
     - Not built: the cache takes one emitting lookup a cycle, so the case
       cannot arise.
     - ``stream_credit`` of ``make bench-rev`` (two states on one emitting
       line, the second streamed). The run record of the second revision.
   * - DR-35
     - A 32-line buffer sized at the whole-frame rate holds too few lines for
       the walk window and the 80-cycle latency, and caps the lookahead and
       the streamed reads outstanding.
     - high
     - Not built. The stream region keeps its 64 lines in the arc macros. A trial
       buffer of 32 lines lost throughput against 64 (seed 1, 1.433 against
       1.580).
     - ``stream_credit`` of ``make bench-rev``. The run record of the second
       revision.
   * - DR-36
     - The read channel load is counted over 565 cycles although reads issue
       in about 480, which puts it over 100% there. A frame whose first
       tokens miss waits a whole latency at its head.
     - high
     - Open as a limit. Without kept lines the hits cannot rise as assumed.
       The read channel runs at 96.3% with a hit rate of 29.8%, measured
       rather than estimated. The head of the frame has no row of its own.
     - ``make budget`` (read channel lines, hit rate). The run record of the
       second revision.
   * - DR-37
     - 6 lanes on 4 score banks find about 3.04 reads a cycle, not 3.3,
       because a refused lane keeps its bank, so the demand is about 93% of
       what the banks give.
     - medium
     - Not built, like the other ways of spreading the score reads (see
       DR-32). The figure of 3.3 stands in the specification. The banks run
       at 100.6% of the walk window.
     - ``make budget`` (score reads and refusals). ``stream_credit`` (every
       arc on one score bank).
   * - DR-38
     - The walk must use the shift that wrote the bins, but that frame's
       shadow set can be overwritten while the next frame runs, so a token
       within the cutoff is never expanded.
     - medium
     - None needed in the RTL: the walk bits are set at the flip, in the
       cycle in which the new cutoff and the shift of the frame that wrote
       the bins are both in place, and need no shift later.
     - ``base_change`` of ``make bench-rev`` (two bucket-shift changes, so a
       walk reads bins written with another shift), compared with the model.
   * - DR-39
     - A streamed miss marks its line used, and a line that is not valid is
       kept, so a second state on the line streams in every frame, and after
       a base change the emitting region stays empty.
     - medium
     - Not built: lines are not kept across frames, and the used flags are
       cleared at every frame start.
     - ``base_change`` of ``make bench-rev`` (every state expanded at a new
       base has its line read at that base). The run record of the second
       revision.
   * - DR-40
     - A queued epsilon state is evicted before its pop, its prefetch is
       still outstanding at the frame end, and the next frame's base change
       clears the tags. The late fill installs a line of the old base or
       lets a second read of the line go out.
     - medium
     - None needed in the RTL. A line's valid flag is set when the line is
       requested, and a fill only clears its pending flag, so a fill that
       lands after the tag clear leaves the line invalid and its data unused.
       The clear keeps the pending flag, which holds the line out of every
       request until that fill, so no second read with its ``arid`` goes out.
       The late read is wasted work only.
     - ``late_fill`` of ``make bench-rev``: a queued epsilon state is
       evicted before its pop, and its epsilon line, read at the old base,
       fills 520 cycles after the tag clear of the base change. Meanwhile
       another state of the set is read into the other way, and the evicted
       state's line is read again at the new base after the fill. It passes,
       compared with the model, and is failed by its fault in ``make
       bench-rev-selftest``. A copy of the RTL whose late fill sets the line
       valid failed it, and so did one whose clear drops the pending flag.
       ``utterance_lines`` of ``make bench-rev`` meets the same case at an
       utterance start, where the read lands 1,092 cycles after the clear,
       and checks at the ports that the next utterance reads every line it
       uses again. Copies of the RTL whose utterance start keeps the tags or
       drops the pending flag failed it.
   * - DR-41
     - The revision's flops and multiplexers double the cell estimate of the
       requirements and raise utilization on the fixed outline.
     - high
     - The slot state as built has 7,168 flops, and the line buffer was not
       built. Synthesis gives 144,546 cells against the limit of 159,000.
       On the fixed outline the 1.1 base starts at 50.2% and routes at
       57.6% utilization with 183,849 cells.
     - Synthesis of the revised RTL, in the run record of the second
       revision. The size check and floorplan check of the 1.1 base (run
       record 18).
   * - DR-42
     - The interface description's contention section has no row for the
       new meetings: a slot-state lookup in the cycle in which C sets a bin,
       scrub writes against walk reads, and those of the parts not built.
     - medium
     - Section 9 of the Foehn-DEC interface description has rows for them.
       A lane lookup sees the slot state from before the cycle, which can
       cost a read but never passes over a slot that holds the update's own
       state, and every later decision sees the new bin and signature. A
       scrub takes only rows whose walk bit is clear and holds every grant
       while pending. The port goes to the clear, the write of C, the scrub
       and then the grant, and a clear or a scrub never meets a write of C.
       The parts not built add no meeting.
     - The lookup in C's cycle: no directed test, met by ``signature`` and
       ``base_change`` of ``make bench-rev`` and ``collisions`` of the
       sign-off bench. The scrub: ``stale_tags`` of ``make bench-rev``. The
       port order: ``collisions`` and ``core_reset`` of the sign-off bench
       and ``resets`` of ``make bench-rev``.
   * - DR-43
     - A scrub writes zeros with no read before it, so the check that every
       token write follows its read within 4 cycles fails, or exempts every
       zero write, stray ones included.
     - medium
     - The testbench's image of the banks takes every all-zero write as a
       clear and leaves it out of that check, so a stray zero write is not
       caught there. The testbench is locked, so the exemption stays. No run
       with the scrub disabled was made.
     - ``stale_tags`` of ``make bench-rev`` (264 frames, every row
       scrubbed, compared with the model). ``make bench-probes``.
   * - DR-44
     - The start token is not an update, so its slot may keep bin 0 and frame
       0 expands nothing. A scrub, clear or pop that set a signature would
       overwrite a live next-half slot's.
     - low
     - None needed in the RTL: the start token enters lane 0 as an update of
       cost 0, which sets its bin and signature, and only an update's write
       sets a bin and a signature.
     - Every bench run (frame 0 expands the start token). ``signature`` of
       ``make bench-rev``.
   * - DR-45
     - An epsilon arc handed to a lane that holds two emitting arcs refused
       on a score bank waits, and its push comes after 8 cycles although the
       line hit and no token bank waited.
     - low
     - Open. Whether a lane held by score refusals counts as a wait in the
       bound's condition was not settled by this review.
     - The RTL assertion of the 8-cycle bound in every run. No directed
       test holds a lane on score refusals during a pop.
   * - DR-46
     - A retry after a false signature match reads every further probe, so
       the retries exceed the estimate of 100. The lookup sits in the grant
       path ahead of the SRAM address.
     - low
     - A retry is not looked up again: it steps to the next probe. Retries
       fell from 853 to 143 a frame and walk waits from 1,576 to 439
       bank-cycles a frame (seed 1). The lookup is made as the bank takes
       the update, with no register added.
     - ``make budget`` (probe retries and token bank ports, 72.8% against
       95.8% at release 1.0). ``signature`` of ``make bench-rev``.
   * - DR-47
     - A start packet, 244 beats of a frame, an end packet alone, then the
       frame's last beat. The done of the end is followed by an utterance
       started from that frame, which never ends.
     - high
     - An end packet taken between the beats of a frame clears the start
       flag of that frame's shadow set, so the frame is discarded.
     - ``end_loading`` of ``make bench-rev``.
   * - DR-48
     - An end packet accepted 3 cycles before frame N's end is marked on the
       score set that the frame end has just released, which still reads
       full for a cycle. No final pass follows, and the mark acts on the
       next frame loaded into that set.
     - high
     - A set whose release is in flight counts as empty wherever the frame
       sequence reads the full flags, so the end applies at once.
     - ``end_release`` of ``make bench-rev``, which sweeps the end packet
       over the cycles around the frame end.
   * - DR-49
     - Shift 8, every arc 300 to 400, so every token of frame 3 lies in bin
       1 and bin 0 is empty. With more than M tokens in bin 1 the cutoff is
       255, below every token, and frame 3 expands nothing.
     - high
     - k is the larger of the lowest occupied bin and the largest bin that
       fits M, in the running and the final cutoff alike (section 4.6 of
       the specification).
     - ``lowest_bin`` of ``make bench-rev``, and ``closure`` of the
       sign-off bench.
