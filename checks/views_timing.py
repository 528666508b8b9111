import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TOLERANCE_PS = 5.0    # largest difference of a port's slack between the model and full STA
HEAVY_LOAD_FF = 30.0  # second load on every output, between two points of the index
GROUPS = [
    ("det", r"det_.*"),
    ("clu", r"clu_.*"),
    ("ring", r"ring_.*"),
    ("scan", r"scan_.*"),
    ("reset", r"rst_n|rst_ring_n"),
]


class Unreadable(Exception):
    pass


def read_model(path):
    with open(path) as handle:
        text = handle.read()
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    cell = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not library or cell != ["ascidian"]:
        raise Unreadable(f"{path} is not a Liberty model of the one cell ascidian")
    if text.count("{") != text.count("}"):
        raise Unreadable(f"{path} has unbalanced braces, so it is cut short")
    pins = {}
    starts = [(found.start(), found.group(1)) for found in re.finditer(r"^\s*pin\s*\(\s*\"([^\"]+)\"\s*\)", text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        direction = re.search(r"direction\s*:\s*(\w+)", text[start:end])
        if not direction:
            raise Unreadable(f"{path}: pin {name} has no direction")
        pins[name] = direction.group(1)
    if not pins:
        raise Unreadable(f"{path} has no pins")
    return library.group(1), pins


def write_wrapper(pins, path):
    widths = {}
    directions = {}
    for name, direction in pins.items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        directions[base] = direction
        if bit is not None:
            widths[base] = max(widths.get(base, 0), bit + 1)
    ports = sorted(directions)
    lines = [f"module ascidian_wrapper ({', '.join(ports)});"]
    for base in ports:
        width = f"[{widths[base] - 1}:0] " if base in widths else ""
        lines.append(f"  {directions[base]} {width}{base};")
    lines.append("  ascidian block (" + ", ".join(f".{base}({base})" for base in ports) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_constraints(model_sdc, boundary):
    # The model carries the block's derates, so its side reads the model's
    # constraints without them.
    with open(model_sdc) as handle:
        lines = handle.readlines()
    if not any(line.startswith("set_input_transition") for line in lines):
        raise Unreadable(f"{model_sdc} gives no input slews")
    with open(boundary, "w") as handle:
        handle.writelines(line for line in lines if not line.startswith("set_timing_derate"))


def session(args, side, load, sdc, wrapper):
    label = f"{side}_{load or 'budget'}"
    result = os.path.join(args.work, f"{label}.tsv")
    log = os.path.join(args.work, f"{label}.log")
    if os.path.exists(result):
        os.remove(result)
    env = dict(os.environ, CHECK_SIDE=side, CHECK_CORNER=args.corner, CHECK_RESULT=result, CHECK_SDC=sdc,
               CHECK_LOAD=str(load or ""), CHECK_DB=args.database, CHECK_SPEF=args.spef,
               CHECK_LIBERTY=args.liberty, CHECK_EARLY=args.early, CHECK_WRAPPER=wrapper)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_timing.tcl")
    # The model side has no technology, which read_verilog in OpenROAD
    # requires, so it runs in the OpenSTA of the same build.
    tool = ["openroad", "-no_init", "-no_splash", "-threads", "1"] if side == "full" else ["sta", "-no_init", "-no_splash"]
    with open(log, "w") as handle:
        status = subprocess.run(tool + ["-exit", script], stdout=handle, stderr=subprocess.STDOUT, env=env,
                                timeout=args.timeout).returncode
    if status != 0 or not os.path.exists(result):
        return None, log
    slacks = {}
    with open(result) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                return None, log
            slacks[fields[0]] = (fields[1], fields[2], fields[3])
    # The layout also lists its supply ports, which carry no timing.
    if side == "full":
        for supply in ("VDD", "VSS"):
            if slacks.get(supply, (None, "-", "-"))[1:] == ("-", "-"):
                slacks.pop(supply, None)
    return slacks, log


# Setup slack at an input is the period less the setup figure and hold slack
# is the hold figure negated. At an output they are the period less the late
# clock-to-output and the early clock-to-output.
def compare(full, model, directions, label, rows, faults):
    for group, pattern in GROUPS:
        ports = [port for port in sorted(full) if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", port))]
        for direction in directions:
            for index, check in ((1, "setup"), (2, "hold")):
                worst = None
                timed = 0
                for port in ports:
                    if full[port][0] != direction:
                        continue
                    full_value, model_value = full[port][index], model[port][index]
                    if (full_value == "-") != (model_value == "-"):
                        faults.append(f"{port} {check} {label} is timed on one side only "
                                      f"(full {full_value}, model {model_value})")
                        continue
                    if full_value == "-":
                        continue
                    timed += 1
                    difference = float(model_value) - float(full_value)
                    if worst is None or abs(difference) > abs(worst[0]):
                        worst = (difference, port, float(full_value), float(model_value))
                    if abs(difference) > TOLERANCE_PS:
                        faults.append(f"{port} {check} {label} differs by {difference:+.1f} ps")
                if worst:
                    rows.append(f"{group} {direction} {check} {label}: {timed} ports, worst difference "
                                f"{worst[0]:+.1f} ps at {worst[1]} (full {worst[2]:.1f}, model {worst[3]:.1f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corner", choices=["SS", "FF"])
    parser.add_argument("liberty")
    parser.add_argument("early")
    parser.add_argument("database")
    parser.add_argument("spef")
    parser.add_argument("model_sdc")
    parser.add_argument("--work", default="build/checks/views_timing")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    name = f"check-views-timing-{args.corner}"

    for path in (args.liberty, args.early, args.database, args.spef, args.model_sdc):
        if not os.path.isfile(path):
            print(f"{name}: FAIL {path} is missing (not built yet)")
            return 1
    args.work = os.path.join(args.work, args.corner)
    os.makedirs(args.work, exist_ok=True)
    wrapper = os.path.join(args.work, "wrapper.v")
    boundary = os.path.join(args.work, "boundary.sdc")
    try:
        library, pins = read_model(args.liberty)
        early_library, early_pins = read_model(args.early)
        write_wrapper(pins, wrapper)
        write_constraints(args.model_sdc, boundary)
    except (Unreadable, OSError) as error:
        print(f"{name}: FAIL cannot read: {error}")
        return 1
    for path, found, expected in ((args.liberty, library, f"ascidian_{args.corner}"),
                                  (args.early, early_library, f"ascidian_{args.corner}_early")):
        if found != expected:
            print(f"{name}: FAIL {path} holds library {found}, not {expected}")
            return 1
    if early_pins.keys() != pins.keys():
        print(f"{name}: FAIL the pins of {args.early} differ from those of {args.liberty}")
        return 1

    # SESSIONS
    # Once at the budget's load, and once with a heavier load on the outputs,
    # which tests the tables' slope away from the point where they were fitted.
    jobs = [(side, load, args.model_sdc if side == "full" else boundary)
            for load in (None, HEAVY_LOAD_FF) for side in ("full", "model")]
    try:
        with ThreadPoolExecutor(2) as pool:
            results = list(pool.map(lambda job: session(args, *job, wrapper), jobs))
    except subprocess.TimeoutExpired:
        print(f"{name}: FAIL a timing session ran past {args.timeout} s")
        return 1
    for slacks, log in results:
        if slacks is None:
            print(f"{name}: FAIL the session of {log} did not finish, see the log")
            return 1
    (full, _), (model, _), (full_heavy, _), (model_heavy, _) = results
    for left, right in ((full, model), (full_heavy, model_heavy)):
        if set(left) != set(right):
            print(f"{name}: FAIL the model's ports differ from the layout's: {sorted(set(left) ^ set(right))[:5]}")
            return 1

    # COMPARISON
    rows = []
    faults = []
    compare(full, model, ("input", "output"), "at the budget", rows, faults)
    compare(full_heavy, model_heavy, ("output",), f"at {HEAVY_LOAD_FF:.0f} fF", rows, faults)
    report = os.path.join(args.work, "comparison.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(rows + faults) + "\n")
    for row in rows:
        print(f"{name}: {row}")
    if not rows:
        print(f"{name}: FAIL no port is timed on either side")
        return 1
    if faults:
        print(f"{name}: FAIL {len(faults)} differences over {TOLERANCE_PS:.0f} ps or one-sided, such as "
              f"{'; '.join(faults[:4])}; see {report}")
        return 1
    print(f"{name}: PASS {args.liberty} and {os.path.basename(args.early)} agree with full STA of {args.database} "
          f"within {TOLERANCE_PS:.0f} ps at every timed port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
