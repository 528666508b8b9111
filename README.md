# Ascidian-RDC

Ascidian-RDC is the density clusterer of an automotive 4D imaging-radar SoC. It
takes up to 2,048 detections a frame from angle estimation, sorts them by range
bin, finds each point's neighbours in a 33-entry window with eight comparator
lanes, grows clusters breadth-first and sends one 128-bit record per cluster
(centroid, mean and spread of velocity, count) and a trailer. It is one flat
hard macro, `ascidian`, in ASAP7 on a seven-layer stack (signals on M2 to M7)
at 800 MHz, with 21 SRAM macros.

![Routed ascidian](runs/layout.png)

The routed layout of the first full pass (commit `020887a`): the raw-store and
histogram macros along the north edge, the sorted store along the south edge,
the label, queue and sums macros in staggered pairs at the east end, the
standard cells in the middle band and the keep-out in the northeast corner.
Drawn from the GDS by `flow/lib/picture.py`.

The block is **not signed off**. The first complete sign-off run judged every
check of the routed layout once. Setup, function, equivalence, LVS and the
power figures pass; hold at FF, IR drop, DRC, clock slew, electrical limits and
one router marker miss, and each miss stands in `signoff/pending` with its
figure; the repeat run ends `SIGNOFF OPEN ... 21 passed; open: rtl, routing,
ir, drc, slack, clocks, electrical`. The RTL is frozen (specification, section
RTL freeze).

## Targets and results

Figures from the sign-off run of the first full pass (commit `020887a`) unless
the row names another run.

| target | limit | measured | run, commit |
|---|---|---|---|
| frame time after the last detection | 24,576 cycles | 14,479 (workload), 19,326 (worst frame) | bench, `020887a` |
| setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 at 1.25 ns | +4.7 ps | first full pass, `020887a` |
| hold at SS and FF | >= 0 | +19.5 ps at SS, **-14.5 ps at FF** (17 SRAM inputs) | first full pass, `020887a` |
| outline | about 1.8:1, long side east-west | die 313.20 x 177.12 um, core aspect 1.787 | trial netlist, `fd15c85` |
| utilization | 46% at the floorplan | 45.75% at the floorplan, 49.0% routed | first full pass, `020887a` |
| static IR drop | 3% a rail | **3.95% VDD, 3.78% VSS**; 2.10% and 2.00% estimated for the new grid, not routed | first full pass, `020887a`; grid rework, next commit |
| M6 / M7 tracks taken by the grid | 20% / 30% | 9.6% / 29.5%; new grid 17.9% / 29.8% | first full pass, `020887a` |
| signal and supply layers | M7 at most | no shape above M7 in the GDS | own check, `020887a` |
| SLVT share | 28% of instances | 0.6% | own check, `020887a` |
| instances | about 50,000 | 67,758 (65,916 placed cells, 21 macros) | first full pass, `020887a` |
| DRC, routing | no marker | **53,411 V6 spacing markers** in the grid's vias; **1 router marker** | first full pass, `020887a` |
| clock-pin slew at TT | 60 ps | **77.6 ps** on one pin | first full pass, `020887a` |
| port-register skew | 5% of the period | 60 ps of 62.5 ps | first full pass, `020887a` |
| power on the workload | | 152 mW | first full pass, `020887a` |
| bench, coverage, mutants, gate simulation, equivalence, LVS | pass | pass; 100% lines, 98.9% branches; 28 of 30 and 19 of 20 mutants | first full pass, `020887a` |

## What is open

- Hold at FF on 17 SRAM data inputs, 12 nets over the slew limit, six inputs
  without a port buffer, one clock pin over 60 ps and one router marker.
- The IR drop of the routed pass. The grid has since been reworked (M7 pairs,
  M5 over the lanes and the SRAMs, M6 across the core) and drops about 2% on
  its own placement, but has not yet been routed or checked for DRC.
- 53,411 V6 spacing markers in the grid's M6 to M7 via arrays.
- The `rtl` check cannot pair 217 registers that synthesis renamed; the final
  netlist is proved equal to the synthesized one.
- `scan_out` is unknown after reset in the four-state simulation, because each
  chain ends on a datapath flop without a reset.
- The floorplan check cannot read a routed database in this OpenROAD.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench; `tb/models/` holds corrected macro and clock-gate models for our own simulations |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/`, `Makefile` | Tcl flow for Yosys and OpenROAD, by stage |
| `checks/` | own checks for what `signoff` does not measure |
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
`signoff run --early` on the placed database. It took 15 minutes at four
threads on a clean clone.

`make signoff` rebuilds the layout from a clean checkout to GDS (about 75
minutes at eight threads), runs the complete `signoff run
signoff/ascidian.toml` (about 20 minutes) and the own checks in `checks/`
(four-state simulation, scan flush, layers in the GDS, grid tracks, SLVT share,
instance count, clock-tree slew). `make views` writes the hand-off views (GDS,
abstract LEF, Liberty for SS and FF, netlist, SPEF, SDC) into `build/views/`.
Other targets: `make synth`, `make floorplan`, `make place` (adds the IR
figure of the floorplan's grid), `make early`. Stages rerun when the content of
an input changes.

The level is flat, so timing across levels does not apply: every path is
timed in the one level, and the whole IR budget is this level's.
