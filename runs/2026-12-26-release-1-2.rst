Release 1.2: spare cells and a frozen outline
=============================================

Release 1.2 is a base-layer change of Release 1.1. It adds 66 spare clusters
(792 cells) after global placement, takes the die as a constant, keeps bit
63 of the expander's ``eligible`` mask as the constant it is, streams the GDS
without the placement blockages, bars the slew at the tree's own cells and
blocks M5 in the die margin under the south SRAM row. The specification gives
each change (sections Spare cells, RTL freeze, Clock tree and Power grid).

Trial runs
----------

The plan went through three trial runs on the Release 1.1 netlist before it
reached routing, all from the same database after global placement::

   Error: detail.tcl, 29 spares: no scan_si_low net
   Error: detail.tcl, 40 1452 supply pins are not on VDD or VSS, such as spare_0_tie/VDD spare_0_tie/VSS ...

The first came from the placement stage's tie repair, which gives every
flop's SI a tie of its own before the spares are added, so the scan stage's
shared tie net is gone. A spare flop now copies the CLK, SE and SI nets of
the nearest core register. The second came from ``global_connect``, which
skips ``dont_touch`` cells, so the spares' supplies are now joined when they
are created. The third trial (``560b564``, with the RTL change, without the
tree's slew bar) ran through sign-off. It placed 66 clusters with every
register within 17.6 um of one, closed at +11.7 ps of setup and +6.9 ps of
hold in the flow's last ECO round, and failed two sign-off items. LVS found
a short, and the router had left three markers, all on M5 in the die margin
under the south SRAM row::

   fail shorts: 1 shorts: VDD to g_sorted[4].u_sorted_ram.rdata[36] to g_sorted[4].u_sorted_ram.rdata[40]
   violation type: Short  srcs: net:g_sorted\[4\].u_sorted_ram.rdata\[36\] net:VDD  bbox = (213.0240, 0.9490) - (213.0480, 1.0330) on Layer M5

Those read-data nets run from the sorted store's bank 4 to reduction
registers in the southeast corner, under the south row, and the SRAM M5 strap
ends in the margin leave gaps narrower than the spacing a signal needs to
them. M5 in that margin is now blocked (``77d4df4``).

The slew bar inside the tree was tried on the Release 1.1 database from the
scan stitch on, through detailed routing. The worst tree cell input fell from
162.7 ps to 73.9 ps at SS, every register and macro clock pin kept its slew,
and the SRAM lead at FF rose to 36.8 to 56.1 ps, over the 45 ps that the
specification then accepted. The FF window was re-derived to 5 to 75 ps
(specification, section SRAM clock arrival).

The first release attempt (``c685a15``) was stopped after its tree stage.
The far-load step had put three repeaters in series beside the expander
gate's feed, where the label pair leaves no row between driver and load, and
every other subtree had been padded to match::

   cts: 1 of 1 loads of clock_far_net_2 moved to clock_far_net_11, worst slew 51.8 ps, farthest 80.3 um, buffer at (242.2, 115.8)
   cts: 1 of 1 loads of clock_far_net_2 moved to clock_far_net_16, worst slew 44.8 ps, farthest 77.9 um, buffer at (242.2, 114.5)
   cts: gate u_expander.u_clock_gate.u_icg, 1174 registers at 540.6 ps, latest subtree 540.6 ps, 0 delay buffers

A split whose new buffer would stand within 10 um of its only load is now
skipped (``3008860``). The tree stage rerun on the same netlist gave 5 gate
delay buffers and a register mean of 467 ps, against 43 and 538 ps.

The second attempt (``3008860``) met the tree's bar and read +4.9 ps of setup
and hold at global routing, but detailed routing ended with one short in the
margin under the south row, on the same net as in the trial::

   violation type: Short
      srcs: net:g_sorted\[4\].u_sorted_ram.rdata\[36\] net:VDD
      bbox = (215.1360, 0.9490) - (215.1600, 1.0330) on Layer M5

It was stopped in its ECO stage. The third attempt (``77d4df4``), with M5
blocked in that margin, read -51.3 ps of setup at global routing and ended
detailed routing with four shorts, now against the obstruction, on the same
read-data nets and one more::

   violation type: Short
      srcs: obstruction:  net:g_sorted\[4\].u_sorted_ram.rdata\[36\]
      bbox = (213.0720, 1.5250) - (213.0960, 1.6090) on Layer M5

The router was still taking those nets east under the row, through a margin
that holds the M6 pair and the M5 strap ends and no pin. It was stopped, and
the margin was blocked on M2 to M6 (``2cbeffb``). That fourth attempt read
+5.6 ps of setup and +4.7 ps of hold at global routing, and detailed routing
ended with two faults, now between the blockage and the M4 wires of the
lowest read-data pins of the queue and sums macros, which sit at the core
edge::

   violation type: Metal Spacing
      srcs: obstruction:  ...  net:sums_rdata\[0\]
      bbox = (274.2370, 2.1600) - (274.3440, 2.2080) on Layer M4

It was stopped too. Below M5 the blockage now ends 0.144 um, three M4
pitches, short of the core edge (``487c1b0``).

First release run
-----------------

The fifth attempt (``487c1b0``, clean clone, eight threads, in one go, 71
minutes to the views) closed. Detailed routing ended with no marker, and the
ECO's two rounds read +23.8 and +24.1 ps of setup and -4.6 and +8.6 ps of
hold on the flow's extraction. Sign-off ended::

   SIGNOFF PASS ascidian: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Ten of the twelve own checks passed. Two failed::

   check-four-state: FAIL unknown control outputs in 640 of 640 cycles, first at cycle 289: scan_out[7]=x (build/flow/final/ascidian.v)
   check-clock-slew: FAIL 1 tree cell inputs of clk over the 100 ps bar in func SS (worst 117.2 ps at gate_delay_2/A) and 5 more

- The stitcher ended the ring chain on ``u_config_ring.held[34]_reg``, 43.5 um
  from the serpentine end, where Release 1.1 ended it on ``rst_ring_reg``.
  Its reset analysis holds both resets at once and counts that flop as set.
- ``gate_delay_2`` is the balance buffer at the expander's clock gate. Its
  feed, ``clock_far_2`` at (169.1, 110.7) um, reached it across the label
  pair, 73 um with no row between. The routed net was 146 um long, 57 um of
  it on M2 and M3, round the south of the pair and up the strip east of it.

Both misses went to ``signoff/pending``, and ``signoff run --release`` was
not run on that build.

Cause and fix
-------------

A four-state simulation of the first run's netlist, with the ring flops
printed at each ring clock, showed why ``held[34]_reg`` stays unknown. The
bench holds each reset for 8 cycles of its own clock, so the core reset ends
long before the ring reset has passed its synchroniser. The core then loads
``acknowledge`` from a request that is still unknown, the core side's clock
gate enable (``request_synced ^ acknowledge``) goes unknown with it, and the
handshake never leaves X in simulation, although any two-valued start
settles. ``pending``, ``request`` and every ``held`` bit follow. The reset
register ``rst_ring_reg`` depends on its own reset port only, so a chain that
holds a reset register now ends on it (``3ee5438``). On the first run's
placement, the stitch stage then ended chain 0 on ``rst_reg`` and chain 7 on
``rst_ring_reg``, and both own checks passed on its database::

   check-four-state: PASS control outputs known in all 640 cycles checked, known from cycle 23, det_ready high from cycle 261
   check-scan: PASS 8 chains flush, lengths 855 855 855 855 855 855 855 174

The expander's gate had been placed west of the pair, beside its enable
logic, at (182.0, 94.5) um. The tree builder moves each gate to the middle of
its registers, 717 west and 457 east of the pair, which put it at
(220.9, 117.9) um in the channel between the two label macros, where no row
lies. The legalizer then took the gate and its root buffer east of the pair,
so the feed had to cross. The output unit's gate was left off the rows too,
over the sums macro's halo. The tree stage now returns a gate that it finds
off the rows to its placed location, and puts the buffers it drives that are
off the rows beside it::

   cts: u_expander.u_clock_gate.u_icg left off the rows at (220.9, 117.9), back at (182.0, 94.5)
   cts: clkbuf_0_u_expander.gated_clk placed beside it
   cts: u_output.u_clock_gate.u_icg left off the rows at (292.2, 71.1), back at (274.8, 91.3)
   cts: clkbuf_0_u_output.gated_clk placed beside it

The crossing is now the expander subtree's first level, driven by a BUFx12.
On the first run's netlist, from the stitch on, the global-route estimate put
the old crossing pin at 78.9 ps and the new one
(``clkbuf_1_1_0_u_expander.gated_clk/A``) at 65.0 ps.

Second release run
------------------

The sixth attempt (``3ee5438``, clean clone, eight threads, in one go, 77
minutes to the views, about 105 in all) is the release run. Detailed
routing ended with no marker, and the ECO's two rounds read -7.9 and +8.7 ps
of setup and -18.6 and +8.0 ps of hold on the flow's extraction. Sign-off
and the own checks ended::

   SIGNOFF PASS ascidian: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-four-state: PASS control outputs known in all 640 cycles checked, known from cycle 23, det_ready high from cycle 261 (build/flow/final/ascidian.v)
   check-clock-slew: PASS ... tree cell inputs SS 91.2, FF 80.9, TT 83.7 ps, within the 100 ps bar
   own-checks: 12 passed, 0 failed

The worst tree input is now ``clock_far_4/A``, a far-load buffer of the
reduction's subtree in the southeast corner, at 91.2 ps at SS. The expander's
crossing reads 73.1 ps there. Moving the gate also took the expander's
subtree from the latest to the middle of the tree, and the register skew on
``clk`` fell from 132.3 to 84.6 ps at SS (``make clock-report``). Setup is
tighter, +8.7 ps against +24.1 ps, on a path inside the expander
(``decide_position[0]_reg`` to ``queue_count[7]_reg``).

``signoff run signoff/ascidian.toml --release`` on the same build (12
minutes) then ended ``SIGNOFF PASS ascidian: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, the recorded figures included.
``runs/signoff.csv`` was recorded by the release run, and the pictures in
``runs/`` were drawn from it.

Effect of the spare plan
------------------------

Release 1.1 against the two release runs of Release 1.2. The RTL change and
the tree changes act on the same figures, so the table shows the release as a
whole.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.1 (``59d55d7``)
     - Release 1.2, first run (``487c1b0``)
     - Release 1.2, release run (``3ee5438``)
   * - utilization at the floorplan
     - 45.75%
     - 45.82%
     - 45.82%
   * - utilization routed (sign-off)
     - 47.7%
     - 47.9%
     - 47.9%
   * - instances without fill
     - 61,530
     - 62,566 (792 spares)
     - 62,618 (792 spares)
   * - setup at SS
     - +10.2 ps
     - +24.1 ps
     - +8.7 ps
   * - hold at SS / FF
     - +9.6 / +9.5 ps
     - +20.2 / +8.6 ps
     - +20.5 / +8.0 ps
   * - hold buffers
     - 1,463
     - 1,412
     - 1,523
   * - IR drop VDD / VSS
     - 2.45% / 2.55%
     - 2.45% / 2.56%
     - 2.45% / 2.55%
   * - global route capacity used, overflow
     - 15.95%, none
     - 16.13%, none
     - 16.10%, none
   * - router markers, deck violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - register skew on ``clk`` at SS (sign-off)
     - 147.8 ps
     - 132.3 ps
     - 84.6 ps
   * - worst input of a tree cell at SS
     - 162.7 ps
     - 117.2 ps (one pin; the next is under 100 ps)
     - 91.2 ps
   * - power on the workload
     - 151.1 mW
     - 151.2 mW
     - 151.2 mW

The spares take 0.2% of the core. Their effect cannot be told apart from the
tree's and the RTL change's in these runs. The trial run, with the spares
and the RTL change but the Release 1.1 tree, used 15.95% of the global route
capacity, as Release 1.1 did, and its placement stage legalized every cluster
within 4.6 um of its tie. The RTL change added 362 synthesized cells (0.07
points of utilization).


ECO trial
---------

``make eco-trial`` ran on a scratch copy of the first release run's routed
database (``487c1b0``, in ``build/eco_trial``, never the flow's folder). The throwaway patch of
``eco/trial/patch.tcl`` drives the reserved ``clu_data[3]`` from a register
that samples ``(clu_valid | clu_last) ~^ (clu_data[0] | (clu_valid &
clu_last))``. The stage mapped it onto the nearest free spares::

   eco: any      NAND2   spare_40_3       NAND2x1_ASAP7_75t_L     298.4   90.0    2.2
   eco: flagged  AOI22   spare_40_6       AOI22x1_ASAP7_75t_L     298.1   90.9    2.8
   eco: check    XNOR2   spare_40_8       XNOR2x1_ASAP7_75t_L     298.1   88.7    1.7
   eco: next     INV     spare_40_0       INVx2_ASAP7_75t_L       299.8   88.7    2.8
   eco: port     BUF     spare_27_9       BUFx4_ASAP7_75t_L       312.0   56.6   19.2
   eco: check_q  SDFH    spare_40_10      SDFHx1_ASAP7_75t_L      298.7   76.4   14.5
   eco: detailed route in 907 s, 0 markers, 0 antenna violations

The flop already hung on a leaf of ``u_output.gated_clk``, the gate of the
registers it samples, so its clock, scan enable and chain place stayed. It
routed 11 nets (``nets_rerouted`` 12 in sign-off). ``signoff run
signoff/eco_trial.toml --only frozen,placement,routing,antenna`` passed
``frozen`` (``base_layers``, ``pins`` and ``outline`` unchanged, 0 cells
added, resized or moved, 1 removed: the tie cell that held ``clu_data[3]``),
``placement`` and ``routing`` (0 markers). ``antenna`` has no rules in the kit.

What the stage needed: odb refuses to reconnect a ``dont_touch`` cell or net,
so the stage clears the flag on exactly the spares it uses and on their tie
nets, and checks that no other spare lost it. A port output needs a cluster's
one ``BUFx4``, here 19.2 um away. The spare plan did not have to change. An
earlier try of the stage on a trial database stopped once on a spare flop's
SE pin without an access point (DRT-1231), which the stage answers by routing
that cell's nets in a new session; on the release database no pin lacked
access.

The trial was repeated on a scratch copy of the release run's database
(``3ee5438``), the base of the next job. The spares and the patch are the
same, and the stage chose the same cells at the same places. Detailed routing
took 934 s with 0 markers, and ``signoff run signoff/eco_trial.toml --only
frozen,placement,routing,antenna`` passed again (``base_layers``, ``pins``
and ``outline`` unchanged, 0 cells added, resized or moved, 1 removed,
``nets_rerouted`` 12, 0 router markers).

``make eco-trial-timing`` then read the base and the result at SS and FF.
Its first reading of the base, -77.6 ps of hold at SS into
``u_config_ring.u_request_sync.first_stage_reg/SI``, disagreed with
sign-off's +32.0 ps on the same path. The script had extracted in place
without a process corner, and its clock branches came out up to 100 ps
fast. It now extracts as the flow's ECO stage does, writes the SPEF and reads
it back for each corner, and the base reads sign-off's figures::

   eco timing: base: setup WNS 8.7 ps, TNS 0.0 ps, hold WNS 8.0 ps
   eco timing: eco: setup WNS 8.7 ps, TNS 0.0 ps, hold WNS 8.0 ps
   eco timing: eco, patch setup slack at SS with scan_en held 593.6 ps, to clu_data[3]
   eco timing: eco, patch hold slack at FF with scan_en held 22.8 ps, to clu_data[127]_reg/SI

The patch leaves the block's worst slacks as they were.


Not checked
-----------

- ``signoff run --release`` was not run on the first run's build. On the
  release run's build it passed (``SIGNOFF PASS ascidian: 29 passed``).
- The ECO trial's result was judged by ``frozen``, ``placement`` and
  ``routing`` only, and its timing by the project's own script, not by
  sign-off's ``slack``.
- The effect of the spares alone was not measured apart from the tree and RTL
  changes.
- The first two trial runs and the four stopped release attempts were not
  taken to sign-off. Figures from them are the flow's own.

