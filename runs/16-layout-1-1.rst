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
