Trial timing of base3 against the late change (DR-11)
=====================================================

``make late-trial`` (scripts/late_trial.tcl, commit of this record) timed the
routed base3 database (run record 09) on a copy in memory, against the
late budgets: score stream inputs 530 ps, both AXI4 ports 645 ps. For the
moved cases the 329 ``arc_axi`` AR and R ports stand on M4 over the south
half of the east edge (y = 2.2 to 112.3 um), in name order. The buffered
case adds buffers only, on the moved nets, which stands for what the change
may add. Nothing in the base changed. Compared with run record 04 (base1),
the AR channel now has a skid register and the read port's registers sit
in the region against the east edge at mid height.

.. list-table:: Worst setup slack at the slow corner (ps)
   :header-rows: 1

   * - ports
     - base budgets, extracted
     - late budgets, extracted
     - late, pins moved, global routes
     - late, moved and buffered, global routes
     - base1, moved and buffered (record 04)
   * - score stream inputs
     - +264.1
     - +154.1
     - +154.2
     - +154.2
     - +139.1
   * - ``arc_axi_r*`` inputs
     - +227.8
     - +112.8
     - -83.7
     - +6.2
     - -112.5
   * - ``arc_axi_arready``
     - +246.6
     - +131.6
     - +100.5
     - +101.1
     - -249.4
   * - ``arc_axi_ar*`` outputs
     - +146.7
     - +31.7
     - -181.5
     - -150.9
     - -55.9
   * - ``arc_axi_rready``
     - +223.6
     - +108.6
     - +63.8
     - +75.6
     - -61.6
   * - ``bp_axi_`` inputs
     - +115.3
     - +0.3
     - +3.1
     - +22.8
     - -6.2

The buffered case added 164 buffers (0.12% of 138,068 cells), resized
nothing and moved one cell. Global-route estimates read register paths
about 38 ps worse than extraction (+4.3 against +42.9).

The skid register closed ``arc_axi_arready``, and the region holds every
read port register (100 AR and skid registers, 535 R registers). The AR
outputs still miss: their port buffers are fixed cells that stay beside the
old north pins, so each moved output runs from the registers at mid height
north to its buffer and back south to its pin (210.8 to 325.7 um), and the
worst path, from ``u_arc_rst_sync.stage2`` to ``arc_axi_arvalid``, also
crosses the die. In name order the AR pins are at the bottom of the edge,
110 to 134 um from their registers. The change therefore needs the port
buffers of the moved pins placed beside them (329 cells, 0.24%) and the AR
pins ordered nearest the registers; ``bp_axi`` inputs keep 0.3 ps at the
late budget.

The same script on base4 (run record 09), whose placement differs, gave
after buffering -46.2 ps on the R inputs, -42.5 ps on ``arc_axi_arready``
and -105.7 ps on the AR outputs, and read -2.5 ps of hold at the fast
corner on a score stream input of the base as routed, by its own
extraction. The closure of ``arc_axi_arready`` therefore rests on where
the placer puts the arready logic within the region, and is not held.

Not checked: the moved cases are neither detail-routed nor extracted, the
shift mode is not timed, and the clock tree is held by keeping every
existing cell fixed.
