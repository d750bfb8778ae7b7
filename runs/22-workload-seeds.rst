Workload seeds and the sign-off bench's runs
============================================

The sign-off bench runs the workload on seed 1 only. ``make bench-seeds``
runs it on seeds 2 to 40 in the project's simulator, through the bench with
probes, whose figures equal the plain bench's (run record 21). It fails on
three seeds, which stay in the target as misses::

    FAIL workload seed 8 (log build/foehn_dec/bench_probes/workload_seed_8.log)
    FAIL workload seed 11 (log build/foehn_dec/bench_probes/workload_seed_11.log)
    FAIL workload seed 24 (log build/foehn_dec/bench_probes/workload_seed_24.log)

.. list-table::
   :header-rows: 1

   * - seed
     - first error
     - evictions in that frame
   * - 8
     - frame 0: line 10002011a0 read, not a line of an expanded or queued state
     - 3
   * - 11
     - frame 17: tokens kept 312, outside 25% of the model's 584
     - 6
   * - 24
     - frame 14: tokens kept 362, outside 25% of the model's 267 (and in
       frames 15 to 17)
     - 15

The 39 runs give 1.634 relaxations a cycle on average, from 1.414 to 1.735.
Seed 8 also fails on the sign-off command's own build of the flattened
netlist (its mutant bench with no mutant on). Both kinds of error come from
checks that the bench keeps on after evictions, which make the design's
token set depend on the order of updates. Whether the design or the bench's
band is at fault was not traced.

Runs of design.json
-------------------

The sign-off bench's twelve runs are the most that the command takes. The
second backpressure run (seed 2) caught no mutant that another run of the
set misses, and the core reset test on seed 2 catches survivor 11 of the
general draw (``u_bp.flush`` stuck at 1): with only short bursts the test's
first reset point, a burst half sent, is never met, and the run fails with
``core reset 1: the traffic to cut was not seen``. The command's mutant
bench of the late change's run (no mutant, 8, 25, 101 and 11, every run of
the new set, its plusargs as in its ``.cmd`` files) gave these catches:

.. list-table::
   :header-rows: 1

   * - mutant
     - runs of the new set that fail
   * - none
     - none (core_reset seed 2 passes)
   * - 8
     - workload, core_reset, core_reset seed 2, epsilon, config
   * - 25
     - backpressure, core_reset, core_reset seed 2, epsilon, config, long
   * - 101
     - backpressure
   * - 11
     - core_reset seed 2

design.json now runs the core reset test on seed 2 in place of the second
backpressure run, so the design's own bench would catch 26 of 30 of the
general draw, the bar, where it caught 25. The other survivors (0, 6, 14
and 22) failed no run of ten of the bench's tests (all but long) on seeds
1 to 8, apart from the workload on seed 8, which fails with no mutant on. A
``signoff run --only bench,coverage,mutants,gatesim`` of the new set passed
bench and coverage and had not finished mutants and gatesim when the
session landed, so the command has not judged the new draw or the gate
runs of the new test.
