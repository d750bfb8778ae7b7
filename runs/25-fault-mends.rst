Three decoder faults mended, both revisions laid out and signed off again
=========================================================================

Three faults of function were found on the RTL frozen at 19b678a, and the
late change's hold repair used a smaller margin than its comment gave. The
mends change the RTL and the flow, so both revisions were built again from
the new RTL and judged by whole sign-off runs.

Faults and mends
----------------

An end packet taken between the beats of a start frame cleared the pending
start but not the start flag already copied into that frame's shadow set.
The frame then began an utterance when it completed, after the done of the
end packet, and that utterance never ended. The ingress now clears the flag
of the frame being loaded when an end packet is taken after its first beat.

An end packet that arrived in the cycle after a frame end was marked on the
score set that the frame end had just released, whose full flag clears a
cycle after the release. No final pass followed, and the mark acted on the
next frame loaded into that set. The frame sequence now reads a set whose
release is in flight as empty wherever it tests the full flags (the end
marking, the idle state's frame start and the release of a frame outside an
utterance). The score buffer's own ready still waits a cycle for the flag,
which only delays a beat.

The histogram scan let a bin fit only while the bins up to it held at most
M tokens, so when the lowest occupied bin alone held more than M and bin 0
was empty, the cutoff fell just below that bin and every token was pruned
or dropped. The scan now carries a flag, set while no token has been seen
below the bin being scanned, that lets such a bin fit. Both the running
cutoff used for pruning and the final cutoff come from the same scan. The
specification's section 4.6 states the new rule, and the locked reference
model and the locked bench's one-bin run follow it.

``repair_moved_nets`` of the late change repaired hold with a 5 ps margin.
It now calls the base's hold repair, with 15 ps of margin and the arc read
port's inputs taken 10 ps early.

Directed tests
--------------

``end_loading``, ``end_release`` and ``lowest_bin`` were added to the
revision bench and to both sign-off configurations' extra bench. Each was
run on a build of the RTL before the mend, where it failed, and on the
mended RTL, where it passed. Before the mend::

    end_loading: status_done 1 and status_idle 0 39 cycles after the end packet
                 arc line 00000000a0 requested for a frame outside an utterance
                 status_frame 1 for a frame outside an utterance
    end_release: end and start, frames 0 to 0: no done for the end at offset 2
                 status_frame jumped from 1 to 0
    lowest_bin:  tokens kept 1 4 0 0 0 0 (M = 4), 1 4 16 0 0 0 (M = 16 and 40)

After the mend ``lowest_bin`` keeps 1 4 16 64 64 52 at shift 8 and
1 4 16 64 64 64 at shift 2, as the model does. ``end_release`` sweeps the
end packet from 4 cycles before to 4 cycles after the frame end, alone and
with a start for frames 0 to 2, and twice (end, end and end, start, end)
for frame 2. Offset +2 of its measure is the cycle that failed. A run of
the same test with 20 cycles either side, through a plusarg since removed,
passed at all 41 offsets in the six sweeps of the end alone and with a
start, and reached the bench's cycle limit in the doubled ends, which were
therefore not judged at that width. Each test
also has a bench fault of its own, and ``make bench-rev-selftest`` sees
each fail. The 12 runs of the extra bench took 34 s together in the
project's simulator, 15 s of it in the new tests.

``make bench-probes`` passed its 17 runs on the mended RTL, and the
workload on seed 1 still gives 1.647 relaxations a cycle with the probes.
``make bench-seeds`` (seeds 2 to 40) failed seeds 8, 11 and 24 with the
same errors as in run record 22, and passed the other 36::

    ERROR 1416.1 ns, cycle 1204: utterance 0 frame 0: line 10002011a0 read, not a line of an expanded or queued state
    ERROR 22103.1 ns, cycle 18795: utterance 0 frame 17: tokens kept 312, outside 25% of the model's 584
    ERROR 18495.2 ns, cycle 15727: utterance 0 frame 14: tokens kept 362, outside 25% of the model's 267

Layout
------

Synthesis gave 145,916 cells (144,546 before the mends). ``make views``
built both revisions in 12 minutes 51 seconds at 8 threads.

.. list-table:: Flow figures of the rebuilt layouts
   :header-rows: 1

   * - figure
     - base
     - late change
   * - cells after routing
     - 184,495
     - 184,827
   * - setup, slow corner, global routes
     - +29.5 ps
     - +28.4 ps
   * - hold, fast corner, global routes
     - +14.9 ps
     - +14.2 ps
   * - setup, slow corner, extracted
     - +27.4 ps
     - +37.2 ps
   * - hold, fast corner, extracted
     - +11.2 ps
     - +11.2 ps
   * - global route overflow, first and final route
     - 2 and 2 edges, one track each
     - not counted by the incremental route
   * - router violations
     - 0
     - 0
   * - ECO cells added and moved
     -
     - 332 and 1,138, 0.80% of 184,495

The final global route of the base left two gcell edges one track over
their adjusted capacity, with free tracks, and the detailed route ended
with no violation. The congestion report gives::

    comment: capacity:25 usage:26 congestion:1
    bbox = (296.4000, 210.9000) - (296.9700, 211.4700) on Layer -
    comment: capacity:7 usage:7 congestion:1
    bbox = (387.6000, 220.5900) - (388.1700, 221.1600) on Layer -

The first edge lies in the east ring column, in the channel between store
bank 7 and cache RAM 0, whose pins face the column. The routed DEF shows why
the column's north end is crowded. The ring's westbound first-stage flops
stand at y 113 to 207 um, although their pins on the east edge reach y 219
um. The AND gates that clear their inputs at reset (159 in the top 15 um of
the column) gather at the column's north end, beside the repair buffers of
their enable. Their wires to the flops then run down the column, next to
scan hops within the column. The second edge is at the west corner of
cache RAM 3, among the wires of the arc read port's pins, as in run record
16. The layouts of record 20 had no edge in the final route. No fix was
tried, because moving the reset gates needs a placement change that has
not been judged. The edges stand as an open item.

Own checks on the rebuilt layouts: the ECO report (0.80% of the cells, no
macro moved, 329 pins of the read port moved and none other, 7,231 clock
nets and their 49,225 cells unchanged), equivalence of the late change's
netlist with the RTL, scan shift of the late change (16 chains) and its
SLVT share (6.9%) passed.

Cell breakdown of the base (``make cell-breakdown``): 145,892 synthesized
standard cells become 184,495 routed. Repair adds 15,040, 2,341 and 718
buffers at placement, after the tree and at routing, hold repair 13,120
and 3,432 after the tree and at routing, the tree 2,533 buffers and the
SRAM pins 52, the ports 2,016 buffers and the ties 149, and repair removes
3,033 cells.

Own checks of the base: scan shift (16 chains), unknown outputs after
reset, SLVT share (6.9%) and the floorplan check passed. The own clock
check failed, as on the layouts before the mends::

    FAIL core_clk skew 140.6 ps over the sinks (at most 117.6 ps; between related registers with OCV and CRPR 177.6 ps)
    PASS core_clk insertion delay 273.8 to 414.4 ps (at most 588.0 ps)
    PASS ring_clk skew 19.8 ps over the sinks (at most 90.9 ps; between related registers with OCV and CRPR 23.8 ps)

The test command (``.ci/run``) passed 9 of 9 steps in 950 s in a clean
clone of 5a46ec7 with an empty HOME.

Whole run of the base
---------------------

``signoff run signoff/foehn_dec.toml --record -j 12 --out
build/signoff/foehn_dec`` ran alone at commit 5a46ec7 and took 6,528 s
(1 hour 49 minutes). The two single-core timing audits ran side by side
from about 35 minutes in, and the exceptions, constrained, clocks and sdc
checks reported at 5,757 to 5,760 s. It ended::

    PASS  mutants      2 of 2 items passed, 2111 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    PASS  rtl          7 of 7 items passed, 2266 s
    PASS  ir           2 of 2 items passed, 5877 s
    PASS  routing      6 of 6 items passed, 6479 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_relax_per_cycle: 1.622 (at least 2.5) [open: ...]
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN foehn_dec (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of the base
   :header-rows: 1

   * - figure
     - before the mends (run record 20)
     - this run
   * - setup, func, worst at SS / TT / FF (ps)
     - +48.2 / +273.6 / +339.0
     - +34.1 / +190.1 / +272.3
   * - setup, func at SS, core_clk alone (ps)
     - +48.2
     - +47.0
   * - hold, func at SS / TT / FF (ps)
     - +25.1 / +18.8 / +12.3
     - +32.1 / +21.4 / +12.1
   * - shift setup at SS, worst
     - not recorded
     - +2.48 ns
   * - static drop, VDD and VSS
     - 1.72%, 2.15%
     - 1.58%, 2.17%
   * - power at the workload
     - 162.1 mW
     - 161.8 mW
   * - cell area, wire length
     - 30,349 um2, 2.207 m
     - 30,284 um2, 2.156 m
   * - workload: relax_per_cycle, evictions, epsilon misses
     - 1.622, 1,803, 326
     - 1.622, 1,803, 326

The slack figures are the worst paths of the run's setup and hold reports
over every path group. The worst setup path at SS is now on ``ring_clk``,
from the input ``ring_w_in[256]`` through its input buffer and one repair
buffer to its first-stage flop (+34.1 ps against the ring's 360 ps input
budget), where the worst ``core_clk`` path, inside lane 1, has +47.0 ps.
That input crosses the cache macros from the east edge to the ring
column, the same route that crowds the column's north end. The worst shift
path at SS is ``core_rst_n`` to ``arc_axi_rready`` (+2.48 ns). The figure
of +5.94 ns given for the layouts before the mends was read from the first
path of the shift report, which in this run lies in the asynchronous group
(+5.76 ns) and is not the worst one.

The mutant check drew the same mutants as in run record 24. The sign-off
bench alone caught 26 of 30 and 17 of 20, the revision bench 3 and 1 more,
and the survivors are 22 (the staging count), 99 (the pinned epsilon line)
and 107 (the fill-line parity of ``rd_ready``). The three new tests
caught no mutant of these draws.

Whole run of the late change
----------------------------

``signoff run signoff/foehn_dec_eco.toml --record -j 12 --out
build/signoff/foehn_dec_eco`` ran alone at commit 5a46ec7, after the base's
run, and took 6,339 s (1 hour 46 minutes). The audits started about 31
minutes in and the checks that read them reported at 5,396 to 5,399 s. It
ended::

    PASS  frozen       6 of 6 items passed, 490 s
            note: pins: frozen.except allows 329 changes
    PASS  mutants      2 of 2 items passed, 1829 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 5420 s
    PASS  routing      6 of 6 items passed, 6285 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_relax_per_cycle: 1.622 (at least 2.5) [open: ...]
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN foehn_dec_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of the late change
   :header-rows: 1

   * - figure
     - before the mends (run record 24)
     - this run
   * - setup, func, worst at SS / TT / FF (ps)
     - +25.9 / +156.4 / +223.2
     - +47.0 / +196.9 / +257.7
   * - hold, func at SS / TT / FF (ps)
     - +25.1 / +18.8 / +12.3
     - +32.1 / +21.4 / +12.1
   * - shift setup at SS, worst
     - not recorded
     - +2.48 ns
   * - static drop, VDD and VSS
     - 1.71%, 2.11%
     - 1.53%, 2.15%
   * - power at the workload
     - 162.0 mW
     - 161.7 mW
   * - cells changed by the ECO
     - 0.89%
     - 0.80%

The worst setup path at SS lies inside lane 1 on ``core_clk`` (+47.0 ps),
as in the base. The worst path from a port under the late budgets is
``arc_axi_rlast`` to the read port's error flag (+53.5 ps), and the ring
input that is worst in the base has +57.3 ps here. The worst hold path at
FF, from the score buffer's write data to score bank 4 (+12.1 ps), is the
base's; no path of the read port is among the ten that each hold report
lists, so the moved nets' hold slack exceeds that of the ten listed paths. The frozen check passed with the
329 read port pins that the configuration allows to move.
