Late change as an ECO on base5
==============================

``make eco`` (flow/eco.tcl, flow/eco_port.tcl) takes the routed base5
database and writes the late-change revision into ``build/foehn_dec_eco``.
It finds the 329 ``arc_axi`` AR and R ports by name and places their pins on
M4 over the south half of the east edge (y 2.3 to 112.1 um), the AR pins at
the top in the order of their registers' heights. From each pin it follows
the port buffers and the gates with one load up to the read port's
registers and places them beside the pins. Every other cell is locked while
these are legalized. The moved nets lose their wires and are routed again
incrementally, with the signal nets of their neighbours in the same rows,
and buffers are added only where repair on the global routes asks for them.
Fill, the detailed route, the GDS, the netlist, the abstract and the
parasitics of both corners follow, and the constraints are the base's with
the late budgets (score stream inputs 530 ps, both AXI4 ports 645 ps).

The read port's registers, its skid registers included, stay where the base
placed them, in the read port's region at the east edge at mid height, 10
to 110 um from the new pins. They sit four to seven behind each clock gate,
so moving them would have moved the leaf wires of about 100 gated clock
nets, which the frozen clock tree does not allow. A trial on base4 that
moved them too (1,661 cells) read -93.1 ps of hold on the R inputs and
-36.4 ps of setup into the arc cache on the global routes. With the buffers
and gates alone every read-port path met the late budgets with at least
+71 ps on base5.

.. list-table:: ECO report (scripts/eco_report.tcl, base5)
   :header-rows: 1

   * - item
     - figure
   * - cells added
     - 349
   * - cells moved
     - 986
   * - cells resized, removed
     - 0, 0
   * - share of the base's 148,853 standard cells
     - 0.90% (bound 3%, 4,465 cells)
   * - pins moved, other pins changed
     - 329, 0 of 2,086
   * - macros moved
     - 0
   * - clock nets compared
     - 4,551 nets and their 39,219 cells: none missing or added, none with
       other connections, other wires or changed cells
   * - router violations, nets rerouted
     - 0, 1,479

The report compares every clock net of the two DEFs: its cells, their
places and orientations, its connections and each wire segment. ``make
check-eco-selftest`` moves the first clock buffer in a copy of the ECO's DEF,
and the comparison then fails on the clock tree.

.. list-table:: Worst setup slack at the slow corner, late budgets, extracted by the flow (ps)
   :header-rows: 1

   * - ports
     - slack
   * - ``arc_axi_r*`` inputs
     - +71.7
   * - ``arc_axi_arready``
     - +162.1
   * - ``arc_axi_ar*`` outputs
     - +109.8
   * - ``arc_axi_rready``
     - +109.0
   * - ``bp_axi_*`` inputs
     - +21.3 (``bp_axi_bvalid`` into ``u_bp.bursts_open``)
   * - ``bp_axi_*`` outputs
     - +96.0
   * - score stream inputs
     - +167.4

Hold at the fast corner was +9.2 ps (``arc_axi_rdata[40]`` into its skid
register), the same as the base's. The whole
sign-off run of the revision is recorded below.
