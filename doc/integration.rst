Ascidian-RDC integration notes
==============================

Ascidian-RDC is one flat hard macro, ``ascidian``, for the seven-layer stack of
the SoC (signals on M2 to M7, no M8 or M9). These notes give what the chip
integration needs: clocks, resets, pins, supply, the keep-out and the views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
     - source in the SoC
   * - ``clk``
     - ``clk``
     - 1.25 ns
     - 10 ns
     - fabric clock, taken 1:1 from the LPDDR5-6400 command clock
   * - ``clk_ring``
     - ``clk_ring``
     - 10 ns
     - 10 ns
     - register ring clock, asynchronous to ``clk``

The two clocks are asynchronous. The block has its own synchronisers for the
threshold transfer and the status, so the integration needs no constraint
between the clocks beyond the block's own. Port budgets count from the mean
clock arrival at the block's registers, so the clock tree of the top balances
to that arrival (the abstract's clock latency).

Resets
------

``rst_n`` (core) and ``rst_ring_n`` (ring) are active low and asynchronous at
the pins. Each is synchronised inside the block and acts synchronously, so its
clock must run while it is low. Minimum lengths are 8 cycles of the reset's own
clock. The ports are quiet while a reset acts, as the interface specification
states. Either reset may come alone.

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge
   * - detection link
     - ``det_valid``, ``det_data[63:0]``, ``det_last``, ``det_ready``,
       ``rst_n``
     - west, middle band
   * - cluster link
     - ``clu_valid``, ``clu_data[127:0]``, ``clu_last``, ``clu_ready``
     - east, below the keep-out
   * - clocks, ring and scan
     - ``clk``, ``clk_ring``, ``rst_ring_n``, ``ring_in``, ``ring_shift``,
       ``ring_update``, ``ring_out``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - south, in the gaps of the macro row

Every data pin has a register next to it. Inputs are timed with a
``BUFx4_ASAP7_75t_L`` driver, and every port carries a 5 fF load.

Supply
------

``VDD`` and ``VSS`` enter only as M7 straps at the north and south edges, and
the block pins are the ends of those straps. The top's grid lands on them from
M7 (the block uses M7 up to its outline) or from a layer above in the SoC's
stack. The block's static IR drop is counted against the whole 3% budget,
because it is one level.

Keep-out
--------

The 20 x 20 um northeast corner of the block is free of cells and of metal on
every layer, power grid and pins included. It holds the SoC's process and
temperature monitor, which the top places and routes there.

Scan
----

Eight chains, ``scan_in[i]`` to ``scan_out[i]``, one clock domain a chain.
``scan_en`` is 1 in shift mode, where both clocks run at 10 ns, and selects the
clock gates' test enable. The chains invert (the scan flop has only an inverted
output), which the test patterns must take into account.

Views
-----

``make views`` writes the hand-off views from the final database: GDS, an
abstract LEF for the seven-layer stack, Liberty timing models for the slow and
fast corners (each written in a session of its own), the final netlist, SPEF
for each corner, and the SDC of both modes. The technology setup script that
derives the seven-layer technology from the installed kit is part of the
hand-off.
