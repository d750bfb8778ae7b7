Late-change trial on base6
==========================

``make late-trial`` timed the routed base6 against the late budgets on a
copy in memory, with the ECO's own pin order, cell moves and repair, before
the ECO itself ran. The read port's registers stay in the ``arc_port``
region (x 413.4 to 443.4 um, y 94.2 to 130.4 um), as the ECO leaves them,
and its port buffers and gates move beside the new pins.

.. list-table:: Worst slack (ps), setup at the slow corner unless named
   :header-rows: 1

   * - ports
     - base pins, base budgets
     - base pins, late budgets
     - pins and cells moved
     - moved and repaired
   * - score stream inputs
     - +284.5
     - +174.0
     - +182.9
     - +182.9
   * - ``arc_axi_r*`` inputs
     - +238.9
     - +123.5
     - +146.1
     - +146.2
   * - ``arc_axi_arready``
     - +207.6
     - +92.2
     - +193.9
     - +129.2
   * - ``arc_axi_ar*`` outputs
     - +117.8
     - +4.0
     - +129.7
     - +129.5
   * - ``bp_axi`` inputs
     - +158.9
     - +43.5
     - +55.6
     - +55.6
   * - ``bp_axi`` outputs
     - +198.0
     - +84.1
     - +99.9
     - +99.9
   * - hold at the fast corner, changed inputs
     - +11.9
     - +12.3
     - -13.2
     - +21.5

The first two columns are extracted, the last two on global-route
estimates. With the ``bp_axi`` and score port registers at their pins in
the base, the ``bp_axi`` inputs keep +43.5 ps at 645 ps without a move,
against +0.3 ps in the base4 trial. Moving the read pins leaves the R
inputs' hold at -13.2 ps until the repair adds 395 buffers (0.27% of the
cells). The AR pins lie 25.8 to 34.1 um from their registers.
