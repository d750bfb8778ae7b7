Layout of base5 on the fixed outline
====================================

base5 is the layout of the revised RTL (45e0850) on the outline fixed at the
first freeze: die 445.554 x 224.640 um, core 441.234 x 220.320 um at a
2.16 um margin. The floorplan takes these figures instead of deriving them
from the netlist, and the floorplan check reports 47.1% utilization of the
core by synthesized cells and macros.

Static drop
-----------

base4 dropped 3.63% on VSS (25.4 mV) at the east register file of the
epsilon queue (235.9, 114.5 um) and 2.45% on VDD. Each register file draws
about 6.7 mW at the workload, through two M5 straps of 0.12 um a net across
its 8.4 um width, which meet a single M8 strap over the macro. A static
analysis of the grid with base4's instance powers, by the router's own
solver outside the flow, read 3.62% for that grid and so matched sign-off.
It then read:

.. list-table::
   :header-rows: 1

   * - grid
     - VSS, worst point
   * - base4, M5 straps 0.12 um
     - 3.62% at the east register file
   * - a macro grid of M5 straps 0.504 um at 2.16 um over the register files
     - 2.51%, at the north edge
   * - M5 straps 0.216 um over the whole core
     - 2.07% at the east register file

The M5 straps are 0.216 um wide (commit 0d1f7fc). Sign-off's IR check on
the layout of that commit read 2.07% on VSS (14.5 mV) at the same register
file and 1.33% on VDD (9.3 mV) at the north edge (318.95, 222.21).

Port regions
------------

The ``bp_axi`` and ``score_`` port registers stand in regions at their pins,
found from the ports by fan-in and fan-out, and the reset synchronizers that
gate each port's valid and ready outputs stand with them. The region of the
backpointer port stays under the north row of macros. With the read pins
moved as the late change moves them, the trial on the layout of that commit
gave the ``bp_axi`` inputs +10.3 ps at 645 ps, against +0.3 ps in the base4
trial. The rest of that path is four carries of ``u_bp.bursts_open`` behind
``bp_axi_bvalid``.

Hold margin and cells
---------------------

Hold at the fast corner was +1.6 ps in base4. The repair on the global
routes now keeps 15 ps, which gave +9.2 ps in the flow's extracted figures.
A margin of 22 ps added about 9,300 hold buffers for 0.9 ps more and was
taken back.

Global route overflow
---------------------

Every run ends global routing with 1 to 4 gcell edges one track over their
adjusted capacity, with free raw tracks, at macro pin edges or at the core's
south edge. The detailed router then finishes with no violation. A
placement density of 0.50, routability-driven placement, soft blockages in
front of the score banks' pin edges, a full reroute after repair (100 and
300 rounds) and via stacks of six rows were each tried at global route and
left 1 to 4 edges. The overflow is listed as open.

.. list-table:: Flow figures of base5 (commit of this record), extracted
   :header-rows: 1

   * - figure
     - base4
     - base5
   * - setup, slow corner
     - +64.5 ps
     - +59.7 ps
   * - hold, fast corner
     - +0.3 ps
     - +9.2 ps
   * - global route overflow
     - 6 tracks on 6 edges
     - 1 track on 1 edge (core's south edge, x 262 um)
   * - router violations
     - 0
     - 0
   * - cells after routing
     - 138,898
     - 148,853
