Whole sign-off runs of base3 and base4
======================================

base3 is the layout of commit 1af97dd (RTL of the throughput changes and
the kit-cell reset bypass, eight-row supply stacks, reset port timing), and
base4 that of commit 1978cbb, which adds only the M8 edge straps. Each was
judged by a whole sign-off run in a clean clone of its commit, with a copy
of its build folder, with ``--record``; the own checks ran in the same
clones (``make own-checks late-trial``).

base3
-----

The run took 72 minutes. Every check passed but two, and the failures that
remain in the report come only from pending rows left from base2, whose
checks now passed (crossings, drc, sdc, constrained and the rest)::

    OPEN  ir     fail drop/VSS: 6.4504 % (at most 3), 45.2 mV at output1588 (319.113, 219.78)
    OPEN  goals  fail bench_relax_per_cycle: 1.058 (at least 2.5)
    SIGNOFF FAIL foehn_dec (not signed off): 16 passed; failed: gatesim, rtl, crossings, power, drc, slack, clocks, sdc, constrained, exceptions, record; open: ir, goals

.. list-table::
   :header-rows: 1

   * - figure
     - base2
     - base3
   * - synthesized cells
     - 96,083
     - 106,282
   * - setup slack, worst mode and corner
     - +61.1 ps
     - +54.4 ps
   * - hold slack, worst mode and corner
     - +2.1 ps
     - +6.4 ps (func, FF)
   * - power
     - 144.0 mW
     - 151.0 mW (110.8 mW in the macros)
   * - IR drop
     - 3.40% (VSS)
     - 6.45% (VSS)
   * - coverage, lines and branches
     - 98.9%, 97.6%
     - 99.1%, 98.0%
   * - mutants, all and control
     - 93.3%, 90.0%
     - 93.3%, 90.0%
   * - DRC markers beyond a stock block's
     - 489
     - 0 (207 of 1,035 windows)

The drop grew with the higher throughput and with the taller outline: the
north edge's cells at y = 219.8 um were 20 um above the last VSS strap on M8.
The kit-cell bypass closed the crossings, the eight-row stacks closed the
DRC, and the hold cut to registers with the port entry closed the port
checks. The drop is answered in base4 by an M8 strap of the missing net
1.6 um inside each edge.

Slack figures that touch the SRAMs are estimates, as their timing views are
typical only. DRC ran on a sample of windows, as the command does.

base4
-----

The run took 69 minutes. It judged base4 with the pending list of commit
c8ee31d, which had no row for the IR drop, so its verdict is FAIL on that
check alone; the row stands in ``signoff/pending`` since. Results::

    PASS  lock, size, structure, bench, design, placement, grid, coverage,
          crossings, equiv, lvs, electrical, parasitics, slack, corners,
          mutants, macros, gatesim, power, rtl, drc, routing
    FAIL  ir     fail drop/VSS: 3.6309 % (at most 3), 25.4 mV at u_epsq.macros[1].u_ram.u_macro (235.868, 114.48)
    PASS  exceptions, constrained, clocks, sdc
    OPEN  goals  fail bench_relax_per_cycle: 1.058 (at least 2.5)
    N/A   frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL foehn_dec (not signed off): 26 passed; failed: ir; open: goals

Figures: 106,258 synthesized cells as the command counts them (106,282 in the synthesis report), cell
area 23,156 um2, die 100,089 um2, power 151.1 mW, setup slack +74.6 ps,
hold slack +1.6 ps; runs/signoff.csv holds the figures that this run wrote.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +74.6 ps
     - +18.7 ps
     - +9.8 ps
     - +1.6 ps
   * - shift
     - +5.91 ns
     - +52.8 ps
     - +31.7 ps
     - +20.2 ps

The edge straps took the north edge out of the drop: VSS fell from 6.45%
to 3.63%, and the worst point moved to the east register file of the
epsilon queue in the center band, where VDD reads 2.44%. The drop there
stands in ``signoff/pending``; the next step is a denser grid over the
center band, which was not tried.

Own checks on the routed base4 (``make own-checks``): all 16 chains shift
at 100 MHz, no control output is unknown after reset in the RTL or the
synthesized netlist, SLVT 9.8% of 138,898 cells, starting utilization
47.04% and core aspect 2.003, core_clk skew 95.0 ps and insertion 266.7 to
369.7 ps, ring_clk skew 17.2 ps and insertion 245.1 to 266.5 ps. The placed
setup slack of base4 at the slow corner with ideal clocks was -57.1 ps in
func (``u_sched.cand_line[0][6]``) and met in shift.
