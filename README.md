# Ascidian-RDC

Ascidian-RDC is the density clusterer of an automotive 4D imaging-radar SoC. It
takes up to 2,048 detections a frame from angle estimation, sorts them by range
bin, finds each point's neighbours in a 33-entry window with eight comparator
lanes, grows clusters breadth-first and sends one 128-bit record per cluster
(centroid, mean and spread of velocity, count) and a trailer. It is one flat
hard macro, `ascidian`, in ASAP7 on a seven-layer stack (signals on M2 to M7)
at 800 MHz, with 21 SRAM macros.

![Placed ascidian](runs/layout.png)

Placement of commit `fd15c85` (trial netlist): macro rows along the north and
south edges, standard cells in the middle band, the keep-out in the northeast
corner. Drawn by `runs/layout_picture.py` from the placed database.

The block is **not signed off**. The layout has been placed, not yet routed,
and the static IR drop misses its limit (see below and `runs/`).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| frame time after the last detection | 24,576 cycles | 19,326 (worst frame), 14,479 (workload) | bench, `fd15c85` |
| clock `clk` | 1.25 ns at SS, 0.63 V, 100 C | setup WNS -57.7 ps after placement, ideal clocks | trial netlist, `fd15c85` |
| hold | >= 0 at SS and FF | 9.3 ps at SS, ideal clocks; FF not run | trial netlist, `fd15c85` |
| utilization at the floorplan | 46% | 45.75% | trial netlist, `fd15c85` |
| outline | about 1.8:1, long side east-west | 313.20 x 177.12 um die, core aspect 1.787 | trial netlist, `fd15c85` |
| M6 / M7 tracks taken by the grid | 20% / 30% | 9.6% / 29.5% | trial netlist, `fd15c85` |
| static IR drop | 3% a rail | 8.79% VDD, 9.06% VSS (miss) | trial netlist, `fd15c85` |
| SLVT share | 28% of instances | 0% | trial netlist, `fd15c85` |
| instances | about 50,000 | 53,510 synthesized, 60,939 placed | trial netlist, `fd15c85` |
| bench, coverage, mutants | pass, 90% lines and branches | pass, 100% lines, 98.9% branches, 28 of 30 and 19 of 20 mutants | `signoff --only`, `fd15c85` |

## What is open

- Clock trees, timing repair, routing, the GDS and a complete sign-off run.
- Static IR drop: the grid fed only from the north and south M7 strap ends
  drops about 9%, three times the limit. The grid is being redesigned.
- The RTL is not frozen, so the outline is not yet fixed.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench; `tb/models/` holds corrected macro and clock-gate models for our own simulations |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/`, `Makefile` | Tcl flow for Yosys and OpenROAD, by stage |
| `signoff/` | sign-off configuration and the locked limits |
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
`signoff run --early` on the placed database. It takes about 15 minutes at
eight threads.

Other targets: `make synth`, `make floorplan`, `make place` (adds the IR
figure), `make early`. Stages rerun when the content of an input changes.
