Throughput of the workload
==========================

The workload run gave ``FIGURE relax_per_cycle`` 0.686 at LANES = 8 and
0.660 at LANES = 6 (commit a2bbbf5), against the goal of 2.5. A cycle
monitor in a scratch copy of the RTL, outside the repository, split each
frame of the workload (seed 1, frames 10 to 19, LANES = 8) by phase and
counted why the walk and the pops stalled.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles a frame
     - main causes
   * - emitting pass
     - 1,034
     - head token of a bank waiting on a pending line (329 cycles with no
       issue), read pipeline or lanes full (190)
   * - closure
     - 981
     - pops blocked by the limit of 4 pops in flight or aside (716); 28 of
       about 80 pops miss their epsilon line; waits for a better bucket (90)
   * - end of frame
     - 12
     -

The read channel was 19% busy, so bandwidth was not the limit, and the
scores were never late. A pop whose line misses held one of the 4 aside
slots for the whole read latency of 60 to 80 cycles. A FIFO of 8 tokens
a bank covered that latency only when a bank's tokens came evenly. A worse
bucket also waited for the token store's settling tail, which the ordering
rule does not need.

Changes (commit a984faf): lookahead FIFOs of 16 tokens a bank, 16 pops
aside served in turn, an entry aside from a worse bucket waits like a pop,
each arc of a pair goes to its lane as soon as that lane has a credit, and
a bucket change waits for idle banks only. A line read for an entry aside
starts only when no other read or token answer is on its way, which closes
a hazard seen with 32 entries, where a read landed in a full lane.

.. list-table::
   :header-rows: 1

   * - figure (workload run, seed 1)
     - before, LANES = 6
     - after, LANES = 6
   * - relax_per_cycle
     - 0.660
     - 1.058
   * - arc_read_busy
     - 0.181
     - 0.294
   * - eps_misses
     - 859
     - 932
   * - evictions
     - 2,388
     - 2,541
   * - cycles
     - 55,969
     - 35,204

At LANES = 8 with 32 entries aside the same changes gave 1.146 (frames 10
to 19: emitting pass 858 cycles, closure 372). 32 entries gained about 3%
for about 850 flops, so 16 were kept. The cost is about 3,100 flops and
128 clock gates for the FIFOs and about 700 for the aside entries.

Tried and not kept, each judged on the mean over workload seeds 1 to 6 at
LANES = 8 (1.095 with the changes): a third staging slot for line pairs
(1.100, about 620 flops), skipping heads whose line is pending (1.065),
lanes ahead of the walk (1.089), 10 lanes (1.094), 8 request entries a bank
(1.111, about 1,900 flops) and a crossbar that sends an arc to any lane
with a credit (1.112, more logic depth).

A token bank that spends its write-back cycle only on updates that write,
by a tentative grant that yields to the write, gave 1.134 at LANES = 6 and
passed all eleven runs. It was not taken: the plan reserves the write slot
at grant (DR-4), and the change would alter that rule and the contention
order of the interface description. The specification now states the rule
that the RTL keeps, every update holding its write-back cycle.

Still open: 1.058 against 2.5. The next limits measured were the token
store's update bandwidth in the emitting pass (about 1,100 updates and 500
probe retries a frame into a next half about 90% full, two port cycles
each), about 11 bucket changes of about 20 cycles in the closure, and 40 to
50 epsilon misses a frame against 64 directly mapped epsilon lines. Even
with a read latency of 4 cycles a frame took about 1,375 cycles. Reaching
2.5 needs a change of the plan, such as a closure that overlaps the
emitting pass, a looser bucket rule or more update bandwidth, and stands
in ``signoff/pending``.
