# Ascidian-RDC

Ascidian-RDC is the density clusterer of an automotive 4D imaging-radar SoC. It
takes up to 2,048 detections a frame from angle estimation, sorts them by range
bin, finds each point's neighbours in a 33-entry window with eight comparator
lanes, grows clusters breadth-first and sends one 128-bit record per cluster
(centroid, mean and spread of velocity, count) and a trailer. It is one flat
hard macro, `ascidian`, in ASAP7 on a seven-layer stack (signals on M2 to M7)
at 800 MHz, with 21 SRAM macros.

![Routed ascidian](runs/layout.png)

The routed layout of the release run (commit `59d55d7`): the raw-store and
histogram macros along the north edge, 2.16 um below it, the sorted store
along the south edge, the label, queue and sums macros in staggered pairs at
the east end, the standard cells in the middle band and the keep-out in the
northeast corner. Drawn from the GDS by `flow/lib/picture.py`.

The block is signed off. The release run, one clean `make signoff` of commit
`59d55d7` at eight threads, ended `SIGNOFF PASS ascidian`, every own check
passed, and `signoff run signoff/ascidian.toml --release` on the same build
passed too (Release 1.1). The RTL is frozen (specification, section RTL
freeze).

## Targets and results

Every figure comes from the release run unless the row names another:
`make signoff SIGNOFF_ARGS=--record` at eight threads in a clean clone of
`59d55d7`, with `build/` empty, in one go (run record
`runs/2026-12-26-leaf-split.rst`).

| target | limit | measured | run |
|---|---|---|---|
| frame time after the last detection | 24,576 cycles | 14,479 (workload), 19,326 (worst frame) | workload: release run; worst frame: bench of the first pass, RTL unchanged since |
| setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 at 1.25 ns | +10.2 ps (`u_expander.decide_position[2]_reg` to `prefetch_mask[12]_reg`) | release run |
| hold at SS and FF, both modes | >= 0 | +9.6 ps at SS, +9.5 ps at FF, the same in shift mode | release run |
| slew and capacitance | 320 ps, Liberty limits | worst slew 287.0 ps (SS), worst load 17.8 of 23.04 fF (FF) | release run |
| port buffers | one on every port | every port | release run |
| outline | about 1.8:1, long side east-west | die 313.20 x 177.12 um (55,474 um2), core aspect 1.787 | release run |
| utilization | 46% at the floorplan | 45.75% at the floorplan, 47.7% routed | release run |
| static IR drop at the workload's power | 3% a rail | 2.45% VDD (15.5 mV), 2.55% VSS (16.1 mV), worst at the label pair | release run |
| M6 / M7 tracks taken by the grid | 20% / 30% | 18.4% / 29.8% | release run |
| signal and supply layers | M7 at most | no shape above M7 in the GDS | release run |
| DRC and routing | no class beyond a stock block's, no marker | 0 deck violations beyond the stock classes, 0 router markers, no open net | release run |
| clock-pin slew at TT | 60 ps | 43.4 ps at the worst register pin, SRAM clock pins 29.2 to 31.6 ps | release run |
| port-register skew | 5% of the period | 36.4 ps of 62.5 ps at SS | release run |
| SRAM clock lead | 60 ps +-15 at SS, 5 to 45 ps at FF (specification, Clock tree) | 48.8 to 66.4 ps at SS, 17.3 to 37.8 ps at FF (`check-sram-lead`) | release run |
| SLVT share | 28% of instances | 0.1% (61 cells) | release run |
| instances | about 50,000 | 61,530: 51,858 synthesized cells, 187 ties, 3,969 taps, 632 clock tree, 1,463 hold buffers, 3,218 repair buffers, 182 port buffers, 21 macros | release run |
| hold buffers | | 1,463 (first pass 8,151) | release run |
| power on the workload | | 151 mW (144 mW of it the SRAMs' typical view) | release run |
| bench, coverage, mutants, gate simulation, equivalence, rtl, crossings, LVS | pass | pass; 100% lines, 98.9% branches; 29 of 30 and 20 of 20 mutants, the survivor closed by proofs | release run; proofs: `make proofs` |

Power, IR drop and every figure through an SRAM rest on the macros'
typical-only Liberty models and are estimates.

## What is open

- The raw-store bank 6 write-enable mutant survives the bench (29 of 30; the
  bar is 26). `make proofs` shows that no port can see it (specification,
  section Verification), with three links between the proofs argued there
  rather than checked by a tool.
- The keep-out in the GDS was inspected once and is not held by a check
  (integration notes, section What the views were checked against).

## Releases

Release 1.1 is commit `59d55d7`, the commit of the release run. It contains
the RTL and its testbench, the constraints of both modes, the flow with the
technology setup script `flow/setup.tcl`, the sign-off configuration and the
documents. `make signoff` builds from it the hand-off views in `build/views/`:
the GDS with fill, the abstract LEF for the seven-layer stack, late and early
Liberty models at SS and FF, the netlist with and without supply pins, SPEF at
both corners and the SDC of each mode. The integration notes
(`doc/integration.rst`) give the pins, supplies, keep-out, clocks, port
timing, resets and ring protocol with the figures of these views, and say what
each view was checked against.

Release 1.0 (commit `6b588b7`) also ended SIGNOFF PASS, but 9 of its SRAM
clock pins missed the 60 ps bar at TT (up to 89.0 ps). `signoff` reads the
slew at the register clock pins, and the own `check-clock-slew` also at the
macro clock pins. Release 1.1 replaces it. The outline and the port budgets
are the same. The west pin band differs, the north SRAM row stands 2.16 um
lower, and the port timing differs by a few ps.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench; `tb/models/` holds corrected macro and clock-gate models for our own simulations |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/`, `Makefile` | Tcl flow for Yosys and OpenROAD, by stage, with the technology setup script `flow/setup.tcl` |
| `checks/` | own checks for what `signoff` does not measure, and checks of the hand-off views |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | table of runs and their records |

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
`a381da5` with an empty HOME in 681 s at four threads; the later commits
change documents, records and `signoff/pending` only.

`make signoff` rebuilds the layout from a clean checkout to GDS, with the ECO
stage on extracted parasitics (two rounds, each rerouting only the nets that
it changed), writes the hand-off views, runs the complete
`signoff run signoff/ascidian.toml` and then the own checks in `checks/`
(four-state simulation, scan flush, layers in the GDS, grid tracks, SLVT share,
instance count, clock-tree slew, SRAM clock lead, floorplan of the routed
layout, hand-off views, proofs). In the release run the stages took 81
minutes to the views at eight threads, the sign-off 17 minutes and the own
checks about 12. `make views` writes
the hand-off views into `build/views/` (GDS, abstract LEF, late and early
Liberty at SS and FF, netlists with and without supplies, SPEF, SDC); the
integration notes say how they were checked. Stages rerun when the content of
an input changes, and the thread count (`THREADS`, default 8) is no part of a
stage's key.

The level is flat, so timing across levels does not apply: every path is
timed in the one level, and the whole IR budget is this level's.
