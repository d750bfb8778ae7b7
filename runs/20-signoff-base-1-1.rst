Whole sign-off run of the 1.1 base
==================================

The layouts judged here were built by ``make views`` (THREADS=8) from
commit b05a501 with an empty build folder: synthesis, both revisions to
GDS and their views, in about 40 minutes. Their RTL is that of 19b678a and
their flow that of release 1.1 with the routing reserve inside the north
edge and the stale congestion markers removed (run record 16). The later
commits up to the run's commit change benches, documents and the sign-off
configuration's patience, none of which is an input of a layout stage.

.. list-table:: From the route stages' reports, extracted
   :header-rows: 1

   * - figure
     - base, release 1.1 (run record 18)
     - base, this build
     - late change, this build
   * - routed cells
     - 183,849
     - 184,056
     - 184,382
   * - setup at SS, hold at FF (ps)
     - +37.7, +11.9
     - +33.9, +11.6
     - +10.8, +14.6
   * - global route overflow, first and final route
     - 3 and 3 edges
     - 1 and 0 edges
     -
   * - router violations
     - 0
     - 0
     - 0

The first global route of the base leaves one gcell edge over at score
bank 4, which the incremental reroute clears. The late change's ECO report
gives 326 cells added and 1,317 moved (0.89% of 184,056), the macros, every
pin but the 329 moved ones and all 7,305 clock nets with their 49,298 cells
equal to the base's. Its worst setup path in the flow's extraction is the
bp_axi_wvalid output against its late budget (+10.8 ps).

The own checks of both databases passed but one, the base's clock tree
check, with the same figures as in run record 18::

    FAIL core_clk skew 130.6 ps over the sinks (at most 117.6 ps; between related registers with OCV and CRPR 172.5 ps)

First attempt
-------------

Whole runs of the base and of the late change were started together, four
minutes apart. The machine ran out of memory within 15 minutes (no memory
available, up to 33 GB in swap, a load of 25 to 32 on 15 cores), and both
runs ended their rtl check with an error after 48 and 51 minutes::

    ERROR rtl          0 of 1 items passed, 2912 s
            error run: read_slang: yosys had not finished after 45 minutes (patience = 3 triples every time-out)

Both runs were stopped. The sign-off configurations now have a patience of
4, and the base's run was started again alone.

Whole run of the base
---------------------

The base's whole run with the record (``signoff run
signoff/foehn_dec.toml --record``) ran alone from 00:08 at commit 42ed1b6
and took 4 hours 1 minute. It ended::

    PASS  routing      6 of 6 items passed, 14340 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_relax_per_cycle: 1.622 (at least 2.5) [open: ...]
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN foehn_dec (not signed off): 26 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of the base
   :header-rows: 1

   * - figure
     - release 1.0 (base6, run record 13)
     - this run
   * - setup, func at SS / TT / FF (ps)
     - +53.8 at SS
     - +48.2 / +273.6 / +339.0
   * - hold, func at SS / TT / FF (ps)
     - +9.9 at FF
     - +25.1 / +18.8 / +12.3
   * - shift setup at SS, hold at FF
     - not recorded
     - +5.94 ns, +43.6 ps
   * - static drop, VDD and VSS
     - 2.07% (the larger)
     - 1.72%, 2.15%
   * - power at the workload
     - 156.5 mW
     - 162.1 mW
   * - cell area, wire length
     - 24,449 um2, 2.447 m
     - 30,349 um2, 2.207 m
   * - timed endpoints
     - 152,786
     - 186,250
   * - workload: relax_per_cycle, evictions, epsilon misses
     - 1.562, 1,567, 337
     - 1.622, 1,803, 326

The slack figures are the worst paths of the run's setup and hold reports.
The rtl check passed 7 of 7 items in 4,616 s, with 100 of its 130,555
compare points resting on 20,000 random cycles rather than a proof. The
timing audits of func and shift at SS started 82 minutes into the run and
took about 1 hour 50 minutes (shift) and 2 hours 5 minutes (func) on one
core each. The sdc, clocks, constrained and exceptions checks that read
them reported at 12,414 to 12,423 s. The static drop was 1.72% on VDD and
2.15% on VSS, fed at the M9 pin shapes, and the workload run printed 1.622
relaxations a cycle and 1,803 evictions.

Routing check
-------------

The routing check ran the router's checker over the die in vertical strips,
twice with different tile sizes, and found 319 markers in the first tiling
and fewer in the second (end-of-line keep-out, spacing, minimum width and
corner spacing, mostly on M3 and M5). It passed 6 of 6 items at 14,340 s.
How it judged those markers was not read. Its strips took
about 35 minutes at the end of the run, after the timing audits.

Mutants
-------

This run's configuration (42ed1b6) still had the general mutant draw on
its pending list, and no extra bench, so the draw was judged by the
sign-off bench alone::

    OPEN  mutants      1 of 2 items passed, 3633 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

With the revision bench as an extra bench the draw catches 28 of 30 (run
record 19), and the rows are gone from the pending list after this run.

Not run
-------

The late change's whole run, and the release runs of both revisions. The
late change was built on the same base and passed its ECO report,
equivalence, scan shift and SLVT checks, and its timing is known only from
the flow's extraction.
