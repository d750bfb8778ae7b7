Foehn-DEC interface
===================

The decoder slice ``foehn_dec`` receives acoustic scores and configuration
packets on one valid/ready stream, reads its WFST through an AXI4 read port,
writes confirmed backpointer records through an AXI4 write port and reports
its state on status outputs. A memory ring of the chip passes through the
block on its own clock. Every output is driven from a register, and every
input goes into a register. The score stream and every AXI4 channel have a
two-entry skid buffer at the pins, so no input reaches an output through
logic. The function behind the ports is given in the Foehn-DEC
specification.

1 Ports
-------

Budgets are external delays in the ``func`` mode, counted as the integration
notes, section 2, describe. In the ``shift`` mode every port has 3.0 ns. The
top module has the parameter ``LANES`` (default 6), which changes no port.

1.1 Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 9 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 1.176 ns
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Ring clock, 0.909 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - none
     -
     - Core reset, active low, asserted asynchronously
   * - ``ring_rst_n``
     - in
     - 1
     - none
     -
     - Ring reset, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 in the ``shift`` mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - 1 in the ``shift`` mode, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - both
     - 3.0 ns
     - Chain inputs. Chains 0 to 13 on ``core_clk``, 14 and 15 on
       ``ring_clk``
   * - ``scan_out``
     - out
     - 16
     - both
     - 3.0 ns
     - Chain outputs, as ``scan_in``

1.2 Score stream
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 9 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``score_valid``
     - in
     - 1
     - core
     - 420 ps
     - A beat is offered
   * - ``score_ready``
     - out
     - 1
     - core
     - 420 ps
     - The block takes the beat
   * - ``score_data``
     - in
     - 256
     - core
     - 420 ps
     - Score beat or configuration packet
   * - ``score_cfg``
     - in
     - 1
     - core
     - 420 ps
     - 1 for a configuration packet
   * - ``score_last``
     - in
     - 1
     - core
     - 420 ps
     - Last score beat of a frame, ignored on a packet

1.3 Status
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 9 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``status_idle``
     - out
     - 1
     - core
     - 470 ps
     - No utterance in progress and the drain is empty. An end packet with
       no utterance in progress takes it to 0 for one cycle
   * - ``status_done``
     - out
     - 1
     - core
     - 470 ps
     - Set when an utterance ends, cleared when the next one starts
   * - ``status_error``
     - out
     - 1
     - core
     - 470 ps
     - An AXI4 response other than OKAY, or ``rlast`` = 0. Held until a
       core reset
   * - ``status_dropped``
     - out
     - 1
     - core
     - 470 ps
     - A record was dropped in this utterance. Cleared at utterance start
   * - ``status_frame``
     - out
     - 8
     - core
     - 470 ps
     - Frames decoded in this utterance, mod 256
   * - ``status_stat``
     - out
     - 10
     - core
     - 470 ps
     - The statistic selected by ``status_stat_sel`` in the same cycle
   * - ``status_stat_sel``
     - out
     - 2
     - core
     - 470 ps
     - Advances by one every core cycle, 0 after reset

1.4 Arc read port, AXI4
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 9 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``arc_axi_arid``
     - out
     - 9
     - core
     - 530 ps
     - Index of the cache line being filled
   * - ``arc_axi_araddr``
     - out
     - 40
     - core
     - 530 ps
     - Byte address of the line
   * - ``arc_axi_arlen``
     - out
     - 8
     - core
     - 530 ps
     - Always 0
   * - ``arc_axi_arvalid``
     - out
     - 1
     - core
     - 530 ps
     -
   * - ``arc_axi_arready``
     - in
     - 1
     - core
     - 530 ps
     -
   * - ``arc_axi_rid``
     - in
     - 9
     - core
     - 530 ps
     - ``arid`` of the read answered
   * - ``arc_axi_rdata``
     - in
     - 256
     - core
     - 530 ps
     - One line of four arcs
   * - ``arc_axi_rresp``
     - in
     - 2
     - core
     - 530 ps
     - OKAY expected
   * - ``arc_axi_rlast``
     - in
     - 1
     - core
     - 530 ps
     - 1 expected
   * - ``arc_axi_rvalid``
     - in
     - 1
     - core
     - 530 ps
     -
   * - ``arc_axi_rready``
     - out
     - 1
     - core
     - 530 ps
     -

1.5 Backpointer write port, AXI4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 9 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``bp_axi_awaddr``
     - out
     - 40
     - core
     - 530 ps
     - Byte address of the burst's first record
   * - ``bp_axi_awlen``
     - out
     - 8
     - core
     - 530 ps
     - Beats - 1, 0 to 3
   * - ``bp_axi_awvalid``
     - out
     - 1
     - core
     - 530 ps
     -
   * - ``bp_axi_awready``
     - in
     - 1
     - core
     - 530 ps
     -
   * - ``bp_axi_wdata``
     - out
     - 256
     - core
     - 530 ps
     - Up to four records
   * - ``bp_axi_wstrb``
     - out
     - 32
     - core
     - 530 ps
     - Bytes of the records written
   * - ``bp_axi_wlast``
     - out
     - 1
     - core
     - 530 ps
     -
   * - ``bp_axi_wvalid``
     - out
     - 1
     - core
     - 530 ps
     -
   * - ``bp_axi_wready``
     - in
     - 1
     - core
     - 530 ps
     -
   * - ``bp_axi_bresp``
     - in
     - 2
     - core
     - 530 ps
     - OKAY expected
   * - ``bp_axi_bvalid``
     - in
     - 1
     - core
     - 530 ps
     -
   * - ``bp_axi_bready``
     - out
     - 1
     - core
     - 530 ps
     -

1.6 Ring
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 9 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``ring_e_in``
     - in
     - 272
     - ring
     - 360 ps
     - Eastbound ring, west edge
   * - ``ring_e_out``
     - out
     - 272
     - ring
     - 360 ps
     - Eastbound ring, east edge
   * - ``ring_w_in``
     - in
     - 272
     - ring
     - 360 ps
     - Westbound ring, east edge
   * - ``ring_w_out``
     - out
     - 272
     - ring
     - 360 ps
     - Westbound ring, west edge

2 Handshakes
------------

Every valid/ready pair transfers one beat at a rising clock edge at which
both are high. The sender holds valid and the payload stable from the cycle
in which it raises valid until the transfer, and valid never depends on
ready. The block keeps these rules on its outputs and expects them on its
inputs. Ready can be low for any number of cycles on either side.

3 Score stream
--------------

Beats are taken in the order sent. A beat with ``score_cfg`` = 1 is a
configuration packet and any other beat is a score beat. While both score
sets hold frames that are not done, the skid buffer takes up to two more
beats and ``score_ready`` is then low. It can be low in other cycles too. A
packet behind a waiting score beat waits with it.

3.1 Configuration packet
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Bits
     - Field
     - Reset value
   * - 0
     - Set beam
     -
   * - 1
     - Set lookahead beam
     -
   * - 2
     - Set bucket shift
     -
   * - 3
     - Set WFST base
     -
   * - 4
     - Set backpointer base
     -
   * - 5
     - Set maximum active tokens
     -
   * - 6
     - Utterance start
     -
   * - 7
     - Utterance end
     -
   * - 31:8
     - Beam
     - 0xFFFFFF
   * - 55:32
     - Lookahead beam
     - 0xFFFFFF
   * - 59:56
     - Bucket shift, bucket and histogram bin width = 2^shift
     - 8
   * - 103:64
     - WFST base, 32-byte aligned
     - 0
   * - 143:104
     - Backpointer base, 8-byte aligned
     - 0
   * - 153:144
     - Maximum active tokens
     - 1023
   * - 175:160
     - Start state, used with bit 6
     - 0

A field is written only when its set bit is 1, and other bits are ignored.
The values take effect as given in the specification, section 4.2. The
utterance end acts as given in section 4.8 of the specification.

3.2 Score frame
~~~~~~~~~~~~~~~

A frame is 256 score beats. Beat k carries scores 16k to 16k+15, and score
16k+j is in bits 16j+15 to 16j (16-bit unsigned). ``score_last`` is 1 on the
last beat. Beats after the 256th of a frame without ``score_last`` are
dropped. The frame is complete when its ``score_last`` beat is accepted, and
when that comes before the 256th beat the missing scores are undefined.

4 Status
--------

The status outputs are registers and change at any core cycle. The
statistic on ``status_stat`` depends on ``status_stat_sel``:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Sel
     - Statistic, saturating at 1023
   * - 0
     - Tokens kept in the last decoded frame
   * - 1
     - Evictions in the last decoded frame
   * - 2
     - Epsilon misses in the last decoded frame
   * - 3
     - Records dropped in the current utterance

The frame figures change when a frame ends, and the record count when a
record is dropped. After a core reset, ``status_idle`` is 1 and every other
status output is 0.

5 Arc read port
---------------

Each read fetches one line of the WFST image (specification, section 3.3).
``arid`` is the cache line index (0 to 511), ``araddr`` the line address and
``arlen`` 0. The size is 32 bytes and the burst INCR. These and the other
AXI4 read signals that are not ports are tied at the chip level (ARSIZE 5,
ARBURST INCR, ARLOCK, ARCACHE, ARPROT, ARQOS and ARREGION 0).

At most 64 reads are outstanding, from the AR transfer to the R transfer. A
line has at most one read outstanding, so the ids of outstanding reads are
distinct and R beats can return in any order. A beat with ``rresp`` other
than OKAY or ``rlast`` = 0 sets ``status_error``. The beat is used as
received, and the results of the utterance are then undefined. An R beat
whose id has no read outstanding is a subordinate error with an undefined
outcome. The order in which lines are read is free.

6 Backpointer write port
------------------------

The k-th confirmed record of an utterance, counting from 0, is written at
address a = (B + 8k) modulo 2^40, where B is the backpointer base of the
frame whose walk confirms the record, frame N for the final pass
(specification, section 4.8). The record is in byte lanes a[4:0] to
a[4:0]+7, which is bits 64*a[4:3]+63 to 64*a[4:3] of its beat, little
endian. The write rules are:

* Bursts are INCR with 32-byte beats and 1 to 4 beats (``awlen`` 0 to 3).
  ``awaddr`` is the address of the burst's first record, and the following
  beats cover the following 32-byte aligned addresses.
* A burst writes consecutive records and never crosses a 128-byte boundary.
* ``wstrb`` is 1 exactly on the bytes of the records written, so a beat at the
  start or end of a drain can be partial.
* Every confirmed record is written exactly once. The grouping of records
  into beats and bursts is free within these rules.
* There is one write id (AWID and BID are not ports and are 0), and W beats
  follow the order of the AW transfers. The subordinate must accept W beats
  before or after their AW, as AXI4 allows.
* A response with ``bresp`` other than OKAY sets ``status_error`` and the
  write is not repeated.

AWSIZE 5, AWBURST INCR and AWLOCK, AWCACHE, AWPROT, AWQOS and AWREGION 0 are
tied at the chip level. The number of bursts outstanding is not limited at
the interface. An utterance is done only after the B responses of all its
bursts have been received.

7 Ring
------

The ring has no handshake. With ring cycles numbered, ``ring_e_out`` in cycle
n equals ``ring_e_in`` in cycle n-2, and ``ring_w_out`` in cycle n equals
``ring_w_in`` in cycle n-2.

8 Resets
--------

Each reset acts on its own domain only. The clock of a domain must run while
its reset is asserted, for at least two rising edges.

8.1 Core reset
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - When
     - Ports
   * - ``core_rst_n`` falls
     - ``score_ready``, ``arc_axi_arvalid``, ``arc_axi_rready``,
       ``bp_axi_awvalid``, ``bp_axi_wvalid`` and ``bp_axi_bready`` fall at
       once, without a clock edge, and stay low. No transfer is accepted or
       offered.
   * - First rising ``core_clk`` edge in reset
     - The status outputs take their reset values. Payload outputs are not
       defined while their valid is low.
   * - ``core_rst_n`` rises
     - The synchronized reset is released at the second rising ``core_clk``
       edge after it, or the third when the first synchronizer flop
       resolves late.
   * - After release
     - ``score_ready``, ``arc_axi_rready`` and ``bp_axi_bready`` are high no
       later than the third rising edge after ``core_rst_n`` rises (the
       fourth when the synchronizer resolves late). The valid outputs stay
       low until the decoder has a request.

A beat offered in the first cycle after ``core_rst_n`` rises is held by its
sender and taken when ready rises. The first beat taken after a reset
starts a new packet or frame. Because the score source and the AXI4
subordinates are reset with ``core_rst_n`` (integration notes, section 1), no
response to a request from before the reset arrives after it. The ring is not
affected.

8.2 Ring reset
~~~~~~~~~~~~~~

From the first rising ``ring_clk`` edge after ``ring_rst_n`` falls,
``ring_e_out`` and ``ring_w_out`` are 0. Let cycle 0 be the ``ring_clk``
cycle that begins at the second rising edge after ``ring_rst_n`` rises (the
third when the synchronizer resolves late). The outputs are 0 in cycles 0 and
1, and from cycle 2 on each output in cycle n equals its input in cycle n-2.
The decoder and its ports are not affected.

9 Contention
------------

Wherever requests can meet on one address or resource, the outcome is as
below. The stages and queue orders are given in the specification,
section 5.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - Updates to one token bank
     - They wait in the bank's queue, 4 deep. Retries go first, then pops,
       the walk and the lanes in round robin. A lane holds its update until
       the bank takes it. An update granted in the write cycle of an update
       that writes yields and waits again as a retry. The order is free for
       the results of section 10.
   * - Updates to one slot in consecutive cycles
     - The later update takes the earlier one's token by forwarding, so no
       update acts on a stale row.
   * - An update to a slot held by another live state
     - The update probes up to four rows of the same bank. At the fourth, the
       lower cost stays, a tie keeps the resident, and one eviction is
       counted.
   * - Updates to one state
     - Only a strictly lower cost is written. A tie keeps the resident and its
       record.
   * - A lane update taken by a bank in the cycle in which the update in C sets
       a slot's bin and signature
     - The lookup over probes 0 to 2 sees the slot state as it was before that
       cycle. A slot that the write makes live is not passed over, so it is
       read after the write, and the update's C stage sees the new token and
       bin. A slot passed over on its old signature still holds another state
       after the write, because a live slot changes its state only by an
       eviction at the writer's probe 3, and an update of the writer's own
       state always reads that probe. Every C stage after the write sees the
       new bin and signature. No test aims at this meeting. The sign-off
       bench's ``collisions`` and the ``signature`` and ``base_change`` runs of
       ``make bench-rev`` meet it, and the latter check at the bank pins that a
       state written at probe k finds live other states on probes 0 to k-1.
   * - A scrub and walk reads of one bank
     - They never meet on a row. At a frame start each bank scrubs two rows of
       the current half whose walk bit is clear, and the walk reads only rows
       whose walk bit is set. While a scrub is pending the bank grants nothing,
       tentative grants included, so a walk read waits for the scrub, at most
       two cycles. Tested by ``stale_tags`` of ``make bench-rev`` (264 frames,
       every row scrubbed, compared with the model), and in every run by the
       RTL assertions that a scrub writes only a current-half row with its walk
       bit clear and that a walk reads only rows whose bit is set.
   * - A clear, the write of C, a scrub and a grant on one token macro port
     - The port goes to the clear, then the write of the update or pop in C,
       then a pending scrub, then the new grant. A scrub waits while C holds
       the port, and while C holds it only a retry or a lane update is granted,
       tentatively. A clear starts only with the store idle, at an utterance
       start or after a core reset, and a scrub only at a frame start, when no
       update is in flight, so neither meets a write of C. The clear would
       otherwise take the port and the write would be lost. The order of a
       write of C and a grant is tested by ``collisions`` of the sign-off
       bench, the clear by ``core_reset`` of the sign-off bench and ``resets``
       of ``make bench-rev``, and the scrub by ``stale_tags``. No test can make
       a clear or a scrub meet a write of C.
   * - A push to a full bucket
     - The nearest bucket with room takes it (b+1, b-1, b+2, b-2 and so on).
   * - Pushes from several banks in one cycle
     - At most two enter the queue a cycle, one for each register file. The
       order among them is free, and a bucket keeps arrival order.
   * - A pop while the walk or other relaxations are in flight
     - The pop goes on, from the best nonempty bucket at that moment. A token
       improved after its pop is pushed and relaxed again.
   * - A pop of a slot whose token was replaced
     - The resident is relaxed when it is live and has epsilon arcs, and the
       pop ends otherwise. The slot never holds two entries.
   * - Lanes reading one score bank
     - One read a cycle. Lanes asking for the same row share it, others take
       turns in round robin.
   * - Reads and a fill on one arc macro pair
     - The epsilon pop read goes first, then the fill, then the line reads of
       the walk.
   * - A pop lookup and a push prefetch for epsilon lines
     - The pop lookup goes first. A prefetch that finds no room is dropped,
       and the line is fetched at the pop.
   * - A line read outstanding when a frame start or an utterance start
       clears the arc cache tags
     - The clear drops the line's valid flag and keeps its pending flag. The
       fill writes the line's macros and clears pending, and the line stays
       invalid, so its data, which may be of the old WFST base, is never used.
       Until the fill no request takes the line, so no second read with its
       ``arid`` goes out. An emitting miss on it streams, and a pushed epsilon
       state takes the other way of its set, or its pop reads the line into a
       stream line. A request still queued at the base change goes out at the
       new base, into a line that the clear has also left invalid. Tested by
       ``late_fill`` of ``make bench-rev``.
   * - Records from several banks
     - One a cycle in round robin. Each bank allocates in its own region.
   * - A record for a full region
     - It is dropped and counted (``status_stat`` 3, ``status_dropped``).
   * - A configuration packet while frames are loaded or running
     - The working set changes at once. A frame whose first beat has passed
       keeps its own shadow set.
   * - An utterance end after the last frame's scores
     - It applies to the last complete frame, without further scores.
   * - An utterance start during the final pass
     - The new utterance's frames wait until done.
   * - Read responses
     - Any order, matched by id.
   * - Either reset
     - Section 8.

10 Results compared exactly
---------------------------

The specification, section 4.9, gives the results that do not depend on the
order of updates. At the ports they are seen as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Result
     - Comparison
   * - Confirmed records, grouped by their frame field
     - Exact as a set, except for the marked destinations and frames with a
       full region
   * - Record addresses and drain order
     - Free
   * - Tokens kept (``status_stat`` 0)
     - Exact until the first eviction of the utterance
   * - Evictions, epsilon misses, records dropped (``status_stat`` 1 to 3)
     - Depend on the order
   * - ``status_frame``, ``status_done``, ``status_idle``, ``status_error``
     - Exact in value, free in timing
