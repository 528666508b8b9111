Ascidian-RDC integration notes
==============================

Ascidian-RDC is one flat hard macro, ``ascidian``, for the seven-layer stack of
the SoC (signals on M2 to M7, no M8 or M9). The die is 313.20 x 177.12 um with
the origin at the southwest corner. Detections enter on the west edge, cluster
records leave on the east edge, clocks, ring and scan pins sit on the south
edge, and the supply enters as M7 straps on the north and south edges. The
20 x 20 um northeast corner is left free for the SoC's process and temperature
monitor.

Unless a row says otherwise, the figures below were measured on the views
that ``make views`` wrote from the routed layout of the release run of
Release 1.3, one clean ``make signoff`` of commit ``b472252`` at eight threads
that ended SIGNOFF PASS with every own check passed.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the final
database in ``build/flow/final``. Each corner runs in OpenROAD sessions of its
own (one for extraction and the layout views, one for the timing model),
because with several corners loaded the fast model would take the slow
clock-to-output.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``ascidian.gds``
     - the final GDS, a copy of the one in ``build/flow/final``, filler cells
       included (the ASAP7 platform has no metal fill rules)
   * - ``ascidian.lef``
     - abstract for the seven-layer stack: pins, supply strap ends,
       obstructions on M1 to M7, keep-out left open
   * - ``ascidian_SS.lib``, ``ascidian_FF.lib``
     - timing models in ``func`` mode at SS (0.63 V, 100 C) and FF (0.77 V,
       0 C), late figures
   * - ``ascidian_SS_early.lib``, ``ascidian_FF_early.lib``
     - the same models with early clock-to-output figures, for hold
   * - ``ascidian_SS_model.sdc``, ``ascidian_FF_model.sdc``
     - the constraints the models were written from
   * - ``ascidian.v``, ``ascidian_pg.v``
     - final netlist without and with supply pins, filler cells left out
   * - ``ascidian_SS.spef``, ``ascidian_FF.spef``
     - extracted parasitics; ASAP7 has one set of extraction rules, so both
       files hold the same RC
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of both modes as signed off
   * - ``layout.png``
     - a picture of the GDS

The signed-off SDC files source ``sdc.tcl`` of the installed ``signoff`` for
the mean clock arrival that the port budgets count from, so they are read in
the block's own environment. At the SoC the budgets are carried by the timing
models.

Technology setup
----------------

The SoC drops M8 and M9. ``flow/setup.tcl`` derives the seven-layer technology
from the installed ASAP7 platform of OpenROAD-flow-scripts:

.. code-block:: sh

   tclsh flow/setup.tcl $FLOW_HOME/platforms/asap7 OUT_DIR

It writes ``asap7_tech_1x_201209_m7.lef``, ``make_tracks.tcl`` and
``setRC.tcl`` into ``OUT_DIR`` (``make setup`` uses ``build/flow/platform``).
Each is the kit's file less every layer, via, via rule, track and RC entry
that names V7, M8, V8, M9, V9 or Pad. Nothing else changes, so the layer
numbers of the GDS are the kit's and the kit's DRC and LVS decks apply
unchanged.

Pins
----

Signal pins are 0.084 um deep and 0.024 um wide, on the edge of the die.
Positions are the pin centres in the final DEF of the release run, and the
abstract carries the same shapes in the same places. The outline and the pins
have not moved since Release 1.1.

.. list-table::
   :header-rows: 1

   * - pins
     - side
     - layer
     - position
   * - ``det_valid``, ``det_data[63:0]``, ``det_last``, ``det_ready``, ``rst_n``
     - west
     - M4
     - y = 83.72 to 90.16 um
   * - ``clu_valid``, ``clu_data[127:0]``, ``clu_last``, ``clu_ready``
     - east
     - M4
     - y = 53.77 to 93.71 um, below the keep-out
   * - ``clk``
     - south
     - M5
     - x = 10.86 um
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - x = 4.33 to 77.96 um
   * - ``clk_ring``, ``rst_ring_n``, ``ring_in``, ``ring_shift``,
       ``ring_update``, ``ring_out``
     - south
     - M5
     - x = 77.87 to 78.44 um

Every data pin has a register next to it (interface specification, section
Ports). ``clu_data[39:3]`` are reserved bits, held at 0, and have no timing
arc.

Supply
------

``VDD`` and ``VSS`` are the ends of the M7 straps, 0.544 um wide and 1.0 um
deep, at both the north and the south edge. M7 is the top layer of the SoC's
stack, so the top's grid meets them in M7 at the block's edge, with straps on
the same x positions. Positions are strap centres.

.. list-table::
   :header-rows: 1

   * - net
     - north edge
     - south edge
   * - ``VDD``
     - 65 ends, x = 3.90 to 290.62 um
     - 69 ends, x = 3.90 to 308.54 um
   * - ``VSS``
     - 65 ends, x = 3.28 to 290.00 um
     - 69 ends, x = 3.28 to 307.92 um

No strap enters the keep-out column from the north. The release run drew
151.2 mW in the workload at SS (sign-off's ``power_mw``), so each net carries
about 240 mA at 0.63 V, on average 1.8 mA a strap end. The figure is an
estimate, because 144.1 mW of it (``macro_power_mw``) is the SRAMs' power from
their typical-only Liberty models.

The block's own static IR drop is its share of the SoC's budget, and the top's
grid must keep the drop to the pins within the rest. It is the figure of the
``ir`` check of ``signoff``, which holds every strap end at the ideal supply
and loads the grid with the workload's power at SS. The specification allows
the block 3% a rail. The release run dropped 2.45% (15.4 mV) on VDD and
2.56% (16.1 mV) on VSS, worst under the label pair (2.45% and 2.55% in the
release runs of Release 1.2 and Release 1.1, and 1.39% and 1.45% in that of
Release 1.0, whose north margin pair also took the SRAM M5 straps). Both
figures are estimates for the same reason as the power.

Keep-out
--------

The keep-out covers x = 293.20 to 313.20 um and y = 157.12 to 177.12 um, the
northeast corner of the die at the flow's ``keepout_size`` of 20 um. The
layout holds no cell and no metal there, pins, grid and filler cells included.
In the database the corner carries a placement blockage and an obstruction on
each of M1 to M7. Neither reaches the GDS. The technology never streams
routing obstructions, and the stream step turns placement blockages off,
because the DEF reader drew them on 26/0, a layer outside the kit's map.

``make check-gds-keepout`` holds the GDS to the keep-out. It takes the die
from the outline on DIEAREA (235/0) and the size from the flow's settings, and
it fails on any shape of any layer that overlaps the corner, the die outline
aside. A shape that only abuts the corner passes.

The own checks of the release run ran it and ``check-gds-layers`` on the
final GDS of Release 1.3:

.. list-table::
   :header-rows: 1

   * - GDS
     - ``check-gds-keepout``
     - ``check-gds-layers``
   * - Release 1.3, release run
     - pass: no shape in the corner, none on its edge
     - pass: nothing on V7, M8, V8, M9, V9 or Pad, and every layer in the
       kit's map

The GDS of Release 1.1 held two shapes on 26/0, the keep-out's placement
blockage and the clock strip's soft blockage, so an SoC that merged that file
must drop the layer.

The abstract obstructs M1 to M7 over the rest of the outline and has neither
pin nor obstruction in the keep-out, so the SoC's router sees the corner free
on every layer. The LEF ``SIZE`` is still the whole rectangle, so the top must
allow the monitor to be placed inside the block's outline (for example as a
fixed instance, with the overlap of the two waived).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
     - insertion at SS, min to max
     - insertion at FF, min to max
   * - ``clk``
     - ``clk``
     - 1.25 ns
     - 10 ns
     - 376 to 529 ps
     - 229 to 328 ps
   * - ``clk_ring``
     - ``clk_ring``
     - 10 ns
     - 10 ns
     - 124 to 173 ps
     - 78 to 107 ps

``clk`` is the fabric clock, taken 1:1 from the LPDDR5-6400 command clock, and
``clk_ring`` is asynchronous to it. The block has its own synchronisers for the
threshold transfer and the status, so the top needs no constraint between the
two clocks. The insertion delays are the models' ``min_clock_tree_path`` and
``max_clock_tree_path`` for a rising clock, from the pin to the earliest and
the latest register, without the derates. The mean arrival at the registers,
which the port budgets count from, was 476 ps (``clk``) and 196 ps
(``clk_ring``) at SS, and 290 ps and 116 ps at FF, with the sign-off
constraints on the release run's layout. The top's tree
balances the block's clock pin to that mean.

The arrivals below are those of ``make clock-report`` on the release run's
layout, from the clock pin in ``func`` mode, per clock gate. Skew is the
spread from the earliest to the latest sink of a row.

.. list-table::
   :header-rows: 1

   * - clock sinks
     - number
     - mean at SS
     - skew at SS
     - mean at FF
     - skew at FF
   * - every register on ``clk``
     - 5989
     - 476.3 ps
     - 115.3 ps
     - 289.9 ps
     - 74.1 ps
   * - ``u_expander.gated_clk``
     - 1173
     - 507.0 ps
     - 90.2 ps
     - 309.1 ps
     - 56.1 ps
   * - ``u_reduction.gated_clk``
     - 1128
     - 467.6 ps
     - 67.9 ps
     - 288.8 ps
     - 44.7 ps
   * - ``u_output.gated_clk``
     - 419
     - 450.2 ps
     - 22.5 ps
     - 270.7 ps
     - 15.7 ps
   * - ``u_neighbour.gated_clk``
     - 401
     - 472.1 ps
     - 48.6 ps
     - 286.7 ps
     - 32.1 ps
   * - ``u_neighbour.g_lane[0:7].u_lane.gated_clk``, each
     - 292 to 296
     - 463.2 to 483.8 ps
     - 14.1 to 18.7 ps
     - 279.9 to 292.7 ps
     - 8.7 to 13.7 ps
   * - ``u_sorter.gated_clk``
     - 306
     - 464.2 ps
     - 19.6 ps
     - 283.0 ps
     - 17.6 ps
   * - ``u_ingest.gated_clk``
     - 150
     - 475.4 ps
     - 8.7 ps
     - 288.4 ps
     - 7.6 ps
   * - ``u_config_ring.core_gated_clk``
     - 56
     - 470.8 ps
     - 3.0 ps
     - 286.7 ps
     - 2.3 ps
   * - ungated registers on ``clk``
     - 7
     - 434.6 ps
     - 1.9 ps
     - 261.8 ps
     - 1.6 ps
   * - SRAM branch (macro clock pins)
     - 21
     - 416.5 ps
     - 19.2 ps
     - 251.0 ps
     - 20.9 ps
   * - every sink on ``clk_ring``
     - 174
     - 195.7 ps
     - 43.1 ps
     - 115.5 ps
     - 25.7 ps

The tree is built for the skew that the specification allows (section Clock
tree, Skew), with the SRAM branch ahead of the registers' mean by design
(section SRAM clock arrival).

Port timing
-----------

The port budgets of the interface specification (section Port timing) hold in
``func`` mode only: 550 ps each way on ``det_*``, 500 ps each way on ``clu_*``
and 4.0 ns each way on ``ring_*``, counted from the mean clock arrival at the
block's registers, with a ``BUFx4_ASAP7_75t_L`` driving every input and 5 fF on
every port. The models give the block's side at its pins, counted from the
clock at the block's clock pin:

.. list-table::
   :header-rows: 1

   * - pins
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``det_*`` inputs
     - -269 to -213 ps
     - 317 to 402 ps
     - -185 to -139 ps
     - 218 to 243 ps
   * - ``clu_ready``
     - 143 ps
     - 374 ps
     - 64 ps
     - 238 ps
   * - ``ring_in``, ``ring_shift``, ``ring_update``
     - 19 to 307 ps
     - 55 to 80 ps
     - 0.2 to 173 ps
     - 42 to 51 ps
   * - ``scan_in[6:0]``
     - -295 to -162 ps
     - 285 to 398 ps
     - -174 to -82 ps
     - 162 to 239 ps
   * - ``scan_in[7]``
     - -63 ps
     - 128 ps
     - -38 ps
     - 76 ps
   * - ``rst_n``, ``rst_ring_n``
     - -318 ps, -53 ps
     - not checked
     - -200 ps, -38 ps
     - not checked

.. list-table::
   :header-rows: 1

   * - pins
     - clock to output at SS, early to late
     - clock to output at FF, early to late
   * - ``det_ready``
     - 703 to 818 ps
     - 408 to 469 ps
   * - ``clu_*`` outputs
     - 502 to 650 ps
     - 298 to 375 ps
   * - ``ring_out``
     - 354 to 415 ps
     - 204 to 239 ps
   * - ``scan_out[6:0]``
     - 534 to 722 ps
     - 317 to 463 ps
   * - ``scan_out[7]``
     - 235 to 268 ps
     - 141 to 161 ps

Clock-to-output is given at the budget's 5 fF. Some scan outputs leave through
long wires from their last flops.

How the models are made and used:

- ``write_timing_model`` gives the structure of each model (pins, arcs and the
  insertion delays). It counts a port's driving cell into the arcs, leaves out
  the derates, and misses the resistance of long output wires in its tables.
  So every setup and hold figure and every output table is taken from full STA
  of the routed layout with the extracted parasitics, 5% OCV and the SRAMs'
  10% derate, in the same session.
- Setup and hold are referred to the pin with the slew that the budget's
  ``BUFx4_ASAP7_75t_L`` gives there (``set_input_transition`` in the model's
  SDC). The SoC's timer adds its own driver and wire, as for any cell. Each
  input has one setup and one hold figure, the worst of rising and falling
  data.
- Output tables run from 5 to 80 fF of load on the pin. Output pins carry no
  capacitance in the models. Below 5 fF the timer extrapolates.
- The block's OCV is in the models, so the top sets its derates to 1.0 on the
  ``ascidian`` instance. Clock uncertainty is not in the models.
- Hold at the outputs needs the early library:
  ``read_liberty -max ascidian_FF.lib`` and
  ``read_liberty -min ascidian_FF_early.lib`` in OpenSTA, and likewise at SS.
- Clocks are propagated at the top. With an ideal clock, OpenSTA takes the
  model's insertion delay off its arcs.
- The resets are asynchronous at the pins and enter two-flop synchronisers, so
  they carry setup arcs only, and the top normally times them as the block
  does (a wire bound, no hold).

Resets
------

``rst_n`` resets the core and ``rst_ring_n`` the register ring. Both are active
low, asynchronous at the pins, synchronised inside the block and act
synchronously, so the reset's own clock must run while it is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - after release
   * - ``rst_n``
     - 8 cycles of ``clk``, ``clk`` running
     - the 256-cycle clear pass runs, and ``det_ready`` rises 261 or 262
       cycles after ``rst_n``; with ``clk_ring`` running, the ring sends its
       written thresholds again before that, so the first frame uses them
   * - ``rst_ring_n``
     - 8 cycles of ``clk_ring``, ``clk_ring`` running
     - commands at the first 3 edges of ``clk_ring`` are ignored; the reset
       thresholds are sent to the core as by an update at the third edge

The release order is free. Either reset may come alone, and both may be
asserted and released together in any order. A core reset leaves the ring's
thresholds alone, and a ring reset leaves the frame in progress alone. No port
takes a transfer while the logic behind it is in reset. The interface
specification, section Resets, gives the port behaviour cycle by cycle, and the
specification, section Reset lengths and effects, what each reset clears.

Register ring
-------------

The thresholds come over a daisy-chained register ring on ``clk_ring``:
``ring_in`` from the previous block of the ring, ``ring_out`` to the next one,
and the commands ``ring_shift`` and ``ring_update`` shared by all blocks. The
protocol (shift, update and capture, the 64-bit register and the transfer to
the core) is in the interface specification, sections Register ring and
Transfer to the core.

Scan
----

Eight chains, ``scan_in[i]`` to ``scan_out[i]``, one clock domain a chain:
chains 0 to 6 on ``clk`` and chain 7 on ``clk_ring``. ``scan_en`` is 1 in shift
mode, where both clocks run at 10 ns, and selects the clock gates' test enable.
The chains invert (the scan flop has only an inverted output), which the test
patterns must take into account. The timing models cover ``func`` mode only,
so the top times shift mode flat or with the block's ``shift.sdc``.

What the views were checked against
-----------------------------------

``make check-views`` runs the checks below on ``build/views`` and the final
layout they were written from, except the keep-out check, which the own checks
run on the final GDS (the views' GDS must be the same file).
``make check-views-selftest`` shows the LEF and timing checks failing on
copies with one fault each, and ``make check-selftest`` does the same for the
GDS and grid checks. The results below are those of the own checks of the
release run of Release 1.3, on its views and its final GDS and database. The
LEF and timing faults listed with them failed their checks on copies of the
views of Release 1.0 (``check-views-selftest``, 13 of 13 cases as expected).
The GDS and grid faults failed on copies derived from the placed database of
the release 1.1 build (``checks/selftest/run.sh``, 33 of 33 cases as
expected).

.. list-table::
   :header-rows: 1

   * - check
     - against
     - result
   * - LEF (``checks/views_lef.py``)
     - the final DEF: same pins, shapes, layers, directions and die size; the
       planned side and layer of every pin; no layer above M7; obstructions
       on M1 to M7 only, covering the outline except the keep-out and the
       openings at the pins; nothing in the keep-out
     - pass: 223 signal pins and 268 supply ends; fails on a pin on M8, a pin
       moved to the east edge, an M6 obstruction over the keep-out, an
       obstruction on an implant layer and a truncated file, and on the first
       version of the abstract (implant obstructions, keep-out covered)
   * - timing models (``checks/views_timing.py``)
     - full STA of the final database with its SPEF, at each corner: slack at
       every port with zero external delay, setup and hold, once at 5 fF and
       once at 30 fF on the outputs (between two points of the tables); the
       model is read in OpenSTA with its early library
     - pass at SS and FF: every timed port within 0.05 ps at 5 fF and
       within 1.0 ps at 30 fF, against a tolerance of 5 ps; fails on a model
       with the ``det_data`` setup 20 ps short, on the late model read as the
       early one, on the FF model given as SS and on a truncated model
   * - GDS layers (``check-gds-layers`` on ``build/views``)
     - no shape on V7, M8, V8, M9, V9 or Pad, and no layer outside the kit's
       map (the LEF/DEF map of the platform's ``asap7.lyt`` and the layers of
       its ``asap7.lyp``); the copy equals the final GDS
     - pass: no shape on V7, M8, V8, M9, V9 or Pad, every layer in the map
       (109 layer and datatype pairs), and the copy equals the final GDS;
       fails on a shape on M8, a shape on 26/0 and a missing file
   * - GDS keep-out (``check-gds-keepout`` on ``build/flow/final``)
     - no shape on any layer in the keep-out, fill included, the die outline
       aside
     - pass: no shape in the keep-out and none abutting it; fails on an M3
       box 1 um inside the northeast corner, on settings without
       ``keepout_size`` and on a missing file
   * - grid (``check-grid-tracks``)
     - M6 and M7 track share of the grid in the final database
     - pass: M6 18.4% (limit 20%), M7 29.8% (limit 30%)

The timing check shares the full STA setup with the model step, so it shows
that the Liberty files reproduce full STA when read by a timer, not that the
setup is right. That rests on the sign-off run. Not checked by these views'
checks:

- the netlists against the layout (``signoff`` proves the final netlist equal
  to the synthesized one; the netlist with supply pins is checked by nothing);
- the SPEF beyond its being read by the timing check;
- input slews other than the budget driver's (setup and hold are single
  figures), and output loads below 5 fF or above 80 fF;
- ``shift`` mode and the typical corner, for which there is no model;
- antenna data, which the abstract does not carry.

Any figure through an SRAM rests on its typical-only model and is an estimate.
