Trial netlist: first synthesis, sizing and placement
====================================================

Run of commit ``fd15c85`` (eight lanes), ``make ci-flow`` and ``make place``
at eight threads, from an empty build folder.

Cell count and sizing
---------------------

The first synthesis of the full RTL gave these counts (``cell_count.rpt``):

::

   cells 53510 (6861.1 um2), macros 21, flops 6093, clock gates 16
     flops in u_neighbour 2731, u_expander 1100, u_reduction 1028,
     u_output 319, u_sorter 301, u_config_ring 174, u_ingest 91, top 347

Placement added 4,049 taps and end caps and about 3,400 repair buffers, so the
placed database holds 60,939 cells. The clock trees and the hold buffers on the
macro inputs will add more (the closing notes of the kit report about five
buffers a macro input), so we project about 65,000 instances at the end.
One lane costs about 2,900 cells and 290 flops.

LANES may be 8, 11 or 12. Eight lanes already give more than the 50,000
planned instances, and 11 or 12 would add about 9,000 to 12,000 cells without
need, since eight lanes meet the frame budget with margin (below). We keep
LANES at 8.

Frame time
----------

From the bench runs at eight lanes (``signoff run --only bench``, same commit):

.. list-table::
   :header-rows: 1

   * - frame
     - cycles
     - bound of the formula
   * - workload, largest of 6 (``FIGURE frame_cycles``)
     - 14,479
     - 15,735
   * - worst (2,048 core points, 255 clusters)
     - 19,326
     - 23,750
   * - 2,048-point chain
     - 19,022
     - 21,210
   * - interleaved chains (successor at p + 16)
     - 19,037
     - 21,360

The requirement is 24,576 cycles. The worst frame has 21% margin.

Floorplan
---------

::

   floorplan: die 313.200 x 177.120 um, core 308.880 x 172.800 um, aspect 1.787, utilization 45.75%
   check_floorplan: utilization 45.75% synthesized, 47.58% with taps, scan and repair
   pdn: M6: supply shapes block 9.6% of the track length over the core, limit 20%
   pdn: M7: supply shapes block 29.5% of the track length over the core, limit 30%

The core is sized from the synthesized cell area (6,861 um2) plus the macros
(17,556 um2) at 46%, rounded to the row and M4 grid, which gives 45.75%. The
macro rows, the staggered 84 um pairs, the keep-out and the pin sides pass the
floorplan check, which fails as it should on a corrupted copy (turned macro,
cell in the keep-out, pin on the wrong edge, cell off its supply).

Timing at placement
-------------------

SS, ideal clocks, 5% OCV, 40 ps setup uncertainty, scan flops and clock gates
in, no timing repair yet:

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - global placement
     - func
     - -232.4 ps
     - -1,526.2 ps
     - 9.3 ps
   * - detailed placement
     - func
     - -57.7 ps
     - -105.1 ps
     - 9.3 ps
   * - detailed placement
     - shift
     - +1,099.2 ps
     - 0
     - 10.7 ps

The worst slack is 4.6% of the period, within the trial's aim of about 5%.
The four failing paths run from the reduction's registered sorted-store words
(``u_reduction.lane_y``) to its group sums (``u_reduction.group_y``):

::

   u_reduction.lane_y[57]_reg/QN (SDFHx1_ASAP7_75t_L)      85.2
   wire12151 .. wire12148 (BUFx6f_ASAP7_75t_R, 4 wire buffers)  318.3
   12 levels of XOR, XNOR, MAJ and AO221 (the adder tree)  1240.6
   u_reduction.group_y[15]_reg/D     slack -57.7 ps

About 230 ps of the path is wire buffering between the registers that capture
the eight sorted banks, which sit next to the south macro row, and the adder
tree in the reduction. Timing repair after the clock tree is the first step;
if it does not close the path, a register stage at the tree's input will.

IR drop on the floorplan's grid
-------------------------------

``make ir`` runs OpenROAD's static analysis on the placed database, with the
macros at 4 mW (256x64) and 7 mW (256x128), 96 mW in all, cell power from
``report_power`` at SS with a 10% input toggle rate (47 mW), and the supply fed
only at the 126 to 127 M7 strap ends on the north and south edges:

::

   VDD: 126 sources, total power 143.0 mW, worst drop 55.40 mV, 8.79% of 0.63 V
   VSS: 127 sources, total power 143.0 mW, worst drop 57.10 mV, 9.06% of 0.63 V

This misses the 3% limit by a factor of three. The worst point is in the middle
band over the lanes. All current there climbs the M7 straps from the two edges,
about 88 um. Each net's straps cover about 10.6% of the area (0.544 um every
5.12 um), so the grid has about 3.8 ohm a square per net in the north-south
direction, and the middle band alone accounts for about 20 mV. The rest comes
from the tall 84 um macros, whose current also travels most of the half
height. M5 straps across the middle band, tried in a scratch run, brought VDD
only to 5.2%. The design review's model (2.4% with M5 straps over the macro
rows) did not hold. The grid is being redesigned; this figure stands as a miss.

What was not run
----------------

No clock tree, timing repair, routing, hold at the fast corner or any sign-off
check beyond the early run (``signoff run --early``: lock, placement taps,
constrained, exceptions and sdc all pass).
