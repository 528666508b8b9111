Release run
===========

The closure run (``ddf11b1``, ECO on ``b40e504``) ended ``SIGNOFF FAIL`` on
slack and electrical, all of it from the ECO stage's full reroute. This record
covers the ECO's last rework, tried on the closure run's routed layout, and
the release run that followed: ``make signoff SIGNOFF_ARGS=--record`` at eight
threads in a clean clone, with ``build/`` empty.

ECO routing
-----------

On the closure layout the extraction of the detailed route read setup
-31.7 ps at SS (57 endpoints, ``u_expander.in_pass_reg`` to ``held_labels``)
and hold -7.6 ps at FF. The repair met both with 3 Vt swaps, 13 slew buffers
and 490 hold buffers, and the full global and detailed reroute after it moved
setup to -52.6 ps and hold to -14.6 ps at sign-off. The path's launch and
capture clocks differ by 135 ps inside the expander's gated tree (0.563 ns at
``in_pass_reg``, 0.428 ns at ``held_labels[225]_reg``), so its slack follows
the wires of a long path closely, and a new route of every net moves it.

The ECO now keeps the wires of every net whose pins, cells and places the
repair left alone. It notes each routed net's pins (instance, pin, master,
place, orientation) before the repair and destroys the wires of the nets where
they differ afterwards. The incremental global route is opened before any
edit, so that each new net gets guides. The first trial of this, at six
threads on the closure layout, stopped once::

   [ERROR DRT-1231] Pin u_neighbour.g_lane\[4\].u_lane.entry\[155\]_reg/SE
   does not have access point

The router computes access points only for the pins of the nets it routes, and
this flop's scan enable net was ripped up beside a new hold buffer. The stage
then destroyed that instance's nets and called ``detailed_route`` again in the
same session, as the closure flow did. That route began with the stopped
one's markers and kept exactly 1,410 of them through 64 iterations (237
shorts on M2, 170 on M3, 96 on M6, and spacing and end-of-line markers).
The incremental ECO of ``1c0f4ac`` retried in the same way, which is the
likely cause of its 570 markers; that run was not repeated to confirm it.

Routing therefore runs in a session of its own (``eco_route.tcl``) on the
saved, repaired database. When it stops on a pin without access, the instance
is listed, and a new session destroys its nets' wires and routes again. The
same trial then went from 2,017 markers after the first iteration to 182, 157,
3 and 0 in nine minutes. The first round routed 1,149 nets (574 of them kept
their driver but lost wires, the rest were new), against 57,697 in the
closure run.

A second round extracts again and repairs at 3 ps margins. On the trial it
found nothing to repair:

=================================  ============  ==============  ============
extraction                         setup at SS   hold (SS, FF)   hold misses
=================================  ============  ==============  ============
closure layout, before the ECO     -31.7 ps      -7.6 ps         15 FF, 2 SS
closure run, after full reroute    -52.6 ps      -14.6 ps        72 FF
trial, after the first round       +13.0 ps      +5.5 ps         0
=================================  ============  ==============  ============

``signoff run --only slack,electrical,routing,parasitics,clocks`` on the
trial's layout read +12.97 ps of setup and +5.52 ps of hold, with no slew
pin over its limit and no router marker or open net.

SRAM clock lead on the extraction
---------------------------------

The closure flow trimmed the SRAM branch on the global routes only. On the
extraction of the closure layout the lead at SS was 44.5 to 78.6 ps, outside
the window of 45 to 75 ps at both ends. Each ECO round now gives a pin ahead
of the window a BUFx4 in front of its BUFx6f driver, and a pin behind it a
BUFx12 in place of the driver. On the same extraction that gave 45.3 to
71.7 ps (2 pins delayed, 3 drivers enlarged). On the trial's routed layout
``g_sorted[5]`` then read 44.9 ps, with a BUFx12 already and two trims in
front of it, so a pin in that state now loses one trim. The second round did
that, routed its one net, and the extraction then read 45.6 to 71.8 ps at SS
and 20.2 to 40.3 ps at FF (window 5 to 45 ps), with setup and hold unchanged.

Release trial
-------------

With the ECO of ``9bd5c66``, the complete ``make signoff`` ran once in a clean
clone at eight threads. Through detailed routing it repeated the closure run
exactly (global route after repair -16.3 ps, the same detailed route with
537,853 um of wire and no marker), and its ECO gave the figures of the trial
above. Sign-off failed only on the pending rows, which no longer had anything
under them::

   fail pending/setup/func/SS: nothing fails under the pending row
   ascidian:slack:setup/func/SS: remove the row
   SIGNOFF FAIL ascidian (not signed off): 26 passed; failed: slack, electrical

Setup was +12.97 ps at SS (``u_expander.decide_position[0]_reg`` to
``prefetch_mask[14]_reg``), hold +5.52 ps at SS and +9.14 ps at FF, the worst
slew 287.8 ps of 320, and all nine own checks passed. The pending rows were
removed (``6b588b7``), and the SRAM lead of this layout (44.9 ps on
``g_sorted[5]``) led to the trim removal of ``9de441c`` and to the own check
``check-sram-lead``, which fails on this layout and was added after it.

The release run
---------------

``make signoff SIGNOFF_ARGS=--record`` at eight threads in a clean clone of
``6b588b7``, with ``build/`` empty, in one go (79 minutes to the views, 18 for
the sign-off). Up to the ECO's second round it repeated the release trial
exactly. That round removed one trim buffer in front of ``g_sorted[5]``'s
clock driver and routed its one net::

   eco 2: SRAM target 388.3 ps at SS, 0 pins delayed, 0 drivers enlarged, 1 trims removed
   eco 2: trimmed: SS registers' mean 448.3 ps, SRAM clock lead 45.6 to 71.8 ps

   SIGNOFF PASS ascidian: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

=================================  ==============  ==============  ===============
figure                             first pass      closure run     release run
=================================  ==============  ==============  ===============
setup WNS at SS (extracted)        +4.7 ps         -52.6 ps        +13.0 ps
hold WNS at SS / FF                -14.5 ps at FF  -14.6 ps at FF  +5.5 / +9.3 ps
slew over 320 ps                   12 pins         8 pins          0 (worst 287.8)
IR drop VDD / VSS                  3.95% / 3.78%   1.39% / 1.45%   1.39% / 1.45%
V6 spacing markers                 53,411          0               0
router markers / open nets         1 / 0           0 / 0           0 / 0
clock-pin slew at TT (registers)   77.6 ps         43.7 ps         42.4 ps
port-register skew at SS           60.0 ps         27.6 ps         27.1 ps
SRAM clock lead at SS (extracted)  not designed    44.5 to 78.6 *  45.6 to 71.8
hold buffers                       8,151           1,223           1,293
instances with taps and macros     69,922          61,321          61,392
power on the workload              152 mW          151 mW          151 mW
=================================  ==============  ==============  ===============

\* on the detailed route before the ECO, which did not trim then.

``signoff run signoff/ascidian.toml --release`` on the same build then ended
``SIGNOFF PASS ascidian: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, the recorded figures included.

Instances by class: 51,858 synthesized cells, 187 tie cells, 3,985 taps, 594
clock-tree cells, 1,293 hold buffers (560 of them from the ECO), 3,271 repair
buffers, 183 port buffers and 21 macros. All nine own checks of the run passed,
and ``runs/signoff.csv`` was recorded by it.

What was not met or not checked:

- ``check-clock-slew`` reads 89.0 ps at TT on the worst SRAM clock pin
  (``g_raw[6]``) and 9 of the 21 SRAM pins over 60 ps, all in the north row.
  The check reports the typical-corner bar without failing on it, and the
  sign-off's ``clocks`` check judges the 6,093 register clock pins only
  (42.4 ps). The pins sit about 43 um up their pin channels from drivers at
  the channel mouths, and the release run's SPEF gives the worst pin's net
  1.38 kohm and 7.8 fF of wire. Two trials did not meet 60 ps. On the release
  trial's layout, a BUFx12 in place of each BUFx6f took the worst pin only to
  80.2 ps. On the release run's layout, the 11 north-row pin nets rerouted
  with a rule of double width and spacing on M4 to M7 and clock layers M5 to
  M7 read worse, 101.5 ps at ``g_raw[6]``, and left 12 router markers. The
  driver must therefore move close to the pin (rows in the north channels, or
  macros turned so that their clock pins face the core).
- The raw-store bank 6 write-enable mutant still survives (29 of 30).
- ``check-sram-lead`` was written after this run and run on its final database
  and SPEF afterwards: PASS, 45.6 to 71.8 ps at SS and 20.2 to 40.3 ps at FF,
  and its self-test passed all three cases on this layout. It had failed on
  the release trial's layout (44.9 ps).
