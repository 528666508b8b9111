import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def replace_once(pattern, replacement, text, flags=0):
    text, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise SystemExit(f"views_faults: no match for {pattern!r}")
    return text


# LEF FAULTS
def lef_m8(text):
    return replace_once(r"(  PIN VDD\n.*?    PORT\n)", r"\1      LAYER M8 ;\n        RECT 5.44 176.12 5.984 177.12 ;\n", text, re.S)


def lef_east(text):
    # det_valid moved from the west edge to the east edge, same height and layer
    def move(found):
        lx, ly, ux, uy = (float(value) for value in found.group(2).split())
        width = ux - lx
        die = float(re.search(r"SIZE\s+([\d.]+)", text).group(1))
        return f"{found.group(1)}{die - width:.3f} {ly:.3f} {die:.3f} {uy:.3f} ;"
    return replace_once(r"(  PIN det_valid\n.*?RECT\s+)([\d. ]+?)\s*;", move, text, re.S)


def lef_keepout(text):
    return replace_once(r"(\n    LAYER M6 ;\n)", r"\1     RECT 290.000 150.000 313.200 177.120 ;\n", text)


def lef_implant(text):
    return replace_once(r"(\n  OBS\n)", r"\1    LAYER LVTN ;\n     RECT 0.000 0.000 313.200 177.120 ;\n", text)


# LIBERTY FAULTS
def lib_setup(text):
    # Every setup figure of det_data 20 ps short, as a model without derates would be
    out = []
    pin = ""
    setup = False
    for line in text.split("\n"):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
        if "timing_type" in line:
            setup = "setup_rising" in line
        if setup and pin.startswith("det_data") and re.match(r'\s*values\("', line):
            value = float(re.search(r'values\("([-\d.]+)"\)', line).group(1))
            line = re.sub(r'values\("[-\d.]+"\)', f'values("{value - 20:.5f}")', line)
        out.append(line)
    return "\n".join(out)


def lib_late_as_early(text):
    return replace_once(r"^library \((\w+)\)", r"library (\1_early)", text, re.M)


FAULTS = {name: function for name, function in globals().items()
          if name.startswith(("lef_", "lib_")) and callable(function)}

if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        raise SystemExit(f"usage: views_faults.py {{{'|'.join(sorted(FAULTS))}}} GOOD BAD")
    write(sys.argv[3], FAULTS[sys.argv[1]](read(sys.argv[2])))
