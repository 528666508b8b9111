# Ascidian-RDC

Ascidian-RDC is the density clusterer of an automotive 4D imaging-radar SoC. It
takes up to 2,048 detections a frame from angle estimation, sorts them by range
bin, finds each point's neighbours in a 33-entry window with eight comparator
lanes, grows clusters breadth-first and sends one 128-bit record per cluster
(centroid, mean and spread of velocity, count) and a trailer. It is one flat
hard macro, `ascidian`, in ASAP7 on a seven-layer stack (signals on M2 to M7)
at 800 MHz, with 21 SRAM macros and 66 clusters of spare cells.

![Placement of ascidian by unit](runs/placement.png)

The placement of the release run of Release 1.3 (commit `b472252`), drawn by
`make pictures`: the raw-store and histogram macros along the north edge, the
sorted store along the south edge, the label, queue and sums macros in
staggered pairs at the east end, the cells coloured by unit in the middle
band, the spare clusters outlined, and the keep-out in the northeast corner.
`runs/` also holds the grid on M5 to M7 (`grid.png`), the static IR drop of
each rail (`ir_VDD.png`, `ir_VSS.png`) and the global-route congestion
(`congestion.png`), all from the same run.

The block is signed off at Release 1.3. Its release run, one clean
`make signoff` of commit `b472252` at eight threads with `build/` empty, ended
`SIGNOFF PASS ascidian: 28 passed` with all 12 own checks passing, and
`signoff run signoff/ascidian.toml --release` passed on the same build. The
RTL is frozen (specification, section RTL freeze).

Since the release the bench has one more case, `stale_labels` in
`test=limits`, which holds the seed scan to label words below the frame's
size (specification, section Verification). The RTL and flow are those of
the release. A clean `make signoff` of commit `10db732` at eight
threads, with `build/` empty, also ended `SIGNOFF PASS ascidian: 28 passed`
with all 12 own checks passing. Its recorded figures, SRAM lead and routing
figures equal those of the release run (`runs/runs.rst`).

## Targets and results

Every figure comes from the release run of Release 1.3 unless the row names
another: `make signoff SIGNOFF_ARGS=--record` at eight threads in a clean
clone of `b472252`, with `build/` empty, in one go (run record
`runs/2026-12-27-release-1-3.rst`).

| target | limit | measured | run |
|---|---|---|---|
| frame time after the last detection | 24,576 cycles | 14,479 (workload), 19,326 (worst frame) | workload: release run; worst frame: bench of the first pass, whose worst-frame run passes its budget check in the release run |
| setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 at 1.25 ns | +11.8 ps (`u_expander.in_pass_reg` to `held_labels[160]_reg`) | release run |
| hold at SS and FF, both modes | >= 0 | +11.4 ps at SS, +5.7 ps at FF, the same in shift mode | release run |
| slew and capacitance | 320 ps, Liberty limits | worst slew 287.3 ps (SS), worst load 16.4 of 23.04 fF (FF) | release run |
| port buffers | one on every port | every port | release run |
| outline | about 1.8:1, long side east-west, frozen | die 313.20 x 177.12 um (55,474 um2), core aspect 1.787, constants of the flow | release run |
| utilization | 46% at the floorplan | 45.82% at the floorplan, 48.0% routed | release run |
| static IR drop at the workload's power | 3% a rail | 2.45% VDD (15.4 mV), 2.56% VSS (16.1 mV), worst at the label pair | release run |
| M6 / M7 tracks taken by the grid | 20% / 30% | 18.4% / 29.8% | release run |
| signal and supply layers | M7 at most, the kit's layer map | no shape above M7, every layer in the map (`check-gds-layers`) | release run |
| monitor keep-out | no shape on any layer | no shape in the GDS, fill included (`check-gds-keepout`) | release run |
| DRC and routing | no class beyond a stock block's, no marker | 0 deck violations beyond the stock classes, 0 router markers, no open net | release run |
| clock-pin slew at TT | 60 ps | 41.0 ps at the worst register pin | release run |
| slew at the clock tree's own cells | 100 ps at every corner (specification, Clock tree) | 88.7 ps at SS, 84.9 ps at TT, 85.4 ps at FF (`clkbuf_leaf_22_u_expander.gated_clk/A`) | release run |
| register skew on `clk` | 160 ps at SS (specification, Clock tree, Skew) | 115.3 ps at SS, 74.1 ps at FF; 90.2 ps at most inside one gated subtree, the expander's, 143 um across (`make clock-report`) | release run |
| port-register skew | 5% of the period | 42.5 ps of 62.5 ps at SS | release run |
| SRAM clock lead | 60 ps +-15 at SS, 5 to 75 ps at FF (specification, Clock tree) | 50.1 to 69.3 ps at SS, 26.2 to 47.0 ps at FF (`check-sram-lead`) | release run |
| SLVT share | 28% of instances | 0.1% (71 cells) | release run |
| instances | about 50,000 | 62,467: 52,115 synthesized cells, 187 ties, 3,969 taps, 637 clock tree, 1,579 hold buffers, 2,985 repair buffers, 182 port buffers, 792 spare cells, 21 macros | release run |
| spare cells | 1 to 2% of the instances, pitch at most 25 um | 792 (1.3%) in 66 clusters, tiles of 23.76 x 24.69 um, every register within 17.8 um of one | release run |
| power on the workload | | 151 mW (144 mW of it the SRAMs' typical view) | release run |
| control outputs after reset | known (four-state simulation) | known from cycle 23 after both resets, on the RTL and the final netlist | release run |
| bench, coverage, mutants, gate simulation, equivalence, rtl, crossings, LVS | pass | pass; 100% lines, 98.9% branches; 29 of 30 and 20 of 20 mutants, the survivor closed by proofs; `rtl` proves 6,126 of 6,259 register next states and compares the rest over 64 random runs | release run; proofs: `make proofs` |

Power, IR drop and every figure through an SRAM rest on the macros'
typical-only Liberty models and are estimates.

## What is open

- The raw-store bank 6 write-enable mutant survives the bench (29 of 30; the
  bar is 26). `make proofs` shows that no port can see it (specification,
  section Verification), with three links between the proofs argued there
  rather than checked by a tool.
- The ECO trial ran on the database of Release 1.2 (`3ee5438`), not on that
  of Release 1.3. It was judged by sign-off's `frozen`, `placement` and
  `routing` checks only; its timing was read by the project's
  `make eco-trial-timing` (setup +8.7 ps, hold +8.0 ps, as that base), not by
  sign-off's `slack` (run record of Release 1.2).
- The bench runs `clk` and `clk_ring` at one fixed phase, so the resend after
  a core reset is checked in the bench at that phase only. Other phases, and
  synchronisers resolving either way, were simulated with throwaway benches
  that are not kept in the repository (run record of Release 1.3).

## Releases

Release 1.3 is commit `b472252`, the commit of the release run. It changes the
RTL of Release 1.2 in one place. `core_ready`, the core side of the threshold
transfer, rises 16 cycles after a core reset instead of at the end of the
clear pass, so that the ring's resend reaches the core's next-frame set before
`det_ready` rises, and the first frame after a core reset alone uses the
ring's thresholds (specification, section Reset lengths and effects; design
review, row 64). The second part of `test=reset_core` fails on the RTL of
Release 1.2. Two flow changes came with the new netlist: the far-load step of
the clock tree also splits nets driven by a clock port or a clock gate, and
the ECO's SRAM trim keeps a trim that it cannot remove inside the window and
speeds the branch buffer above it instead (design review, rows 65 and 66).
The outline, macro places, pins, port budgets and spare plan are those of
Release 1.2. The run record is `runs/2026-12-27-release-1-3.rst`.

Release 1.2 (commit `3ee5438`) was the signed-off release before. Its release
run ended SIGNOFF PASS with every own check passing, and its frames after a
core reset alone could run on the reset thresholds (design review, row 64).
It changed the base layers of Release 1.1:

- 66 spare clusters (792 cells: inverters, NAND, NOR, AOI, OAI, XNOR, a buffer
  and a scan flop each, with a tie) on a grid of 23.76 x 24.69 um tiles, added
  after global placement, fixed and kept from sizing, buffering and removal
  (specification, section Spare cells);
- the outline as constants of the flow: die 313.20 x 177.12 um, and the
  floorplan stops when the netlist no longer gives 46% +- 1% in it;
- bit 63 of the expander's `eligible` mask held as the constant 1 in the RTL,
  so that sign-off's `rtl` check needs no retimed entry (specification,
  section RTL freeze);
- a 100 ps bar at every input of the clock tree's own cells, met by an SRAM
  branch root between the macro rows, a step that splits far loads, and clock
  gates that the tree builder leaves off the rows put back beside their enable
  logic, and the SRAM lead at FF accepted from 5 to 75 ps (specification,
  section Clock tree);
- scan chains that end on the reset registers where they hold one, so that
  `scan_out` is known after reset (specification, section Clocks, resets and modes);
- the margin under the south SRAM row blocked for signals;
- the GDS streamed without the placement blockages, so that it holds only
  layers of the kit's map, with own checks of the keep-out and of the layers.

The first release run of Release 1.2 (commit `487c1b0`) ended SIGNOFF PASS
but missed two own checks (`scan_out[7]` unknown after reset, and one tree
input at 117.2 ps). The run record gives the cause of both and the fix.

The outline, the macro places, the pins and the port budgets are those of
Release 1.1. The next metal-only change starts from the routed database that
`make signoff` of `b472252` rebuilds at eight threads
(`build/flow/final/ascidian.odb`, written by the final stage from
`build/flow/ascidian/11_eco.odb`), with the flow of that commit, the ECO stage
`eco/spare_patch.tcl` and `eco/spare_route.tcl` and the sign-off
configuration `signoff/eco_trial.toml` as the model of its own. The ECO trial
(`make eco-trial`, a throwaway patch of `eco/trial/patch.tcl`, and
`make eco-trial-timing`) last ran on the database of Release 1.2, which
`make signoff` of `3ee5438` rebuilds; it stays outside the build and CI and
was not repeated on Release 1.3.

Release 1.1 (commit `59d55d7`) was the signed-off release before Release 1.2;
its release run ended SIGNOFF PASS with every own check passing, and
`signoff run signoff/ascidian.toml --release` passed on the same build.

`make signoff` builds from a release commit the hand-off views in
`build/views/`: the GDS with fill, the abstract LEF for the seven-layer stack,
late and early Liberty models at SS and FF, the netlist with and without
supply pins, SPEF at both corners and the SDC of each mode. The integration
notes (`doc/integration.rst`) give the pins, supplies, keep-out, clocks, port
timing, resets and ring protocol with the figures of these views, and say what
each view was checked against.

Release 1.0 (commit `6b588b7`) also ended SIGNOFF PASS, but 9 of its SRAM
clock pins missed the 60 ps bar at TT (up to 89.0 ps). Release 1.1 (commit
`59d55d7`) replaced it, with the same outline and port budgets.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench; `tb/models/` holds corrected macro and clock-gate models for our own simulations |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/`, `Makefile` | Tcl flow for Yosys and OpenROAD, by stage, with the technology setup script `flow/setup.tcl` |
| `checks/` | own checks for what `signoff` does not measure, checks of the hand-off views, and the clock tree report |
| `eco/` | ECO stage for metal-only changes on the spares, with a throwaway trial patch |
| `signoff/` | sign-off configuration, the locked limits, the open items and the ECO trial's configuration |
| `runs/` | table of runs, their records and the review pictures of the release run |

## Tools

Sign-off is the installed `signoff` command; only its SIGNOFF PASS signs the
block off. The flow uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3, and reads the ASAP7 platform of
OpenROAD-flow-scripts from `$FLOW_HOME` at run time. Nothing of the kit is
copied into the repository.

## Commands

The test command, which CI runs on a clean clone:

    make ci

It runs `signoff run signoff/ascidian.toml --only lock,design,bench,coverage,mutants`,
the model's own checks, the flow through detailed placement with its timing,
floorplan and constraint checks (each seen to fail on a corrupted input), and
`signoff run --early` on the placed database. It passed on a clean clone of
`c1c8d17` with an empty HOME in 20 min 22 s at four threads, beside a layout
run at eight threads.

`make signoff` rebuilds the layout from a clean checkout to GDS, with the ECO
stage on extracted parasitics (two rounds, each rerouting only the nets that
it changed), writes the hand-off views, runs the complete
`signoff run signoff/ascidian.toml` and then the own checks in `checks/`
(four-state simulation, scan flush, layers in the GDS, keep-out in the GDS,
grid tracks, SLVT share, instance count with the spares, clock-tree slew,
SRAM clock lead, floorplan of the routed layout, hand-off views, proofs).
In the release run of Release 1.3 the stages took 116 minutes to the views at
eight threads, for part of the time beside another run, the sign-off 20
minutes and the own checks 13 minutes. `make views` writes the hand-off views into `build/views/` (GDS,
abstract LEF, late and early Liberty at SS and FF, netlists with and without
supplies, SPEF, SDC); the integration notes say how they were checked. Stages
rerun when the content of an input changes, and the thread count (`THREADS`,
default 8) is no part of a stage's key. `make check-selftest` shows each own
check failing on a derived faulty input (35 of 35 cases and 4 of 4 floorplan
cases as expected on a build with the spares).

After a build, `make clock-report` tabulates the insertion delay and skew per
clock and clock gate at SS and FF, `make pictures` draws the review pictures
into `build/pictures/`, and `make eco-trial` maps the throwaway patch of
`eco/trial/patch.tcl` onto the spares of a scratch copy of the routed
database and routes it on metal alone, for `signoff/eco_trial.toml`.

The level is flat, so timing across levels does not apply: every path is
timed in the one level, and the whole IR budget is this level's.
