Closure of the first full pass's misses
=======================================

The first full pass (``020887a``) ended ``SIGNOFF OPEN`` with rtl, routing,
ir, drc, slack, clocks and electrical open, and two own checks failing. Each
class was traced to its cause and fixed in the committed flow. The figures
below come from the runs that decided each fix, named in the table of runs,
and from the closure run: ``make signoff SIGNOFF_ARGS=--record`` at eight
threads in a clean clone of ``ddf11b1``, through detailed routing in one go,
and after the ECO fix of ``b40e504`` the same command in that clone from the
ECO stage on.

Power grid
----------

The first pass's 53,411 ``V6.S.1-2-3`` markers sat in pdngen's default M6 to M7
via arrays, whose cuts stand 34 nm apart against the deck's 45 nm. The reworked
grid already gave ``add_pdn_connect`` a cut pitch of 0.078 um. Before routing,
the deck's M5 to M7 and V4 to V6 rules were run with KLayout on the grid alone
(``3_pdn`` streamed to GDS):

========================  ==============  =====================  ==========
grid                      ``V6.S.1-2-3``  ``M5.W.2`` (max 0.48)  others
========================  ==============  =====================  ==========
SRAM M5 0.984 um at 2.16  0               308                    stock only
SRAM M5 0.408 um at 1.08  0               0                      stock only
========================  ==============  =====================  ==========

``M5.W.2`` counts as a stock class at sign-off (the first pass had 7,724 such
markers and passed it), but the 0.984 um straps break the deck's rule, so the
SRAM straps are now 0.408 um, the widest width of the M5 table under 0.48 um.
The flow's own drop figure (10% input activity, 143 mW) on one placement with
grid variants decided that the narrower straps cost little:

===========================================  ==========
grid on the same placement                   VDD drop
===========================================  ==========
first pass's grid                            8.79%
SRAM M5 0.984 um at 2.16                     5.41%
SRAM M5 0.408 um at 1.08 (committed)         5.52%
SRAM M5 0.408 um at 0.96                     5.48%
core M5 0.312 um instead of 0.216            5.22%
===========================================  ==========

The drop map of that estimate has its worst 20 um bins in the lanes band
(x 60 to 180, y 80 to 100 um, 35 mV), and 3 to 9 mV at the supply edges.

On the routed layout of the closure run, sign-off's ``ir`` at the workload's
power (151 mW) gives 1.39% on VDD (8.75 mV, worst at a lane clock buffer at
137.3, 81.3 um) and 1.45% on VSS (9.11 mV, at the clock root buffer at 126.9,
80.5 um), against 3.95% and 3.78% in the first pass (worst at the queue and
label SRAMs). ``drc`` finds no violation beyond the stock classes, the grid
takes 18.3% of the M6 and 29.8% of the M7 tracks (own check), and global
routing converged without overflow:

=====  =====================  =====================
layer  first pass, usage      closure run, usage
=====  =====================  =====================
M2     22.95%                 23.54%
M3     22.80%                 21.05%
M4     17.86%                 18.72%
M5     11.78%                 10.92%
M6     12.51%                 13.53%
M7     1.90%                  2.96%
total  15.73%, 633,145 um     16.05%, 640,333 um
=====  =====================  =====================

Clock tree
----------

In the first pass the tree builder put the 21 SRAMs on one tree with the 16
clock gates. The SRAM pins came 477 to 571 ps at SS against the registers'
mean of 497 ps, so the late SRAMs needed hold delay on every data pin. The
SRAM clock pins are now held off the net while the builder runs, and get a
branch of their own trimmed to the lead derived in the specification (60 ps
+-15 at SS ahead of the registers' mean).

- A first branch with one driver per pin channel left the north SRAMs 43 um of
  wire above their drivers (the north channels have no rows), and their lead
  at FF fell to 3 ps. One BUFx6f per SRAM pin narrowed the FF spread from 37
  to 26 ps.
- On the global routes the registers' mean rose by 22 to 28 ps over the
  builder's estimate, while the branch kept its delay. A rebalance of the
  gated subtrees on the global routes, in the same session as the repair,
  stopped the resizer (``EST-0104``, inconsistent parasitics state) and made
  setup worse (-152 to -188 ps before repair), so it was dropped. The branch is
  now trimmed early on the estimate and again on the global routes, in a
  session of its own (``route_clock.tcl``).

=================================  =================  =================
where                              SRAM lead at SS    SRAM lead at FF
=================================  =================  =================
after the tree (estimate)          46.7 to 68.8 ps    10.0 to 36.3 ps
global route, before the trim      49.5 to 87.8 ps    8.7 to 45.4 ps
global route, after the trim       50.2 to 73.9 ps    11.4 to 38.7 ps
global route, after repair         44.2 to 81.2 ps    12.2 to 38.2 ps
=================================  =================  =================

Sign-off on the closure run: clock-pin slew at TT 43.7 ps (first pass
77.6 ps), port-register skew 27.6 ps at SS (60.0 ps), latency 445 ps and skew
135 ps. The lead on the extracted layout is not yet reported by the flow.

Hold buffers
------------

The first pass added 8,151 hold buffers (7,284 after the tree, 867 at global
route). Hold misses before repair, by endpoint class, at FF:

=====================================  ======  =====  ==========  ============  ======
run                                    SRAM    scan   in a unit   across units  ports
=====================================  ======  =====  ==========  ============  ======
tree, SRAMs at lead 40, chains by      106     847    138         2             65
location, margin 15 ps
tree, lead 60, chains by leaf          13      83     12          1             66
global route of the closure flow       45      85     50          29            71
=====================================  ======  =====  ==========  ============  ======

- Scan shift paths were the largest class: a chain stitched by location
  changed leaf buffer 381 to 594 times, and each change carries two branches'
  derates. Reordered by leaf after the tree, the chains change leaf 60 to 100
  times (17 on ``clk_ring``).
- With a 15 ps margin at the tree the resizer repaired 4,329 endpoints where
  1,158 failed, 5,245 buffers in all. Hold is now left out at the tree, repaired
  at global route with 5 ps, and at the ECO on extracted parasitics with
  10 ps.
- Hold buffers: 733 after global route, 1,223 in the final layout
  (first pass 8,151).

Electrical
----------

``buffer_ports`` now runs at detailed placement (BUFx4), ``scan_en`` is
buffered by hand since it is under case analysis there, and the stitch puts a
BUFx4 beside each ``scan_in`` pin. ``repair_design`` keeps 15% under the
Liberty limits before routing and 10% in the ECO. Before the ECO's reroute the layout met every slew, capacitance and
port-buffer limit (incremental ECO run, worst slew 288 ps). After it, 8 pins
exceed 320 ps at SS (worst 507 ps at ``_94050_/B2``); every port has its
buffer.

Routing
-------

The first pass's last marker (M3 spacing, VSS to a signal at 93.285, 72.924)
did not recur: with the new grid the detailed route of this flow went from
22,817 markers to none (six threads). The ECO stage first routed only the nets
that its repair touched. On the closure flow's layout that left 570 markers
(shorts and end-of-line spacing on M2 to M6) that 60 iterations did not
remove, and sign-off found 50 of the ECO's hold buffers open. Tried on the
first pass's layout, the same stage also stopped once on a pin without an
access point (``DRT-1231``, ``u_neighbour.mask[5]_reg/SE``). The ECO then
destroyed every signal wire after its repair and routed the design again on
the kept global routes (``ddf11b1``). That converged to no marker, but the
closure run at that commit found 232 nets of the ECO's hold buffers open
(``lvs``, ``parasitics``), for example::

   fail opens: 232 of 59000 nets open: net13551 (hold13552/Y on M1 at
   187.794 115.326 um does not reach _83951_/A), ...

The incremental global route had been opened after the repair, so the nets
that the repair made had no guides, and the router left them. The ECO now
opens it before the repair and routes the design globally again once the
wires are gone (``b40e504``), and it retries a pin without access point by
rerouting that instance's nets. The closure run then routed with no marker and no open net, but the full
global and detailed reroute after the repair moved the timing: setup -52.6 ps
at SS on 87 endpoints and hold -14.6 ps at FF on 72, where the repair had
read -31.7 and -7.6 ps before it and met both. This is the first of the
attempts on the ECO's routing; the next keeps the untouched nets' guides and
wires and only opens the incremental route earlier.

Register check, four-state simulation, floorplan check, mutants
---------------------------------------------------------------

- ``rtl``: all 217 differences came from one register, ``u_expander.eligible[63]``,
  which is only ever loaded with 1, so synthesis ties it and keeps no flop.
  It is listed under ``[[retimed]]``. Synthesis also keeps each register's own
  name now (1,922 flops renamed, cell count unchanged).
- Four-state: each chain ends on a flop that the reset sets (found by carrying
  the reset's constants through the cells' Liberty functions), so ``scan_out``
  is known from cycle 23 after reset.
- The floorplan check reads routed wires through the path iterator and the
  wire decoder, patches included, and fails on a wire, via, patch or cell in
  the keep-out of a routed copy.
- Mutants: the squarer bit and the ring's launch are killed by new tests
  (29 of 30, 20 of 20 in control logic). The raw-store write enable stuck at 1
  survives, unproved.

The closure run
---------------

::

   SIGNOFF FAIL ascidian (not signed off): 26 passed; failed: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ===============  ===================
figure                                  first pass       closure run
======================================  ===============  ===================
setup WNS at SS (extracted)             +4.7 ps          -52.6 ps
hold WNS at FF                          -14.5 ps         -14.6 ps
slew over 320 ps                        12 pins          8 pins
IR drop VDD / VSS                       3.95% / 3.78%    1.39% / 1.45%
V6 spacing markers                      53,411           0
router markers / open nets              1 / 0            0 / 0
clock-pin slew at TT                    77.6 ps          43.7 ps
port-register skew at SS                60.0 ps          27.6 ps
hold buffers                            8,151            1,223
standard cells (no fill or taps)        65,916           57,315
instances with taps and macros          69,922           61,321
power on the workload                   152 mW           151 mW
======================================  ===============  ===================

Instances of the closure run by class: 51,858 synthesized cells, 187 tie
cells, 3,985 taps, 593 clock-tree cells, 1,223 hold buffers, 3,271 repair
buffers, 183 port buffers and 21 macros. All nine own checks passed on it
(four-state, scan, GDS layers, grid tracks, SLVT, instances, clock slew,
floorplan of the routed layout and the hand-off views); the
figures are in ``runs/signoff.csv``, recorded by this run.
