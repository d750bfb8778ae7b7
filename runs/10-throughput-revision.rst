Throughput revision
===================

The base4 sign-off run decoded the workload at 1.058 relaxations a cycle at
LANES = 6 against the goal of 2.5. The revised plan overlaps the epsilon
closure with the emitting pass, gives back the write slot of an update that
does not write, prunes at relaxation against the running histogram cutoff
and requests epsilon lines at push. The RTL changes were made one at a time
and each was judged on the workload run, seeds 1 to 6, with the phase
monitor of the testbench (``make bench-probes``). ``relax_per_cycle`` counts
the reference model's relaxations over the design's cycles, so repeated
pops do not raise it.

This is the second attempt at the goal. The first was the lookahead and
aside change of commit a984faf (run record 07). The third, which followed
from the monitor's figures for the second, is the last row of the table.

.. list-table:: Workload, LANES = 6, mean of seeds 1 to 6
   :header-rows: 1

   * - change
     - relax_per_cycle
     - kept
   * - RTL of 410ab82, bench before the revision
     - 1.022
     -
   * - write slot given back by a tentative grant that yields (9777866)
     - 1.088 (1.072 on the revised bench)
     - yes
   * - closure overlapped with the walk, no wait for a better bucket (eef475c)
     - 1.211
     - yes
   * - pruning at relaxation, best(f+1) over every arc that passes the
       beam (03c97a3)
     - 1.275
     - yes
   * - walk heads whose line is on its way passed over, a pop's line read
       holds only its macro pair (7059a6f)
     - 1.347
     - yes
   * - a held pop reads its epsilon line only when its bank takes it
       (52bb9d0)
     - 1.443
     - yes
   * - emitting lines three-way set associative
     - 1.445
     - no, within the spread of seeds
   * - emitting pass ends without waiting for idle lanes
     - 1.446
     - no
   * - walk line reads ahead of fills on a macro pair
     - 1.445
     - no
   * - running cutoff lowered a cycle after each scan (f17e3c2), for timing
     - 1.444
     - yes
   * - emitting lines kept one more frame (384 flops)
     - 1.454
     - no, seed 1 lower
   * - epsilon table of two ways, both macro pairs read at each pop
     - 1.335
     - no, every pop held both pairs
   * - epsilon table of two ways, home line read first (9dea043)
     - 1.438
     - yes, no line read again in the epsilon run
   * - third attempt: a third staging register for arc pairs (45e0850)
     - 1.506
     - yes
   * - out-of-order issue behind a waiting head; lookups ordered by need;
       a fourth staging register; 32-deep lookahead FIFOs; two lookups from
       one FIFO
     - 1.494 to 1.514
     - no, each within the spread

At 45e0850 the seeds give 1.562, 1.402, 1.414, 1.427, 1.628 and 1.603, and
LANES = 8 gives a mean of 1.540. The sign-off bench measures seed 1.

.. list-table:: Phase monitor, workload, mean per frame of frames 2 to 19, seed 1
   :header-rows: 1

   * - figure
     - RTL of 410ab82
     - RTL of 45e0850
   * - cycles a frame
     - 1,651
     - 1,085
   * - walk alone, overlap, closure alone, tail
     - 1,025, 0, 609, 16
     - 52, 950, 65, 17
   * - score reads a cycle
     - 0.92
     - 1.40
   * - walk cycles with no arc to any lane
     - 497
     - 409
   * - walk waits on bank ports (bank-cycles)
     - 617
     - 1,545
   * - token writes, probe retries
     - 1,062, 1,077
     - 997, 826
   * - evictions, epsilon misses, pops, repeated pops
     - 141, 51, 106, 3
     - 87, 18, 102, 11

The workload run of the sign-off bench counts 1,729 evictions over its
frames at 45e0850, against about 2,500 at 410ab82.

Limit
-----

The two arc macro pairs carry about 564 walk reads, 485 line fills and 119
pop reads a frame, 1,168 port cycles, against the 1,130 of a frame of 565
cycles that 2.5 needs. Each streamed line (about 262 a frame) is written
into a macro and read back. Reaching 2.5 needs streamed lines to go to the
lanes without the macro, and then a second lookup a cycle, since a deeper
prefetch (the 32-deep FIFOs) ran into the one lookup a cycle and the 64
stream lines. These change the plan's arc cache and were not built. The
miss stands in the pending list with its figure.

Not done
--------

The warm start of the next walk was not built. The first line read of a
walk issues in cycle 13 of a frame, because the first tokens' lines are hits
from the frame before, so it could gain about 1%. The epsilon table holds
64 lines in sets of two ways, so it keeps at most 64 queued states, not the
plan's 110; the workload shows 18 epsilon misses a frame. Synthesis gives
112,573 cells at 45e0850 (106,282 at 410ab82).
