import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, model_ports  # noqa: E402

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Tracer:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.drivers, self.loads = netlist.connectivity(outputs)
        self.pins = {name: (master, pins) for master, name, pins in netlist.instances}
        self.outputs = outputs

    def net(self, name, pin):
        bits = self.pins[name][1].get(pin, [])
        return self.netlist.find(bits[0]) if len(bits) == 1 else None

    def output_net(self, name):
        master = self.pins[name][0]
        (pin,) = self.outputs[master]
        return self.net(name, pin)

    def next_elements(self, net, chain):
        """Scan inputs and the chain's scan_out reached from a net through buffers and inverters."""
        port = self.netlist.find(f"scan_out[{chain}]")
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            # A constant reaches every pin tied to it, which is no chain.
            if net is None or net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            if net == port:
                found.append(("port", f"scan_out[{chain}]", inversions))
            for name, pin, master in self.loads.get(net, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif BUFFER.match(master) or INVERTER.match(master):
                    pending.append((self.output_net(name), inversions + bool(INVERTER.match(master))))
        return found

    def clock_source(self, name):
        net = self.net(name, "CLK")
        for _ in range(64):
            if net is None:
                return "unconnected"
            if net in self.netlist.port_bits:
                return net
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return "undriven" if not drivers else "several drivers"
            driver, _, master = drivers[0]
            if CLOCK_GATE.match(master):
                net = self.net(driver, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.net(driver, "A")
            else:
                return f"{master} {driver}"
        return "a loop"

    def trace(self, chain):
        """Flops of one chain in shift order, the inversions on the way, and the fault if any."""
        flops = []
        inversions = 0
        current = self.netlist.find(f"scan_in[{chain}]")
        seen = set()
        while True:
            found = self.next_elements(current, chain)
            where = f"scan_in[{chain}]" if not flops else flops[-1]
            if not found:
                return flops, inversions, f"broken after {len(flops)} flops: {where} reaches no scan input and not scan_out[{chain}]"
            if len(found) > 1:
                names = ", ".join(name for _, name, _ in found[:4])
                return flops, inversions, f"{where} reaches {len(found)} scan inputs or ports ({names})"
            kind, name, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                return flops, inversions, None
            if name in seen:
                return flops, inversions, f"loops back to {name}"
            seen.add(name)
            flops.append(name)
            inversions += "QN" in self.outputs[self.pins[name][0]]
            current = self.output_net(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--plusargs", help="file for the shift simulation's lengths and inversions")
    parser.add_argument("--list", help="file for the flops of every chain in shift order")
    parser.add_argument("--chain-list", help="the flow's own list of chains, to be compared with the trace")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    try:
        tracer = Tracer(netlist, model_ports(args.models))
    except KeyError as error:
        print(f"scan chains: FAIL {error.args[0]}")
        return 1
    scan_flops = [name for master, name, _ in netlist.instances if SCAN_FLOP.match(master)]
    plain_flops = [name for master, name, _ in netlist.instances if PLAIN_FLOP.match(master)]

    # NOT STITCHED
    starts = [tracer.next_elements(netlist.find(f"scan_in[{chain}]"), chain) for chain in range(CHAINS)]
    if not any(starts):
        print(f"scan chains: chains not stitched, no scan_in pin reaches any of the {len(scan_flops)} scan flops")
        return 1

    # CHAINS
    faults = []
    lengths = []
    plusargs = []
    listing = []
    on_chains = set()
    traced_chains = []
    for chain in range(CHAINS):
        flops, inversions, fault = tracer.trace(chain)
        traced_chains.append(flops)
        on_chains.update(flops)
        lengths.append(len(flops))
        clocks = sorted({tracer.clock_source(name) for name in flops})
        if fault:
            faults.append(f"chain {chain} {fault}")
        elif not flops:
            faults.append(f"chain {chain} holds no flop")
        elif len(clocks) != 1:
            faults.append(f"chain {chain} mixes clocks {', '.join(clocks)}")
        print(f"scan chains: chain {chain} {len(flops)} flops, {'inverting' if inversions % 2 else 'not inverting'}, "
              f"clock {', '.join(clocks) or 'none'}")
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inversions % 2}"]
        listing += [f"{chain} {position} {name}" for position, name in enumerate(flops)]

    # CHAIN LIST
    # The flow names flops as the database does, with escaped brackets.
    if args.chain_list:
        listed = {}
        with open(args.chain_list) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    chain, _, name = line.split(None, 2)
                    listed.setdefault(int(chain), []).append(name.strip().replace("\\", ""))
        for chain in range(CHAINS):
            traced = [name.lstrip("\\") for name in traced_chains[chain]]
            expected = listed.get(chain, [])
            if traced != expected:
                position = next((index for index, pair in enumerate(zip(traced, expected)) if pair[0] != pair[1]),
                                min(len(traced), len(expected)))
                faults.append(f"chain {chain} differs from {args.chain_list} at flop {position} "
                              f"({len(traced)} flops traced, {len(expected)} listed)")

    # COVERAGE
    left = len(scan_flops) - len(on_chains)
    if left:
        faults.append(f"{left} of {len(scan_flops)} scan flops are on no chain")
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops have no scan, such as {plain_flops[0]}")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(listing) + "\n")
    for fault in faults:
        print(f"scan chains: FAIL {fault}")
    print(f"scan chains: lengths {' '.join(map(str, lengths))}, {len(on_chains)} of {len(scan_flops)} scan flops")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
