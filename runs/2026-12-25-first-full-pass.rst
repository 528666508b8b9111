First full pass: scan, clock trees, routing, GDS and sign-off
=============================================================

The placed trial netlist (eight lanes, RTL of commit ``8e328b5``) was taken
through scan stitching, the clock trees, timing repair, routing on M2 to M7,
fill and the GDS with the flow of commit ``020887a``, at eight threads, and
``signoff run signoff/ascidian.toml`` judged every check once (21 minutes).
The power grid of this pass is the one of the trial netlist; the grid was
changed afterwards (below).

Flow figures
------------

=====================================  ==========  ==========  ==========  ==================
step                                   setup WNS   setup TNS   hold WNS    added
=====================================  ==========  ==========  ==========  ==================
placement, ideal clocks (SS)           -57.7 ps    -105.1 ps   9.3 ps
after the clock tree                   -67.5 ps    -805.4 ps   -88.5 ps    70 delay buffers
after repair and legalization          -11.1 ps    -12.3 ps    -36.3 ps    7,284 hold buffers
global route, before repair            -84.8 ps    -5,925 ps   -91.1 ps
global route, after repair             -38.2 ps    -110.4 ps   -20.4 ps    867 hold buffers
sign-off, extracted (SS, hold at FF)   +4.7 ps     0           -14.5 ps    65,916 cells
=====================================  ==========  ==========  ==========  ==================

- Scan: eight chains, 845 or 846 flops on ``clk`` in chains 0 to 6 and 174 on
  ``clk_ring`` in chain 7, stitched by location. Each synchroniser's first
  stage is followed by its own second stage, so no chain ends on one.
- Clock trees: BUFx12 tree with clock wires estimated on M5. The SRAMs arrive
  at 477 to 571 ps at SS against the flops' mean of 497 ps. Hanging the SRAMs
  on the ungated register tree after the build put all 21 on two leaf nets at
  2.3 ns, because almost every flop is behind a unit clock gate, so they stay
  on the builder's tree.
- Global routing converged without overflow (15.7% of the resources). Detailed
  routing went from 29,187 markers to one in 20 iterations, and that one
  stayed for 64 (33 minutes, 13 GB).

Sign-off verdicts
-----------------

The verdict was SIGNOFF FAIL, before the pending list existed. After the
configuration fixes below, a repeat of the whole run on the same layout with
``--record`` (which wrote ``runs/signoff.csv``) ended with every miss on the
pending list:

::

   SIGNOFF OPEN ascidian (not signed off): 21 passed; open: rtl, routing, ir, drc, slack, clocks, electrical

The table gives the first run's verdicts.

===================  =======  =======================================================================
check                verdict  figures and tool lines
===================  =======  =======================================================================
lock                 pass
design, bench        pass     12 runs; bench_frame_cycles 14,479
coverage             pass     100% lines, 98.9% branches
mutants              pass     28 of 30, 19 of 20 in control logic
gatesim              pass     every run on both netlists, three random starts and all ones
size, equiv          pass     53,510 synthesized cells; final netlist equal to synthesis
rtl                  fail     ``217 of 6196 registers' next states differ from the RTL``
structure            fail     ``37 constant outputs not listed``: ``clu_data[39:3]``
crossings, sdc       fail     entries named nets the flow renamed; scan ports had no budget
placement, macros    pass     utilisation 49.0%, 65,916 cells, 8,474 um2
grid, lvs            pass
routing              fail     one M3 spacing marker, VSS to net12244 at (93.285, 72.924)
power                pass     152 mW on ``test=workload`` at SS
ir                   fail     ``3.954 % (at most 3), 24.9 mV at u_queue_ram.u_macro``
drc                  fail     ``53411 of 'Min. spacing between V6 : 45nm'``
corners, parasitics  pass
slack                fail     setup +4.7 ps (func SS); hold -14.5 ps at FF, 17 SRAM inputs
clocks               fail     slew 77.6 ps at TT on one clock pin (limit 60); port skew 60 of 62.5 ps
electrical           fail     12 pins over 320 ps slew (worst 355 ps); 6 inputs without a buffer
constrained          pass
exceptions, goals    pass     18 exceptions with reasons; frame cycles 14,479 of 24,576
record               error    ``runs/signoff.csv has no row for ascidian``
===================  =======  =======================================================================

Own checks: the scan flush (all eight chains), the GDS layer check (no shape
above M7), grid track use (M6 9.6%, M7 29.5%), SLVT share (0.6%) and the
instance count (67,758 instances, 21 macros) pass. The four-state simulation
fails on the final netlist, because ``scan_out`` is unknown after reset: each
chain ends on a datapath flop with no reset. The floorplan check cannot run on
a routed database (``dbWire`` has no ``getShapes`` in this OpenROAD).

Diagnosis and plan by class
---------------------------

- Crossings, sdc and constant outputs were configuration faults. The crossing
  entries now name the registers, the scan ports have budgets in both modes,
  and the reserved record bits are allowed to be constant. A rerun of
  crossings and sdc passed.
- rtl: the unmatched registers (``clusters``, ``cluster_overflow``,
  ``u_expander.held_core``) are registers that synthesis renamed after the
  wires they drive, so their next states rest on random runs that cannot pair
  them. The final netlist is proved equal to the synthesized one, and gate
  simulation passes. Plan: keep the RTL register names in synthesis.
- Hold at FF: 17 SRAM data inputs miss by up to 14.5 ps. Plan: a larger hold
  margin at global route and a repair round on extracted parasitics.
- Electrical: the flow has no port buffers yet, and 12 nets exceed 320 ps.
  Plan: ``buffer_ports`` and a slew margin in ``repair_design``.
- Clock slew: one pin at 77.6 ps. Plan: resize that leaf and build the tree
  without dummy loads.
- IR and V6 spacing: both come from the grid. The drop is 3.95% at the
  workload's power (152 mW, of which the SRAMs take 144 mW with their own
  Liberty power included). The V6 markers sit in pdngen's M6 to M7 via
  arrays, whose cut pitch breaks the 45 nm spacing.
- Routing: one marker left by the router; an ECO round on the routed
  database.
- Four-state: ``scan_out`` is a test output. Plan: end each chain on a flop
  with a reset, which also holds ``scan_out`` at a known value in functional
  mode.

The grid after this pass
------------------------

The drop comes from the path length. All current enters at two edges 177 um
apart, and M7, capped at 30% of its tracks, gives each net about 12% of the
width, 3.5 ohm a square. Hand arithmetic for a uniform load gives 56 mV at the
flow's estimated 143 mW, against 55.4 mV measured. Three attempts on the
placed database, at the flow's estimate and at the workload's activity (9.8 mW
of cells from the bench's SAIF, against 46.9 mW at a 10% toggle rate):

============================================  =========  =====  =====  ==============  ==============
grid                                          M5 lanes   M6     M7     143 mW VDD/VSS  106 mW VDD/VSS
============================================  =========  =====  =====  ==============  ==============
trial netlist                                 <3%        9.6%   29.5%  8.79 / 9.06     4.19 / -
1: plan's layers, M7 pairs, M6 margin pair    3%         13.5%  29.8%  6.24 / 6.52     2.37 / 2.41
2: plus M5 over the lanes and M6 across core  17%        17.9%  29.8%  5.13 / 5.17     1.84 / 2.06
3: M5 as a plane over the lanes               98%        18.2%  29.8%  2.79 / 2.94     -
============================================  =========  =====  =====  ==============  ==============

Attempt 2 is now the flow's grid (commit after ``020887a``): on its own
placement it drops 2.10% (VDD) and 2.00% (VSS) at the workload's activity, and
5.14% and 5.21% at the flow's estimate. It has not been routed, and its DRC
has not been checked. It raises the placement's congestion estimate from
1.098 to 1.144.
