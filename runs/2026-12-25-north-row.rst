SRAM clock-pin slew: the mirrored north row
===========================================

The release run (``6b588b7``) passed sign-off, whose ``clocks`` check judges
the register clock pins only, but 9 of the 21 SRAM clock pins read over 60 ps
at TT in the own check, worst 89.0 ps at ``g_raw[6]``. Every one of them was
in the north row. Two trials on that layout had missed: a BUFx12 driver
(80 ps) and a route at double width and spacing on M5 to M7 (101.5 ps). This
third attempt moves the driver next to the pin.

Cause
-----

Each SRAM has all its signal pins on one vertical edge, read data at the
bottom and the clock 0.3 um from the top. The south row sits at R0 and MY,
so its clock pins face the middle band at the mouth of each pin channel. The
north row sat at R0 and MY as well, which put its clock pins 42 um (84 um for
the label macros) up a channel that has no rows, with the driver at the
mouth. The slew at each SRAM clock pin at TT, read on the release run's
database with its SPEF:

===========================  =========  =========================
pins                         driver     slew at TT
===========================  =========  =========================
sorted, queue, sums (south)  BUFx6f     29.6 to 30.9 ps
sorted 0, 1, 5 (south)       BUFx12     20.5 to 24.1 ps
raw 0 to 7, histogram        BUFx6f     55.4 to 89.0 ps
label 0 and 1                BUFx6f     67.9 and 59.8 ps
===========================  =========  =========================

Attempts
--------

**All of the north row mirrored about x** (``a5541f5``, ``2a57268``). MX and
R180 bring the clock, enables and address to the mouth. The review of the
change found that the mirrored pins lay half an M4 pitch (24 nm) off the
tracks, so the first run was stopped at global routing and the row was
lowered onto the tracks. The second run (``2a57268``, eight threads) reached
global routing with far more wire than the release run:

=================================  ===============  ==================
at global routing                  release run      north row mirrored
=================================  ===============  ==================
HPWL after detailed placement      422,830 um       461,748 um
extra congestion iterations        6                45
wire length                        632,770 um       734,228 um
usage, all layers                  15.90%           18.66%
setup WNS before repair            -269.4 ps        -656.4 ps
setup TNS before repair            -57,664 ps       -205,728 ps
hold WNS before repair             -93.6 ps         -375.5 ps
=================================  ===============  ==================

The worst path started at a register whose clock arrived at 886 ps against
581 ps at its capture register, because the clock net took a detour out of
the congested region. Routed once with no congestion iterations, the layout
had 13,125 overflows, 12,506 of them horizontal and almost all over the two
label macros (x 196 to 238 um, y 96 to 132 um). Of the 438 nets in the
overflowed cells over label 0, 330 were logic nets and 106 label read or
write data. Mirrored, the label macros' write-data pins come level with the
top of the middle band, and the placer put the logic that drives them on
both sides of the pair, so those nets crossed the macro bodies on the few M6
tracks between the grid's straps. The HPWL of the nets at the north-row pins
showed the same shift:

==================  ===========  ==================
north-row nets      release run  north row mirrored
==================  ===========  ==================
read data           22,737 um    67,179 um
write data          38,286 um    20,854 um
address             7,861 um     3,997 um
all other nets      295,157 um   311,826 um
==================  ===========  ==================

**Label channel doubled** (working tree after ``2a57268``). A 17.28 um
channel between the label macros, without rows, still left 9,793 overflows,
8,881 of them horizontal over the label bodies, and global routing again ran
past 43 extra iterations. It was stopped.

**Histogram and raw store mirrored, label macros at R0 and MY with a BUFx16f**
(``765adfc``, ``1c82636``). The label pair returns to the placement that
routed clean in the release run. Its 84 um clock wire is driven harder
instead. On the release run's layout and SPEF, with only the driver changed:

==========  ==========  ==========  ==============
driver      label 0     label 1     raw 6 (for comparison)
==========  ==========  ==========  ==============
BUFx6f      67.9 ps     59.8 ps     89.0 ps
BUFx12      59.9 ps     51.9 ps     80.2 ps
BUFx16f     57.4 ps     49.4 ps     77.7 ps
BUFx24      56.3 ps     48.4 ps     76.5 ps
==========  ==========  ==========  ==============

The first run of ``765adfc`` stopped in detailed placement (``DPL-0036``,
at seven and at eight threads): the global placer had put
``u_reduction.lane_y[91]_reg`` at (102.1, 10.2) um, 34 um deep in the pin
channel between sorted banks 0 and 1, beyond the legalizer's reach of 100
rows (27 um). Placement blockages over every channel (``86fb403``) changed
nothing, since the placer already counts the row-less channels as blocked
(3,195 dummy instances): the register landed on the same spot, and the
blockages were taken out again. ``1c82636`` gives the first legalization the
60 um reach that the later stages already have.

Result
------

The run of ``1c82636`` (a clean ``make signoff`` at seven threads, in one go)
met the slew target on every SRAM clock pin and missed setup:

==================================  ===============  ==================
                                    release run      ``1c82636``
==================================  ===============  ==================
SRAM clock-pin slew at TT           20.5 to 89.0 ps  29.5 to 41.6 ps
global routing, extra iterations    6                20 (17.87% usage)
wire length at global routing       640,333 um       708,826 um
setup WNS at SS, extracted          +13.0 ps         -92.0 ps
hold WNS at SS, extracted           +5.5 ps          +8.5 ps
hold buffers                        1,293            2,296
router markers after the ECO        0                1
register clock-pin slew at TT       42.4 ps          82.4 ps (2 pins over)
worst slew                          287.8 ps         357.3 ps (10 pins over)
==================================  ===============  ==================

Sign-off on that run failed ``slack`` (-92.0 ps, 123 of 13,862 endpoints,
-8,541 ps in all), ``clocks`` (2 register clock pins over 60 ps at TT) and
``electrical`` (10 pins over 320 ps).

The worst path runs between two expander registers (``u_expander.in_pass_reg``
to ``held_labels[252]_reg``) whose clocks arrive 220 ps apart: the launch
branch has a leaf buffer of 120 ps on 10 fF and a branch buffer of 106 ps on
39 fF, where the clock routes around the congestion east of the label pair
came out long. The ECO's first round added 608 hold buffers, and its setup
repair found nothing to do against a skew of that size (one cell resized in
the second round). Global routing used 17.87% of the resources against 16.05%
in the release run. Which nets filled the region east of the label pair in
this run was not read.

The run of ``3982c82``, which hangs the label drivers on the row net, was
started alongside and stopped in global routing once the setup miss of
``1c82636`` was read. It has the same placement and tree as ``1c82636`` apart
from the label branch, so it could not have removed the expander's skew.

The mirrored north row meets the clock-pin slew target at the price of
setup, so it was withdrawn, and the flow is again the release run's. The
target stays open with the release run's figure (89.0 ps at ``g_raw[6]``),
after three attempts:

====================================================  ===================  ============================
attempt                                               worst SRAM pin slew  other effect
====================================================  ===================  ============================
BUFx12 driver on the worst pin (release layout)       80.2 ps              none
north-row pin nets at double width on M5 to M7        101.5 ps             12 router markers
histogram and raw store mirrored, label BUFx16f       41.6 ps              setup -92.0 ps at SS
====================================================  ===================  ============================

What was not tried: rows in the north channels next to the clock pins (the
grid would need straps that reach them), and a floorplan with the raw store
mirrored and the expander moved away from the label pair. The SRAM clock
branch with the label drivers on BUFx16f alone gives 57.4 and 49.4 ps at the
label pins on the release layout, which does not help the raw store.

The own check ``check-clock-slew`` now fails where a register or macro clock
pin is over 60 ps at TT, instead of reporting the macro pins only. Run on the
release run's build afterwards it ends::

   check-clock-slew: FAIL 9 register and macro clock pins of clk over the 60 ps bar at TT in func (worst 89.0 ps at g_raw[6].u_raw_ram.u_macro/clk) and 1 more

and the item stands in ``signoff/pending`` with that figure.

Its self-test (``make check-selftest`` on the release run's placed and routed
databases) passed 28 of 28 cases and the floorplan part 4 of 4. The new case
gives the check a plain tree whose leaves read 93.9 ps at TT, and the check
fails it.
