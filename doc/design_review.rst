Design review
=============

The plan was reviewed before design work by three independent reads that had
only the requirements and the plan, and a second review of the plan added four
cases. Each finding below gives the failing case, its severity, the fix and the
test or run that covers it. Bench runs are named by their plusargs
(``test=worst`` and so on) and run in every CI landing. Where a fix changed the
architecture, the changed plan is the Ascidian-RDC specification, and the
findings of the second review are its review.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 10 30 30 26

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - serious
     - A 2,048-point chain cluster: each pop waits for the previous pop's push,
       and with the successor read late and pushed through the queue macro a
       pop takes 7 to 10 cycles, so the frame overruns 24,576 cycles.
     - The neighbour pass stores each point's mask; a pop reads the mask and
       takes its successor from it, a push bypasses an empty queue, and a pop
       starts every five cycles wherever the successor lies.
     - ``test=directed`` (chain and interleaved frames, each against the
       budget formula)
   * - 2
     - serious
     - The installed macro models OR each write into the old word and drive X
       when ``ce_in`` is low, so three detections in one bin count to 3 for 2
       and a clear writes nothing.
     - ``signoff`` corrects the model in its simulations, and our own
       simulations use the corrected models in ``tb/models``. Every read word
       is registered in the cycle it arrives and no word is read before it is
       written.
     - every bench run; gate simulation from random starts (``signoff``
       gatesim); the four-state simulation
   * - 3
     - serious
     - 19 detections in one bin where arrivals 0 and 15 coincide: the even/odd
       split puts them 17 positions apart, so they are noise.
     - The specification fixes the order inside a bin and the model uses it.
     - ``test=directed`` (dense-bin frame against the model)
   * - 4
     - serious
     - A frame whose points are all noise sends no record, so ``det_ready``
       never rises and the receiver gets no ``clu_last``.
     - Every frame ends with a trailer carrying ``clu_last``, the cluster count
       and the flags; ``det_ready`` rises when it has been taken.
     - ``test=directed`` (one-detection and all-noise frames)
   * - 5
     - moderate
     - With 256 clusters the overflow is known only after 255 records have
       left.
     - The overflow flags are only in the trailer.
     - ``test=limits`` (255- and 256-cluster frames)
   * - 6
     - moderate
     - x = +32,767 and x = -32,767 in one bin: a 16-bit difference wraps, so the
       points become neighbours.
     - Differences are 17 bits, squares 32 bits, the sum 33 bits.
     - ``test=directed`` (coordinate extremes)
   * - 7
     - serious
     - After two ring updates the toggle is back at 0; a core reset alone then
       leaves the core on reset values while the ring reads back others.
     - A four-phase handshake, and the ring sends its written set again
       whenever it sees the core come up and when its own reset ends. The
       core comes up 16 cycles after its reset, so the resend lands before
       ``det_ready`` rises (row 64).
     - ``test=reset_core``, ``test=reset_ring`` (after odd and even numbers of
       updates), ``test=reset_both``
   * - 8
     - serious
     - A core reset after 1,000 detections leaves counts in both copies, and the
       next full frame overwrites sorted positions.
     - Every core reset ends with a 256-cycle clear of both copies;
       ``det_ready`` stays low until it is done.
     - ``test=reset_core`` (reset mid-ingest and mid-expansion, then a full
       frame); gate simulation from random starts
   * - 9
     - serious
     - A unit whose clock gate is closed at reset keeps random register values.
     - Each gate's enable is ORed with its domain's synchronised reset, and the
       minimum reset length covers the gate and the deepest pipeline.
     - ``test=reset_both`` (minimum length); gate simulation from random starts
   * - 10
     - moderate
     - An odd histogram copy in the queue macro could only be cleared after
       expansion, delaying ``det_ready`` by about 200 cycles.
     - The odd copy lives in the label store's spare words and is cleared in
       the back half.
     - ``test=workload`` (back-to-back frames)
   * - 11
     - serious
     - Static IR drop with the grid on M6 and M7 alone and 96 mW of macros is
       about 4.4%.
     - Tall macros stay out of the keep-out column, M5 straps run over the
       macro rows, and cell power is counted.
     - IR on the floorplan's grid (run record of the trial netlist); ``signoff``
       ir on every full run
   * - 12
     - moderate
     - 254 small clusters closing 17 cycles apart: a 67-cycle divider builds a
       backlog of about 12,700 cycles.
     - The output takes at most 16 cycles a record, and the budget formula
       counts 16 cycles a cluster where that dominates.
     - ``test=limits`` (small-cluster frame against the formula)
   * - 13
     - moderate
     - LANES chosen only to land near 50,000 instances: 9 or 10 lanes save no
       cycle.
     - LANES is 8, 11 or 12, chosen from the projected final instance count.
     - cell count of the first synthesis, in the run records
   * - 14
     - moderate
     - A 2,048-bit window bus across the middle band uses 93% of the free M6
       tracks.
     - The window is spread over the lanes; entries move between neighbouring
       lanes, each lane next to its sorted bank.
     - congestion map of the trial placement
   * - 15
     - moderate
     - The first drawing stacked the two 84 um macro pairs 4 um apart.
     - The pairs are staggered in x, away from the keep-out column.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 10 30 30 26

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 16
     - serious
     - Sixteen interleaved chains whose only neighbours are at p - 16 and
       p + 16. With lane queries the successor is found in the third read, a
       pop takes seven cycles and the frame takes 25,427 cycles.
     - Expansion uses the masks stored by the neighbour pass, so every pop
       takes five cycles.
     - ``test=directed`` (interleaved frame against the budget formula)
   * - 17
     - serious
     - A queue entry of a first position and an 8-bit mask cannot hold p + 16,
       and a pop needed six accesses of the queue port in five cycles.
     - One queue word a pop, holding the popped position and its 32-bit push
       mask: one write a pop and one read an entry.
     - ``test=directed`` (interleaved frame, whose pushes are all at p + 16);
       ``test=queue_full``
   * - 18
     - serious
     - A one-detection frame followed at once by another: ``det_ready`` rose
       when the trailer was taken, before the histogram was cleared.
     - ``det_ready`` rises only when the trailer has been taken and both copies
       are clear.
     - ``test=short_frames`` (back-to-back one- and two-detection frames)
   * - 19
     - serious
     - With the queue full, two overlapping pops update one label word from
       stale copies and a pending mark is lost.
     - No longer possible: labels take 4 bits, 33 positions lie in two words
       read and written in one cycle, and the next pop reads only after the
       previous write-back, so no read sees a stale word.
     - ``test=queue_full`` (a frame that fills the queue, with consecutive pops
       in one label word)

Review of the reworked grid
---------------------------

The grid was changed after the first full pass, so the change was worked
through in the same way: by hand arithmetic of the supply path and by three
analysed attempts on the placed database (run record of the first full pass).

.. list-table::
   :header-rows: 1
   :widths: 4 10 30 30 26

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 20
     - serious
     - The planned grid (M6 and M7, M5 only over the macro rows) drops 3.95%
       at the workload's power on the routed layout, because the middle band's
       current climbs 88 um of M7 that gives each net only 12% of the width.
     - M7 in pairs at the full 30%, M5 straps over the lanes (17% of M5
       there) and wide M5 over the SRAMs, M6 across the core and in the die
       margins.
     - release run: ``signoff`` ir; the flow's IR figure on the placed grid
   * - 21
     - moderate
     - The new M5 straps take 17% of the lanes' north-south tracks and fill M5
       over the SRAMs, so SRAM pin wiring must climb in the channels; the
       placement's congestion estimate rose from 1.098 to 1.144.
     - None needed: global routing converged without overflow (16.05% of
       the resources; M5 10.9%, M6 13.5%).
     - release run: global-route congestion report

Review of the first full pass
-----------------------------

The routed layout of the first full pass was read against its own sign-off
run. The findings and their fixes are answered by the release run, a clean
``make signoff`` whose record gives the figures (run record of the release),
and the causes by the run record of the closure.

.. list-table::
   :header-rows: 1
   :widths: 4 10 30 30 26

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 22
     - serious
     - The SRAM clock pins were balanced to the registers' mean (477 to
       571 ps against 497 ps at SS), not to the registers that talk to them.
       The late ones gave the hold misses at FF on SRAM data inputs and most
       of the hold buffers.
     - The SRAMs get a clock branch of their own, trimmed to a lead of
       60 ps +-15 at SS ahead of the registers' mean, derived from the
       macro's setup and hold and the paths into and out of it
       (specification, section Clock tree).
     - release run: SRAM leads at SS and FF after global routing and on the
       extracted layout in each ECO round; hold misses on SRAM inputs by class
   * - 23
     - serious
     - 8,151 hold buffers, about one instance in eight.
     - The causes are removed by class: the SRAM lead (row 22), scan chains
       reordered after the tree so that neighbours share a leaf buffer,
       gated subtrees balanced at their gates, and no hold repair on the tree
       builder's estimate. A 5 ps margin at global route, the rest on
       extracted parasitics in the ECO stage.
     - release run: hold buffers by stage and endpoint class
   * - 24
     - moderate
     - Port-register skew of 60 of the 62.5 ps allowed leaves no margin for
       the grid change.
     - Gated subtrees balanced to the latest one after the tree.
     - release run: sign-off clocks, port skew at SS, TT and FF
   * - 25
     - moderate
     - The committed grid was not the grid of the judged layout, so figures
       of the old grid stood for the committed flow.
     - The release run routes and judges the committed grid from a clean
       checkout; the README gives only that run's figures.
     - release run: sign-off ir and drc
   * - 26
     - minor
     - One clock-buffer size (BUFx12) for root, trunk and leaves.
     - The tree builder chooses BUFx4 to BUFx12 by load, BUFx12 at the root
       and the SRAM trunks, BUFx6f for each SRAM pin and BUFx4 for delay.
     - release run: sign-off clocks (slew at TT); clock cells by size in the
       closure record

Review of the mirrored north row
--------------------------------

After the release run the north macro row was mirrored about x, so that the
SRAM clock pins come to the mouth of their pin channels, next to a row for
their driver. The changed plan was reviewed in the same way as the first
one, against the macros' LEF and Liberty views. Rows 27 and 32 changed the
attempt, which then kept the label macros at R0 and MY. Its run met the
clock-pin slew and missed setup by 92 ps, so the change was withdrawn and
the plan is again the release run's (run record of the mirrored north row).
The rows are kept with the run that answered them.

.. list-table::
   :header-rows: 1
   :widths: 4 10 30 30 26

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 27
     - moderate
     - The label pair puts 534 pins through one 8.64 um channel, 104% of
       its vertical tracks at the mouth. Mirrored, the label read data would
       leave from the far end of the channel, next to the die edge.
     - The label macros stay at R0 and MY. Mirrored, their write-data nets
       overflowed the global router across the macro bodies, and a channel
       of twice the width did not cure it (run record of the mirrored north
       row). A BUFx16f drives their clock pins instead.
     - run of ``1c82636``: global routing without overflow, SRAM clock-pin
       slew 29.5 to 41.6 ps at TT
   * - 28
     - moderate
     - The lead at FF was derived without the 5% OCV, so short inputs next to
       the mouth need 9 to 16 ps of added delay at the expected lead of
       30 ps, and mirroring takes the wire delay off the north-row address
       and enables.
     - None to the lead. Hold is repaired on the extracted layout, and the
       hold buffers are counted by endpoint class.
     - run of ``1c82636``: hold met at SS and FF after the ECO, 2,296 hold
       buffers
   * - 29
     - moderate
     - The grid crosses the monitor keep-out, and cut back there the M7
       straps of that strip are fed from the south only.
     - Already in the flow: the grid is cut back at the keep-out, no strap
       enters the keep-out column from the north (integration notes,
       section Supply), and the routed layout's drop includes that strip.
     - own floorplan check on the routed layout (keep-out free of metal);
       sign-off ``ir``
   * - 30
     - minor
     - The histogram counting loop runs from the macro's read data through
       the incrementer back to its write data, so the lead cancels, and
       mirrored the count bits leave 39 to 42 um up the channel.
     - None needed: every read word is registered in the cycle it arrives
       (specification, section Memories), so no path runs from one SRAM to
       another.
     - sign-off ``slack`` (setup at SS)
   * - 31
     - minor
     - The 80 ps ceiling of the lead at SS rests on slack figures taken
       before the change.
     - The window of 45 to 75 ps stays, and setup on the SRAM inputs is
       read on the new layout.
     - run of ``1c82636``: SRAM clock lead 49.8 to 73.7 ps at SS on the
       extracted layout
   * - 32
     - minor
     - Mirrored about x, every pin of a north macro lies 24 nm, half an M4
       pitch, off the tracks.
     - Mirrored macros were lowered onto the tracks (``2a57268``), and the
       floorplan check of the attempt failed a macro whose clock pin was off
       them.
     - runs of ``2a57268`` and ``1c82636``

Review of the clock strip
-------------------------

The fourth attempt at the SRAM clock-pin slew keeps the release floorplan but
lowers the north row by 2.16 um, so that a strip of rows above it takes a
driver next to each north clock pin. The changed plan was reviewed in the
same way, against the macros' LEF and Liberty views, by hand calculation.
The measured figures are from the first run of the change (``a7da411``,
after its first ECO round) unless a row names another. On the last run of the
change (``ac30955``) the SRAM clock pins read 22.4 to 31.2 ps at TT, the lead
45.6 to 69.9 ps at SS and 16.6 to 34.6 ps at FF, and the drop 2.45% (VDD) and
2.55% (VSS).

.. list-table::
   :header-rows: 1
   :widths: 4 10 30 30 26

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 33
     - serious
     - The 45 um risers now hang on the half-row trunk nets, so the north
       drivers' inputs see an estimated 135 to 232 ps at TT and up to
       251 ps at SS.
     - The 60 ps bar is on register and macro clock pins, the SDC sets no
       clock-path transition, and the other tree pins are held to the
       Liberty limit by sign-off's ``electrical``. Measured in the first run,
       the north driver inputs saw 98.8 to 100.2 ps at TT and at most
       106.6 ps at SS. That run also showed a second fault of the structure:
       a trim in the last ECO round rerouted a whole half-row trunk with its
       risers and moved the other pins on it by about 8 ps, out of the lead
       window. A BUFx6f at the foot of each north riser now drives it alone
       (``9113ba3``).
     - ``check-clock-slew`` (worst tree pin), ``check-sram-lead``, sign-off
       ``electrical``
   * - 34
     - serious
     - A BUFx6f driving the 25 fF pin gives about 69 ps at SS, so the bar
       cannot be met at the slow corner.
     - None needed: the bar is the specification's 60 ps at TT, as in
       sign-off's ``clocks``. Measured, the SRAM pins see 20.4 to 31.9 ps at
       TT and at most 46.4 ps at SS.
     - ``check-clock-slew`` at TT
   * - 35
     - moderate
     - The risers are wire delay, which does not shrink at FF like the cell
       delays, so after a trim at SS the label pins could lead by less than
       5 ps at FF and need hold buffers on their inputs.
     - None to the branch. The ECO trims on the extracted layout, and the
       FF lead is read on the final layout.
     - ``check-sram-lead`` at SS and FF; FF hold misses by class after each
       ECO round (none left after the second)
   * - 36
     - moderate
     - Without the M5 join to the north margin pair the north row's current
       crosses 2.16 um more on M7, about 2 to 3 mV more drop per rail, and
       the plan named no M5 over the strip.
     - The core's 0.216 um M5 straps cover every row outside the macro rows,
       the strip included (specification, section Power grid). The flow's
       estimate at placement reads 6.13% and 6.22% against 5.52% and 5.46%
       on the release floorplan.
     - sign-off ``ir`` on the routed layout
   * - 37
     - minor
     - The legalizer ignores the soft blockage, so buffers on the north
       macros' address and enable pins, which lie within 5 um of the strip,
       can land in it beside the clock drivers.
     - Accepted. The blockage only keeps the global placer's logic out, and a
       buffer on a north pin is best placed there.
     - own floorplan check on the routed layout (cells legal, taps within
       reach)
   * - 38
     - minor
     - The plan called the 2.16 um between the row and the core edge four
       rows, where it holds eight, and did not state the halo.
     - The specification now gives the halo and the strip's four rows
       (``fe9c464``).
     - own floorplan check in CI

Review of the leaf split
------------------------

After the tree is built, a leaf whose registers lie on both sides of a macro
is split, and the far group gets a copy of the leaf buffer fed from a branch
on its own side (specification, section Clock tree). The change was reviewed
against the tree of the frozen netlist at ``8_cts``. The measured figures are
from the clean run of ``a381da5``.

.. list-table::
   :header-rows: 1
   :widths: 4 10 30 30 26

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 39
     - moderate
     - The copy takes its clock from another leaf's branch, so the far group
       no longer arrives with its former neighbours. A path between the two
       groups of one leaf, which had almost no skew, now carries the skew of
       two branches.
     - The feed is taken at the same depth under the same clock gate, and
       the gated subtrees are balanced and the scan chains ordered after the
       split. Hold and setup are repaired on the extracted layout. Measured,
       setup is +10.2 ps at SS and hold +9.6 ps at SS and +9.5 ps at FF.
     - sign-off ``slack`` in both modes at SS and FF
   * - 40
     - minor
     - A net that straddles a macro with no leaf of its depth beyond it is
       left as it is. On the frozen netlist this is a BUFx12 delay buffer of
       the root whose two clock-gate loads stand 173 um apart.
     - Accepted. Its loads are the two gates' clock inputs, behind their
       delay buffers once the subtrees are balanced. They have no 60 ps bar,
       and sign-off holds them to the Liberty slew limit.
     - sign-off ``electrical``; ``check-clock-slew`` reads every tree pin

Review of the spare plan
------------------------

Release 1.2 puts 66 spare clusters into the base layers (specification,
section Spare cells). The plan was read for where a cluster hurts placement,
routing, timing or the grid, and against the flow steps that touch its cells.
Rows 41 and 42 stopped the first trial runs of the plan at detailed
placement, and row 43 was found by reading the stitcher. All three were fixed
before the release run. The measured figures
are from the release run (``3ee5438``) unless a row names another.

.. list-table::
   :header-rows: 1
   :widths: 4 10 30 30 26

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 41
     - serious
     - The scan stage ties every SI to one net, but the tie repair of the
       placement stage gives each flop its own tie before the spares are
       added, so a spare flop found no scan tie and the stage stopped.
     - A spare flop takes the CLK, SE and SI nets of the nearest core
       register. The stitcher then puts it on a chain and the tree builder
       on that register's leaf.
     - stitch log (5,985 flops on the core chains, 66 of them spares);
       ``check-scan`` flushes every chain of the final netlist
   * - 42
     - serious
     - ``global_connect`` skips ``dont_touch`` cells, so the 726 gates and ties
       of the clusters had no supply and the placement stage stopped
       (1,452 supply pins off VDD and VSS).
     - The supplies of every spare are joined when it is created.
     - supply check at the end of every stage; sign-off ``grid``
   * - 43
     - moderate
     - A spare flop has its D tied, so the reset sets it and the stitcher
       could end a chain on it. A later change that uses the flop gives it a
       D that the reset may not set, and that chain's ``scan_out`` would be
       unknown after reset in functional mode.
     - The stitcher never ends a chain on a spare flop.
     - four-state simulation of the final netlist
   * - 44
     - moderate
     - A cluster is 5.35 um of one row. Placed after global placement, it
       pushes the logic under it aside, in the lanes' dense band too, and
       legalization lengthens wires there.
     - The clusters take 95 um^2, 0.2% of the core. Every tile puts its
       cluster at the legal place nearest its centre, and the legalizer
       spreads the displaced cells. Setup after placement repair and in
       sign-off is compared with Release 1.1 in the run record.
     - sign-off ``slack`` (setup +8.7 ps at SS, hold +8.0 ps at FF)
   * - 45
     - minor
     - Each tie net reaches 21 inputs within 5 um on M1 and M2, and each
       spare flop adds a clock and two scan wires, so a cluster adds local
       demand on the lower layers.
     - Accepted. 66 clusters add about 1,400 pin connections to about
       200,000.
     - global route overflow (none, 16.10% of the capacity used) and the router's markers
       (0 after detailed routing and after each ECO round) in the release run; ``make pictures`` congestion map
   * - 46
     - minor
     - Each spare flop is one more sink on its region's leaf and one more
       flop in its chain, which loads the leaf and adds a shift path that
       may need a hold buffer.
     - Accepted. The leaves take at most 16 registers, and shift paths are
       repaired with the functional ones.
     - ``check-clock-slew``; sign-off ``slack`` in shift mode
   * - 47
     - minor
     - The spares draw current where no logic needs it.
     - Accepted. Their inputs are tied, so only the 66 flops switch, with
       their clock.
     - sign-off ``ir`` (2.45% on VDD, 2.55% on VSS)
   * - 48
     - minor
     - A spare flop hangs on the clock gate of its nearest register, which
       may not be the gate that a later change needs.
     - The change moves the flop's CLK to a leaf net of the needed gate
       nearby, on metal alone (specification, section Spare cells).
     - the ECO trial (run record)
   * - 49
     - moderate
     - The 66 spare flops are state that the RTL lacks, and the spare gates
       have open outputs.
     - Accepted. No spare drives a port or a register, so equivalence and
       gate simulation see only dead logic and chain flops.
     - sign-off ``equiv``, ``rtl`` and ``gatesim`` on the final netlist
   * - 50
     - moderate
     - A repair or ECO step could resize, buffer or remove a spare, or
       connect a load to its output.
     - Gates, ties and tie nets are ``dont_touch``, every spare is fixed, and
       the instance check fails on a lost, resized, moved or loaded spare.
     - ``check-instances`` (seen failing on a copy with four faulty spares)

Review of Release 1.2
---------------------

The items of Release 1.2 beside the spares, each with the run that covers
it. Unless a row names another, the run is the release run (``3ee5438``).
Rows 61 to 63 were found in the first release run (``487c1b0``).

.. list-table::
   :header-rows: 1
   :widths: 4 10 30 30 26

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 51
     - moderate
     - The floorplan derived the die from the synthesized area on every run,
       so a resynthesis moved the die, the rows and the pins after the
       outline was frozen.
     - The die is a constant (313.20 x 177.12 um), and the floorplan stage
       stops when the netlist no longer gives 46% +- 1% in it. With the
       target set to 40% it stopped with "the netlist gives 45.75%
       utilization in the frozen outline, outside 40% +- 1%".
     - the floorplan stage; ``check-floorplan-final`` holds the die size
   * - 52
     - moderate
     - The keep-out in the GDS was inspected once and held by no check, and
       the keep-out's placement blockage reached the GDS on 26/0, outside
       the kit's map.
     - The stream step no longer draws placement blockages.
       ``check-gds-keepout`` fails on any shape in the keep-out, fill
       included, and ``check-gds-layers`` on a layer outside the map. Both
       failed on the Release 1.1 GDS and on derived faulty copies.
     - own checks on the release GDS
   * - 53
     - moderate
     - Sign-off read 147.8 ps of register skew on ``clk`` at SS, and the worst
       setup path ran between two expander registers 68 ps apart, with no
       stated figure for the tree.
     - The specification states the skew the tree is built for (section
       Clock tree, Skew): 160 ps globally at SS, 100 ps inside a subtree
       whose registers span more than 125 um, 25 ps inside the others.
     - ``make clock-report`` on the release run (84.6 ps globally at SS,
       78.6 ps at most inside a wide subtree, 19.6 ps inside the others)
   * - 54
     - moderate
     - Tree cell inputs had no bar. The SRAM branch's south row driver read
       162.7 ps at SS behind a 164 um root net.
     - Bar of 100 ps at every corner and mode, met by the branch root between
       the rows and the far-load step (specification, section Clock tree).
     - ``check-clock-slew`` (91.2 ps at SS at worst; in the first release run one pin read 117.2 ps, row 62)
   * - 55
     - minor
     - Row 40: a root delay buffer with two clock gate loads 173 um apart.
     - Covered by the bar. The far-load step moves one of the two loads to a
       new buffer placed toward it.
     - ``check-clock-slew``
   * - 56
     - moderate
     - On the release netlist the far-load step put three repeaters in series
       beside the expander gate's feed, where the label pair left no row
       between the driver and its load. The expander's subtree came out 70 ps
       late and every other subtree was padded to match (43 gate delay
       buffers, a register mean of 538 ps at the tree stage).
     - A split whose new buffer would stand within 10 um of its only load is
       skipped. The first release attempt was stopped after its tree stage,
       and the tree stage rerun on its netlist gave 5 gate delay buffers and
       a mean of 467 ps.
     - cts stage log of the release run (register mean 470.2 ps at SS after the tree stage, 6 gate delay buffers)
   * - 57
     - moderate
     - With the shorter branch wires the SRAM lead at FF rose above the
       5 to 45 ps that the specification accepted (36.8 to 56.1 ps on a
       detail-routed trial).
     - The FF window is 5 to 75 ps. A larger lead at FF costs only the hold
       of the read paths, which keep 111 ps at 75 ps (specification,
       section SRAM clock arrival). The SS window is unchanged.
     - ``check-sram-lead`` (47.8 to 70.5 ps at SS, 36.1 to 51.5 ps at FF)
   * - 58
     - moderate
     - Sign-off's ``rtl`` compared 447 register next states over random
       cycles only, among them the cluster count and overflow flag, which
       sat behind a retimed entry and never moved there.
     - The expander holds bit 63 of ``eligible`` as the constant 1, and the
       retimed entry is gone (specification, section RTL freeze).
     - sign-off ``rtl`` (129 of 20,444 compare points on random cycles, ``u_output.vmean_square`` among them, with no note of unmoved registers)
   * - 59
     - minor
     - The layout picture drew every layer at once and showed little beyond
       the macro outlines.
     - ``make pictures`` draws the placement by unit with the spare clusters,
       the grid on M5 to M7, the IR drop of each rail and the congestion.
     - ``runs/*.png`` from the release run
   * - 60
     - moderate
     - The base had never been tried with a metal-only change.
     - A throwaway patch was mapped onto spares and routed on metal alone on a
       scratch copy of a routed database (run record).
     - ``make eco-trial`` and ``signoff/eco_trial.toml`` on the databases of both release runs: ``frozen``, ``placement`` and ``routing`` pass; ``make eco-trial-timing`` reads the release base's slacks unchanged (run record)
   * - 61
     - serious
     - On the Release 1.2 netlist the router took the sorted store's read data
       east under the south row, to reduction registers in the southeast
       corner, and left shorts in the die margin, where the SRAM M5 strap
       ends and the M6 pair leave no legal gap: three markers in the trial
       run, one short to VDD in the second release attempt (``3008860``),
       and four shorts against the obstruction with M5 alone blocked in the
       third (``77d4df4``).
     - The margin under the south row is blocked on M2 to M6 (``2cbeffb``),
       since no pin lies in it. That attempt kept two spacing faults between
       the blockage and the M4 wires of the queue's and the sums macro's
       lowest pins, which sit at the core edge, so below M5 the blockage
       stops 0.144 um short of it (``487c1b0``).
     - router markers, sign-off ``routing`` and ``lvs`` (0 markers, ``routing`` and ``lvs`` pass)
   * - 62
     - moderate
     - In the first release run the expander gate's feed still crossed the
       label pair, 73 um with no row between, where row 56's fix leaves it,
       and the balance buffer at the gate read 117.2 ps at SS. The tree
       builder had moved the gate into the channel between the two label
       macros, and the legalizer took it east of the pair.
     - A gate that the tree builder leaves off the rows goes back to its
       placed location, beside its enable logic, with the buffers it drives
       (``3ee5438``). The expander's gate stays west of the pair, and its
       subtree's first level crosses the pair from a BUFx12.
     - ``check-clock-slew`` (that crossing reads 73.1 ps at SS, the worst tree input 91.2 ps)
   * - 63
     - moderate
     - The stitcher ended the ring chain on ``u_config_ring.held[34]_reg``,
       which its reset analysis counts as set, holding both resets at once.
       In the four-state run the core reset ends first, the threshold
       handshake stays unknown, and ``scan_out[7]`` reads unknown after
       reset.
     - A chain that holds a reset register ends on it (``3ee5438``): chain 0
       on ``rst_reg`` and chain 7 on ``rst_ring_reg``.
     - ``check-four-state`` and ``check-scan`` on the final netlist (pass)

Review of Release 1.3
---------------------

The RTL change of Release 1.3 was worked through the same way: the failing
case step by step on the RTL, then the reset and transfer cases of the
interface specification against the changed core side, with a random reset
simulation whose synchronisers resolve either way. Rows 65 and 66 were found
by the flow on the changed netlist.

.. list-table::
   :header-rows: 1
   :widths: 4 10 30 30 26

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 64
     - serious
     - A written set with ``min_pts`` = 63, a core reset alone of 8 cycles,
       then a frame of six identical detections whose first beat is taken in
       the first cycle of ``det_ready``: one cluster of six points, where the
       written set gives none. ``core_ready`` rose with ``det_ready`` at the
       end of the clear pass, so the resend came 35 to 40 cycles after the
       port was open and such a frame ran on the reset values.
     - ``core_ready`` rises 16 cycles after the core reset, long enough for
       the ring to sample it low after a reset of minimum length. Without an
       update or ring reset in between, the resend reaches the next-frame set
       at most 69 cycles after ``rst_n`` rises, and ``det_ready`` rises after
       261 (specification, section Reset lengths and effects).
     - ``test=reset_core``, its frames taken right after a reset (fails on
       the RTL of Release 1.2)
   * - 65
     - moderate
     - The changed netlist placed the ring's clock gate and registers 88 um
       north of the ``clk_ring`` pin, which drove the ring's root buffer
       directly: 120.3 ps at ``clkbuf_0_clk_ring/A`` at SS after the tree.
       The far-load step skipped nets without a driving cell, and it stopped
       on the first clock gate output that it had to split.
     - A net driven by a clock port or a clock gate gets its far loads split
       like a buffer's (specification, section Clock tree).
     - ``check-clock-slew`` on the release run (``clkbuf_0_clk_ring/A``
       21.9 ps at SS, the worst tree input 88.7 ps)
   * - 66
     - moderate
     - In the ECO's second round three sorted-store banks had 41.6 to 42.9 ps
       of SRAM clock lead at SS, under the 45 ps floor, with BUFx12 drivers
       already, and lost their trims. The step could not predict the removal
       on the old wires (it printed 81.4 ps), and on the routed result bank
       1, whose trim stayed, read 44.1 ps (``check-sram-lead`` failed).
     - A trim goes only where the estimate keeps the pin in the window;
       otherwise the branch buffer above the trim becomes a BUFx16f, a change
       of master that the extracted wires time exactly (specification, section
       SRAM clock arrival).
     - ``check-sram-lead`` on the release run (50.1 to 69.3 ps at SS)
