Runs
====

One row for each layout run that decided something. Slacks are at the slow
corner for setup and the fast corner for hold, in ps, from the flow's own
reports (placed and tree figures with estimated wires, routed figures with
extracted parasitics). Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL, LANES
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - router DRC
     - cells
     - area (um2)
     - record
   * - first placement
     - 2941a36, 8
     - detailed placement
     - -26.6 (func), shift met
     - -42.1
     - +24.1
     - not routed
     - not routed
     - 121,348
     - 19,000 (placed)
     - 01-first-synthesis
   * - first tree
     - 2941a36, 8
     - clock tree
     - not recorded
     - not recorded
     - -198.7 before repair
     - 
     - 
     - 
     - 
     - 02-cts-sram-clocks
   * - first route
     - 2941a36, 8
     - detailed route, not closed
     - -124.5 (global routes)
     - not recorded
     - +8.3
     - 61 edges over adjusted capacity, free tracks
     - 345
     - 137,833
     - 22,187
     - 03-route-regfile-pins
   * - base1
     - working tree of 05:57, 8
     - routed, GDS and views
     - -72.2
     - not recorded
     - +3.6
     - 27 edges over adjusted capacity, free tracks
     - 0
     - 137,129
     - 22,065
     - 05-base1-signoff
   * - late-change trial on base1
     - as base1
     - timing only, scratch copy
     - -298.9 (arc_axi_arready, pins moved)
     - not recorded
     - +2.4
     - 
     - 
     - 
     - 
     - 04-late-trial
   * - base2
     - a2bbbf5, 6
     - routed, GDS and views, whole sign-off
     - +52.4
     - 0
     - +3.0
     - 66 edges over adjusted capacity, free tracks
     - 0
     - 122,588
     - 20,241
     - 06-base2-six-lanes
   * - base3
     - 1af97dd, 6
     - routed, GDS and views, whole sign-off
     - +42.9
     - 0
     - +5.9
     - 2 edges over adjusted capacity, free tracks
     - 0
     - 138,068
     - 22,975
     - 09-base-signoff
   * - base4
     - 1978cbb, 6
     - routed, GDS and views, whole sign-off
     - +64.5 (flow), +74.6 (sign-off)
     - 0
     - +0.3 (flow), +1.6 (sign-off)
     - not recorded
     - 0
     - 138,898
     - 23,156
     - 09-base-signoff
   * - late-change trial on base3
     - as base3
     - timing only, copy in memory
     - -150.9 (AR outputs, pins moved and buffered)
     - not recorded
     - +11.2
     -
     -
     -
     -
     - 08-late-trial-base3
   * - base5 layout trials
     - 0a0f5e5, 6
     - global route, one detailed route
     - +47.6 (flow)
     - 0
     - +9.6 (flow)
     - 1 to 4 edges one track over adjusted capacity, free tracks
     - 0
     - 141,834
     - not recorded
     - 11-base5-layout
   * - base5
     - 45e0850, 6
     - routed, GDS and views, whole sign-off stopped at 52 minutes
     - +59.7 (flow)
     - 0
     - +9.2 (flow)
     - 1 edge one track over adjusted capacity, free tracks
     - 0
     - 148,853
     - 24,447
     - 11-base5-layout, 13-base6-signoff
   * - base6
     - 45e0850, 6
     - routed, GDS and views, whole sign-off
     - +44.3 (flow)
     - 0
     - +11.0 (flow)
     - 3 edges one track over adjusted capacity, free tracks
     - 0
     - 149,036
     - 24,449
     - 13-base6-signoff
   * - late-change trial on base6
     - as base6
     - timing only, copy in memory
     - +23.6 (register to register, estimates)
     - not recorded
     - +21.5 (after repair)
     -
     -
     -
     -
     - 14-late-trial-base6
   * - late change on base6
     - 45e0850, 6
     - ECO routed, GDS and views, whole sign-off
     - +43.9 (flow)
     - 0
     - +3.2 (flow)
     - not counted by the ECO's incremental route
     - 0
     - 149,360
     - 24,476
     - 12-eco-late-change
   * - flow of 1.1 on the RTL of 1.0
     - 45e0850, 6
     - routed, views, late change
     - +60.2
     - 0
     - +11.8
     - 0
     - 0
     - 144,527
     - 23,975
     - 16-layout-1-1
   * - base of 1.1, make signoff in a clean checkout
     - 19b678a, 6
     - routed, views, own checks; whole sign-off without verdict
     - +37.7 (sign-off +46.3)
     - 0
     - +11.9 (sign-off +11.9)
     - 3 edges
     - 0
     - 183,849
     - 30,304
     - 18-release-1-1
   * - late change of 1.1
     - 19b678a, 6
     - ECO routed, views, ECO checks; no whole sign-off
     - +28.7
     - 0
     - +10.3
     - not counted by the incremental route
     - 0
     - 184,145
     -
     - 18-release-1-1
   * - north-edge reserve on 1.1, after the tag
     - 19b678a, 6
     - routed
     - +33.9
     - 0
     - +11.6
     - 1 first, 0 final
     - 0
     - 184,056
     -
     - 16-layout-1-1
   * - base rebuilt from b05a501 with the north-edge reserve
     - 19b678a, 6
     - routed, views, own checks; whole sign-off OPEN
     - +33.9 (sign-off +48.2)
     - 0
     - +11.6 (sign-off +12.3)
     - 1 first, 0 final
     - 0
     - 184,056
     - 30,349
     - 20-signoff-base-1-1
   * - late change on that base
     - 19b678a, 6
     - ECO routed, views, ECO checks; whole sign-off stopped twice; every
       check passed in runs of some checks each, goals open
     - +10.8 (sign-off +25.9)
     - 0
     - +14.6 (sign-off +12.3)
     - not counted by the incremental route
     - 0
     - 184,382
     - 30,376
     - 20-signoff-base-1-1, 23-signoff-eco-partial, 24-signoff-eco-checks
   * - base on the mended RTL
     - bc4e87d, 6
     - routed, views, own checks; whole sign-off OPEN
     - +27.4 (sign-off +34.1)
     - 0
     - +11.2 (sign-off +12.1)
     - 2 first, 2 final, one track each
     - 0
     - 184,495
     - 30,284
     - 25-fault-mends
   * - late change on that base
     - bc4e87d, 6
     - ECO routed, views, ECO checks; whole sign-off OPEN
     - +37.2 (sign-off +47.0)
     - 0
     - +11.2 (sign-off +12.1)
     - not counted by the incremental route
     - 0
     - 184,827
     - 30,313
     - 25-fault-mends

The layout 1.1 row is in run record 16-layout-1-1: RTL 45e0850, LANES 6,
routed with views and the late change, setup +60.2 ps, hold +11.8 ps, no
overflow, no router violations, 144,527 cells.

The base1 database is the one that the whole sign-off run of record
05-base1-signoff judged. Its netlist was synthesized from the RTL of the
working tree at 05:57, between commits 2941a36 and 727613e, so the sign-off
checks that compare the layout with the committed RTL cannot pass on it.

Records of bench runs without a layout: 07-throughput and
10-throughput-revision (throughput of the workload and its revision), and
15-memory-budget (port cycles of every shared memory, channel and lookup of
release 1.0 against a 565-cycle frame), and 17-second-revision (the token
banks' slot state, kept, and the arc supply changes, not kept).

18-release-1-1 holds the layout of release 1.1 on the revised RTL, built by
``make signoff`` in a clean checkout of fb50605 (183,849 cells, 3 edges of
global route overflow, no router violations), its own checks, and the whole
sign-off runs of its base.

19-mutant-tests holds the mutant draw with the revision bench as an extra
bench of the sign-off configurations. 20-signoff-base-1-1 holds the base
rebuilt from b05a501 and its whole sign-off run with the record.

21-bench-simulators compares the bench figures of the project's simulator
with the sign-off command's, 22-workload-seeds holds the workload on seeds
2 to 40 and the swap of one run of design.json, and 23-signoff-eco-partial
the late change's whole run on the layout of record 20, which had passed 23
checks and had no verdict when the session landed.

24-signoff-eco-checks holds the layouts rebuilt from 38a2bae on a new
machine (the same cell counts as records 20 and 23), the base's mutant and
gate-level checks on the present run set of design.json (26 of 30 and 17
of 20 by the sign-off bench alone), and the late change's runs of the
checks that its whole run had not reached, with the record: every check
passed but the throughput goal, in runs of some checks each, not in one
whole run.

25-fault-mends holds the mends of three decoder faults and of the late
change's hold margin, the directed tests that fail before the mends, both
revisions laid out again on the mended RTL, and their whole sign-off runs
with the record.
