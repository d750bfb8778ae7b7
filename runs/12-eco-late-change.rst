Late change as an ECO on base6
==============================

``make eco`` (flow/eco.tcl, flow/eco_port.tcl) takes the routed base6
database and writes the late-change revision into ``build/foehn_dec_eco``.
It finds the 329 ``arc_axi`` AR and R ports by name and places their pins on
M4 over the south half of the east edge (y 2.3 to 112.1 um), the AR pins at
the top in the order of their registers' heights. From each pin it follows
the port buffers and the gates with one load up to the read port's
registers and places them beside the pins. Every other cell is locked while
these are legalized. The moved nets lose their wires and are routed again
incrementally, with the signal nets of their neighbours in the same rows,
and buffers are added only where repair on the global routes asks for them.
During each detailed route the clock nets are made special, with their
shapes as special wires, so the router routes around them, and their own
wires are put back afterwards. Without that, the router moved one leaf
clock net (``clknet_leaf_417_core_clk``) by a short M2 and M3 jog at (412.1,
121.5) um on base6, and the comparison below failed on it. Fill, the
detailed route, the GDS, the netlist, the abstract and the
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
+108 ps on base6.

.. list-table:: ECO report (scripts/eco_report.tcl, base6)
   :header-rows: 1

   * - item
     - figure
   * - cells added
     - 324
   * - cells moved
     - 997
   * - cells resized, removed
     - 0, 0
   * - share of the base's 149,036 standard cells
     - 0.89% (bound 3%, 4,471 cells)
   * - pins moved, other pins changed
     - 329, 0 of 2,086
   * - macros moved
     - 0
   * - clock nets compared
     - 4,551 nets and their 39,219 cells: none missing or added, none with
       other connections, other wires or changed cells
   * - router violations
     - 0

The report compares every clock net of the two DEFs: its cells, their
places and orientations, its connections and each wire segment. ``make
check-eco-selftest`` moves the first clock buffer in a copy of the ECO's DEF,
and the comparison then fails on the clock tree.

.. list-table:: Worst setup slack at the slow corner, late budgets, extracted by the flow (ps)
   :header-rows: 1

   * - ports
     - slack
   * - ``arc_axi_r*`` inputs
     - +140.7
   * - ``arc_axi_arready``
     - +121.3
   * - ``arc_axi_ar*`` outputs
     - +112.4
   * - ``arc_axi_rready``
     - +108.5
   * - ``bp_axi_*`` inputs
     - +43.9 (``bp_axi_awready`` into ``u_bp.bursts_open``)
   * - ``bp_axi_*`` outputs
     - +83.0
   * - score stream inputs
     - +174.5

Hold at the fast corner was +3.2 ps (``arc_axi_rdata[79]`` into its skid
register), against +5.3 ps before the clock wires were held, since the
signal nets now route around them. The whole sign-off run of the revision
is recorded below.

Whole sign-off
--------------

``signoff run signoff/foehn_dec_eco.toml --record`` on the revision took 70
minutes at 14 cores and ended::

    SIGNOFF OPEN foehn_dec_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Only the base's throughput goal is open, listed as inherited. The frozen
check found 0 changes to the ports, clock tree, logic, other pins and
outline against the base DEF, and the goal on changed cells read 0.886%.

.. list-table::
   :header-rows: 1

   * - figure
     - base6
     - late change
   * - setup, func, SS (ps)
     - +53.8
     - +49.4
   * - hold, func and shift, FF (ps)
     - +9.9
     - +5.9
   * - port skew, clock skew (ps)
     - 17.0, 36.3
     - 17.0, 36.2
   * - static drop, VSS and VDD
     - 2.07%, 1.37%
     - 2.07%, 1.36%
   * - power
     - 156.5 mW
     - 156.5 mW

The own checks of the revision (``make eco-checks``) passed: the ECO report
above, equivalence of its netlist with the unchanged RTL, 16 scan chains and
SLVT 7.5% of 149,360 cells.
