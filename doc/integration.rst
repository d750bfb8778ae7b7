Foehn-DEC integration notes
===========================

The chip carries 16 ``foehn_dec`` slices behind its acoustic-model engines.
Each slice is one flat hard block with two clocks, a score stream on the west
edge, two AXI4 ports and a pass-through stage of the chip memory ring. It is
delivered in two revisions with the same RTL and the same clock tree, macros
and pins, except for the arc read port:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Revision
     - Arc read port (AR and R channels)
     - Budgets
   * - base
     - north edge, east end
     - score stream inputs 420 ps, AXI4 530 ps
   * - late change
     - south half of the east edge
     - score stream inputs 530 ps, AXI4 645 ps

The late change is the base's routed database with the 329 ``arc_axi`` AR and
R pins moved and their port buffers and gates placed beside them. These
notes give what the chip level must provide and what it can rely on. Port
behaviour is given in the Foehn-DEC interface description and the function
in the Foehn-DEC specification.

1 Resets
--------

The score source and the AXI4 subordinates of both ports must be reset with
``core_rst_n``, asserted together with the block. A subordinate then
abandons its outstanding transactions when the block does, so no R or B beat
and no remainder of a W burst from before the reset reaches the block after
release, and the first beat from the source after release starts a new packet
or frame. ``ring_rst_n`` belongs to the ring owner and is independent of
``core_rst_n``. Both clocks must run during reset, as the interface
description, section 8, requires.

Inside the block, ``core_rst_n`` feeds four synchronizers: one for the
decoder and one in the port region of each interface (score stream, arc read,
backpointer write), which drives only that interface's valid and ready
gates and port registers. The synchronizer of the arc read port stands in
the read port's region at the east edge in both revisions. The synchronizers
can release one cycle apart, within the release times that the interface
description gives, and no port releases later than the decoder behind it.

2 Clocks and budgets
--------------------

``core_clk`` (1.176 ns) and ``ring_clk`` (0.909 ns) come from the chip and are
asynchronous to each other, and no signal crosses between them. In the
``shift`` mode both clock ports run at 10 ns.

Port budgets are external delays counted from the mean clock arrival at the
block's port registers, so the block's insertion delay cancels. The chip
level must launch and capture the port signals against that mean arrival. The
time left inside the block is the period less the budget and the setup
uncertainty, and sign-off applies 5% OCV on top.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Base
     - Late change
     - Left in block, late
   * - Score stream inputs
     - 420 ps (721 ps left)
     - 530 ps
     - 611 ps
   * - ``score_ready``
     - 420 ps
     - 420 ps
     - 721 ps
   * - AXI4 inputs and outputs, both ports
     - 530 ps (611 ps left)
     - 645 ps
     - 496 ps
   * - Status outputs
     - 470 ps
     - 470 ps
     - 671 ps
   * - Ring inputs and outputs
     - 360 ps
     - 360 ps
     - 522 ps
   * - Every port in ``shift``
     - 3.0 ns
     - 3.0 ns
     - 6.7 ns

Port drivers are modeled as ``BUFx4_ASAP7_75t_L`` and port loads as 4 fF.

3 Pin plan
----------

The die is 445.554 x 224.640 um and the core 441.234 x 220.320 um. Pins on
the west and east edges are on M4 and M6, those on the north edge on M5.
Coordinates are pin centres from the die's lower left corner.

.. list-table:: Both revisions
   :header-rows: 1
   :widths: 14 30 42 14

   * - Edge
     - Span
     - Ports
     - Pins
   * - West
     - y 112.9 to 219.4 um, M6
     - ``ring_e_in``, ``ring_w_out``
     - 544
   * - West
     - y 104.5 to 111.7 um, M4
     - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 38
   * - West
     - y 3.3 to 103.3 um, M4
     - Score stream (y 3.3 to 98.2 um), status outputs toward the middle
     - 284
   * - North
     - x 4.4 to 141.0 um, M5
     - ``bp_axi_*``
     - 345
   * - East
     - y 112.9 to 219.4 um, M6
     - ``ring_e_out``, ``ring_w_in``
     - 544
   * - South
     -
     - None
     - 0

.. list-table:: Arc read port
   :header-rows: 1
   :widths: 26 37 37

   * - Ports
     - Base, north edge, M5
     - Late change, east edge, M4
   * - ``arc_axi_ar*`` (59)
     - x 302.6 to 327.1 um
     - y 92.7 to 112.1 um
   * - ``arc_axi_r*`` (270)
     - x 327.5 to 441.2 um
     - y 2.3 to 92.4 um

In the late change the AR pins are ordered by the height of the registers
they connect to, and the R pins fill the edge below them. The exact place of
every pin is in each revision's LEF.

4 Ring owner's part
-------------------

The ring is 2 x 272 bits with two flop stages in each direction. It is owned
by the ring owner and placed in this block, where it runs through the region
in which the lanes reach the token and score banks.

The ring owner provides ``ring_clk`` and ``ring_rst_n``, and the 360 ps
budgets on both sides of each ring port. The block provides:

* ring pins on M6 over the north half of the west and east edges only, from
  y 112.9 to 219.4 um, about 0.39 um apart. Bit i of ``ring_e_in`` and of
  ``ring_e_out`` are at the same height, as are bit i of ``ring_w_in`` and of
  ``ring_w_out``, so adjacent slices connect by abutment. No ring pin is in
  the south half, which the late change's read port takes on the east edge.
* a latency of exactly two ``ring_clk`` cycles in each direction, with no
  logic beyond the stage flops,
* the stage flops in two fences across the north half, at a third and two
  thirds of the width,
* a ring reset of its own that clears both stages, and a ring that keeps
  passing data during a core reset (interface description, section 8),
* scan chains 14 (eastbound) and 15 (westbound) on ``ring_clk``, separate
  from the core chains.

The ring's timing at 1.1 GHz is signed off with the block.

5 Views
-------

``make views`` writes each revision's views, the base into
``build/foehn_dec/views`` and the late change into
``build/foehn_dec_eco/views``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - ``foehn_dec.gds``
     - Layout for the chip merge. The SRAM macros are empty cells of the
       kit's abstract macros and take the chip's memory layout.
   * - ``foehn_dec.lef``
     - Abstract for placement and routing at the chip level.
   * - ``foehn_dec_slow.lib``
     - Timing model at the slow corner (SS, 0.63 V, 100 C), for setup.
   * - ``foehn_dec_fast.lib``
     - Timing model at the fast corner (FF), for hold.
   * - ``foehn_dec.v``
     - Netlist, for flat timing and gate-level simulation.
   * - ``foehn_dec_slow.spef``, ``foehn_dec_fast.spef``
     - Parasitics at each corner, for flat timing with the netlist.
   * - ``foehn_dec_func.sdc``, ``foehn_dec_shift.sdc``
     - The block's constraints of each mode, with the revision's budgets.

Each Liberty view is written in a session with only its own corner loaded,
so the fast view holds the fast clock-to-output delays, and from constraints
without the port driving cell, which would otherwise be counted into every
arc. For hold at the chip level, use the fast view or, better, flat timing
with the netlist and the fast parasitics.

6 SRAM timing
-------------

The kit gives the 24 SRAM macros one typical view (25 C, 0.7 V). The block's
constraints use that view at both corners, with a cell-delay derate of 10%
instead of the 5% of the standard cells. Every path into or out of a macro
therefore rests on a typical-only model, and its slack is an estimate until
corner views of the memories exist. No port of the block reaches a macro
without a register between them, so the block's Liberty views do not depend
on the macro views.

7 Power and IR drop
-------------------

The block takes its supply from an M8 and M9 mesh, with its supply pins on
the M9 straps, which the chip grid connects to. Its static drop limit is 3%
of the supply on each rail, from its M9 straps to the cell rails, with 2 mW
for each of the 24 macros accessed every cycle (48 mW) and the logic at the
workload's activity. The drop of the chip grid to those straps adds to the
block's, so the chip level keeps its own share of the supply tolerance
apart from this 3%. The ring stages take their supply from the same grid and
are counted in the block's share. The late change adds no supply connection
and changes the grid nowhere.
