# Ascidian-RDC

Ascidian-RDC is the density clusterer of an automotive 4D imaging-radar SoC. It
takes up to 2,048 detections a frame from angle estimation, sorts them by range
bin, finds each point's neighbours in a 33-entry window with eight comparator
lanes, grows clusters breadth-first and sends one 128-bit record per cluster
(centroid, mean and spread of velocity, count) and a trailer. It is one flat
hard macro, `ascidian`, in ASAP7 on a seven-layer stack (signals on M2 to M7)
at 800 MHz, with 21 SRAM macros.

![Routed ascidian](runs/layout.png)

The routed layout of the release run (commit `6b588b7`): the raw-store and
histogram macros along the north edge, the sorted store along the south edge,
the label, queue and sums macros in staggered pairs at the east end, the
standard cells in the middle band and the keep-out in the northeast corner.
Drawn from the GDS by `flow/lib/picture.py`.

The block is **not signed off**. The release run, one clean `make signoff` of
commit `6b588b7`, ended `SIGNOFF PASS ascidian: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`, and `signoff run
signoff/ascidian.toml --release` on its build ended `SIGNOFF PASS ascidian: 29
passed`. One target is missed: the clock-pin slew at TT on the SRAM clock
pins, which the sign-off's `clocks` check does not judge (9 of 21 pins over
60 ps, worst 89.0 ps). Three attempts did not meet it with timing met, so it
stands in `signoff/pending` with its figure and cause, and the own check
`check-clock-slew` fails on it (section What is open). The hand-off goes on
from the release run's routed database (Release 1.0). One surviving mutant
has no test or proof. The RTL is frozen (specification, section RTL freeze).

## Targets and results

Every figure comes from the release run unless the row names another: `make
signoff SIGNOFF_ARGS=--record` at eight threads in a clean clone of commit
`6b588b7`, with `build/` empty, in one go (run record
`runs/2026-12-25-release.rst`).

| target | limit | measured | run |
|---|---|---|---|
| frame time after the last detection | 24,576 cycles | 14,479 (workload), 19,326 (worst frame) | workload: release run; worst frame: bench of the first pass, RTL unchanged since |
| setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 at 1.25 ns | +13.0 ps (`u_expander.decide_position[0]_reg` to `prefetch_mask[14]_reg`) | release run |
| hold at SS and FF, both modes | >= 0 | +5.5 ps at SS, +9.3 ps at FF, the same in shift mode | release run |
| slew and capacitance | 320 ps, Liberty limits | worst slew 287.8 ps, worst load 19.2 of 23.04 fF | release run |
| port buffers | one on every port | every port | release run |
| outline | about 1.8:1, long side east-west | die 313.20 x 177.12 um (55,474 um2), core aspect 1.787 | release run |
| utilization | 46% at the floorplan | 45.75% at the floorplan, 47.7% routed | release run |
| static IR drop at the workload's power | 3% a rail | 1.39% VDD (8.76 mV), 1.45% VSS (9.12 mV) | release run |
| M6 / M7 tracks taken by the grid | 20% / 30% | 18.3% / 29.8% | release run |
| signal and supply layers | M7 at most | no shape above M7 in the GDS | release run |
| DRC and routing | no class beyond a stock block's, no marker | 0 deck violations beyond the stock classes, 0 router markers, no open net | release run |
| clock-pin slew at TT | 60 ps | 42.4 ps at the 6,093 register clock pins (sign-off); **89.0 ps at the worst SRAM clock pin, 9 of 21 over: missed** (own check `check-clock-slew`, run on the release build after the check was made to fail on macro pins) | release run |
| port-register skew | 5% of the period | 27.1 ps of 62.5 ps at SS | release run |
| SRAM clock lead | 60 ps +-15 at SS, 5 to 45 ps at FF (specification, Clock tree) | 45.6 to 71.8 ps at SS, 20.2 to 40.3 ps at FF (ECO; `check-sram-lead` on the final layout, see below) | release run, ECO's last extraction |
| SLVT share | 28% of instances | 0.1% (80 cells) | release run |
| instances | about 50,000 | 61,392: 51,858 synthesized cells, 187 ties, 3,985 taps, 594 clock tree, 1,293 hold buffers, 3,271 repair buffers, 183 port buffers, 21 macros | release run |
| hold buffers | | 1,293 (first pass 8,151) | release run |
| power on the workload | | 151 mW (144 mW of it the SRAMs' typical view) | release run |
| bench, coverage, mutants, gate simulation, equivalence, rtl, crossings, LVS | pass | pass; 100% lines, 98.9% branches; 29 of 30 and 20 of 20 mutants | release run |

## What is open

- Clock-pin slew at TT on the SRAM clock pins, missed. Sign-off's `clocks`
  check judges the 6,093 register clock pins (worst 42.4 ps). The own check
  `check-clock-slew` also reads the 21 macro clock pins and now fails where
  one is over 60 ps at TT. On the release run's build it fails with 9 pins
  over, worst 89.0 ps at `g_raw[6]`: the north-row macros, whose clock pins
  sit 42 um (84 um for the label macros) up pin channels that have no rows,
  with the driver at the channel mouth. Three attempts missed (run records of
  the release and of the mirrored north row): a BUFx12 driver (80.2 ps), the
  pin nets at double width and spacing on M5 to M7 (101.5 ps, 12 router
  markers), and the north row mirrored about x so that the clock pins face
  the core. The last met the target (29.5 to 41.6 ps at every SRAM pin), but
  its sign-off failed setup (-92.0 ps at SS, where clock routes of the
  expander came out long in the congestion next to the label pair), the
  register clock-pin slew (82.4 ps) and the slew limit (357 ps), so it was
  withdrawn. The item stands in `signoff/pending`.
- One mutant survives: the raw-store bank 6 write enable stuck at 1. Each raw
  word is read once after each write, so no port shows it, but no proof of
  that has been written. Sign-off's bar (26 of 30) is met with 29 of 30.
- `check-sram-lead` was added after the release run and run on its database
  and SPEF afterwards (PASS, 45.6 to 71.8 ps at SS and 20.2 to 40.3 ps at FF,
  self-test 3 of 3). The release run's own checks did not include it.

## Release 1.0

Release 1.0 is commit `6b588b7`, the commit of the release run. It contains
the RTL and its testbench, the constraints of both modes, the flow with the
technology setup script `flow/setup.tcl`, the sign-off configuration and the
documents. `make signoff` builds from it the hand-off views in `build/views/`:
the GDS with fill, the abstract LEF for the seven-layer stack, late and early
Liberty models at SS and FF, the netlist with and without supply pins, SPEF at
both corners and the SDC of each mode. The integration notes
(`doc/integration.rst`) give the pins, supplies, keep-out, clocks, port timing,
resets and ring protocol, with the figures of these views, and say what each
view was checked against.

Sign-off status: SIGNOFF PASS on the release run and on the release bars
(`--release`), with nothing pending at the time. The clock-slew row was added
to `signoff/pending` afterwards, when `check-clock-slew` was made to fail on
macro clock pins; the release bars allow nothing open, and no release-bar run
has been made since. Later commits add the own check `check-sram-lead`,
tighten `check-clock-slew`, and record the withdrawn attempt. The design and
the flow are the release run's.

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
`signoff run --early` on the placed database. It passed on a clean clone of `396c8b2` with an empty HOME in 683 s at four threads; the later commits change documents and records only.

`make signoff` rebuilds the layout from a clean checkout to GDS, with the ECO
stage on extracted parasitics (two rounds, each rerouting only the nets that
it changed), writes the hand-off views, runs the complete
`signoff run signoff/ascidian.toml` and then the own checks in `checks/`
(four-state simulation, scan flush, layers in the GDS, grid tracks, SLVT share,
instance count, clock-tree slew, SRAM clock lead, floorplan of the routed
layout, hand-off views). The release run's stages took 79 minutes to the views at eight threads (25 of them the ECO's two rounds), the sign-off 18 minutes and the own checks about 12. `make views` writes
the hand-off views into `build/views/` (GDS, abstract LEF, late and early
Liberty at SS and FF, netlists with and without supplies, SPEF, SDC); the
integration notes say how they were checked. Stages rerun when the content of
an input changes, and the thread count (`THREADS`, default 8) is no part of a
stage's key.

The level is flat, so timing across levels does not apply: every path is
timed in the one level, and the whole IR budget is this level's.
