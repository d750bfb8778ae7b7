Trial timing of the base layout against the late change (DR-11)
===============================================================

The routed base database (``build/foehn_dec/route.odb``, the run of
`the record of the register-file pin fix` after its fix) was timed at the slow and fast corners
in a scratch copy, against constraints that differ from the base only in the
late budgets: score stream inputs 530 ps (from 420), both AXI4 ports in and
out 645 ps (from 530). For the moved case the 329 ``arc_axi_`` ports (AR and
R channels) were placed on M4 over the south half of the east edge (y = 2.16
to 111.24 um), spread evenly. Nothing in the base changed; the scratch files
are in ``build/foehn_dec/late/``.

Four cases: the base as routed (extracted wires), the base and the moved
pins on global-route estimates, and the moved pins after buffering only
(design-rule repair and a buffer-only setup repair on the scratch copy, 257 +
723 buffers), which stands for what the change may add. Global-route
estimates read 10 to 40 ps worse than extraction on the same ports of the
base (arc read inputs -90.1 against -79.2, AR outputs -1.4 against +38.4).

Worst setup slack of the affected ports, slow corner (ps)
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - base budgets, extracted
     - late budgets, extracted
     - late, pins moved, global routes
     - late, pins moved and buffered, global routes
   * - score stream inputs
     - +274.3
     - +164.3
     - +139.0
     - +139.1
   * - ``arc_axi_r*`` inputs (data, id, resp, last, valid)
     - +127.4
     - +12.4
     - -236.6
     - -112.5
   * - ``arc_axi_arready``
     - +35.8
     - -79.2
     - -298.9
     - -249.4
   * - ``arc_axi_ar*`` outputs
     - +153.4
     - +38.4
     - -295.2
     - -55.9
   * - ``arc_axi_rready`` (register path)
     - +204.5
     - +89.5
     - -4.5
     - -61.6
   * - ``bp_axi_`` inputs
     - +123.0
     - +8.0
     - -14.4
     - -6.2
   * - ``bp_axi_`` outputs
     - +230.3
     - +115.3
     - +103.9
     - +80.6
   * - from ``core_rst_n`` to the AXI valid/ready outputs
     - -42.8 (arc), +9.5 (bp)
     - -157.8 (arc), -105.5 (bp)
     - -421.4 (arc)
     - -368.1 (arc)


Hold of every affected port is met in all cases (worst +2.4 ps, score
inputs, fast corner).

Findings
--------

1. The AR registers are not at the east edge. The plan puts the ``arc_axi``
   skid buffers against the east edge at y of about 100 to 120 um; in this
   layout the 45 ``u_cache.u_fetch.ar_addr_q`` flops lie at x = 212 to 333 um,
   y = 97 to 141 um, and the 512 R-channel data flops at x = 347 to 423 um,
   y = 115 to 220 um. Nothing in the flow holds them there. With the pins
   moved and buffered, the AR outputs miss by 56 ps and the R inputs by
   113 ps (global routes). A region for the arc read port registers near
   the east edge at y = 100 to 120 um is needed in the base.
2. Budget arithmetic. With the tree, an AR output path has 1176 + 343.2
   (reference register, early) - 35.3 + 16.1 (CRPR) - 645 - 424.1 (launch,
   late) = 431 ps for clock-to-output, logic and wire, less than the 466 ps
   that DR-11 states, because the launch clock is derated late and the
   reference register early.
3. ``arc_axi_arready`` is not registered at the pin: it reaches
   ``u_cache.u_fetch.outstanding`` through 14 cells after its port buffer (NOR, AO21, AO331, AND,
   NAND, OAI21, AND, five full adders, XNOR, AND), about 460 ps of logic. It
   fails the late budget by 79 ps with the pins where they are. This is an
   RTL matter (the plan says every interface is registered at the pins).
4. The reset path from ``core_rst_n`` through the reset synchronizer's bypass
   multiplexer (``_127344_``, OA222) to ``arc_axi_rready``, ``arc_axi_arvalid``
   and the ``bp_axi_`` valid and ready outputs is bounded by the reset's
   ``set_max_delay`` of one period less the output budget, counted from the
   reference register (input delay 0 at the mean arrival, about 380 ps).
   It misses by 43 ps in the base and by 158 ps with the late budgets. It
   needs a look from the constraints and RTL side; the flow cannot reach it.

Not checked
-----------

The moved case was not routed in detail and not extracted; its figures are
global-route estimates on a design whose other nets kept their detailed
wires. Only setup and hold were looked at (no slew, capacitance or clock
checks). The buffered case is a stand-in for the change, not the change.
