# Ascidian-RDC

Ascidian-RDC is the density clusterer of an automotive 4D imaging-radar SoC. It
takes up to 2,048 detections a frame from angle estimation, sorts them by range
bin, finds each point's neighbours in a 33-entry window with eight comparator
lanes, grows clusters breadth-first and sends one 128-bit record per cluster
(centroid, mean and spread of velocity, count) and a trailer. It is one flat
hard macro, `ascidian`, in ASAP7 on a seven-layer stack (signals on M2 to M7)
at 800 MHz, with 21 SRAM macros.

![Routed ascidian](runs/layout.png)

The routed layout of the clock-strip run (commit `ac30955`): the raw-store and
histogram macros along the north edge, 2.16 um below it, the sorted store
along the south edge, the label, queue and sums macros in staggered pairs at
the east end, the standard cells in the middle band and the keep-out in the
northeast corner. Drawn from the GDS by `flow/lib/picture.py`.

The block is **not signed off**. The clock-strip run, one clean `make signoff`
in a clone of commit `9113ba3` that was advanced to `ac30955` before its own
checks ran (the later commit changes checks, proofs and documents only, no
input of a flow stage), ended `SIGNOFF FAIL ascidian (not signed off): 27
passed; failed: clocks`: 7 register clock pins of one expander leaf read
146.4 ps at TT against 60 ps. Every other sign-off check passed, and every
own check except `check-clock-slew`, which fails on the same 7 pins. Both
stand in `signoff/pending` (section What is open). The SRAM clock pins, which
the release run missed, now read 22.4 to 31.2 ps at TT. The last signed-off
layout is still the release run's (Release 1.0), and the hand-off views of
that release are the ones to integrate until a run passes. The RTL is frozen
(specification, section RTL freeze).

## Targets and results

Every figure comes from the clock-strip run unless the row names another:
`make signoff SIGNOFF_ARGS=--record` at eight threads in a clean clone, with
`build/` empty, in one go (run record `runs/2026-12-25-clock-strip.rst`).
The release run is the clean `make signoff` of commit `6b588b7` (run record
`runs/2026-12-25-release.rst`).

| target | limit | measured | run |
|---|---|---|---|
| frame time after the last detection | 24,576 cycles | 14,479 (workload), 19,326 (worst frame) | workload: clock-strip run; worst frame: bench of the first pass, RTL unchanged since |
| setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 at 1.25 ns | +14.3 ps (`u_expander.decide_position[2]_reg` to `prefetch_position[3]_reg`) | clock-strip run |
| hold at SS and FF, both modes | >= 0 | +9.5 ps at SS, +5.5 ps at FF, the same in shift mode | clock-strip run |
| slew and capacitance | 320 ps, Liberty limits | worst slew 284.1 ps, worst load 15.4 of 23.04 fF | clock-strip run |
| port buffers | one on every port | every port | clock-strip run |
| outline | about 1.8:1, long side east-west | die 313.20 x 177.12 um (55,474 um2), core aspect 1.787 | clock-strip run |
| utilization | 46% at the floorplan | 45.75% at the floorplan, 47.7% routed | clock-strip run |
| static IR drop at the workload's power | 3% a rail | 2.45% VDD (15.5 mV), 2.55% VSS (16.1 mV), worst at the label pair | clock-strip run (release run: 1.39% and 1.45%) |
| M6 / M7 tracks taken by the grid | 20% / 30% | 18.4% / 29.8% | clock-strip run |
| signal and supply layers | M7 at most | no shape above M7 in the GDS | clock-strip run |
| DRC and routing | no class beyond a stock block's, no marker | 0 deck violations beyond the stock classes, 0 router markers, no open net | clock-strip run |
| clock-pin slew at TT | 60 ps | SRAM clock pins 22.4 to 31.2 ps; **146.4 ps at 7 register clock pins of one expander leaf, 6,086 of 6,093 within: missed** | clock-strip run (release run: registers 42.4 ps, SRAM pins up to 89.0 ps) |
| port-register skew | 5% of the period | 31.9 ps of 62.5 ps at SS | clock-strip run |
| SRAM clock lead | 60 ps +-15 at SS, 5 to 45 ps at FF (specification, Clock tree) | 45.6 to 69.9 ps at SS, 16.6 to 34.6 ps at FF (`check-sram-lead`) | clock-strip run |
| SLVT share | 28% of instances | 0.1% (77 cells) | clock-strip run |
| instances | about 50,000 | 61,732: 51,858 synthesized cells, 187 ties, 3,969 taps, 630 clock tree, 1,603 hold buffers, 3,282 repair buffers, 182 port buffers, 21 macros | clock-strip run |
| hold buffers | | 1,603 (release run 1,293, first pass 8,151) | clock-strip run |
| power on the workload | | 151 mW (144 mW of it the SRAMs' typical view) | clock-strip run |
| bench, coverage, mutants, gate simulation, equivalence, rtl, crossings, LVS | pass | pass; 100% lines, 98.9% branches; 29 of 30 and 20 of 20 mutants, the survivor closed by proofs | clock-strip run; proofs: `make proofs` |

## What is open

- Clock-pin slew at TT on 7 register clock pins, 146.4 ps against 60 ps
  (sign-off `clocks`, and the own `check-clock-slew`). They hang on one leaf
  of the expander's tree, `clknet_leaf_36_u_expander.gated_clk`, whose 16
  sinks lie on both sides of the label pair (x 187.7 to 246.1 um). The same
  leaf read within the bar in the run before, where its route over the pair
  had 2.5 kohm and 15.2 fF; in this run it has 5.0 kohm and 21.5 fF. The next
  step is to keep a leaf's sinks on one side of a macro, or to repair such a
  leaf in the ECO on the routed database. Both rows stand in
  `signoff/pending`.
- The release run (`6b588b7`) met sign-off but missed the clock-pin slew on 9
  SRAM clock pins (worst 89.0 ps) after three attempts (run records of the
  release and of the mirrored north row). The clock strip, the fourth
  attempt, meets it on every SRAM pin (22.4 to 31.2 ps).
- The raw-store bank 6 write-enable mutant still survives the bench (29 of
  30; the bar is 26). `make proofs` shows that no port can see it
  (specification, section Verification), with three links between the proofs
  argued there rather than checked by a tool.
- No `signoff run --release` has been made on the clock-strip build, since
  its sign-off fails.

## Release 1.0

Release 1.0 is commit `6b588b7`, the commit of the release run. It contains
the RTL and its testbench, the constraints of both modes, the flow with the
technology setup script `flow/setup.tcl`, the sign-off configuration and the
documents. `make signoff` builds from it the hand-off views in `build/views/`:
the GDS with fill, the abstract LEF for the seven-layer stack, late and early
Liberty models at SS and FF, the netlist with and without supply pins, SPEF at
both corners and the SDC of each mode. Its sign-off ended SIGNOFF PASS, also
on the release bars (`--release`), but its SRAM clock pins miss the 60 ps bar
at TT (up to 89.0 ps).

The integration notes (`doc/integration.rst`) give the pins, supplies,
keep-out, clocks, port timing, resets and ring protocol with the figures of
the clock-strip run's views, which the same `make signoff` builds from the
present flow, and say what each view was checked against. The release views
differ from them in the west pin band and in the port timing by a few ps.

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
`signoff run --early` on the placed database. It passed on a clean clone of `ac30955` with an empty HOME in 710 s at four threads; the later commits change documents, records and `signoff/pending` only.

`make signoff` rebuilds the layout from a clean checkout to GDS, with the ECO
stage on extracted parasitics (two rounds, each rerouting only the nets that
it changed), writes the hand-off views, runs the complete
`signoff run signoff/ascidian.toml` and then the own checks in `checks/`
(four-state simulation, scan flush, layers in the GDS, grid tracks, SLVT share,
instance count, clock-tree slew, SRAM clock lead, floorplan of the routed
layout, hand-off views). The clock-strip run's stages took 75 minutes to the views at eight threads, the sign-off 15 minutes and the own checks, with the proofs, about 15. `make views` writes
the hand-off views into `build/views/` (GDS, abstract LEF, late and early
Liberty at SS and FF, netlists with and without supplies, SPEF, SDC); the
integration notes say how they were checked. Stages rerun when the content of
an input changes, and the thread count (`THREADS`, default 8) is no part of a
stage's key.

The level is flat, so timing across levels does not apply: every path is
timed in the one level, and the whole IR budget is this level's.
