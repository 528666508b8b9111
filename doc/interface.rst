Ascidian-RDC interface specification
====================================

This document gives everything that is seen at the ports of ``ascidian`` and in
its ring register, and the outcome wherever two requests meet. Records, the
clustering rule and the thresholds are defined in the Ascidian-RDC
specification, sections Records and Clustering rule.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``det_valid``
     - in
     - 1
     - ``clk``
     - a detection is offered
   * - ``det_data``
     - in
     - 64
     - ``clk``
     - detection record
   * - ``det_last``
     - in
     - 1
     - ``clk``
     - the offered detection is the last of its frame
   * - ``det_ready``
     - out
     - 1
     - ``clk``
     - the block takes the offered detection
   * - ``clu_valid``
     - out
     - 1
     - ``clk``
     - a record is offered
   * - ``clu_data``
     - out
     - 128
     - ``clk``
     - cluster or trailer record
   * - ``clu_last``
     - out
     - 1
     - ``clk``
     - the offered record is the frame's trailer
   * - ``clu_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the offered record
   * - ``clk_ring``
     - in
     - 1
     - 
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_ring_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - ``clk_ring``
     - serial data from the previous block of the ring
   * - ``ring_shift``
     - in
     - 1
     - ``clk_ring``
     - ring command, see below
   * - ``ring_update``
     - in
     - 1
     - ``clk_ring``
     - ring command, see below
   * - ``ring_out``
     - out
     - 1
     - ``clk_ring``
     - serial data to the next block of the ring
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``clk`` or ``clk_ring`` by chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk`` or ``clk_ring`` by chain
     - scan chain outputs; 0 until the chains are stitched

All inputs are sampled and all outputs change at the rising edge of their clock.
Every data port has a register next to its pin.

Port timing
~~~~~~~~~~~

Budgets are counted from the mean clock arrival at the block's registers, in
``func`` mode only.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (min, max)
     - output delay (min, max)
   * - ``det_*``
     - 0, 550 ps
     - 0, 550 ps
   * - ``clu_*``
     - 0, 500 ps
     - 0, 500 ps
   * - ``ring_*``
     - 0, 4.0 ns
     - 0, 4.0 ns

Every input is driven by a ``BUFx4_ASAP7_75t_L``, and every port, inputs
included, carries a 5 fF load for the pin and wire of the neighbouring block.

Detection link
--------------

A beat is taken at a rising edge of ``clk`` at which ``det_valid`` and
``det_ready`` are both 1. ``det_data`` and ``det_last`` are sampled with it. A
frame is the sequence of beats up to and including the beat with ``det_last``
set. A frame has at least one beat.

- ``det_ready`` is 1 from the end of the clear pass after reset until the beat
  with ``det_last`` is taken. The block never stalls in the middle of a frame,
  so beats may come back to back or with any gaps of ``det_valid``.
- After the edge that takes the beat with ``det_last``, ``det_ready`` is 0. No
  beat is taken until the frame's trailer has been taken on the cluster link
  and both histogram copies are clear. ``det_ready`` then rises within 4 cycles.
  Both copies are clear at most 780 + n cycles after the edge that takes the
  last beat, where n is the number of detections kept.
- Beats after the 2,048th of a frame are taken and dropped, and the trailer
  sets ``detection_overflow``.
- The sender may raise and drop ``det_valid`` freely. ``det_data`` and
  ``det_last`` are ignored while ``det_valid`` is 0.

Cluster link
------------

A record is taken at a rising edge of ``clk`` at which ``clu_valid`` and
``clu_ready`` are both 1.

- Once ``clu_valid`` is 1 it stays 1, and ``clu_data`` and ``clu_last`` stay
  unchanged, until the record is taken. Only a core reset withdraws a record.
- Each frame gives its cluster records in cluster order, then its trailer with
  ``clu_last`` set. The records of one frame all come before any of the next.
- ``clu_ready`` may be held low for any time in any phase. The block keeps
  clustering while the link is stalled, because the sums of up to 255 clusters
  are held in memory, and only the frame's end waits for the receiver.
- With ``clu_ready`` held high and closed clusters waiting, records follow
  each other at most 16 cycles apart. The first record of a cluster is
  offered within 40 cycles of the cluster's close. Cluster c closes at most
  720 + (K + 1) n + 5 Pc + 10 (c + 1) + 40 Rc cycles after the edge that takes
  the last detection, where Pc and Rc count the pops and rescan passes of
  clusters 0 to c (specification, section Frame budget, for K and n).
- The trailer comes within the frame budget; no other bound is given.

Register ring
-------------

The ring register is a 64-bit shift register on ``clk_ring``. At each rising
edge of ``clk_ring`` outside reset, the two command inputs select one action.

.. list-table::
   :header-rows: 1

   * - ``ring_shift``
     - ``ring_update``
     - action
   * - 0
     - 0
     - hold
   * - 1
     - 0
     - shift: bit 63 takes ``ring_in``, every bit i takes bit i + 1
   * - 0
     - 1
     - update: the thresholds in bits [49:0] become the written set, and a
       transfer to the core is requested
   * - 1
     - 1
     - capture: bits [49:0] take the written set and bits [63:50] the status

``ring_out`` is bit 0 of the shift register, so a 64-bit value shifted in least
significant bit first is in place after 64 shift edges, and the old contents
leave on ``ring_out`` in the same order. A read is a capture followed by 64
shifts. A write is 64 shifts followed by an update.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset value
     - on capture
   * - 31:0
     - ``eps2``
     - 10,000
     - written set
   * - 43:32
     - ``vmax``
     - 64
     - written set
   * - 49:44
     - ``min_pts``
     - 4
     - written set
   * - 50
     - ``busy``
     - 
     - 1 while a transfer to the core is requested or in progress
   * - 51
     - ``core_ready``
     - 
     - 0 while the core is in reset, 1 once it is out of it; a capture reads
       0 from the fourth rising edge of ``clk_ring`` after ``rst_n`` falls and
       1 from the sixth after ``rst_n`` rises
   * - 63:52
     - reserved
     - 
     - 0

The shift register itself resets to 0. The written set resets to the reset
values.

Transfer to the core
~~~~~~~~~~~~~~~~~~~~

A transfer copies the written set to the core's next-frame set over a four-phase
handshake: the ring holds the value and raises a request, the core copies it and
raises an acknowledge, the ring drops the request, and the core drops the
acknowledge. A transfer takes at most 4 cycles of ``clk_ring`` plus 4 cycles of
``clk``. ``busy`` is 1 from the update until the ring has seen the acknowledge
drop, so a capture 7 or more cycles of ``clk_ring`` after an update reads 0
unless another transfer follows.

A transfer is requested by an update, by the end of a ring reset, and when the
ring sees ``core_ready`` rise, which happens after every core reset and after
every ring reset. When a
request arrives while a transfer is in progress, one more transfer follows it
with the written set as it stands then, so the last value written always
reaches the core.

The core copies its next-frame set into the frame set when it takes the first
beat of a frame. A transfer whose update edge lies at least 100 ns before the
edge that takes a frame's first beat applies to that frame. A later one applies
to that frame or to the next, never to part of a frame.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - ports
   * - ``rst_n`` falls
     - within 4 cycles of ``clk``, ``det_ready`` and ``clu_valid`` are 0. Beats
       taken in those cycles are discarded with the frame in progress. A record
       taken in those cycles is a correct record of the abandoned frame. A
       capture at the fourth rising edge of ``clk_ring`` after ``rst_n`` falls,
       or later while it is low, reads ``core_ready`` = 0.
   * - ``rst_n`` low
     - ``det_ready`` = 0, ``clu_valid`` = 0, ``clu_last`` = 0. The minimum
       length is 8 cycles of ``clk``, with ``clk`` running.
   * - ``rst_n`` rises
     - the 256-cycle clear pass runs, and ``det_ready`` is 1 from the 261st or
       262nd rising edge of ``clk`` after ``rst_n`` rises. A capture at the
       sixth rising edge of ``clk_ring`` after ``rst_n`` rises, or later, reads
       ``core_ready`` = 1. With ``clk_ring`` running, the ring sends its
       written set again when it sees ``core_ready`` rise, and that set
       reaches the core's next-frame set before ``det_ready`` rises, so the
       first frame after the reset uses it. An update after ``rst_n`` rises
       follows the 100 ns rule of Transfer to the core. A ring reset does not
       change the core's set until it ends, so a frame that starts while
       ``rst_ring_n`` is low, or within 100 ns after the reset values are
       sent, may use the set that the ring held before its reset.
   * - ``rst_ring_n`` low
     - from the fourth rising edge of ``clk_ring`` after ``rst_ring_n`` falls,
       ring commands are ignored and ``ring_out`` is 0. Commands at the first
       three edges may still act. The minimum length is 8 cycles of
       ``clk_ring``, with ``clk_ring`` running.
   * - ``rst_ring_n`` rises
     - commands at the first 3 rising edges of ``clk_ring`` are ignored. The
       written set holds the reset values, and they are sent to the core as by
       an update at the third edge.

A reset of one domain does not disturb the other: a core reset leaves the ring's
written set alone, and a ring reset leaves the frame in progress alone. Both
resets may be asserted together in any order.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Several detections in one range bin
     - Sorted order inside the bin is even arrivals, then odd arrivals, each in
       arrival order. This decides the windows and so the clusters.
   * - Two detections in the same histogram copy and bin in consecutive turns
     - The later one reads the count written by the earlier one (the write
       lands one cycle before the next read of that copy).
   * - A label word read while an earlier pop's write-back is pending
     - Cannot occur: a pop reads its label words in the cycle after the previous
       pop's write-back, and the scanner reads only when no pop is in flight.
   * - A border point reached from two clusters
     - It joins the lower-numbered cluster, which is formed first.
   * - A point pushed while the queue holds 256 entries
     - It is marked pending and found by a rescan pass before its cluster
       closes; the trailer sets ``spill``.
   * - A ring update during a frame
     - The frame keeps its frame set. The update applies to a later frame.
   * - A ring update while a transfer is in progress
     - The transfer in progress completes, then one more carries the latest
       written set.
   * - ``clu_ready`` low in any phase
     - The offered record is held; clustering continues; the frame's trailer
       and the next frame wait.
   * - ``det_valid`` gaps inside a frame
     - The block waits; counting and storing continue with the next beat.
   * - A beat offered after ``det_last`` before the trailer is taken
     - Not taken (``det_ready`` is 0).
   * - Core reset during a frame or while a record is offered
     - The frame is abandoned without a trailer, the record is withdrawn.
   * - Core reset during a transfer from the ring
     - The core returns to the reset values until the transfer completes and
       the ring sends its written set again, both before ``det_ready`` rises.
   * - Ring reset during a shift or a transfer
     - The shift register and the written set reset; when the reset ends the
       reset values are sent to the core.
   * - Both resets together
     - The core ends with the ring's reset values.
