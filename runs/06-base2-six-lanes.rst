Six lanes, a clean route and the second whole sign-off run (base2)
==================================================================

base2 is the layout of commit a2bbbf5: LANES = 6, 96,083 synthesized
cells, routed with no router violation and judged by a whole sign-off run
in a clean clone of that commit, with a copy of its build folder.

LANES = 6
---------

The ring_reset run failed at LANES = 6 (tokens kept 342 against the
model's 343 in frame 10). The missing token was state 3971 at cost 6,792:
its self-loop arc reached no lane. The scheduler moved its lane pointer on
by the arcs of a pair, up to 8, and subtracted LANES once, so at 6 lanes
the pointer could reach 7, where two lanes shared one slot of the rotation
and one slot went to no lane. The pointer went out of range 48 times in the
run. It now wraps twice where needed, and an assertion holds it below
LANES. All runs pass at LANES = 6, 7, 8, 9 and 10, and LANES is 6, the
legal value nearest 50,000 cells (run record 01).

Reset bounds after the tree
---------------------------

After the clock tree the flow reported -156.2 ps at ``arc_axi_rready``
from ``core_rst_n``::

    0.0  399.7 v input external delay
    ...
    802.2   data arrival time
    646.0   data required time (1176 max_delay - 530 output external delay)

The input delay counts from the mean clock arrival (399.7 ps), but
``set_max_delay -ignore_clock_latency`` dropped the latency at the output,
so the path carried the latency at its start alone. The repair had built
inverter chains for it. The reset and scan bounds now keep the latency, and
the reset bounds end at registers; with the same tree the path met by
114.6 ps, and the worst slack after the tree went from -157.6 to +24.8 ps.

Register-file pins
------------------

Two routes left 78 and 96 violations that did not fall, all on M4 at the
pin edge of one epsilon-queue register file ("pins or wires hemmed in by
obstructions or supply wires"), and the first 6-lane route about 400 at the
other file. Over four files, the ones whose pins' inner end lay in the
first third of an M3 pitch past an M3 track routed clean, and the ones in
the second third did not (phases 0.19 and 0.31 against 0.53 and 0.64).
Macro edges now also take that phase, keeping the M5 track relation of run
record 03, and a soft strip of 3.24 um in front of each file's pins keeps
cells back. The next route ended with 0 violations.

.. list-table::
   :header-rows: 1

   * -
     - before
     - after
   * - router violations
     - 78 (8 lanes), about 400 (6 lanes), not falling
     - 0
   * - setup, slow corner, extracted (flow)
     - +68.1 ps
     - +52.4 ps
   * - hold, fast corner, extracted (flow)
     - +1.6 ps
     - +3.0 ps

Whole sign-off run
------------------

The run took 65 minutes. Figures: 96,083 synthesized cells, 122,588 cells
after layout, standard-cell area 20,241 um2, core 430.2 x 215.5 um, power
144.0 mW, setup slack +61.1 ps, hold slack +2.1 ps.

.. list-table::
   :header-rows: 1

   * - verdict
     - checks
   * - PASS
     - lock, size, placement, design, bench, grid, coverage, equiv, lvs,
       electrical, parasitics, macros, corners, routing, mutants
   * - passed, but a stale pending row failed them
     - gatesim, rtl, power, slack, clocks, exceptions
   * - FAIL
     - structure (six constant ``bp_axi_awlen`` bits not listed)
   * - OPEN
     - crossings, ir, drc, sdc, constrained, goals, record

Lines from the report::

    fail reset/core_rst_n: core_rst_n to u_bp.aw_valid_q: stage 1 of 2 (u_bp.aw_valid_q) must feed one flip-flop of its own clock and nothing else ...
    fail drop/VSS: 3.4026 % (at most 3), 23.8 mV at output1805 (311.607, 216)
    fail rule/M6.W.2: 455 of 'Max. vertical width of M6 : 640nm' ...
    fail rule/V7.M7.EN.1: 34 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): core_rst_n
    fail input_delay/func: core_rst_n: no [[timing.port]] gives input_ns
    fail bench_relax_per_cycle: 0.66 (at least 2.5)

Causes and fixes, each in the next layout:

* Crossings: synthesis built the test-mode bypass of the three interface
  synchronizers with a consensus term of the reset pin and the last stage
  (an OA222), which case analysis on ``test_mode`` does not remove. The
  bypass is now an AND-OR cell and an inverter from the kit.
* DRC: the via stacks under the 1.6 um M8 straps had 20 rows, which made
  M6 pads 1.54 um tall and 21 V7 rows over 20 V6 rows. They are limited to
  eight rows.
* Port timing of ``core_rst_n``: its hold is now cut to registers only, and
  the configuration gives its input delay of 0.
* IR drop: the M8 straps alternate every 10.8 um from VSS at the bottom, so
  the top 15.7 um of the core has no VSS strap and the north edge's cells
  draw their ground current through M5. An extra strap of each missing net
  at the edges was tried; the grid generator dropped the top strap without
  a message at every offset tried, so the grid is unchanged and the drop
  stays open.
* The goal stays open (run record 07).
