Release 1.3: the threshold resend after a core reset
====================================================

Release 1.3 changes the RTL of Release 1.2 in one place. After a core reset
alone, a frame whose first beat was taken within about 30 cycles of
``det_ready`` rising was clustered with the reset thresholds instead of the
ring's written set.

Cause and fix
-------------

A core reset loads the core's next-frame set with the reset values, and the
ring sends its written set again once it sees ``core_ready`` rise. On the
RTL of Release 1.2, ``core_ready`` rose with the end of the 256-cycle clear
pass, in the same cycle as ``det_ready``. The ring saw it through its
synchroniser and launched the transfer, and the request crossed back through
the core's synchroniser, so ``next_thresholds`` took the written set only
after the port was open. ``ingest`` copies ``next_thresholds`` at a frame's
first beat, so a frame started in that window ran on the reset values. The
bench's core reset run never saw it, because it read the ring status twice
before it played a frame.

``core_ready`` now rises 16 cycles of ``clk`` after the synchronised reset
ends (``e23398d``). The reset of minimum length (8 cycles) and the 16 cycles
keep it low for at least 24 cycles, 30 ns, so the ring at 100 MHz samples it
low at least once and always sends again. A probe simulation over core resets
starting in each cycle of a transfer and of an earlier resend, at seven ring
phases, gave ``det_ready`` at 261 cycles after ``rst_n`` rises and the resend
in ``next_thresholds`` at most 69 cycles after it. A second simulation, with
synchronisers that resolve either way and about 150,000 random resets, found
no frame on a stale set, and three sentences of the documents that were not
true in every case, which were corrected.

The new second part of ``test=reset_core`` takes a probe frame on a written
set with ``min_pts`` = 63 right after a core reset of minimum length, with its
first beat 0 to 120 cycles after ``det_ready`` rises, and after a reset
starting in each cycle of a transfer and of a resend. On the RTL of Release
1.2 it fails at its first frame::

   ERROR frame dense_bin:1 on a set with no core point, first beat 0 cycles after det_ready record 0: expected last 1 data 00000009000000000000000000000000, got last 0 data 00005009a000000a0000000000000000
   BENCH FAIL

There offsets 0 to 27 and 32 failed, as did the transfer steps 25 to 63 and
most resend steps. On the mended RTL it passes in 3.0 s of Verilator time.
It first ran as a thirteenth bench run, which sign-off's design check
refused::

   fail bench/runs: 13 runs (at most 12)

so it became part of ``test=reset_core`` (``9d05c8c``).

Attempts
--------

The netlist changed by 87 cells (53,785, 6,902.5 um^2, 45.82% in the frozen
outline), and the flow met two faults on it. Two earlier starts (``e23398d``
and ``ab9dd09``) were stopped in their first stages, to add the bench case
and then to fold it into ``test=reset_core``.

- ``9d05c8c`` stopped in the tree stage::

     Error: cts.tcl, 61 invalid command name "NULL"

  The far-load step looked for a buffer's input pin on every driver, and for
  the first time it had to split a net driven by a clock gate
  (``u_output.gated_clk``). It also skipped every net without a driving cell,
  and in this placement the ring's clock gate and registers stood about 88 um
  north of the ``clk_ring`` pin, which drove the ring's root buffer there
  directly. The tree stage with the first fault mended read
  ``worst slew 120.3 ps at clkbuf_0_clk_ring/A, 2 over 100 ps``. A port's
  location now stands for the driver and any non-buffer driver gets the root
  buffer type (``2c68e20``). The stage then read 85.0 ps at worst, none over
  the bar.
- ``2c68e20`` ran through and ended ``SIGNOFF PASS ascidian: 28 passed``,
  but one own check failed. Its ECO's second round found three sorted-store
  banks (5, 4 and 0) behind the window, at 41.6 to 42.9 ps of lead at SS,
  with BUFx12 drivers already, and removed their trims. The estimate after
  the removal, on wires that no longer matched, was no guide::

     eco 2: SRAM target 416.3 ps at SS, 0 pins delayed, 0 drivers enlarged, 3 trims removed
     eco 2: trimmed: SS registers' mean 476.3 ps, SRAM clock lead 46.4 to 81.4 ps
     check-sram-lead: FAIL g_sorted\[1\].u_sorted_ram.u_macro/clk leads by 44.1 ps at SS, outside 45 to 75 ps

  The other eleven own checks passed. A trim stage is about 36 ps at the
  pin, more than the 30 ps window, and all six west banks hang from
  ``sram_clock_south_west``, whose wire to its trims takes 52 ps at SS. A trim now goes only where the estimate keeps
  the pin in the window, and otherwise the branch buffer that feeds it
  becomes a BUFx16f (``b472252``), a change of master that the extracted
  wires time exactly. A BUFx12 trim in place of the BUFx4 gained only
  1.6 ps. The second round rerun on that build's first-round database read
  ``SRAM clock lead 50.1 to 69.3 ps`` at SS and 26.2 to 47.0 ps at FF.

Release run
-----------

The fifth start (``b472252``, clean clone, eight threads, in one go) is
the release run. It took 116 minutes to the views, for part of the time
beside the fourth start's sign-off and a CI run, 20 minutes of sign-off
and 13 of own checks. Every stage up to the ECO's second round logged the
same figures as in the fourth start. That round now gave::

   eco 2: SRAM target 416.3 ps at SS, 0 pins delayed, 1 drivers enlarged, 0 trims removed
   eco 2: trimmed: SS registers' mean 476.3 ps, SRAM clock lead 50.1 to 69.3 ps

Detailed routing ended with no marker. Sign-off and the own checks ended::

   SIGNOFF PASS ascidian: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-sram-lead: PASS every SRAM clock pin inside its lead window at SS and FF in build/flow/final/ascidian.odb
   check-clock-slew: PASS ... tree cell inputs SS 88.7, FF 85.4, TT 84.9 ps, within the 100 ps bar
   own-checks: 12 passed, 0 failed

The ``clk_ring`` port's far-load buffer (``clock_far_2``) now feeds the
ring's root buffer, whose input reads 21.9 ps at SS, and the buffer's own
input 48.4 ps. ``signoff run signoff/ascidian.toml --release`` on the same
build (25 minutes) then ended ``SIGNOFF PASS ascidian: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, the recorded figures
included. ``runs/signoff.csv`` was recorded by the
release run, and the pictures in ``runs/`` were drawn from it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.2 (``3ee5438``)
     - Release 1.3 (``b472252``)
   * - synthesized cells
     - 53,872 (6,898.3 um^2)
     - 53,785 (6,902.5 um^2)
   * - setup at SS
     - +8.7 ps
     - +11.8 ps
   * - hold at SS / FF
     - +20.5 / +8.0 ps
     - +11.4 / +5.7 ps
   * - overflow at global routing
     - 0 (16.10%)
     - 0 (15.90%)
   * - router markers
     - 0
     - 0
   * - IR drop VDD / VSS
     - 2.45% / 2.55%
     - 2.45% / 2.56%
   * - worst tree cell input at SS
     - 91.2 ps
     - 88.7 ps
   * - clock-pin slew at TT
     - 59.1 ps
     - 41.0 ps
   * - register skew on ``clk`` at SS / FF
     - 84.6 / 64.2 ps
     - 115.3 / 74.1 ps
   * - largest skew inside a gated subtree at SS
     - 78.6 ps
     - 90.2 ps (the expander's)
   * - SRAM clock lead at SS / FF
     - 47.8 to 70.5 / 36.1 to 51.5 ps
     - 50.1 to 69.3 / 26.2 to 47.0 ps
   * - port-register skew at SS
     - 38.9 ps
     - 42.5 ps
   * - instances
     - 62,618
     - 62,467
   * - power on the workload
     - 151.2 mW
     - 151.2 mW
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Not checked
-----------

- The bench runs ``clk`` and ``clk_ring`` at a fixed ratio and phase, so the
  crossings are exercised at one phase. The probe and the random simulation
  above covered others, without metastability in the probe.
- Half of the transfer and resend steps of the new bench part run on the
  reset values, where only a stale set, not this fault, can show.
- The ECO trial (``make eco-trial``) was not repeated on this database; it
  last ran on the database of Release 1.2 (``3ee5438``).
