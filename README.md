# Ascidian-RDC

Ascidian-RDC is the density clusterer of an automotive 4D imaging-radar SoC. It
takes up to 2,048 detections a frame from angle estimation, sorts them by range
bin, finds each point's neighbours in a 33-entry window with eight comparator
lanes, grows clusters breadth-first and sends one 128-bit record per cluster
(centroid, mean and spread of velocity, count) and a trailer. It is one flat
hard macro, `ascidian`, in ASAP7 on a seven-layer stack (signals on M2 to M7)
at 800 MHz, with 21 SRAM macros.

![Routed ascidian](runs/layout.png)

The routed layout of the closure run (commit `b40e504`): the raw-store and
histogram macros along the north edge, the sorted store along the south edge,
the label, queue and sums macros in staggered pairs at the east end, the
standard cells in the middle band and the keep-out in the northeast corner.
Drawn from the GDS by `flow/lib/picture.py`.

The block is **not signed off**. The closure run ended `SIGNOFF FAIL ... 26
passed; failed: slack, electrical`: setup misses by 52.6 ps at SS on 87
endpoints, hold by 14.6 ps at FF on 72, and 8 pins exceed the slew limit. All
of these come from the ECO stage's full reroute, which followed its repair
(run record, section Routing); the ECO before it met setup and hold but left
open nets. Every miss stands in `signoff/pending` with its figure. Rtl, DRC,
LVS, routing, IR drop, clocks and all nine own checks (views included) pass. The RTL
is frozen (specification, section RTL freeze).

## Targets and results

Every figure comes from the closure run unless the row names another run: a
clean clone of commit `ddf11b1` built by `make signoff SIGNOFF_ARGS=--record` at
eight threads through detailed routing, then, after the ECO fix of commit
`b40e504`, the same command in that clone from the ECO stage on (run record
`runs/2026-12-25-closure.rst`). It is therefore not yet the single clean run
that closure asks for.

| target | limit | measured | run, commit |
|---|---|---|---|
| frame time after the last detection | 24,576 cycles | 14,479 (workload), 19,326 (worst frame) | workload: closure run; worst frame: bench of the first pass, RTL unchanged |
| setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 at 1.25 ns | **-52.6 ps** (87 endpoints); +6.4 ps before the ECO's reroute | closure run, `b40e504`; incremental ECO, `1c0f4ac` |
| hold at SS and FF | >= 0 | +6.7 ps at SS, **-14.6 ps at FF** (72 endpoints) | closure run, `b40e504` |
| slew, capacitance, port buffers | Liberty limits, a buffer at every port | **8 pins over 320 ps at SS** (worst 507 ps); capacitance and port buffers pass | closure run, `b40e504` |
| outline | about 1.8:1, long side east-west | die 313.20 x 177.12 um (55,474 um2), core aspect 1.787 | closure run |
| utilization | 46% at the floorplan | 45.75% at the floorplan, 47.7% routed | closure run |
| static IR drop at the workload's power | 3% a rail | 1.39% VDD (8.75 mV), 1.45% VSS (9.11 mV) | closure run, `b40e504` |
| M6 / M7 tracks taken by the grid | 20% / 30% | 18.3% / 29.8% | closure run |
| signal and supply layers | M7 at most | no shape above M7 in the GDS | closure run |
| DRC and routing | no class beyond a stock block's, no marker | 0 deck violations, 0 router markers, no open net | closure run, `b40e504` |
| clock-pin slew at TT | 60 ps | 43.7 ps | closure run |
| port-register skew | 5% of the period | 27.6 ps of 62.5 ps at SS | closure run |
| SRAM clock lead | 60 ps +-15 at SS, 5 to 45 ps at FF (specification, Clock tree) | 44.2 to 81.2 ps at SS and 12.2 to 38.2 ps at FF after global routing | closure run |
| SLVT share | 28% of instances | 0.1% | closure run |
| instances | about 50,000 | 61,321: 51,858 synthesized cells, 187 ties, 3,985 taps, 593 clock tree, 1,223 hold buffers, 3,271 repair buffers, 183 port buffers, 21 macros | closure run |
| hold buffers | | 1,223 (first pass 8,151) | closure run |
| power on the workload | | 151 mW (144 mW of it the SRAMs' typical view) | closure run |
| bench, coverage, mutants, gate simulation, equivalence, rtl, crossings, LVS | pass | pass; 100% lines, 98.9% branches; 29 of 30 and 20 of 20 mutants | closure run |

## What is open

- Setup, hold at FF and slew after the ECO (above). The ECO repairs on the
  extraction of the detailed route, then reroutes the whole design, so it
  misses by as much as the reroute moves the wires. The next attempt keeps the
  global routes of the untouched nets and opens the incremental global route
  before the repair, so that the repair's new nets get guides (the cause of
  the open nets of the incremental ECO).
- One clean `make signoff` from a clean checkout in one go, at a pinned thread
  count, ending in SIGNOFF PASS: not yet achieved.
- One mutant survives: the raw-store bank 6 write enable stuck at 1. Each raw
  word is read once after each write, so no port shows it, but no proof of
  that has been written.
- The SRAM clock lead at SS after repair reaches 81 ps on one pin, over the
  75 ps edge of its window; the lead on the extracted layout is not yet
  reported.
- The integration notes still give some figures of earlier layouts (power,
  IR and the results of the view checks), marked as such.

## Release 1.0

Release 1.0 has not been made. Its run is one `make signoff` from a clean
checkout that ends in SIGNOFF PASS, followed by `signoff run
signoff/ascidian.toml --release`; the views and their checks (`make views`,
`make check-views`) are in place and ran on the closure run's layout.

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
`ddf11b1` with an empty HOME in about 16 minutes at four threads.

`make signoff` rebuilds the layout from a clean checkout to GDS, with the ECO
stage on extracted parasitics, writes the hand-off views, runs the complete
`signoff run signoff/ascidian.toml` and then the own checks in `checks/`
(four-state simulation, scan flush, layers in the GDS, grid tracks, SLVT share,
instance count, clock-tree slew, floorplan of the routed layout, hand-off
views). The closure run's stages took 80 minutes to the views at eight threads, and the sign-off about 21 minutes. `make views` writes
the hand-off views into `build/views/` (GDS, abstract LEF, late and early
Liberty at SS and FF, netlists with and without supplies, SPEF, SDC); the
integration notes say how they were checked. Stages rerun when the content of
an input changes, and the thread count (`THREADS`, default 8) is no part of a
stage's key.

The level is flat, so timing across levels does not apply: every path is
timed in the one level, and the whole IR budget is this level's.
