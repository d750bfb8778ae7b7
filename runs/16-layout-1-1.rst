Layout 1.1: routing reserves, scan order and read port hold
===========================================================

Layout 1.1 is the RTL of release 1.0 (45e0850) built by ``make views`` at
the commit of this record, base and late change. It is not signed off.

Global route overflow
---------------------

The congestion reports of base6's flow named three edges, each one track
over its reserve with free tracks. One lay in the die's 2.16 um south
margin under score bank 2 (x 237.7 um), on M2: the banks stand on the
core's south edge, and nets between neighbouring score channels ran through
the margin, where M2 kept its quarter reserved for pin access although no
pin lies there. The others were on M6 at the pin edges of bank 2 and of the
east register file, where the macros block M1 to M4 and M6 is the only
horizontal layer, cut further by the via stacks under the M8 straps. With
M6's reserve dropped, the leftover moved to M4 at the banks' lowest pins.
M2's reserve now holds inside the core only, from its second row, and M4
and M6 keep none. Closing the margin to wires instead removed the overflow
but detoured the channel nets and left eight pins over the slew limit.

Scan chains
-----------

The chains are cut into 14 strips from south to north and run east and
back west, so each ends near its pin (31 to 121 um at the rough placement,
152 um for the ring chains, against up to 380 um). Placement's repair had
replaced scan_out[11]'s port buffer by rebuffer12361 beside the chain's
last flop in base6, so the scan outputs now keep their port cells like the
other ports.

Read port hold
--------------

The late change's hold worst was on the R inputs (arc_axi_rdata[79], +3.2 ps
in the flow), whose pin wire the change shortens. The base repairs those
inputs as if they arrived 10 ps early.

.. list-table:: Flow figures, extracted
   :header-rows: 1

   * - figure
     - base6
     - layout 1.1
   * - global route overflow, first and final route
     - 3 and 3 edges
     - 0 and 0
   * - router violations
     - 0
     - 0
   * - setup, slow corner
     - +44.3 ps
     - +60.2 ps
   * - hold, fast corner
     - +11.0 ps
     - +11.8 ps
   * - cells after routing
     - 149,036
     - 144,527
   * - late change: setup, hold
     - +43.9 ps, +3.2 ps
     - +35.2 ps, +9.1 ps
   * - late change: cells moved, added
     - 997, 324
     - 1,397, 164

``make cell-breakdown`` gives 112,549 synthesized cells, 2,295 removed and
34,273 added (hold buffers 15,221, repair buffers 13,378, repair logic
1,832, port buffers 1,850, clock tree 1,843, ties 149) for 144,527 routed.

Not checked: no sign-off group was run, the slew at the scan outputs was
not read, the ECO report and equivalence were not rerun, and the route was
built once on this placement.

Overflow on the revised RTL
---------------------------

The revised RTL (the token banks' slot state, d0e60a7, 144,546 synthesized
cells) was routed by ``make route`` with the flow of this record, first in a
build of a clean checkout and then with the changes below. The clean build
ended the first global route 4 tracks over on 3 edges and the final one
3 tracks over on 3 edges, each one track over with free tracks. The report
gives the edges, not their layers:

.. list-table:: Edges over in the final global route, clean build
   :header-rows: 1

   * - edge
     - gcell (um)
     - what lies there
   * - horizontal
     - x 335.16 to 335.73, y 222.30 to 222.87
     - north margin at the west corner of arc cache RAM 1
   * - horizontal
     - x 365.94 to 366.51, y 222.30 to 222.87
     - north margin over arc cache RAM 2, near its east corner
   * - vertical
     - x 295.83 to 296.40, y 206.91 to 207.48
     - east ring column, in the 9.1 um channel between store bank 7 and
       cache RAM 0, which faces neither bank's pins

The first route's three edges lay in the same gcell row, at the west corners
of RAM 0 (x 300.39 to 301.53) and RAM 3 (x 387.03 to 387.60). The nets at
the north edges are those of the arc read port's pins, which stand on M5
above the caches (x 302.6 to 441.2 um), between their port cells and the
logic behind. The caches reach the core's north edge, so those cells stand
in the gaps between them, and the wires run west and east in the die's
2.16 um margin. The core's edge crosses the gcell row at y 222.30, which is
mostly margin, and M2's reserve region ran to that edge, so it cut M2 in
the whole row by a quarter. This is the case that was fixed at the south
edge for release 1.0. The nets of the vertical edge are the ring stages'
scan and data nets within the column, whose cells crowd towards the north
end. That edge appeared only after repair.

M2's reserve now ends one row inside the core's north edge as well. A
global route of the clean build's tree database with that region, outside
the flow, left one edge of the first route over (vertical, x 76.38 to
76.95, y 9.69 to 10.26), in the channel west of score bank 4's pins, in a
gcell that holds an M5 strap and its via stacks (capacity 17). The flow's
route then gave the same first route, and its final route stored no marker:

::

   [WARNING GRT-1279] This global route stored no congestion markers. The 1
   markers in category "Global route" are from an earlier global route;
   build/foehn_dec/route_congestion.rpt, this route's congestion report,
   holds those old markers.

The flow had counted these old markers as an edge over, so the route now
removes them before the final route. Built again with that change, the
route reads 0 edges for the final route and the same slacks at global
routes. Its detailed route ran out of the machine's memory, so the routed
figures below are those of the build before the change, which alters only
the count. The router's warning that 10% of the
die asks for more than detailed routing can fill (139% near (262.2, 12.5)
um, at score bank 6's pins) is a density estimate, not an overflow, and
counts no edge short of free tracks. With the fix it reads 9% and 138% near
(200.6, 3.4) um.

.. list-table:: Flow figures on the revised RTL
   :header-rows: 1

   * - figure
     - clean build
     - M2 reserve inside the north edge
   * - global route overflow, first and final route
     - 3 and 3 edges (4 and 3 tracks)
     - 1 and 0 edges
   * - setup, slow corner, global routes
     - +29.0 ps
     - +18.3 ps
   * - hold, fast corner, global routes
     - +15.0 ps
     - +15.0 ps
   * - router violations
     - 0
     - 0
   * - setup, slow corner, extracted
     - +37.7 ps
     - +33.9 ps
   * - hold, fast corner, extracted
     - +11.9 ps
     - +11.6 ps
   * - cells after routing
     - 183,849
     - 184,056

Not checked: the first route's edge at score bank 4 is left, no sign-off
group and no DRC beyond the router's own was run, the late change and the
views were not built on the revised RTL, and the route was built on one
placement.
