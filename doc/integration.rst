Foehn-DEC integration notes
===========================

The chip carries 16 ``foehn_dec`` slices behind its acoustic-model engines.
Each slice is one flat hard block with two clocks, a score stream on the west
edge, two AXI4 ports on the north edge and a pass-through stage of the chip
memory ring. These notes give what the chip level must provide and what it
can rely on. Port behaviour is given in the Foehn-DEC interface description
and the function in the Foehn-DEC specification.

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
decoder and one beside the pins of each interface (score stream, arc read,
backpointer write), which drives only that interface's valid and ready
gates and port registers. The asserting edge thus reaches every port over a
short path. The synchronizers can release one cycle apart, within the
release times that the interface description gives, and no port releases
later than the decoder behind it.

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
   :widths: 40 30 30

   * - Ports
     - Budget
     - Left in block
   * - Score stream, both directions
     - 420 ps
     - 721 ps
   * - AXI4 inputs and outputs
     - 530 ps
     - 611 ps
   * - Status outputs
     - 470 ps
     - 671 ps
   * - Ring inputs and outputs
     - 360 ps
     - 522 ps
   * - Every port in ``shift``
     - 3.0 ns
     - 6.7 ns

Port drivers are modeled as ``BUFx4_ASAP7_75t_L`` and port loads as 4 fF.

3 Pin plan
----------

The core is about 372 x 186 um (specification, section 10.1) and the block has
2,084 signal pins. Pins on the west and east edges are on M4 and M6, those on
the north edge on M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 20 22 44 14

   * - Edge
     - Span
     - Ports
     - Pins
   * - West
     - north half, y 93 to 186 um
     - ``ring_e_in``, ``ring_w_out``
     - 544
   * - West
     - middle
     - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 38
   * - West
     - south half
     - Score stream, with the status outputs toward the middle
     - 284
   * - North
     - west part, above the record buffers
     - ``bp_axi_*``
     - 345
   * - North
     - east end, above the arc cache
     - ``arc_axi_*``
     - 329
   * - East
     - north half, y 93 to 186 um
     - ``ring_e_out``, ``ring_w_in``
     - 544
   * - East
     - south half
     - None in the base revision, kept for the late change
     - 0
   * - South
     -
     - None
     - 0

The ring pins spread over the whole north half, one every 171 nm on each
side. Bit i of ``ring_e_in`` and of ``ring_e_out`` are at the same height, as
are bit i of ``ring_w_in`` and of ``ring_w_out``, so adjacent slices connect
by abutment.

4 Ring owner's part
-------------------

The ring is 2 x 272 bits with two flop stages in each direction. It is owned
by the ring owner and placed in this block, where it runs through the region
in which the lanes reach the token and score banks.

The ring owner provides ``ring_clk`` and ``ring_rst_n``, and the 360 ps
budgets on both sides of each ring port. The block provides:

* a latency of exactly two ``ring_clk`` cycles in each direction, with no
  logic beyond the stage flops,
* the stage flops in two fences about 6 um wide across the north half, at
  x = W/3 and x = 2W/3, so that each segment is about 124 um,
* routing on M6 over the north half and on M4 where no macro lies
  (specification, section 10.3),
* a ring reset of its own that clears both stages, and a ring that keeps
  passing data during a core reset (interface description, section 8),
* scan chains 14 (eastbound) and 15 (westbound) on ``ring_clk``, separate
  from the core chains.

The ring's timing at 1.1 GHz is signed off with the block.

5 Power and IR drop
-------------------

The block takes its supply from an M8 and M9 mesh, which the chip grid
connects to. Its static IR drop limit is 3% per rail, from its supply pins to
the cell rails, with 2 mW for each of the 24 macros accessed every cycle
(48 mW) and the logic at the workload's activity. The drops of the chip grid
and of the block add, so the chip level keeps its own share of the supply
tolerance apart from this 3%. The ring stages take their supply from the same
grid and are counted in the block's share.

6 Late change
-------------

After base sign-off, the chip level moves its NoC router. Both revisions are
delivered, because the revised top floorplan awaits the NoC owner's approval.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Base
     - Late change
     - Left in block, late
   * - ``arc_axi`` AR and R channels
     - north edge, east end
     - east edge, south half
     -
   * - Score stream input budget
     - 420 ps
     - 530 ps
     - 611 ps
   * - AXI4 budgets, both ports
     - 530 ps
     - 645 ps
     - 496 ps

``score_ready``, the status outputs and the ring keep their budgets.

The base design is prepared for it. The ``arc_axi`` skid buffers are placed
near the east edge at y about 100 to 120 um, within about 110 um of the pins
of both revisions, the south half of the east edge holds no pins and no
macros, and the base is timed once before RTL freeze with the late budgets
and pin positions as a trial.

The change is made by a script on the routed base database. It adds the new
pins, reroutes the port nets and adds buffers only, and adds or moves at most
3% of the standard cells. The clock tree, the macros and every other pin stay
as they are. The result is proved equivalent to the unchanged RTL and signed
off again against the same limits. The ``bp_axi`` port keeps its pins and
takes only the new budget.
