import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ("func", "shift")
CORNERS = ("SS", "FF", "TT")
JUDGED = ("SS", "FF")
TYPICAL_BAR_PS = 60.0   # clock-pin slew at TT, on register and macro clock pins alike
TREE_BAR_PS = 100.0     # inputs of the tree's own buffers, inverters and gates, every corner and mode
UNBUILT_FANOUT = 100    # clock pins on one net above which no tree has been built


def run(args, work, mode, corner):
    result = os.path.join(work, f"{mode}_{corner}.tsv")
    log = os.path.join(work, f"{mode}_{corner}.log")
    # ASAP7 has one set of RC rules, so a corner without its own SPEF takes another's.
    spef = getattr(args, f"spef_{corner.lower()}") or args.spef_ss or args.spef_ff or args.spef_tt or ""
    env = dict(os.environ, CHECK_DB=args.database, CHECK_MODE=mode, CHECK_CORNER=corner,
               CHECK_SDC=args.sdc_dir + f"/{mode}.sdc", CHECK_RESULT=result, CHECK_SPEF=spef,
               CHECK_SINK_BAR=str(args.typical_bar_ps), CHECK_TREE_BAR=str(args.tree_bar_ps))
    if os.path.exists(result):
        os.remove(result)
    with open(log, "w") as handle:
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_slew.tcl")
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=args.timeout).returncode
    if status != 0 or not os.path.exists(result):
        return mode, corner, None, log
    with open(result) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    return mode, corner, rows, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default="build/flow/final/ascidian.odb")
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--work", default="build/checks/clock_slew")
    parser.add_argument("--spef-ss")
    parser.add_argument("--spef-ff")
    parser.add_argument("--spef-tt")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--typical-bar-ps", type=float, default=TYPICAL_BAR_PS)
    parser.add_argument("--tree-bar-ps", type=float, default=TREE_BAR_PS)
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"check-clock-slew: FAIL {args.database} is missing (not built yet)")
        return 1
    for mode in MODES:
        if not os.path.isfile(f"{args.sdc_dir}/{mode}.sdc"):
            print(f"check-clock-slew: FAIL {args.sdc_dir}/{mode}.sdc is missing")
            return 1
    os.makedirs(args.work, exist_ok=True)

    # SESSIONS
    try:
        with ThreadPoolExecutor(args.jobs) as pool:
            results = list(pool.map(lambda job: run(args, args.work, *job), [(m, c) for m in MODES for c in CORNERS]))
    except subprocess.TimeoutExpired:
        print(f"check-clock-slew: FAIL a timing session ran past {args.timeout} s")
        return 1
    failures = [f"{mode} {corner} did not run, see {log}" for mode, corner, rows, log in results if rows is None]
    if failures:
        print(f"check-clock-slew: FAIL {failures[0]}")
        return 1

    # FIGURES
    rows = [row for _, _, session_rows, _ in results for row in session_rows]
    worst = {}
    worst_sink = {}
    worst_cell = {}
    limited = False
    problems = []
    for row in rows:
        if len(row) != 18:
            print(f"check-clock-slew: FAIL unreadable result line: {chr(9).join(row)}")
            return 1
        mode, corner, clock, pins, slew, pin, sink_slew, limit, over, unknown, widest, sink_pin, sinks_over, parasitics, \
            cell_pins, cell_slew, cell_pin, cells_over = row
        slew, sink_slew, over, unknown, widest = float(slew), float(sink_slew), int(over), int(unknown), int(widest)
        sinks_over, cell_pins, cell_slew, cells_over = int(sinks_over), int(cell_pins), float(cell_slew), int(cells_over)
        print(f"clock slew: {mode} {corner} {clock}: {pins} pins, worst {slew:.1f} ps at {pin}, {sink_slew:.1f} ps at sinks"
              + (f" ({sink_pin})" if sink_pin else "")
              + (f", limit {float(limit):.1f} ps, {over} over" if limit else "") + f", parasitics {parasitics}")
        print(f"clock slew: {mode} {corner} {clock}: {cell_pins} tree cell inputs, worst {cell_slew:.1f} ps"
              + (f" at {cell_pin}" if cell_pin else "") + f", {cells_over} over the {args.tree_bar_ps:.0f} ps bar")
        if not cell_pins or not cell_pin:
            problems.append(f"no slew read at the tree cells of {clock} in {mode} {corner}")
        if cells_over:
            problems.append(f"{cells_over} tree cell inputs of {clock} over the {args.tree_bar_ps:.0f} ps bar "
                            f"in {mode} {corner} (worst {cell_slew:.1f} ps at {cell_pin})")
        if corner == "TT" and sinks_over:
            problems.append(f"{sinks_over} register and macro clock pins of {clock} over the {args.typical_bar_ps:.0f} ps bar "
                            f"at TT in {mode} (worst {sink_slew:.1f} ps at {sink_pin})")
        if unknown:
            problems.append(f"{unknown} pins of {clock} have no slew in {mode} {corner}")
        if widest > UNBUILT_FANOUT:
            problems.append(f"no clock tree: a net of {clock} carries {widest} clock pins")
        if limit:
            limited = True
            if corner in JUDGED and over:
                problems.append(f"{over} pins of {clock} over the SDC clock-path limit of {float(limit):.1f} ps "
                                f"in {mode} {corner} (worst {slew:.1f} ps at {pin})")
        worst[corner] = max(worst.get(corner, 0.0), slew)
        worst_sink[corner] = max(worst_sink.get(corner, 0.0), sink_slew)
        worst_cell[corner] = max(worst_cell.get(corner, 0.0), cell_slew)

    figures = ", ".join(f"{corner} {worst[corner]:.1f} ps" for corner in CORNERS if corner in worst)
    typical = worst_sink.get("TT", 0.0)
    bar = f"{typical:.1f} ps at register and macro clock pins at TT, within the {args.typical_bar_ps:.0f} ps bar"
    cells = ", ".join(f"{corner} {worst_cell[corner]:.1f}" for corner in CORNERS if corner in worst_cell)
    bar += f", tree cell inputs {cells} ps, within the {args.tree_bar_ps:.0f} ps bar"
    problems = list(dict.fromkeys(problems))
    if problems:
        print(f"check-clock-slew: FAIL {problems[0]}" + (f" and {len(problems) - 1} more" if len(problems) > 1 else ""))
        for problem in problems[1:]:
            print(f"  {problem}")
        return 1
    if limited:
        print(f"check-clock-slew: PASS every clock-tree pin within the SDC clock-path limit at SS and FF in func and shift, "
              f"worst {figures}, {bar}")
    else:
        print(f"check-clock-slew: PASS no set_max_transition -clock_path in the SDC, clock-tree slews read in func and shift, "
              f"worst {figures}, {bar}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
