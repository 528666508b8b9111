import argparse
import os
import subprocess
import sys

CORNERS = ("SS", "FF")
FIELDS = 11


class ReportError(Exception):
    pass


def session(args, corner, spef):
    result = os.path.join(args.work, f"arrivals_{corner}.tsv")
    log = os.path.join(args.work, f"session_{corner}.log")
    if os.path.exists(result):
        os.remove(result)
    env = dict(os.environ, CHECK_DB=args.database, CHECK_CORNER=corner, CHECK_SPEF=spef, CHECK_RESULT=result,
               THREADS=str(args.threads))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", script],
                                    stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise ReportError(f"the {corner} session ran past {args.timeout} s, see {log}")
    with open(log) as handle:
        failures = [line.strip() for line in handle if line.startswith("clock-report: FAIL")]
    if failures:
        raise ReportError(failures[0].removeprefix("clock-report: FAIL ") + f", see {log}")
    if status != 0 or not os.path.exists(result):
        raise ReportError(f"the {corner} session stopped (exit {status}), see {log}")
    sinks = {}
    with open(result) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != FIELDS or fields[0] != corner:
                raise ReportError(f"unreadable line in {result}: {line.strip()}")
            _, clock, kind, gate, pin, arrival, levels, delays, leaf, x, y = fields
            sinks[pin] = dict(clock=clock, kind=kind, gate=gate.replace("\\", ""), arrival=float(arrival),
                              levels=int(levels), delays=int(delays), leaf=leaf, x=float(x), y=float(y))
    if not sinks:
        raise ReportError(f"no sinks in {result}")
    return sinks


def statistics(arrivals):
    return min(arrivals), sum(arrivals) / len(arrivals), max(arrivals), max(arrivals) - min(arrivals)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--spef-ss", required=True)
    parser.add_argument("--spef-ff", required=True)
    parser.add_argument("--work", default="build/checks/clock_report")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    spefs = {"SS": args.spef_ss, "FF": args.spef_ff}
    for path in [args.database] + list(spefs.values()):
        if not os.path.isfile(path):
            print(f"clock-report: FAIL {path} is missing (not built yet)")
            return 1
    os.makedirs(args.work, exist_ok=True)

    # SESSIONS
    # One corner a session, one after the other, to keep to the thread count.
    try:
        corners = {corner: session(args, corner, spefs[corner]) for corner in CORNERS}
    except ReportError as error:
        print(f"clock-report: FAIL {error}")
        return 1
    if corners["SS"].keys() != corners["FF"].keys():
        print("clock-report: FAIL the SS and FF sessions found different clock sinks")
        return 1
    sinks = corners["SS"]

    # GROUPS
    # The core clock as a whole, its registers alone, each gated subtree, the
    # registers ahead of every gate and the SRAM branch, then the ring clock.
    core = [pin for pin, sink in sinks.items() if sink["clock"] == "clk"]
    registers = [pin for pin in core if sinks[pin]["kind"] == "register"]
    gates = sorted({sinks[pin]["gate"] for pin in registers if sinks[pin]["gate"]})
    groups = [("clk", "every sink", core), ("clk", "registers", registers)]
    groups += [("clk", gate, [pin for pin in registers if sinks[pin]["gate"] == gate]) for gate in gates]
    groups.append(("clk", "ungated registers", [pin for pin in registers if not sinks[pin]["gate"]]))
    groups.append(("clk", "SRAM branch", [pin for pin in core if sinks[pin]["kind"] == "macro"]))
    groups.append(("clk_ring", "every sink", [pin for pin, sink in sinks.items() if sink["clock"] == "clk_ring"]))
    groups = [group for group in groups if group[2]]
    if not registers or not gates:
        print("clock-report: FAIL clk reaches no gated register")
        return 1
    stray = [pin for pin in core if sinks[pin]["kind"] == "macro" and not sinks[pin]["leaf"].startswith("sram_clock_")]

    # FIGURES
    rows = []
    for clock, name, pins in groups:
        levels = sorted({sinks[pin]["levels"] for pin in pins})
        xs = [sinks[pin]["x"] for pin in pins]
        ys = [sinks[pin]["y"] for pin in pins]
        row = dict(clock=clock, group=name, sinks=len(pins),
                   levels=f"{levels[0]}" if len(levels) == 1 else f"{levels[0]}-{levels[-1]}",
                   leaves=len({sinks[pin]["leaf"] for pin in pins}),
                   far=len({sinks[pin]["leaf"] for pin in pins if sinks[pin]["leaf"].endswith("_far")}),
                   delays=max(sinks[pin]["delays"] for pin in pins),
                   span=f"{max(xs) - min(xs):.0f} x {max(ys) - min(ys):.0f}")
        for corner in CORNERS:
            row[corner] = statistics([corners[corner][pin]["arrival"] for pin in pins])
        rows.append(row)

    # TABLES
    columns = ["clock", "group", "sinks", "levels", "leaves", "far leaves", "gate delay buffers", "span (um)"]
    columns += [f"{figure} {corner} (ps)" for corner in CORNERS for figure in ("min", "mean", "max", "skew")]
    lines = []
    for row in rows:
        cells = [row["clock"], row["group"], str(row["sinks"]), row["levels"], str(row["leaves"]), str(row["far"]),
                 str(row["delays"]), row["span"]]
        cells += [f"{value:.1f}" for corner in CORNERS for value in row[corner]]
        lines.append(cells)
    tsv = os.path.join(args.work, "clock_report.tsv")
    with open(tsv, "w") as handle:
        for cells in [columns] + lines:
            handle.write("\t".join(cells) + "\n")

    rst = os.path.join(args.work, "clock_report.rst")
    with open(rst, "w") as handle:
        handle.write(f".. list-table:: Clock arrivals in func mode from the clock port, {args.database}\n")
        handle.write("   :header-rows: 1\n\n")
        for cells in [columns] + lines:
            if cells[1] in gates:
                cells[1] = f"``{cells[1]}``"
            handle.write(f"   * - {cells[0]}\n")
            for cell in cells[1:]:
                handle.write(f"     - {cell}\n")

    with open(rst) as handle:
        print(handle.read(), end="")
    print()
    with open(tsv) as handle:
        print(handle.read(), end="")
    print()

    # SUMMARY
    register_row = rows[1]
    gated = [row for row in rows if row["group"] in gates]
    summary = [f"register skew of clk (SRAMs apart) {register_row['SS'][3]:.1f} ps at SS, {register_row['FF'][3]:.1f} ps at FF"]
    for corner in CORNERS:
        widest = max(gated, key=lambda row: row[corner][3])
        summary.append(f"largest skew inside one gated subtree at {corner}: {widest['group']} {widest[corner][3]:.1f} ps")
    for line in summary:
        print(f"clock-report: {line}")
    if stray:
        print(f"clock-report: note {len(stray)} SRAM clock pins hang outside the sram_clock branch, such as {stray[0]}")
    print(f"clock-report: {len(sinks)} clock sinks, tables in {rst} and {tsv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
