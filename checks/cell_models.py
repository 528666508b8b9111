import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, model_ports  # noqa: E402

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
BLOCK = re.compile(r"^\s*(module|primitive)\s+(\\?\S+?)\s*[(;].*?^\s*end\1\b[^\n]*\n", re.S | re.M)


def kit_blocks(kit_dir):
    # dff.v and empty.v are the flow's stand-ins for other simulators, not the kit's cells.
    modules, primitives = {}, {}
    files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    if not files:
        raise SystemExit(f"cell models: no asap7sc7p5t_*.v in {kit_dir}")
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            if match.group(1) == "primitive":
                primitives.setdefault(match.group(2), match.group(0))
            else:
                modules[match.group(2)] = match.group(0)
    return modules, primitives


def liberty_blocks(lib_dir, flavour, scratch):
    # Yosys turns each cell's Liberty function into a model; cells with no
    # function (the clock gates) are left out and must come from the project.
    script = []
    for path in sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{FLAVOURS[flavour]}_SS_*.lib*"))):
        if "FAKE" in path:
            continue
        script.append(f"read_liberty -ignore_miss_func {path}")
    if not script:
        raise SystemExit(f"cell models: no {FLAVOURS[flavour]} SS Liberty in {lib_dir}")
    output = os.path.join(scratch, f"liberty_{flavour}.v")
    script.append(f"write_verilog -noattr {output}")
    subprocess.run(["yosys", "-q", "-p", "; ".join(script)], check=True, env=dict(os.environ, TMPDIR="/tmp"))
    with open(output) as handle:
        text = handle.read()
    return {match.group(2): match.group(0) for match in BLOCK.finditer(text)}


def physical_cells(lef_dir):
    # Cells whose only pins are supplies (fill, taps, decaps) need an empty module.
    empty = set()
    for path in glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")):
        with open(path) as handle:
            text = handle.read()
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            pins = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M)
            if all(re.search(r"USE (POWER|GROUND)", pin_body) for _, pin_body in pins):
                empty.add(macro)
    return empty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--project-models", nargs="*", default=[])
    parser.add_argument("--source", choices=["auto", "kit", "liberty"], default=os.environ.get("CELL_MODELS", "auto"))
    parser.add_argument("--clock-to-output-ns", type=float, default=0.0)
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    kit_dir = os.path.join(platform, "verilog", "stdcell")
    source = args.source
    if source == "auto":
        source = "kit" if os.path.isdir(kit_dir) else "liberty"

    netlist = Netlist(args.netlist)
    masters = sorted({master for master, _, _ in netlist.instances})
    own = model_ports(args.project_models)

    # CELLS TO MODEL
    needed = {}
    missing = []
    for master in masters:
        if master in own:
            continue
        match = CELL.match(master)
        if not match:
            missing.append(master)
            continue
        needed[master] = match.groups()

    # MODEL TEXT
    scratch = os.path.dirname(os.path.abspath(args.output))
    empty = physical_cells(os.path.join(platform, "lef"))
    blocks = []
    if source == "kit":
        modules, primitives = kit_blocks(kit_dir)
        blocks += primitives.values()
    else:
        modules = {}
        for flavour in sorted({flavour for _, flavour in needed.values()}):
            modules.update(liberty_blocks(os.path.join(platform, "lib", "NLDM"), flavour, scratch))
    # The kit's Verilog is for RVT alone. A cell has the same function in every
    # flavour, so the RVT module serves the others under their own names.
    for master, (base, flavour) in sorted(needed.items()):
        kit_name = f"{base}_ASAP7_75t_R" if source == "kit" else master
        if kit_name in modules:
            text = modules[kit_name]
            if kit_name != master:
                text = re.sub(rf"\b{kit_name}\b", master, text, count=1)
            blocks.append(text)
        elif master in empty:
            blocks.append(f"module {master} ();\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        raise SystemExit(f"cell models: no {source} model for {', '.join(missing)}")

    # CLOCK TO OUTPUT
    # The kit's flops switch in zero time. A simulation across clock branches
    # of different depth then races, so a delay can be put on each flop's
    # output buffer.
    if args.clock_to_output_ns > 0:
        if source != "kit":
            raise SystemExit("cell models: a clock-to-output delay needs the kit models")
        delayed = []
        for index, text in enumerate(blocks):
            if text.lstrip().startswith("primitive") or "altos_dff " not in text:
                continue
            text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #{args.clock_to_output_ns} (\1, \2);", text)
            if count == 0:
                raise SystemExit("cell models: a flop model without the expected output buffer")
            blocks[index] = text
            delayed.append(text.split("(", 1)[0].split()[-1])
        print(f"cell models: {args.clock_to_output_ns} ns from clock to output on {len(delayed)} flops ({', '.join(delayed)})")

    with open(args.output, "w") as handle:
        handle.write(f"// Written by checks/cell_models.py from the {source} models of {args.netlist}.\n")
        handle.write("`timescale 1ns/1ps\n")
        handle.write("".join(blocks))
    print(f"cell models: {len(needed)} cells from the {source} models, {len(masters) - len(needed)} from the project")


if __name__ == "__main__":
    main()
