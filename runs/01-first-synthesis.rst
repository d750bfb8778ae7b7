First synthesis at full size and the choice of LANES
=====================================================

The first synthesis of the whole RTL (commit 2941a36, slow corner, LVT, RVT
and SLVT allowed, registers kept by name, clock gates inferred) gave the
counts below. The flow then took the LANES = 8 netlist through detailed
placement on a core sized for 47% starting utilization.

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
     - registers
     - std-cell area (um2)
   * - 8
     - 102,876
     - 30,670
     - 16,754
   * - 6
     - about 97,000
     - 
     - 

The plan's estimate was about 50,000 cells and 7,000 um2 of cells. The gap is
in registers: the arc cache's tags in flops (about 6,800), the scheduler's
lookahead FIFOs (6,300), the eight token bank pipelines (5,800) and the
lanes (about 880 each). Every flop also costs an enable gate or a clock gate.
Lanes change the count by about 3,000 cells each, so no legal value reaches
50,000. The sizing rule takes the legal value nearest 50,000, which is
LANES = 6. It became the RTL default at commit 727613e, went back to 8 when
the ring_reset run failed at 6 lanes, and returned to 6 once that failure
was traced to a lane pointer that wrapped only once (run record 06). The
throughput goal is then measured at 6 lanes, and at 8 by a build of its own.

The outline follows the netlist: the core is 435.3 x 218.2 um (area
94,990 um2) for 16,754 um2 of cells, 2,236 um2 of scan growth and
25,651 um2 of macros at 47.0%.

Not done: no area reduction of the RTL was tried at this point.
