Clock leaves across a macro
===========================

The last run of the clock strip (``9113ba3``, own checks at ``ac30955``) met
the SRAM clock-pin slew but failed sign-off ``clocks`` on 7 register pins::

   SIGNOFF FAIL ascidian (not signed off): 27 passed; failed: clocks
   fail slew/func/TT: 146.4 ps (at most 60), u_expander.held_labels[80]_reg/CLK; 7 of 6093 pins over

Cause
-----

The 7 pins hang on ``clknet_leaf_36_u_expander.gated_clk``. The tree builder
put 9 expander registers east of the label pair (x 242.7 to 246.1 um) and 7
west of it (x 187.7 to 190.0 um) on that one leaf, with the BUFx8 on the east
side, although the clusters are limited to 30 um. The label macros stand
between the two groups over y 88.8 to 172.8 um, and the registers sit at
y 112.9 to 116.9 um, so the leaf wire must run round the pair or cross it on
M6. Its route came out at 5.0 kohm and 21.5 fF in that run, and at 2.5 kohm
and 15.2 fF in the run before, where the same leaf passed. Every register on
the far side of such a leaf depends on how the router happens to cross the
macro.

A search of the tree at ``8_cts`` for leaves whose registers lie on both sides
of a macro found three: the expander leaf, and two leaves of the reduction
(``clknet_leaf_32`` and ``clknet_leaf_33``) that straddle the queue macro.

Fix
---

Right after the tree is built, ``split_leaves_at_macros`` (``a381da5``) finds
every buffer that drives only clock pins and whose pins lie on both sides of
a macro that stands wholly between two of them. The group on the far side of
the macro from the buffer moves to a copy of the buffer, placed at the
group's centroid and fed from the input net of the nearest leaf buffer of the
same clock gate and depth on that side. The copy therefore adds no stage, and
no wire crosses the macro. The gated subtrees are balanced and the scan
chains ordered after the split, so both see the new leaves. The stage log of
the cts stage::

   cts: 6 of 8 registers of clknet_leaf_33_u_reduction.gated_clk moved to clknet_leaf_33_u_reduction.gated_clk_far, fed from clknet_3_4_0_u_reduction.gated_clk, at (238.3, 69.2)
   cts: 4 of 16 registers of clknet_leaf_32_u_reduction.gated_clk moved to clknet_leaf_32_u_reduction.gated_clk_far, fed from clknet_3_4_0_u_reduction.gated_clk, at (241.7, 74.4)
   cts: leaf delaynet_2_clk spans a macro, no leaf of clk at depth 6 beyond it
   cts: 7 of 16 registers of clknet_leaf_36_u_expander.gated_clk moved to clknet_leaf_36_u_expander.gated_clk_far, fed from clknet_3_0__leaf_u_expander.gated_clk, at (189.0, 114.1)
   cts: 3 leaves split at a macro

The fourth net is a BUFx12 delay buffer of the root whose two loads are clock
gates, 173 um apart. It has no leaf of its depth nearby and is left as it is;
its loads are buffer inputs, which sign-off holds to the Liberty slew limit.

Runs
----

At global routing the change read setup -4.4 ps and hold +3.8 ps after
repair, with no overflow (15.95% of the capacity used), against +11.5 ps and
-1.3 ps in the run before. The ECO's first round started from -7.1 ps of
setup and 65 hold misses at SS (64 of them on port paths) and left +10.2 ps and +9.5 ps, and its
second round changed nothing.

**First run** (``a381da5``, clean clone, eight threads, in one go). Every
register clock pin read at most 43.4 ps at TT. Sign-off ended::

   SIGNOFF FAIL ascidian (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail pending/slew/*: nothing fails under the pending row ascidian:clocks:slew/*: remove the row

Every item of ``clocks`` passed, and only the pending row, now empty of
misses, failed. All own checks passed. The pending rows were removed
(``59d55d7``).

**Release run** (``59d55d7``, clean clone, eight threads, in one go, 81
minutes to the views, 111 in all). No flow input changed, and every stage log
and every sign-off figure came out as in the first run. Sign-off ended::

   SIGNOFF PASS ascidian: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-checks: 11 passed, 0 failed

``signoff run signoff/ascidian.toml --release`` on the same build (17
minutes) then ended ``SIGNOFF PASS ascidian: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, the recorded figures included.
``runs/signoff.csv`` was recorded by the release run.

=====================================  ==================  ==================
                                       clock-strip run     leaf split
=====================================  ==================  ==================
worst register clock pin at TT         146.4 ps            43.4 ps
SRAM clock pins at TT                  22.4 to 31.2 ps     29.2 to 31.6 ps
setup at SS                            +14.3 ps            +10.2 ps
hold at SS / FF                        +9.5 / +5.5 ps      +9.6 / +9.5 ps
port-register skew at SS               31.9 ps             36.4 ps
SRAM clock lead at SS                  45.6 to 69.9 ps     48.8 to 66.4 ps
SRAM clock lead at FF                  16.6 to 34.6 ps     17.3 to 37.8 ps
static IR drop, VDD / VSS              2.45 / 2.55%        2.45 / 2.55%
hold buffers                           1,603               1,463
instances with taps and macros         61,732              61,530
=====================================  ==================  ==================

The SRAM pin slews of the leaf-split column were read in an OpenSTA session
on the first run's final database with its SPEF and the TT Liberty, since
sign-off reads the register clock pins only; the other figures are from
sign-off and the own checks of both runs. Not checked in these runs: the
keep-out in the GDS beyond the sign-off and floorplan checks, and the three
argued links of the mutant proofs (specification, section Verification).
