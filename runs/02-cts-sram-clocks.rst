Clock tree: SRAM clock pins on the register tree
=================================================

The tree stage ran on the placed database of LANES = 8 (about 121,000
cells) with the slow corner for setup and the fast for hold, clock wires
estimated on M5, BUFx4f to BUFx12f in LVT, a skew bound of 40 ps and double
spacing on the root nets.

In the first run the 26 SRAM clock pins were taken off ``core_clk`` before
the tree and joined afterwards to the input net of the nearest leaf buffer.
The north-row pins lie 42 um and more from the nearest row, so three token
banks landed on one net with 75 fF of pin load::

    Net clknet_leaf_122_core_clk  Pin capacitance: 81.417-84.894  Wire capacitance: 25.764
    204.3  407.2 ^ u_store.banks[2].bank.ram.ram/clk (fakeram_256x64)
    core_clk latency 181.2 - 601.3, skew 420.1 (all corners, derated)

The macros were clocked up to 250 ps after their registers, every macro
input missed hold (worst -198.7 ps), and hold repair added 19,104 buffers.

Each macro clock pin now gets two BUFx12f of its own, one beside the pin and
one at a register-tree net whose slow-corner arrival puts the pin about
30 ps ahead of the mean register arrival. The net is chosen once by
estimate and twice more with the measured delay.

.. list-table::
   :header-rows: 1

   * -
     - first run
     - fixed
   * - macro clock pin against the register mean (SS)
     - up to +253 ps
     - -53 to +12 ps (25 of 26 early)
   * - worst hold before repair
     - -198.7 ps
     - -37.2 ps
   * - hold buffers at the tree stage
     - 19,104
     - 9,567
   * - slew at macro clock pins
     - up to 771 ps
     - about 27 ps

The remaining hold buffers serve the AXI and score inputs, whose minimum
input delay is 0 from the mean arrival while their capture registers in the
north-east arrive 50 ps after it. Open: ``u_cache.u_ram2`` ends 11.8 ps late
of the mean, and the timer sees 233 ps of setup skew, most of it at the
clock gates, which the tree reaches 150 ps before their registers.
