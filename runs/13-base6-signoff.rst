Whole sign-off of base6
=======================

The first whole run on the revised RTL judged base5 (run record 11). It was
stopped after 52 minutes, with every check reported so far passing but one:
electrical failed on a single pin at the slow corner in both modes.

::

    FAIL  electrical   11 of 13 items passed, 1051 s
            fail slew/func/SS: 1 pins over; worst rebuffer12361/Y 0.3206 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst rebuffer12361/Y 0.3206 ns (at most 0.32)

``rebuffer12361`` drove ``scan_out[11]`` from x = 355.5 um, next to the last
flop of chain 11, over a 355 um wire to its pin on the west edge. The flow
keeps every port's single buffer as it is, so repair could not buffer that
wire. A slew margin of 10% in the repair on the global routes was tried
first and left the same pin at 347.8 ps in the flow's own extraction. The
scan outputs are timed only in shift, so the flow now leaves their buffers
free for repair (commit b5d96ef), and the flow's extraction then showed no
slew violation. The layout built from that commit is base6, which the run
below judged.

``signoff run signoff/foehn_dec.toml --record`` on base6 took 62 minutes
at 12 cores and ended::

    SIGNOFF OPEN foehn_dec (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
            fail bench_relax_per_cycle: 1.562 (at least 2.5) [open: ...]

Every check passed but the throughput goal, which stands in the pending
list after three attempts (run record 10). The die area goal passed.

.. list-table::
   :header-rows: 1

   * - figure
     - base4 (run record 09)
     - base6
   * - setup, func, SS / TT / FF (ps)
     - +74.6 / +265.2 / +324.1
     - +53.8 / +263.3 / +329.3
   * - hold, func, SS / TT / FF (ps)
     - +18.7 / +9.8 / +1.6
     - +24.3 / +20.1 / +9.9
   * - setup, shift, SS (ns)
     - +2.64
     - +2.61
   * - clock skew, port skew (ps)
     - not recorded
     - 36.3, 17.0
   * - static drop, VSS
     - 3.63% (25.4 mV) at ``u_epsq.macros[1]``
     - 2.07% (14.5 mV) at ``u_epsq.macros[1]`` (235.9, 114.5)
   * - static drop, VDD
     - 2.44%
     - 1.37% (9.6 mV) at (293.2, 221.7)
   * - power
     - 151.1 mW
     - 156.5 mW
   * - synthesized, placed cells
     - 106,258, 138,898
     - 112,549, 149,036
   * - utilization (sign-off's count, layout cells included)
     - 50.6%
     - 51.9%
   * - lines, branches covered
     - 99.1%, 98.0%
     - 99.4%, 98.4%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 26 of 30, 17 of 20
   * - workload: relax_per_cycle, evictions, epsilon misses
     - 1.058, 2,541, 932
     - 1.562, 1,567, 337
   * - DRC, router violations
     - 0, 0
     - 0, 0

The DRC deck ran on 207 of the die's 1,035 windows, as the command samples
them. The drop, the power and the timing of paths through the macros rest
on the kit's typical-only SRAM views and on 2 mW a macro, which the command
notes as estimates. The timing audit checks (sdc, clocks, constrained,
exceptions) took 62 minutes of the run on one core each.

The own checks on the same database (``make own-checks``) passed: 16 scan
chains shift at 100 MHz, no control output is unknown after reset in the
RTL or the synthesized netlist, SLVT 7.5% of 149,036 cells, the floorplan
and scan targets (outline fixed, 47.1% utilization by synthesized cells and
macros, ring pins in the north half, no pin in the south half of the east
edge), core_clk skew 107.7 ps and insertion 271.5 to 379.2 ps, ring_clk
skew 17.8 ps, and the testbench with its probes on 17 runs.
