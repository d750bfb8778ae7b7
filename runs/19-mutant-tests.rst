Mutant draw with the revision bench
===================================

The general mutant draw of the base caught 25 of 30 mutants against a bar
of 26 (run record 18). The sign-off bench is locked, so the revision bench
(``make bench-rev``) was added to both sign-off configurations as an extra
bench of the same top, with six of its tests. The late fill test stays out,
because its probe binds into the arc cache, and the draw simulates a
flattened netlist in which only the macros and the top's ports keep their
modules.

Three survivors change only when work is done, and each got a test that
times or counts that work at the ports and the token bank pins:

* ``epsilon_bound`` walks a chain of epsilon states, one new state a frame
  in each bank in turn. A first push must request its line before the pop,
  so no frame may count an epsilon miss, and a second pop, whose line is in
  the cache, must write its destination within the 8 cycles of an epsilon
  relaxation. It catches the pop lookup that never hits (``snap_valid``
  stuck at 0, 11 cycles instead of 6) and the push of bank 1 that requests
  no line (one miss in frames 1 and 9).
* ``epsilon_prune`` holds an epsilon line back for 300 cycles while four
  tokens in the first histogram bin close the running cutoff under a cap of
  two. None of the line's four arcs, which cost more than the cutoff, may be
  written. It catches lane 2 keeping such an arc.

The mutant check was run once on the worktree, with
``signoff run signoff/foehn_dec.toml --only mutants -j 3``, in 1,600 s::

    FAIL  mutants      2 of 3 items passed, 1600 s
            fail pending/all: nothing fails under the pending row foehn_dec:mutants:all: remove the row
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 11 (all): rtl/bp_unit.sv:211: u_bp.flush stuck at 1 in ...
            note: survivor 22 (all): rtl/token_scheduler.sv:1028: u_sched.r_valid stuck at 0 ...
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - draw
     - sign-off bench alone
     - with the revision bench, before
     - with the revision bench, after
   * - general (bar 26 of 30)
     - 25
     - 25
     - 28
   * - control (bar 14 of 20)
     - 17
     - 18
     - 18

The pending rows of the general draw were removed from both
configurations. The late change keeps the base's RTL and benches, so its
draw is the same, but its own mutant check was not run. The eight extra
bench runs take about 27 s of the 40 s allowed.

Two survivors of the general draw stay. The one on ``u_bp.flush`` sends
each backpointer row as soon as it is ready, so bursts are shorter, and the
interface description leaves the grouping of records into bursts free. The
one on the staging count moves the lane pointer, which changes only which
lane relaxes an arc. No check that follows from the documents sees either.
Edited into a copy of the RTL by hand, the first leaves the resets test
without a burst half sent to cut in the whole first utterance, and the test
stops on its stall limit. In the command's netlist the same mutant still
gives a burst half sent, and the test passes, so the two forms of the
mutant differ and the cause was not traced.

A release run counts only the design's own bench, which still catches 25,
so the general draw fails a release run whatever the revision bench
catches.
