SRAM clock-pin slew: the clock strip
====================================

After three attempts the SRAM clock-pin slew at TT stood in
``signoff/pending``: 9 of the 21 SRAM clock pins over 60 ps in the release
run, worst 89.0 ps at ``g_raw[6]``, all in the north row. The pins lie at the
north end of their pin channels, 42 um (84 um for the label pair) from the
nearest row, and the release run's SPEF gives the worst pin's wire 1.38 kohm
and 7.8 fF. With the 25 fF pin that wire alone sets the slew, whatever drives
it. The mirrored north row of the third attempt brought the pins to the
channel mouth but broke the routing next to the label pair.

Fix
---

The fourth attempt keeps the release floorplan and lowers the north row by
2.16 um (``a7da411``). Of the eight rows between the row and the core edge,
the four next to the macros fall in the macro halo and the other four form a
clock strip, kept free of logic by a soft placement blockage. Each north
clock pin gets its BUFx6f in the strip, about 2 um from the pin. The strip is
45 M4 pitches, so the pins stay on the tracks. The north margin M6 pair no
longer reaches the SRAM M5 straps, and the strip's rails take the core's M5
straps. The change was reviewed (design review, rows 33 to 38).

Runs
----

**First run** (``a7da411``, clean clone, eight threads). Placement, tree and
routing matched the release run (global routing without overflow, 0 router
markers after detailed routing). On the first ECO round's extraction every
SRAM clock pin read 20.4 to 31.9 ps at TT and at most 46.4 ps at SS, and
``check-clock-slew`` passed with 51.1 ps at the worst register pin. The
second ECO round stopped::

   [ERROR DPL-0033] detailed placement checks failed.
    sram_clock_trim_7 (BUFx4_ASAP7_75t_L) overlaps sram_clock_pin_1 (BUFx6f_ASAP7_75t_L)

That round removed a trim and then added one, which took the freed name with
the same master. The ECO compares names and masters to find new cells, so the
new trim counted as unchanged, was locked at its driver's location and never
legalized. Trim numbers now continue above the highest in the database
(``6bd90d5``).

**Second run** (``fe9c464``, clean clone, eight threads) went through in one
``make signoff``. Sign-off ended ``SIGNOFF FAIL ascidian (not signed off): 27
passed; failed: slack``, and two own checks failed:

- Hold, 65 port endpoints at every corner and in both modes, worst
  -41.1 ps (``scan_in[0]`` to ``u_reduction.lane_y[57]_reg/SI``, and the
  ``det_data`` inputs of ``u_ingest.beat_data``). The port delays count from
  the register that ``at_mean_arrival`` finds nearest the mean clock arrival
  when the SDC is read. The ECO read the SDC before the SPEF and picked a
  register of the expander whose extracted arrival is late, so on the same
  database it read ``det_data`` hold at +35.3 ps at SS where sign-off read
  -33.4 ps, and left these paths alone. With the SPEF read first it reads
  -33.2 ps (``8daabca``). The release run's ECO had the same order and met
  hold by chance.
- ``check-sram-lead``: three north-west pins (raw 2, raw 3, histogram) led by
  82.7 to 84.6 ps at SS against the window of 45 to 75 ps. The second ECO
  round's extraction had read 40.3 to 75.0 ps. Its trims changed pins of the
  north-west trunk, which carried the 45 um risers, so the whole trunk was
  routed again and every pin on it moved. A BUFx6f at the foot of each north
  riser now drives it alone, and a trim changes only its own pin's nets
  (``9113ba3``).
- ``check-scan``: chain 0 did not flush (36 of 64 bits wrong). A probe of
  every flop of the chain found the shift broken at the first stages of two
  synchronisers, data-dependently, which is a race in the zero-delay
  simulation between a deep, gated clock branch and a shallow one. With the
  kit's flop models given 0.1 ns from clock to output, every chain flushed on
  the same netlist. The scan check now builds its models that way; the
  layout's shift paths are held to hold at SS and FF by sign-off.

Everything else passed in that run, among it ``electrical`` (worst slew
287.6 ps), ``clocks`` (51.1 ps at the worst register pin at TT, port skew
22.5 ps), ``drc``, ``routing`` and ``ir`` at 2.45% (VDD) and 2.55% (VSS),
worst under the label pair, against 1.39% and 1.45% in the release run. The
lost M5 join to the north margin pair costs about 1.1 points of the 3% budget.

**Third run** (``9113ba3``, clean clone, eight threads). The clone was
advanced to ``ac30955`` after the flow stages and before the own checks; that
commit adds the proofs, the scan check's clock-to-output delay and documents,
and changes no input of a flow stage. With the SPEF read first, the first ECO
round saw the 65 port hold misses at SS and repaired them, and its second
round found no hold miss at either corner. Sign-off ended::

   SIGNOFF FAIL ascidian (not signed off): 27 passed; failed: clocks
   fail slew/func/TT: 146.4 ps (at most 60), u_expander.held_labels[80]_reg/CLK; 7 of 6093 pins over

Every own check passed except ``check-clock-slew``, which fails on the same
7 register pins: ``check-sram-lead`` (45.6 to 69.9 ps at SS, 16.6 to 34.6 ps
at FF), ``check-scan``, ``check-four-state``, the floorplan of the routed
layout, the views and ``make proofs``. The 7 pins hang on one leaf of the
expander's tree, ``clknet_leaf_36_u_expander.gated_clk``, whose 16 sinks lie
on both sides of the label pair (x 187.7 to 246.1 um, y 112.9 to 116.9 um).
Its route over the pair has 5.0 kohm and 21.5 fF in this run's SPEF against
2.5 kohm and 15.2 fF in the second run, where the same leaf read within the
bar. The label risers now run up the channel between the label macros, which
that leaf crosses. Not tried yet: a leaf that keeps its sinks on one side of
a macro, or a repair of such a leaf in the ECO on the routed database. The
item stands in ``signoff/pending``.

=====================================  ==============  ==============  ==============
                                       release run     second run      third run
=====================================  ==============  ==============  ==============
worst SRAM clock pin at TT             89.0 ps         31.9 ps *       31.2 ps
worst register clock pin at TT         42.4 ps         51.1 ps         146.4 ps
setup at SS                            +13.0 ps        +12.4 ps        +14.3 ps
hold at SS / FF                        +5.5 / +9.3 ps  -41.1 ps        +9.5 / +5.5 ps
SRAM clock lead at SS                  45.6 to 71.8    53.3 to 84.6    45.6 to 69.9
static IR drop, VDD / VSS              1.39 / 1.45%    2.45 / 2.55%    2.45 / 2.55%
hold buffers                           1,293           1,259           1,603
=====================================  ==============  ==============  ==============

\* on the first run's first ECO extraction.
