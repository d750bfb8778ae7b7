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
