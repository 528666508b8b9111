Ascidian-RDC specification
==========================

Ascidian-RDC clusters the radar detections of one frame by density and reports
one record per cluster. Detections arrive from angle estimation on the west
edge, one per cycle, and cluster records leave on the east edge, followed by one
trailer record per frame. The block is one flat hardened level, top module
``ascidian``, in ASAP7 on a seven-layer stack (signals on M2 to M7) at 800 MHz.

The port-level behaviour, the register ring and every case where two requests
meet are in the Ascidian-RDC interface specification. This document gives the
function, the micro-architecture, the frame budget, the clocks and resets, and
the floorplan.

Frame flow
----------

A frame is processed in a front half and a back half, and frames never overlap.

.. list-table::
   :header-rows: 1

   * - phase
     - unit
     - work
     - cycles (``LANES`` = 8)
   * - ingest
     - ``ingest``
     - takes detections, writes the raw store, counts range bins
     - one detection a cycle while they arrive
   * - prefix
     - ``sorter``
     - turns both histogram copies into start pointers
     - 2 a bin, 512
   * - scatter
     - ``sorter``
     - copies each detection from the raw store to its sorted position
     - n + pipeline
   * - neighbour pass
     - ``neighbour``, ``lane``
     - compares each point with its 32 window neighbours, stores the
       neighbour mask, count and core flag
     - 4 a point, plus window fill
   * - expansion
     - ``expander``, ``reduction``
     - seeds clusters, expands them from the stored masks, sums members
     - 4 to 5 a popped core point, a few a cluster
   * - output
     - ``output``
     - divides the sums and sends records, then the trailer
     - at most 16 a record, overlapped with expansion

``det_ready`` falls after the beat carrying ``det_last`` is taken and rises
again when the trailer has been taken and both histogram copies have been
cleared. The copies are cleared during the back half, so for long frames the
next frame can start at once. For a short frame the 256-cycle clear of the
histogram decides when ``det_ready`` rises.

Records
-------

Detection record (64 bits, ``det_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - type
   * - 63:48
     - ``x``
     - signed, two's complement
   * - 47:32
     - ``y``
     - signed
   * - 31:20
     - ``v`` (radial velocity)
     - signed
   * - 19:8
     - ``range``
     - unsigned
   * - 7:0
     - ``snr``
     - unsigned, not used by the clustering

The range bin of a detection is ``range[11:4]``, so there are 256 bins. The
units of ``x``, ``y``, ``v`` and ``range`` are those of angle estimation. The
block does not check that ``range`` agrees with ``x`` and ``y``.

Cluster record (128 bits, ``clu_data``, ``clu_last`` = 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - definition
   * - 127:120
     - ``cluster``
     - cluster number within the frame, 0 to 254, in seed order
   * - 119:108
     - ``count``
     - number of member points n, 1 to 2,048
   * - 107:92
     - ``cx``
     - floor((2 Sx + n) / (2 n)), signed 16 bits
   * - 91:76
     - ``cy``
     - floor((2 Sy + n) / (2 n)), signed 16 bits
   * - 75:64
     - ``vmean``
     - floor((2 Sv + n) / (2 n)), signed 12 bits
   * - 63:40
     - ``vspread``
     - max(0, floor(Sv2 / n) - vmean * vmean), unsigned 24 bits
   * - 39:0
     - reserved
     - 0

Sx, Sy and Sv are the exact sums of the members' ``x``, ``y`` and ``v``, and
Sv2 is the sum of ``v * v``. The means are rounded to the nearest integer with
halves rounded up (towards positive infinity). The floor is the mathematical
floor, also for negative numerators. ``vspread`` is the mean of the squared
velocity minus the square of the rounded mean, which is the velocity variance
up to the rounding of the mean. It is at most 2^22.

Trailer record (128 bits, ``clu_last`` = 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - definition
   * - 127:120
     - ``clusters``
     - number of cluster records sent in this frame, 0 to 255
   * - 119:108
     - ``count``
     - 0, which marks the trailer
   * - 107:96
     - ``detections``
     - number of detections kept, min(N, 2048), where N is the number taken
   * - 95:3
     - reserved
     - 0
   * - 2
     - ``spill``
     - the frontier queue was full at least once, so pending marks and
       rescans were used (see Expansion)
   * - 1
     - ``cluster_overflow``
     - a 256th cluster would have been seeded
   * - 0
     - ``detection_overflow``
     - the frame had more than 2,048 detections

Every frame ends with exactly one trailer, also a frame whose points are all
noise. Cluster records come in cluster order, all before the trailer.

Clustering rule
---------------

Let N be the number of detections taken in a frame, and n = min(N, 2048) the
number kept. Detections are numbered in arrival order from 0 (the arrival
index). Detections with arrival index 2048 and above are taken and dropped.

Sorted order
~~~~~~~~~~~~

The kept detections are ordered by range bin, ascending. Inside one bin the
detections with an even arrival index come first, in arrival order, followed by
those with an odd arrival index, in arrival order. The sorted position of a
detection is its index in this order, 0 to n - 1. This order follows from the
two histogram copies (even and odd arrivals) and decides which points share a
window, so the reference model uses exactly this order.

Neighbours and core points
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two points at sorted positions p and q are neighbours when all three hold:

- 1 <= ``|p - q|`` <= 16;
- (xp - xq)^2 + (yp - yq)^2 <= ``eps2``, where the differences are exact
  17-bit values, each square is 32 bits and the sum is 33 bits;
- ``|vp - vq|`` <= ``vmax``, with the exact 13-bit difference.

The relation is symmetric and each point has at most 32 neighbours. A point is
a core point when its neighbour count plus one is at least ``min_pts``. With
``min_pts`` of 0 or 1 every point is a core point.

The neighbour mask of point p has 32 bits. Bit k stands for position
p - 16 + k for k = 0 to 15, and p + k - 15 for k = 16 to 31. A bit is set
when that position exists (0 to n - 1) and holds a neighbour.

Clusters
~~~~~~~~

Clusters are formed one at a time. The next seed is the lowest sorted position
that is a core point and not yet visited. A seed starts cluster C (C counts from
0), is marked visited and is a member. Expansion then pops core members one at a
time. Popping point p marks every unvisited neighbour of p as visited and as a
member of cluster C, and every such neighbour that is a core point is pushed to
be popped later. The cluster closes when no pushed point is left. A point that
is not a core point (a border point) therefore joins the first cluster that
reaches it, which is the lowest-numbered cluster with a core point among its
neighbours. Points in no cluster are noise and are not reported.

When 255 clusters have been formed and another seed exists, no further cluster
is formed, ``cluster_overflow`` is set in the trailer and the remaining points
are not reported.

The cluster membership does not depend on the order of pops. The ``spill`` flag
does, so the order is fixed as follows, and the reference model follows it:

- Pushes are kept in a first-in first-out queue of entries. Popping point p
  creates one entry, (p, push mask), when its push mask (the neighbour-mask
  bits of the newly visited core points) is not zero. Entries are appended at
  the tail.
- The next pop takes the lowest set bit of the head entry's mask. An entry
  leaves the queue when its last bit is taken, before that pop is processed.
- The queue holds at most 256 entries, the head entry included. When a pop
  creates an entry while 256 are held, the entry is not appended. Its points
  are marked pending instead, the spill flag of the cluster is set, and
  ``spill`` is set in the trailer.
- When the queue is empty and the cluster's spill flag is set, a rescan pass
  starts: the spill flag is cleared and the pass pointer r is set to 0. The
  pass pops the lowest pending position q >= r, sets r to q + 1, clears the
  pending mark of q, and runs the queue until it is empty again before it
  looks for the next pending position. When no pending position >= r is left,
  the pass ends. If the spill flag was set again during the pass, another pass
  starts. Otherwise the cluster closes.
- The seed's own pop is processed like any other pop.

Thresholds
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - threshold
     - width
     - reset value
     - use
   * - ``eps2``
     - 32, unsigned
     - 10,000
     - largest squared planar distance of neighbours
   * - ``vmax``
     - 12, unsigned
     - 64
     - largest velocity difference of neighbours
   * - ``min_pts``
     - 6, unsigned
     - 4
     - least neighbour count plus one of a core point

The thresholds are written over the register ring and reach the core as the
next-frame set. The core copies the next-frame set into the frame set when it
takes a frame's first detection, so a frame never mixes old and new values.

Memories
--------

Every macro has one port and one access a cycle. The installed macro models OR
each write into the old word and drive X on the read data whenever ``ce_in`` is
low. Our own simulations use a corrected model that writes the word, and the
design follows two rules that keep X out: every read word is captured in a
register at the end of the cycle in which it arrives, and no word is read in a
frame before it has been written since the last reset. The histogram counters
are the one exception: the count read while counting feeds its own incremented
write in the next cycle, from the macro's output to its input, and is used
nowhere else, so it is not registered. The pointers read by scatter are
registered as usual.

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - layout
     - users
   * - raw detections
     - 8 x 256x64
     - bank = index mod 8, word = index / 8
     - ``ingest`` writes detections; ``sorter`` reads them; ``neighbour``
       then overwrites each word with the point's mask, count and core flag;
       ``expander`` reads the masks
   * - sorted detections
     - 8 x 256x64
     - bank = position mod 8, word = position / 8
     - ``sorter`` writes; ``neighbour`` and ``reduction`` read
   * - histogram
     - 1 x 256x64
     - word = range bin
     - even-arrival counts, then pointers
   * - labels
     - 2 x 256x128
     - 4 bits a point, 32 points a word; global word g = position / 32 is in
       macro g mod 2 at address g / 2 (addresses 0 to 31)
     - ``neighbour`` writes; ``expander`` reads and writes
   * - histogram, odd copy
     - same 2 macros
     - bin b in macro b mod 2 at address 128 + b / 2
     - odd-arrival counts, then pointers
   * - queue
     - 1 x 256x128
     - circular, one entry a word: position [10:0], push mask [42:11]
     - ``expander``
   * - cluster sums
     - 1 x 256x128
     - word = cluster number: Sx [26:0], Sy [53:27], Sv [76:54],
       Sv2 [110:77], n [122:111]
     - ``reduction`` writes, ``output`` reads

The raw-store word written by the neighbour pass holds the neighbour mask in
bits [31:0], the neighbour count in [37:32] and the core flag in [38]. The
label of a point holds core in bit 0, visited in bit 1 and pending in bit 2;
bit 3 is 0. Any 33 consecutive positions lie in two consecutive label words,
one in each macro, so a pop reads and writes its whole neighbourhood in one
cycle. Any eight consecutive positions lie in eight different sorted banks.

Both histogram copies are cleared after scatter while their ports are otherwise
idle, and by a 256-cycle clear pass at the end of every core reset.
``det_ready`` stays low until the clear pass is done.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``ingest``
     - detection link with its port registers, frame count, next-frame to frame
       threshold copy, raw-store writes, both histogram counts
   * - ``sorter``
     - prefix pass, scatter, clear of both copies after scatter and after reset
   * - ``neighbour``
     - window of the centre and 16 positions each side, spread over the lanes;
       masks, counts, core flags; raw-store and label writes
   * - ``lane`` (``LANES`` copies)
     - holds its share of the window and gates one pair a cycle on squared
       planar distance and velocity, in three pipeline stages
   * - ``expander``
     - seed and rescan scanner, queue, pops, label read-modify-write, pushes,
       hand-off of new members to the reduction
   * - ``reduction``
     - reads the sorted data of new members, up to eight a cycle, sums x, y, v,
       v^2 and count, writes the finished cluster's sums
   * - ``output``
     - reads sums, divides, sends cluster records and the trailer, with the
       cluster-link port registers
   * - ``config_ring``
     - ring shift register on ``clk_ring``, threshold shadow, transfer to the
       core, status
   * - ``sram_256x64``, ``sram_256x128``
     - wrappers of ``fakeram_256x64`` and ``fakeram_256x128``
   * - ``clock_gate``, ``sync_2ff``
     - wrappers of the ICG cell and of a two-flop synchroniser

Ingest and counting
~~~~~~~~~~~~~~~~~~~

A taken detection is registered at the port, then written to the raw store and
counted. Even arrivals count in the histogram macro and odd arrivals in the
label macros' spare words. Each copy therefore sees at most one
read-modify-write every two cycles: the count is read in one cycle and the
incremented value is written in the next, so a later arrival in the same copy
always reads the updated count and no forwarding is needed.

Prefix and scatter
~~~~~~~~~~~~~~~~~~

The prefix pass reads bin b of both copies in one cycle and writes both start
pointers in the next: the even copy gets the running total T, the odd copy
T + even count, and T grows by both counts. Scatter reads the raw store in
arrival order, one detection a cycle, reads and increments the pointer in the
copy that counted it (same two-cycle rhythm as counting) and writes the
detection to the sorted store at the pointer's old value.

Neighbour pass
~~~~~~~~~~~~~~

The window holds the centre and the 16 positions on each side, 33 entries of
x, y and v. Window slot j (0 to 31) holds position p - 16 + j for j < 16 and
p + j - 15 for j >= 16, the same numbering as the mask bits. Lane l keeps the
slots l, l + LANES, l + 2 LANES and so on, and compares one of them with the
centre each cycle, so a point takes ceil(32 / LANES) cycles (4 at eight lanes).
When the window steps to the next centre every slot takes the value of the next
higher slot, which lies in the neighbouring lane, and the top slot is loaded
from the sorted store. This replaces a 2,048-bit broadcast with short moves
between neighbouring lanes, and each lane is placed next to its sorted bank.
Slots outside 0 to n - 1 are marked empty and never match. A lane computes the
differences in its first stage, the squares in its second and the sum and both
comparisons in its third.

For each centre the neighbour unit writes the mask, the count and the core
flag to the raw store, and it writes each label word (core flags, visited and
pending clear) once its 32 points are known. The last word is padded with zero
labels.

Expansion
~~~~~~~~~

The scanner reads a pair of label words (64 positions) a cycle. In seed mode it
finds the lowest unvisited core point at or above the seed pointer; in rescan
mode the lowest pending point at or above the pass pointer. Only label words
that hold positions below n are read.

A pop runs in five stages, and a new pop starts every four cycles:

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - select
     - 0
     - take the lowest bit of the head entry (or the seed, or the rescan hit,
       or a push of the previous pop when the queue is empty), register p
   * - read
     - 1
     - read p's mask from the raw store and the two label words covering
       p - 16 to p + 16
   * - capture
     - 2
     - register the three read words
   * - decide
     - 3
     - align the labels to the window, new = mask AND NOT visited (plus p for a
       seed), push = new AND core, choose queue or pending, register
   * - write
     - 4
     - write both label words back (visited, pending), write the queue entry,
       hand (p, new) to the reduction
   * - select (next pop)
     - 4
     - the next pop's select overlaps this write

The write of cycle 4 reaches the macros at the end of that cycle, and the next
pop's read of cycle 5 at the end of the next, so a label read never precedes the
write-back of an earlier pop and no in-flight check or forwarding is needed. A
pop starts every four cycles whatever the position of its successor, because the
successor comes from the stored mask and not from new lane queries. The
reduction reads at most five groups a pop, so over a cluster the expansion takes
at most five cycles a pop. From a pop's select to the label write-back of its
last neighbour takes five cycles, within the twelve that the architecture
allows, and an assertion in the expander checks the bound in every simulation.

The queue lives in the queue macro with the head entry and one prefetched entry
in registers. A new entry goes straight to those registers when the macro holds
none, so a chain of single pushes does not wait for the macro.

Reduction and output
~~~~~~~~~~~~~~~~~~~~

The reduction takes (p, new mask) items in order with a close marker after each
cluster. For each item it reads the groups of eight positions that hold new
members (p - 16 to p - 9, p - 8 to p - 1, p to p + 7, p + 8 to p + 15, and
p + 16), one group a cycle, reading only the banks of member positions. It adds
x, y, v, v^2 and the count of up to eight members a cycle into the running sums
and writes them to the sums word of the cluster at the close marker.

The output reads each cluster's sums as soon as they are written, computes the
four quotients and sends the record. It takes at most 16 cycles a record when
``clu_ready`` is high, and records may follow back to back. After the expander
has finished and every record has been taken, it sends the trailer.

Frame budget
------------

The frame time is counted from the edge at which the last detection is taken to
the edge at which the trailer is taken, with ``clu_ready`` held high. With
K = ceil(32 / LANES) it is at most

   T = 720 + (K + 1) n + max(5 P + 10 C + 40 R, 16 C)

where n is the number of kept detections, P the number of pops (core points in
clusters), C the number of clusters and R the number of rescan passes. The
constant covers the prefix pass (512), the pipeline of scatter and of the
neighbour pass, the scanner's walk over the label words, and the output tail of
the last record and the trailer.

The worst frame has n = P = 2,048 core points in C = 255 clusters and no
rescan: T = 720 + 10,240 + 12,790 = 23,750 cycles at eight lanes, against the
24,576 cycles required (3.4% margin). A 2,048-point chain (each point's only
new neighbour its successor) and a frame of interleaved chains whose successor
lies at p + 16 both take four cycles a pop, because the successor comes from
the stored mask. The directed tests check these frames against the formula.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 1.25 ns
     - 10 ns
   * - ``clk_ring``
     - ``clk_ring``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

- In ``shift`` mode ``scan_en`` is 1, in ``func`` it is 0.
- Every unit has its own clock gate. The ICG's test enable is ``scan_en``.
  The functional enable is ORed with the unit's synchronised reset, so a
  synchronous reset reaches every register.
- ``rst_n`` resets the core and ``rst_ring_n`` the ring. Each passes a two-flop
  synchroniser in its own domain and then resets that domain synchronously.
- The thresholds cross from ``clk_ring`` to ``clk`` as a held bus qualified by a
  request through a synchroniser, and the acknowledge and the core-ready status
  cross back the same way. These are the only crossings.
- Full scan, with eight chains, one clock domain a chain. The scan ports are in
  the RTL, with ``scan_out`` tied low until the chains are stitched.
- Each chain ends on a flop that the reset sets, so that ``scan_out`` is known
  in ``func`` mode after reset. A chain that holds a reset register
  (``rst_reg`` or ``rst_ring_reg``) ends on it. The ring flops that the reset clears or loads from the reset
  values can still be unknown in a four-state simulation after reset, because
  the threshold handshake stays unknown there when the core reset ends before
  the ring reset has cleared the request.

Reset lengths and effects
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n`` low
     - 8 cycles of ``clk``, with ``clk`` running
     - the synchroniser (2 cycles), the clock gates (1 cycle), then every
       control register of the core in one cycle; the clear pass follows
   * - ``rst_ring_n`` low
     - 8 cycles of ``clk_ring``, with ``clk_ring`` running
     - the synchroniser (2 cycles), the ring's clock gate (1 cycle), then the
       ring registers; the acknowledge synchroniser settles within 2 more

A reset of the core alone abandons the frame in progress with no trailer,
returns the core's thresholds to their reset values, clears both histogram
copies (256 cycles) and then raises ``det_ready``, 261 cycles after ``rst_n``
rises. The core's ready status (``core_ready``) stays low for 16 cycles after
the reset, 20 ns, so that the ring at 100 MHz samples it low at least once even
after a reset of minimum length (10 ns). With ``clk_ring`` running, the ring
then sees the core come up and sends its current thresholds again. Without a
ring update or ring reset after ``rst_n`` rises, they reach the next-frame set
at most 69 cycles after ``rst_n`` rises, also when the reset falls in a
transfer or in an earlier resend. The first frame after the reset therefore
uses the ring's thresholds, and the core's values never depend on how many
updates came before. An update after the reset follows the 100 ns rule of the
interface specification (section Transfer to the core). A reset of the ring alone returns the
ring's thresholds to their reset values and, when it ends, sends them to the
core as the next-frame set. The frame in progress in the core is not disturbed.

Floorplan
---------

The outline is a rectangle of about 1.8:1 with the long side east-west.
Utilization is standard-cell plus macro area over the core area, measured at the
floorplan before buffering, at 46%. The 21 macros cover 17,556 um^2. The
detection-store macros form a row along each long edge (raw store and histogram
on the north, sorted store on the south), the two pairs of 84 um macros sit at
the east end, staggered in x, and the 20 x 20 um monitor keep-out is the
northeast corner. The lanes sit in the middle band above their sorted banks,
with ingest and sorter to the west and expander, reduction and output to the
east. The outline was derived from the frozen netlist (section RTL freeze) and
is a constant of the flow.

The south row stands on the core's south edge. The north row stands 2.16 um
below the core's north edge. Of the eight rows between, the four next to the
macros fall in the 1.08 um halo that every macro keeps free of rows above and
below, and the other four (the clock strip) hold the drivers of the north SRAM
clock pins. Every macro has its clock pin at the
north end of its pin edge, so in the north row the pins lie at the far end of
their channels, 42 um from the middle band (84 um for the label pair), where
the channels have no rows. A soft placement blockage keeps logic out of the
strip. The strip is a multiple of both the row height and the M4 pitch, so the
macro pins stay on the M4 tracks.

Power grid
----------

Standard-cell rails on M1 and M2, and supply entering only as M7 straps at the
north and south edges, with the block pins on those strap ends. The current of
the middle band has to travel up to 88 um from the edges, and M7 capped at 30%
of its tracks gives each net about 12% of the width (3.5 ohm a square), so M5
carries part of it:

- M7: VDD and VSS straps in pairs, 0.544 um wide, one pair every 4.48 um
  (29.8% of the M7 tracks).
- M6: 0.288 um straps across the core every 5.94 um, pairs every 3.0 um over
  the macro rows, and one pair in the north and south margins (18.4% of the
  M6 tracks in all). The south margin pair also takes the ends of the SRAM M5
  straps. In the north the clock strip lies between them, so the north pair
  joins only the M7 straps, and the strip's rails reach M6 through the core's
  M5 straps.
- M5: 0.216 um straps over every row outside the macro rows, the lanes and
  the clock strip included (17% of M5 there), and 0.408 um straps
  every 1.08 um over the SRAM bodies, where signals do not need M5. The deck
  limits M5 to 0.48 um across, so 0.408 um is the widest width of the M5 width
  table that it allows.
- M6 to M7 via arrays at a cut pitch of 0.078 um. The default arrays put V6
  cuts 34 nm apart, under the deck's 45 nm spacing.
- Via stacks from M5 to the macros' M4 supply pins and from the rails to M5.
- The margin under the south row is blocked for signals on M2 to M6. The SRAM
  M5 strap ends and the M6 pair leave gaps there narrower than a signal's
  spacing to them needs, and no pin lies in it. The router, taking the sorted
  store's read data east under the row, otherwise left shorts there. Below
  M5 the blockage stops 0.144 um (three M4 pitches) short of the core edge,
  since the lowest M4 pins of the queue and sums macros sit at that edge.

Static IR drop is at most 3% a rail at SS, counting 4 mW for each 256x64 macro
and 7 mW for each 256x128 macro. The design review's first model of the grid
(2.4% with M5 only over the macro rows) was not reproduced: that grid measured
about 4% at the workload's power on the routed layout. The run records give
the attempts and the figures of the present grid.

Clock tree
----------

The core clock reaches about 6,100 registers through the 16 unit clock gates,
and the 21 SRAM clock pins through a branch of their own. The ring clock has
its own small tree behind the ring's clock gate.

- Register tree. The tree builder clusters at most 16 registers within 30 um
  under one leaf buffer and chooses BUFx4 to BUFx12 by load, with BUFx12 at the
  root. Clock wires are estimated with the M5 resistance (19 ohm/um) instead of
  the platform's 51 ohm/um.
- Leaves across a macro. The builder's clusters can hold registers from both
  sides of a macro, whose leaf wire must then run round or over it. In the
  run of the clock strip one expander leaf held 9 registers east of the label
  pair and 7 west of it, and its route came out at 5.0 kohm, so the west
  registers saw 146 ps. Right after the tree, every leaf whose registers lie
  on both sides of a macro is split. The far group gets a copy of the leaf
  buffer at its centroid, fed from the branch of the nearest leaf buffer of
  the same clock gate and depth on its own side. The tree of the frozen
  netlist has three such leaves, one of the expander and two of the
  reduction, and a CTS delay buffer of the root whose two clock gate loads
  straddle a macro, which keeps its wire since no leaf of that depth is near.
- Clock gates off the rows. The tree builder moves each clock gate to the
  middle of its registers. The expander's registers lie on both sides of the
  label pair (717 west, 457 east), so its gate landed in the channel between
  the two macros, where no row lies, and the legalizer took the gate and its
  root buffer across the pair to the east. Its feed then crossed the pair
  without a row between, and read 117 ps at SS in the first release run of
  Release 1.2. A gate that the builder leaves off the rows now goes back to
  its placed location, beside its enable logic, and the buffers it drives
  that are off the rows too are placed beside it.
- Gated subtrees. After the tree, the mean arrival of each gate's registers is
  compared with the latest subtree, and an early subtree gets delay buffers at
  its gate's clock input, one per 28 ps at SS. This keeps the skew between
  units, and between the port registers and the mean, small.
- Scan order. After the tree, each chain is reordered so that neighbours hang
  on the same leaf buffer. A shift path between two leaves carries their skew
  and the derates of both branches, which a short SI wire can't cover at FF.
  The chains keep their flops, their tails and the order of each
  synchroniser's two stages.
- SRAM branch. A BUFx4 delay buffer on the net that feeds the tree's root,
  BUFx12 repeaters at most 56 um apart from there to the branch root, which
  stands between the two row drivers, one BUFx12 arm for each macro row, one
  BUFx12 for each row and half row, and one BUFx6f for each SRAM clock pin
  (25 fF), placed next to its pin: at the mouth of the pin channel in the
  south row, and in the clock strip above the north row. In the north a second
  BUFx6f at the channel mouth drives the 45 um riser up to the strip, so that
  each riser is a net of its own. The label pair's channel mouth lies 42 um
  below the rest of the row, so its risers have a BUFx12 of their own, fed
  from the root. Delay and trim buffers in front of the root and of single
  drivers bring every SRAM pin into the window below.
- Slew inside the tree. Every input of the tree's own cells (buffers,
  inverters and clock gates, that is every tree pin that is not a register or
  macro clock pin) must see at most 100 ps at SS, TT and FF in both modes. A
  slow edge inside the tree makes a branch's delay depend on the corner and
  the derate far more than the rest of the tree does. In Release 1.1 nine such
  pins read 101 to 163 ps at SS. The branch root stood at the clock tap with
  one 164 um net to both rows, and a few tree drivers reached loads 70 to
  100 um away. After the tree, and again for the SRAM branch, any tree net with
  a buffer or gate input over 70 um from its driver, or an estimated slew
  within 20 ps of the bar, has its far loads moved to a new buffer placed
  toward them, or its driver moved toward them where every load is far and
  the driver is a buffer. A net that a clock port or a clock gate drives gets
  the new buffer in the same way.
  Registers are never moved. ``check-clock-slew`` reads every tree pin of the
  final layout and fails above the bar.
- Clock-pin slew. Every register and macro clock pin must see at most 60 ps
  at TT. A driver at the channel mouth of the north row reached its pin over
  about 43 um of wire (1.38 kohm and 7.8 fF in the release run's SPEF), which
  with the 25 fF pin gave up to 89 ps whatever the driver's size. In the strip
  the wire is a few um long.

Skew
~~~~

The tree is built for a spread of the register clock arrivals on ``clk`` of at
most 160 ps at SS (13% of the period) and 115 ps at FF, and inside one gated
subtree of at most 100 ps at SS where the subtree's registers span more than
125 um (the expander, the reduction, the neighbour engine's own registers and
the ingest) and 25 ps where they span less. Paths inside a subtree are timed
with its own skew, and setup and hold are repaired on the extracted layout, so
the skew costs slack but no correctness. ``make clock-report`` gives the
figures per clock and clock gate at SS and FF, with the SRAM branch apart.

The spread follows placement and depth. In the Release 1.1 run it was
147.8 ps at SS (sign-off's ``clock_skew_ns``), 90.8 ps inside the reduction's
subtree, whose registers span 307 um, 88.4 ps inside the expander's, and 3 to
23 ps in the other subtrees. The expander's west registers sat behind two long
branch wires, and the worst setup path ran from one of them (arriving at
536 ps) to a register near the gate (468 ps). In the release run of Release
1.2, with the far-load step and the expander's gate back beside its enable
logic, it was 84.6 ps at SS and 64.2 ps at FF. In the release run of Release
1.3 it is 115.3 ps at SS and 74.1 ps at FF, 90.2 ps inside the expander's
subtree (143 um across, its registers 13 to 15 levels deep), 67.9 ps in the
reduction's, 48.6 ps in the neighbour engine's own, and 1.9 to 22.5 ps in the
subtrees under 125 um.

We do not build for less. A tighter figure would need the gated subtrees
balanced again on the extracted layout, as the SRAM branch is trimmed, and
every register at the same depth. Neither has been tried.

SRAM clock arrival
~~~~~~~~~~~~~~~~~~

The SRAM clock pins arrive ahead of the registers' mean by a lead L, derived
from the macro's typical view with the 10% derate and from the paths into and
out of the macros. The view gives 50 ps of setup and of hold and 218 ps from
the clock to ``rd_out``, so 55 ps, 55 ps and 196 to 240 ps with the derate.

- Hold on SRAM inputs at FF. The fastest input path is a scan flop beside the
  macro (SDFHx1 clock to QN about 28 ps at FF, early) with a few ps of wire.
  It must arrive 55 ps plus the 10 ps hold uncertainty after the SRAM's
  clock, so L at FF must be about 32 ps for such a pin to need no delay
  buffer. With the SRAMs later than the registers, as in the first full pass,
  every data pin of a late macro needed up to 70 ps of added delay.
- Setup on SRAM inputs at SS. The slowest inputs are the label and raw-store
  addresses, which had 40 to 56 ps of slack after repair at leads of 15 to
  40 ps. Every ps of lead comes off these paths, so L at SS must stay below
  about 80 ps.
- Read paths. Paths from ``rd_out`` to registers had at least 185 ps of slack
  at SS, and the read hold is covered by the 196 ps clock to output, so the
  lead only helps there.

In the tree the delays at FF are about 0.6 of those at SS, and in the branch's
wires less, so the lead at FF is lower than the lead at SS. We therefore set
L = 60 ps at SS with a window of plus or minus 15 ps, and accept a lead of 5 to
75 ps at FF. The lower bound keeps the hold of the SRAM inputs at FF covered
by the lead. A larger lead at FF costs only the hold of the read paths, which
keep 196 - 10 - 75 = 111 ps at the top of the window, so the upper bound is
simply that of the SS window. In Release 1.1 the FF lead was 17 to 38 ps. The
branch of Release 1.2 has no long wire left (section Clock tree, slew inside
the tree), and wire delay does not shrink from SS to FF as cell delay does, so
its FF lead is about 15 ps higher.

The registers' mean arrival rises by about 22 ps at SS from the tree
builder's estimate to global routing, while the SRAM branch's short, straight
wires keep about their delay. The branch is therefore trimmed three times:
after the tree on the builder's estimate, which leaves it early, again on the
global routes, where trims can only add delay, and in each ECO round on the
extracted layout. There a pin ahead of the window gets a BUFx4 in front of its
driver, and a pin behind it gets a BUFx12 in place of its BUFx6f or, with a
BUFx12 already, loses one of the trim buffers in front of it. A trim stage
costs about 40 ps, more than the window is wide, so the trim goes only where
the pin then stays inside the window. Otherwise the branch buffer that feeds
the trim becomes a BUFx16f, which moves every pin below it a few ps earlier
(8.5 ps for the sorted store's west banks on the Release 1.3 netlist).

Spare cells
-----------

The block keeps spare gates and flops in its base layers, so that a later
functional fix can be made on metal alone. The spares are generic. They are
chosen for the logic that a late fix usually needs, not for a known change.

A cluster holds twelve cells, all LVT like most of the logic, in one row:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``INVx2``
     - 2
     - inversion, polarity of a patched enable
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating terms, small decoders
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - two-input mux, and-or terms
   * - ``XNOR2x1``
     - 1
     - compare, parity, toggle
   * - ``BUFx4``
     - 1
     - a long patched net
   * - ``SDFHx1``
     - 1
     - a new register, with scan
   * - ``TIELOx1``
     - 1
     - ties every spare input of the cluster

A cluster is 5.35 um long and takes 1.44 um^2. The core is cut into 13 x 7
tiles of 23.76 x 24.69 um (the pitch is at most 25 um), and every tile with
room for a cluster gets one at the legal place nearest its centre. On the
frozen netlist 66 tiles take a cluster, which gives 792 spare cells (1.3% of the
instances) and 95 um^2 (0.2% of the core). A tile gets no cluster inside a
macro, within 2.16 um of one (its halo and pin channel), in the clock strip,
in the keep-out, or within 8.64 um of the core edge, where the pin bands and
their port buffers lie. Every core register lies within 25 um of a cluster
(17.8 um on the Release 1.3 netlist), and the placement stage stops if one
does not.

- Placement. The clusters are added after global placement and the
  placement repairs, legalized with the rest of the cells and then fixed, so
  no later step moves them. Adding them before global placement would let the
  placer spread them.
- Connections. The inputs of the gates, and the D input of the flop, are tied
  through the cluster's ``TIELOx1``, and the outputs are left open. The gates,
  the tie cell and the tie net are set ``dont_touch``, which keeps them from
  sizing, buffering and removal in the clock tree, repair and ECO steps.
- Names. Cluster n has ``spare_n_tie`` on net ``spare_n_low``, and its cells
  ``spare_n_0`` to ``spare_n_10`` in the order of the table, the flop last.
- Spare flops and scan. Each spare flop is a scan flop already on a chain.
  When the clusters are placed, its CLK, SE and SI take the nets of the
  nearest core register, the SI net being that register's scan tie until the
  chains are stitched. The stitcher then puts it on the chain of its stripe,
  never as the chain's last flop, and the tree builder hangs it on the leaf of
  that region, under that register's clock gate. The flop is not
  ``dont_touch``, since both steps reconnect its pins. A later change that
  uses a spare flop moves its D off the tie and adds loads to its QN, and its
  chain position, clock and scan enable stay as they are, so the block stays
  full scan. A change that needs another unit's clock gate moves the
  flop's CLK to a leaf net of that gate nearby, also on metal alone.
- Function. The spares add no path from a port or register to a port or
  register. The bench, coverage and mutants run on the RTL, which has no
  spares. Gate simulation, ``equiv``, the four-state and the scan-flush checks
  run on the final netlist, which has them.
- The instance check counts the spares as a class of their own and fails when
  a cluster has lost a cell, or when a spare has changed its master or has a
  load on its output. The base for the next change is the routed database
  of the release run (``build/flow/final/ascidian.odb``, with
  ``build/flow/ascidian/11_eco.odb`` before the final steps), which
  ``make signoff`` of the release commit rebuilds exactly at eight threads.

RTL freeze
----------

The RTL is frozen at the eight-lane version of the first full pass. Later RTL
changes need a reason from a report, a review or a failing test. The outline
follows from the frozen netlist at 46% utilization:

- synthesized cells 6,861.1 um2 plus macros 17,556.0 um2 = 24,417.1 um2;
- core area 24,417.1 / 0.46 = 53,081 um2; at an aspect of 1.8 the height is
  171.7 um, rounded up to the 2.16 um step of rows and M4 tracks: 172.80 um;
- width 53,081 / 172.80 = 307.2 um, rounded up to the step: 308.88 um;
- core 308.88 x 172.80 um (utilization 45.75%, aspect 1.787), and with a
  2.16 um margin on every side the die is 313.20 x 177.12 um (55,474 um2).

Two changes came after the freeze. In Release 1.2 one register changed.
Every load of the expander's ``eligible`` mask sets bit 63, so synthesis tied
that bit high and kept no flop for it. ``signoff`` could then match neither
that bit nor the 216 expander registers behind it against the RTL, and those
registers, the cluster count and the overflow flag among them, were compared
only over random cycles in which the count never passed 3. The RTL now keeps
bits 62 to 0 in ``eligible_lower`` and bit 63 as the constant 1. The resynthesized netlist
has 53,872 cells (6,898.3 um^2, 362 more, as ABC maps the changed logic
differently), which gives 45.82% utilization in the frozen outline.

In Release 1.3 the core side of the threshold transfer changed, so that the
first frame after a core reset uses the ring's thresholds. ``core_ready``
rises 16 cycles after the reset, counted by four new flops, and no longer
waits for the clear pass (section Reset lengths and effects). The
resynthesized netlist has 53,785 cells (6,902.5 um^2), which gives 45.82%
utilization in the frozen outline.

After the freeze the die, the core, the macro places and the pin bands are
constants of the flow. The floorplan stage takes the die as 313.20 x
177.12 um and places the macros and pin bands from it, and it stops if the
synthesized area no longer gives 46% utilization within one point either
way. A resynthesis therefore cannot move the outline, the rows or the pins.
The floorplan check holds the die size on the placed and routed databases.

Verification
------------

The reference model (``model/ascidian_model.py``) was written from this
specification before the RTL and is bit-exact on cluster and trailer records,
including the queue order that decides ``spill``. Its generator writes the
cases in ``tests/cases``. The top-level testbench was written from this
specification and the interface specification, not from the RTL. Its twelve
runs are:

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``test=workload``
     - six back-to-back full frames of radar-like scenes; prints
       ``FIGURE frame_cycles``; the activity for power
   * - ``test=directed``
     - the 2,048-point chain, the interleaved chains with successors at
       p + 16, the dense bin, one detection, all noise, coordinate and threshold
       extremes, squared distances at ``eps2`` in every lane, each against the
       budget formula
   * - ``test=limits``
     - more than 2,048 detections, 255 and 256 clusters, 254 small clusters,
       frames ending in label words 32 and 62 after a frame that left the
       words above them holding unvisited core points
   * - ``test=worst``
     - 2,048 core points in 255 clusters against the budget formula
   * - ``test=queue_full``
     - a frame whose queue exceeds 256 entries, with rescans and consecutive
       pops in one label word
   * - ``test=stalls`` (two seeds)
     - random frames with gaps of ``det_valid`` and long stretches of
       ``clu_ready`` low in every phase
   * - ``test=ring``
     - read-back, status, an update during a frame, an update during a
       transfer, a command in the first cycle after the ring reset
   * - ``test=reset_core``, ``test=reset_ring``, ``test=reset_both``
     - each reset alone in mid-traffic at minimum length, an access in the first
       cycle after it ends, odd and even numbers of updates before it, both
       together in both orders, a core reset in each cycle of a transfer, and
       two updates during a core reset
   * - ``test=reset_core``, second part
     - with a written set that clusters the probe frame differently from the
       reset values, a core reset of minimum length and then the frame's first
       beat taken 0 to 120 cycles after ``det_ready`` rises; a core reset
       starting in each cycle of a transfer and in each cycle of the resend
       after an earlier reset, each followed by a frame taken in the first
       cycle of ``det_ready``
   * - ``test=short_frames``
     - back-to-back one- and two-detection frames with ``clu_ready`` high

Every record is compared bit for bit with the model. An assertion in the
expander checks in every run that a pop's label write-back comes at most 12
cycles after its select. ``signoff`` also runs these benches on the
synthesized and final netlists from random starts, and draws mutants from the
RTL. Its ``rtl`` check compares the final netlist with the RTL register by
register. The next states that its proof engine gives up on are compared over
random runs instead. On the synthesized netlist these were the Booth squares
and parallel-prefix sums of the reduction and output units (133 of 6,196
register next states), and in the release run of Release 1.3 133 of 20,458
compare points, ``u_output.vmean_square`` among them.

Three additions to the bench catch one-line faults that the other runs pass
with. The first two were mutants that survived earlier sign-off runs:

- The ``squares`` case has one pair of points at each position offset from 1
  to 16, so every lane compares a pair in both directions, once along x and
  once along y. Each pair shares a velocity that no other point has, and
  ``vmax`` is 0. Each of 14 distances d is run with ``eps2`` = d * d - 1, where
  no pair may match, and with ``eps2`` = d * d, where every pair must. The
  distances were chosen so that any single stuck bit in the AND terms or sums
  of the squarer's carry-save rows changes at least one of their squares. The
  mutant that survived (bit 20 of ``first & third`` in the first row stuck at
  0) takes 2^21 off the square of 4,096 of the 65,536 distances, so the bit is
  not redundant.
- In ``test=reset_core`` the ring writes one set while ``rst_n`` is low and a
  second set three ring cycles later, while the first request still waits for
  the core. ``clk_ring`` is then stopped until the next frame has started, so
  the core can take only the first transfer when its reset ends. A transfer
  launch stuck at 1 reloads the held bus on every ring edge and hands the
  second set over instead. With ``clk_ring`` running, the second transfer
  always lands within the 256-cycle clear pass, which is why no earlier run
  could see the difference.
- The ``stale_labels`` case in ``test=limits`` holds the scanner to reading
  only label words with positions below n. Its first frame stops seeding at
  its 256th cluster and leaves 992 core points unvisited at positions 1,056
  to 2,047 (label words 33 to 63). Its second and third frames hold 1,040
  and 2,016 detections, so they end in the even words 32 and 62, and the odd
  word of the last pair still holds the first frame's points. A scanner that
  reads that word seeds an extra cluster from it. With bit 4 of the pair
  number dropped from the scanner's upper-word test, the run fails at record
  130 of the second frame, and with only the first and third frames it fails
  at record 252 of the third. The other eleven runs pass with that fault.

The figures come from ``signoff run --only bench,mutants`` before and after
the first two additions.

.. list-table::
   :header-rows: 1

   * - mutants caught
     - over all modules
     - in control logic
   * - before
     - 28 of 30
     - 19 of 20
   * - after
     - 29 of 30
     - 20 of 20

One mutant survives the bench, and ``make proofs`` shows that no port can see
it, with the links between the proofs that are named below argued rather than
checked. It is the write enable of raw-store bank 6 stuck at 1. Every read of
that bank by scatter or by the expander then also writes the word that it
reads. The macro returns the old word on a write cycle, so the read data are
unchanged. The write data are zero, because ingest and the neighbour pass
gate their data with their own enables, although the argument below does not
depend on the value. The only effect is that the word read is overwritten.

We compare the design and the mutant from the same state at the end of a
reset of ``rst_n``. The two stay in the same state except for bank-6 words
that were read since their last write. If no such word is read again before
it is written, every read returns the same data in both, so every register
and every port stays equal. The proofs show that no word of bank 6 is read
twice without a write in between:

- ingest writes detection i to bank i mod 8, word i / 8, for every i below n;
- scatter reads every index below n once, after the last write of the frame;
- the neighbour pass writes positions 0 to n - 1, in order and once each;
- the expander reads only positions below n, each at most once between two
  starts of the unit;
- a reset can cut any phase short, and the next frame writes a word before
  it reads it.

The expander needs a real invariant. It reads a position when it selects it,
and a selection needs the position unvisited (seed, push) or pending
(rescan). Every claim of a position sets its visited bit in the label store,
visited is never cleared within a frame, and only a claimed position becomes
pending, which its rescan clears. A position is therefore claimed once, and
the queue holds at most one entry that names it.

Proofs
~~~~~~

Each proof is a task of SBY under ``formal/``. All of them are k-induction on
smtbmc with z3 (unrolled, bit-vector logic), with the clock gates modelled
(``multiclock``) and ``scan_en`` free. The depth counts steps of that model,
two to a clock cycle. The times are from one run of ``make proofs`` at four
solver processes, which took 3 min 40 s.

.. list-table::
   :header-rows: 1

   * - task
     - shows
     - depth
     - time (s)
   * - ``raw_order``
     - at the top level no bank-6 word is read twice without a write; the
       expander reads each mask and each label word of the frame as the
       neighbour pass of the same frame wrote it, and no other unit uses
       those words meanwhile
     - 2
     - 3
   * - ``neighbour_writes``
     - the neighbour pass writes raw-store words and label words in order,
       each once; a mask names only positions 0 to n - 1; labels are
       unvisited and not pending, with no core flag at or above n
     - 2
     - 26
   * - ``expander_reads_queue``
     - pipeline and queue pointers; a live queue slot was written after the
       start
     - 1
     - 2
   * - ``expander_reads_entry``
     - every queue entry names only positions of the frame
     - 1
     - 16
   * - ``expander_reads_word``
     - label reads and writes stay in the frame's label words
     - 1
     - 2
   * - ``expander_reads_frame``
     - every position read is below n; the copies of the tracked label agree
     - 1
     - 2
   * - ``expander_reads_link``
     - ring index, mask bit and head offset name the same position
     - 1
     - 5
   * - ``expander_reads_entry_copies``, ``fetched_copies``, ``copies``,
       ``pops``, ``claims``, ``life``
     - each position is read at most once between starts of the unit
     - 1
     - 6, 4, 201, 4, 94, 219

The top-level proof keeps ingest, sorter and output as they are. It replaces
every macro by free read data and cuts the neighbour pass and the expander,
whose outputs then follow the contracts that ``neighbour_writes`` and
``expander_reads`` prove. In turn ``raw_order`` asserts what those proofs
assume of their surroundings: a unit is started only when idle, n is 1 to
2,048 and held through the pass, the expander reads masks and label words
that the neighbour pass of the same frame wrote, and no other unit touches
those words or their macro port during the expansion. Each assumption of one
proof is thus an assertion of another. An assumption in a cycle concerns
that cycle's inputs or earlier cycles only, so the first cycle in which any
of them failed would contradict the proof that asserts it.

The expander proof follows one free position and one free queue slot and
abstracts the three stores around the unit. Each abstraction allows every
behaviour of the real store:

- Label store: only the four bits of the tracked position are kept, and
  every other field reads as a free value. At a start the bits hold what the
  neighbour pass writes.
- Queue store: the last entry written that names the tracked position is kept
  with its slot. A read of any other slot returns a free entry that names
  only positions of the frame and not the tracked one. The proof shows that
  every live slot was written after the start, that every entry written fits
  the frame and that at most one entry names the position, so a real read
  never returns anything else.
- Raw store: the mask read is free but names only positions of the frame.

The expander facts are proved in groups, and a task assumes the groups
proved before it. The six tasks at the end rest on each other, so each
assumes the facts of the others only as they held a cycle before, and
together they show by induction over cycles that all of them hold. In
``neighbour_writes`` the distance and velocity compare of each lane is cut,
so a lane with an occupied slot may match or not.

Some links are argued here and not checked by a tool:

- The expander assumes that every mask it reads fits its position, and that
  its label words start as the neighbour pass writes them. Both follow from
  two proved facts, that ``raw_order`` shows the word read to be the
  neighbour pass's write of the same frame and that ``neighbour_writes``
  shows what that write holds, but no proof joins the two.
- The expander's assumptions on queue reads (an entry fits the frame, and a
  slot other than the tracked one never names the tracked position) rest on
  the ordering argument above over the cycles of the six last tasks.
- The step from the proved order of accesses to equal ports is the
  simulation argument of this section.

``make proofs-bad`` copies the expander into the build folder with the seed's
own visited bit left clear and runs the expander tasks on the copy. The chain
must fail, and it does: ``expander_reads_link`` no longer holds by induction
(its status is UNKNOWN, not a trace from reset). It is part of ``make
check-selftest``.

The proofs claim nothing before the first reset. The cluster sums, the
histogram, the sorted store and the threshold ring are free in them, since no
raw-store access depends on their contents. The bench's mutant check still
counts this mutant as a survivor, and the proofs are what closes it.
