Second revision of the throughput
=================================

Run record 15 measured the memory budget of release 1.0 against a frame of
565 cycles. Five shared resources stood above 75%: the token bank ports
(96%), the arc macro pairs (113%), the emitting tag lookups (121% of the
walk window), the read channel (95%) and the score banks (99%). The record
also found that a measured frame holds about 1,714 relaxations, not 1,410, so
2.5 a cycle allows about 686 cycles a frame rather than 565. The loads below
are still given at 565 cycles, as in the specification, with the load at the
goal's frame length beside them where it matters.

Two sets of changes were built and measured on the workload, seeds 1 to 6 at
``LANES = 6``, with the bench with probes (``make bench-probes``, ``make
budget``). The token banks' slot state is kept and frozen. The arc supply
changes were not kept.

Changes
-------

.. list-table:: Workload, LANES = 6, bench with probes
   :header-rows: 1

   * - change
     - seed 1
     - mean of seeds 1 to 6
     - kept
   * - RTL of release 1.0 (14e8e11)
     - 1.545
     - 1.525
     -
   * - slot state for both halves (3-bit bin per slot, 3-bit signature per
       next-half row, 9,216 flops), walk of the live slots within reach of
       the cutoff, probes 0 to 2 passed over by signature, liveness from the
       slot state (254f816)
     - 1.663
     - 1.638
     - replaced by the cheaper form
   * - cheaper form with the scrub after the walk
     - 1.644
     - 1.621
     - no, the workload run of seed 1 fails the bench's fetch check
   * - cheaper form: next-half bin and signature and a current-half walk bit
       per row (7,168 flops), scrub of two rows at the frame start (d0e60a7)
     - 1.647
     - 1.626
     - yes, frozen
   * - line buffer of 32 lines for streamed lines, on the RTL of 1.0
     - 1.433
     - not run
     - no, lookups wait for free lines
   * - line buffer of 64 lines
     - 1.580
     - 1.542
     - no, see below
   * - and lines used in the previous frame kept while 8 buffer lines are
       free
     - 1.599
     - 1.543
     - no, see below
   * - kept lines without the line buffer
     - 1.517
     - 1.502
     - no
   * - and a lane whose score read was refused presents its second arc
     - 1.551
     - 1.521
     - no, refused reads stayed at about 750 a frame

The slot state took the probe retries of seed 1 from 853 to 143 a frame and
the walk's waits for a bank from 1,576 to 439 bank-cycles a frame, while the
writes stayed at about 1,010. At the bank pins (budget probes, seed 1) the
walk reads fell from 1,024 to 630 a frame and the retry reads to 315 (about
806 over seeds 1 to 6 at release 1.0). The sign-off bench gives 1.622 on seed 1 for
the frozen RTL (``signoff run ... --only bench``), against 1.647 in the bench
with probes, as 1.562 against 1.545 at release 1.0. The cause of that
difference between the two benches was not traced.

Two emitting lookups a cycle were not built. With the line buffer the arc
pairs fell to 54.9% and the frame shortened by only 1%, because the walk then
waited on the token banks. That made the slot state the next change, and no
time was left to build the second lookup on top of it.

Budget after the revision
-------------------------

``make budget``, mean per frame of the measured frames over seeds 1 to 6::

  resource                              capacity at 565  demand a frame    load  capacity at goal    load
  token bank ports (8 macros)                    4520.0          3291.2   72.8%            5485.7   60.0%
  arc macro pair ports (2 pairs)                 1130.0          1287.6  113.9%            1371.4   93.9%
  emitting tag lookups (walk window)              457.1           561.8  122.9%             577.8   97.2%
  read channel lines                              505.9           487.2   96.3%             614.0   79.4%
  score bank reads (walk window)                 1502.9          1512.3  100.6%            1899.8   79.6%
  lane relaxations                               3390.0          1698.1   50.1%            4114.3   41.3%
  cycles                               mean 1056.0, seeds 1037.6 1121.4 1078.9 1075.6 1040.0 982.6

.. list-table:: Load at 565 cycles
   :header-rows: 1

   * - resource
     - release 1.0
     - slot state (frozen)
     - line buffer and kept lines (not kept)
   * - token bank ports
     - 95.8%
     - 72.8%
     - 94.8%
   * - arc macro pair ports
     - 113.5%
     - 113.9%
     - 54.9%
   * - emitting tag lookups
     - 120.8%
     - 122.9%
     - 120.3%
   * - read channel lines
     - 95.4%
     - 96.3%
     - 90.6%
   * - score bank reads
     - 98.9%
     - 100.6%
     - 98.4%
   * - emitting hit rate
     - 29.8%
     - 29.8%
     - 33.3%
   * - cycles a frame
     - 1,127
     - 1,056
     - 1,116

With the token banks below 75%, the resources that limit the frozen design
are the arc macro pairs and the emitting tag lookups, both still above 90%
even at the goal's frame of 686 cycles. Both are named in the throughput
goal's pending row.

Size
----

Synthesis of release 1.0 gave 112,573 cells and 34,646 registers in these
runs. The frozen slot state gives 144,546 cells, 31,973 cells and 7,325
registers more. The first form, with bins for both halves, gave 155,570.
The line buffer of 64 lines with kept lines gave 135,243 cells and 51,434
registers on the RTL of 1.0 (22,670 cells more, 16,384 of its flops the
buffer). Beside the slot state that would be about 167,000 cells, over the
size limit of 159,000, so the two cannot both be built as they stand.

The fetch check of the sign-off bench
-------------------------------------

With the line buffer, and with the slot state's scrub placed after the walk,
the workload run of seed 1 in the bench with probes stops on the bench's
fetch check in frame 1::

  ERROR 3414.1 ns, cycle 2903: utterance 0 frame 1: line 100021b480 read, not a line of an expanded or queued state

The line is the epsilon line of state 3492. The design wrote state 6099 and
popped it before a probe-3 eviction by state 1751 reached its slot, then
relaxed its epsilon arcs to 5758 and 3492. The reference model met the same
updates in another order, lost 6099 at probe 3 before its pop, and never
reached 5758 or 3492. Evictions depend on the order of the updates
(specification, section 4.9). The check is on while the bench takes the
states as known, which it decides from the eviction counts of frames already
ended, so it stays on during a frame whose own evictions make the epsilon
work depend on the order. At release 1.0 the eviction count of frame 0
differs from the model's, which turns the check off from frame 1. The bench
is locked, so this is listed as a weakness of the bench and no design change
was made to avoid it. The model's trace was read from a copy of the bench
with displays added, outside the repository. The same RTL passed the
sign-off bench's 16 items in a run with ``--only bench``.

Tests
-----

The directed runs of ``make bench-rev`` (``tb/foehn_rev_tb.sv``) pass on the
frozen RTL: stale_tags (17 s), signature (1 s), stream_credit (3 s),
base_change (3 s) and resets (2 s). ``make bench-rev-selftest`` fails each of
them with a fault of the bench's own. Mutations of scratch copies of the
RTL, not committed, were each caught: liveness taken from the word's tag with
the scrub off (stale_tags), a signature match taken as the same state
(signature), no write on a probe-3 eviction (signature), arc cache tags not
cleared (stream_credit, base_change), the score port's ready not gated by
reset and ring stage 2 not cleared (resets). The scrub turned off alone
still passes, as the specification says it never changes a result.

``make bench-probes`` passes all 17 runs on the frozen RTL.

Not checked
-----------

- Lines in flight at an utterance start: the stream_credit run reached the
  start with no reads outstanding on both designs, so it checks only the
  decoding after the start.
- ``LANES = 8`` was not run on the frozen RTL.
