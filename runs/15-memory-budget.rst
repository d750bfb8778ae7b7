Memory budget of release 1.0
============================

The second revision of the architecture judges the throughput goal by a
budget of every shared memory, channel and lookup port in a frame of 565
cycles. That budget was written from the phase monitor's means and a few
estimates. This record measures every row of it on the RTL of release 1.0
(45e0850, unchanged at 14e8e11), so that the revision can be judged against
the same counts.

The bench with probes now counts each resource per frame (commit 9c9791b).
A token bank access is sorted by kind from the bank's own port choice (clear,
write of the compare stage, scrub, then the grant), and an arc macro pair
access from the cache's (pop read, fill, line read). The sum over the kinds
must equal the accesses seen at the macro pins, and a workload run fails on
any counter that never moved. The read channel is counted at the block's
ports, with the latency from the address handshake to the last beat. The
walk window is counted as the cycles in which the walk issues tokens to the
lanes: from the first walk read granted in a frame to the end of the
emitting pass. The walk window at 565 cycles keeps the measured part of the
frame outside it (98 cycles on the mean of seeds), so it is 467 cycles.
Capacities follow from the macros' ports, the one lookup a cycle, Little's
law for 64 reads outstanding at the measured latency, and 4 x (1 - (3/4) ^
LANES) score reads a cycle on 4 banks with random labels (3.29 at 6 lanes).

``make budget`` ran the workload on seeds 1 to 6 at LANES = 6, and ``make
budget LANES=8 BUDGET_SEEDS=1`` ran seed 1 at 8 lanes. Every run ended with
BENCH PASS. Figures are means per frame of frames 2 to 19.

.. list-table:: Workload, LANES = 6, mean of seeds 1 to 6
   :header-rows: 1

   * - resource
     - capacity at 565 cycles
     - demand a frame
     - load
     - load at 686 cycles
   * - token bank ports (8 macros)
     - 4,520
     - 4,329: walk 1,024, update reads 1,254, probe retries 806,
       writes 1,005, pops 120 reads and 120 writes
     - 96%
     - 79%
   * - arc macro pair ports (2 pairs)
     - 1,130
     - 1,282: walk reads 579, epsilon line reads 64, fills 485, pop reads
       154
     - 113%
     - 93%
   * - emitting tag lookups (1 a cycle)
     - 467 in the walk window
     - 564
     - 121%
     - 96%
   * - read channel
     - 508 lines at 71.2 cycles of latency
     - 485 lines
     - 95%
     - 79%
   * - score banks (walk window)
     - 1,535
     - 1,519 reads, with 685 refused on a bank conflict
     - 99%
     - 79%
   * - lanes (6)
     - 3,390
     - 1,703 relaxations
     - 50%
     - 41%

Five resources are above the 75% line at 565 cycles. The arc macro pairs
and the tag lookups are above 100%, so neither the pairs alone nor the
lookups alone limit the frame. The emitting hit rate of the arc cache is
29.8% (28.7% to 31.5% by seed), and hardly any lookup hit a line still on
its way, since the hit rates with and without such lines agree to 0.1% in
every seed. Reads outstanding average 30.7 over the frame and reach 64,
the limit, in every seed. At release 1.0 the lookups run at 0.55 a cycle of
the walk window, with about 2,400 lookahead FIFO-cycles a frame spent
waiting for the port, and the cache refuses 88 a frame for want of stream
lines or read room. Seed 1 prints::

    budget   mean   1106   1002 |  4349 1024   1254   853  1004     107      107 |  1259  582      58  480 138 |        0.57  2226      81 28.7     28.7 |   480  480  30.9   64    71.1 |      1.53    697 |   25.4
    budget load arc_pairs 1130.0 1258.6 111.4
    budget run seed 1 lanes 6 frames 18 cycles 1106.3 window 1001.8 window_565 460.5 hit 28.7% present 28.7% latency 71.1 outstanding 30.9 most 64 score_reads 1529.9 lookup_waits 2225.5

At LANES = 8, seed 1 decodes at 1.576 relaxations a cycle in 1,085 cycles a
frame. The loads at 565 cycles are 95% for the token banks, 110% for the arc
pairs, 115% for the lookups, 94% for the read channel, 86% for the score
banks (3.60 reads a cycle on 4 banks) and 37% for the lanes. Against seed 1
at 6 lanes (96%, 111%, 123%, 94%, 101% and 50%) the score banks gain most,
and the lookups gain only through a longer walk window.

Corrections to the budget
-------------------------

The measured frames hold more work than the budget assumed. The design
keeps about 564 tokens a frame and the model relaxes 1,714 arcs a frame
(1,691 to 1,750 by seed), so 2.5 a cycle allows about 686 cycles a frame,
not 565. The last column of the table above gives the loads at that frame.
Even there the arc pairs and the lookups stay above 90%, and the token
banks, the read channel and the score banks near 79%.

.. list-table:: Workload, LANES = 6, mean of seeds 1 to 6
   :header-rows: 1

   * - figure of the budget
     - budget
     - measured
   * - relaxations in a measured frame, and the frame that 2.5 allows
     - about 1,410, about 565 cycles
     - 1,714, about 686 cycles
   * - tokens kept, and emitting tag lookups a frame
     - about 470 each
     - about 564 each
   * - cycles a frame at release 1.0
     - 1,085
     - 1,127 (1,106 on seed 1)
   * - probe retries, pops
     - 826, about 100
     - 806, 120
   * - arc pair port cycles
     - 564 walk reads, 119 pop reads, 1,168 in all (103%)
     - 579 walk reads, 64 epsilon line reads, 154 pop reads, 1,282 in all
       (113%)
   * - tag lookup load
     - about 100%
     - 121%
   * - read channel capacity
     - about 515 lines
     - 508 lines (mean latency 71.2 cycles)
   * - score reads in the walk window, and their load
     - about 1,310 (2.8 a cycle), about 86%
     - 1,519 (3.25 a cycle at 467 cycles), 99%
   * - lane load
     - 42% (1,410 relaxations)
     - 50% (1,703 relaxations)

The walk window at 565 cycles (about 465), the update reads (about 1,250),
the writes (997, measured 1,005), the token bank load (about 95%), the fills
(485) and the lines read (485) hold.

Not measured
------------

Streamed lines (about 262 a frame in the budget) were not counted apart from
the other fills. There is no lookup stall signal at the tag array, so the
stall row gives the FIFO-cycles that wait for the one lookup a cycle and the
lookups that the cache refuses. The score banks' capacity is the figure for
random labels with every lane requesting, not a measurement. The read
channel's capacity rests on its measured latency and the limit of 64 reads,
not on a run at saturation. Scrub writes do not occur in a 20-frame
utterance, so the scrub counter is left out of the check that every counter
moves. The 8-lane bench is built from a copy of the top with its LANES
default set to 8 and ran seed 1 only.

The bench with probes gives 1.545 relaxations a cycle on seed 1, where the
whole sign-off run of base6 gave 1.562 (run record 13). A bench built
without the budget probes gives the same 1.545, so the probes do not change
the run. The difference from the sign-off bench was not traced.
