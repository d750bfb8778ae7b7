Whole sign-off run on base1
===========================

The first whole sign-off run judged a frozen copy of the routed database
base1 (LANES = 8, 137,129 cells, routed with no router violation, GDS and
views written) with the configuration of commit e46cf36 and the
testbench of the working tree at 09:20. The netlist of base1 was
synthesized from the RTL of 05:57, before the fixes of commits 97486e1
and 3a825a7. The run took over 95 minutes, and its timing audit (sdc,
constrained, exceptions, clocks) had not finished when this record was
written.

.. list-table::
   :header-rows: 1

   * - verdict
     - checks
   * - PASS
     - lock, size, design, placement, grid, equiv, lvs, electrical,
       parasitics, corners, macros, routing
   * - N/A
     - rebuilt, frozen, antenna (the kit has no antenna rules)
   * - FAIL
     - bench, structure, crossings, slack, gatesim, drc, rtl
   * - ERROR
     - coverage, mutants, power, ir (each needs a passing bench)

Lines from the report::

    fail output_setup/func/SS: -0.073935 ns (at least 0), core_rst_n to arc_axi_rready; 4 of 970 endpoints miss
    fail setup/func/SS: -0.062749 ns (at least 0), u_hist.bin_count[0]$_SDFFE_PP0P_/QN to clockgate$_1/ENA; 3 of 67125 endpoints miss
    fail hold/func/FF: -0.001828 ns (at least 0), score_data[8] to u_ingress.spare_data[8]$_DFF_P_/D; 1 of 67107 endpoints miss
    fail rule/M6.W.2: 466 of 'Max. vertical width of M6 : 640nm' at (163.08, 29.16) ...
    fail rule/V7.M7.EN.1: 120 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    fail registers: 18834 of 23550 registers' next states differ from the RTL

The bench, gate simulation, power, rtl and the errors follow from the old
netlist (status_idle was 0 in reset) and from a bench edit that was in
progress. The DRC markers lie on the power grid's M6 and M7 stacks and need
a grid fix. The reset-to-ready path, the histogram path and the one hold
miss need RTL and repair work. Each item stands in signoff/pending.

Not run: the sign-off of a layout built from the committed RTL.
