Detailed route: the east epsilon-queue register file
====================================================

The first complete route (placed database of LANES = 8, global route with a
quarter of M2 to M7 reserved, repair on global routes, detailed route on M2
to M7) did not close::

    Number of violations = 24075 ... 290 (pass 5) ... 345

293 of the 345 lay at the west pin edge of ``u_epsq.macros[1]`` (R0,
x = 228.484 um) on M4 and M5, 38 at the pin edges of score banks 2 and 5.
The register file's pins are 24 nm squares on M4 with its VDD and VSS M4
shapes 24 nm behind them. At that x the M5 track runs over the pins 8 nm
from their outer end, and the M4 enclosure of the via then meets the supply
shapes. The mirrored file, with the track 4 nm from the inner end, routed
clean. A scratch run with the file moved by -12 nm alone routed with 0
violations.

The macro script now puts every macro's pin edge 20 nm outside an M5 track
found by query, in both orientations (moves of at most 24 nm).

.. list-table::
   :header-rows: 1

   * -
     - before
     - after
   * - router violations
     - 345, not closing
     - 0 after 18 passes
   * - detailed route wall time
     - 154 s
     - 160 s
   * - global-route edges over the adjusted capacity
     - 61
     - 27 (all with free tracks)

Also found: filler placement stopped without fillers of every
threshold voltage, and the first "extracted" figures had no parasitics.
Both are fixed in the route stage.
