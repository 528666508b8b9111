import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import Netlist, model_ports  # noqa: E402
from scan_chains import Tracer  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")


def rewire(text, instance, pin, value):
    """Connects one pin of one instance to a constant, in the netlist text."""
    start = re.search(rf"(?<=\s){re.escape(instance)}\s*\(", text)
    if not start:
        raise SystemExit(f"derive: {instance} is not in the netlist")
    end = text.index(";", start.end())
    body = text[start.start():end]
    new_body, count = re.subn(rf"\.{pin}\s*\([^)]*\)", f".{pin}({value})", body, count=1)
    if count != 1:
        raise SystemExit(f"derive: {instance} has no pin {pin}")
    return text[:start.start()] + new_body + text[end:]


def flop_behind(tracer, port):
    """The flop nearest to an output port, searching back through its logic."""
    netlist = tracer.netlist
    pending = [netlist.find(port)]
    seen = set()
    while pending:
        net = pending.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for name, _, master in tracer.drivers.get(net, []):
            if FLOP.match(master):
                return name
            for pin, bits in tracer.pins[name][1].items():
                if pin not in tracer.outputs[master]:
                    pending += [netlist.find(bit) for bit in bits]
    raise SystemExit(f"derive: no flop drives {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["open-data", "cut-chain", "scan-enable-low"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--port", default="det_ready")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    tracer = Tracer(netlist, model_ports(args.models))
    with open(args.netlist) as handle:
        text = handle.read()

    if args.fault == "open-data":
        flop = flop_behind(tracer, args.port)
        text = rewire(text, flop, "D", "1'bx")
        note = f"D of {flop}, which drives {args.port}, left unknown"
    else:
        flops, _, fault = tracer.trace(args.chain)
        if fault or len(flops) < 3:
            raise SystemExit(f"derive: chain {args.chain} cannot be traced: {fault}")
        flop = flops[len(flops) // 2]
        if args.fault == "cut-chain":
            text = rewire(text, flop, "SI", "1'b0")
            note = f"chain {args.chain} cut at SI of {flop}, flop {len(flops) // 2} of {len(flops)}"
        else:
            text = rewire(text, flop, "SE", "1'b0")
            note = f"SE of {flop} on chain {args.chain} tied low"

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"derive: {note}")


if __name__ == "__main__":
    main()
