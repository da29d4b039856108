import argparse
import json
import re
import sys
from collections import Counter

LUT_INPUTS = ("A", "B", "C", "D")
CARRY_OUTPUTS = ("S0", "S1", "COUT")


def flatten(design, module_name, prefix, bits, cells):
    """Cells of the instance tree with nets renumbered into one space."""
    module = design["modules"][module_name]
    local = {}

    def net(bit):
        if isinstance(bit, str):
            return bit
        if bit not in local:
            local[bit] = bits.get(bit, f"{prefix}#{bit}")
        return local[bit]

    for name, cell in module["cells"].items():
        path = f"{prefix}{name}"
        kind = cell["type"]
        if kind in design["modules"] and "blackbox" not in design["modules"][kind].get("attributes", {}):
            child = design["modules"][kind]
            mapping = {}
            for port, connection in cell["connections"].items():
                for index, bit in enumerate(child["ports"][port]["bits"]):
                    if not isinstance(bit, str):
                        mapping[bit] = net(connection[index])
            flatten(design, kind, f"{path}.", mapping, cells)
        else:
            cells.append((path, kind, {port: [net(bit) for bit in connection]
                                       for port, connection in cell["connections"].items()}))


def main():
    parser = argparse.ArgumentParser(description="LUT4 levels and carry chains of the deepest register-to-register "
                                                 "path into chosen flip-flops of a synthesized netlist")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("endpoint", help="regular expression on the flip-flop instance path")
    parser.add_argument("--bits", help="state bits of the endpoint register, LOW:HIGH, taken from the q port")
    parser.add_argument("--source", default="", help="regular expression on the flip-flops where paths may start")
    parser.add_argument("--source-bits", help="state bits of the source register, LOW:HIGH")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    top = design["modules"][args.top]
    bits = {}
    for port in top["ports"].values():
        for bit in port["bits"]:
            if not isinstance(bit, str):
                bits[bit] = f"port#{bit}"
    cells = []
    flatten(design, args.top, "", bits, cells)

    # levels: (LUT4, carry chains), a chain counted once where a path enters it
    driver = {}
    for path, kind, ports in cells:
        if kind == "LUT4":
            driver[ports["Z"][0]] = (path, kind, ports)
        elif kind == "CCU2C":
            for port in CARRY_OUTPUTS:
                driver[ports[port][0]] = (path, kind, ports)
    source_pattern = re.compile(args.source)
    register = {ports["Q"][0]: path for path, kind, ports in cells
                if kind == "TRELLIS_FF" and source_pattern.search(path)}
    if args.source_bits:
        low, high = (int(value) for value in args.source_bits.split(":"))
        register = {net: path for net, path in register.items() if low <= state_bit(design, args.top, path) <= high}
    if not register:
        print(f"logic_depth: no source flip-flop matches {args.source}")
        return 1
    memo = {}

    def arrival(net):
        if net in memo:
            return memo[net]
        memo[net] = None  # a combinational loop ends here
        if net not in driver:
            if net in register:
                memo[net] = (0, 0, 0, [register[net]])
            else:
                memo[net] = None
            return memo[net]
        path, kind, ports = driver[net]
        if kind == "LUT4":
            inputs = [(ports[p][0], 1, 0) for p in LUT_INPUTS if p in ports]
        else:
            inputs = [(ports[p][0], 0, 1) for p in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1") if p in ports]
            inputs += [(ports["CIN"][0], 0, 0)] if "CIN" in ports else []
        best = None
        for source, luts, chains in inputs:
            found = arrival(source)
            if found is None:
                continue
            total, l, c, trail = found
            candidate = (total + luts + chains, l + luts, c + chains, trail)
            if best is None or candidate[:3] > best[:3]:
                best = candidate
        memo[net] = None if best is None else (best[0], best[1], best[2], best[3] + [path])
        return memo[net]

    sys.setrecursionlimit(100000)
    pattern = re.compile(args.endpoint)
    ends = [(path, ports) for path, kind, ports in cells if kind == "TRELLIS_FF" and pattern.search(path)]
    if not ends:
        print(f"logic_depth: no flip-flop matches {args.endpoint}")
        return 1
    if args.bits:
        low, high = (int(value) for value in args.bits.split(":"))
        ends = [(path, ports) for path, ports in ends if low <= state_bit(design, args.top, path) <= high]
    levels = Counter()
    worst = None
    for path, ports in ends:
        found = arrival(ports["DI"][0])
        if found is None:
            levels[None] += 1
            continue
        total, luts, chains, trail = found
        levels[(luts, chains)] += 1
        if worst is None or (total, luts) > worst[:2]:
            worst = (total, luts, chains, path, trail)
    print(f"{len(ends)} flip-flops")
    for key, count in sorted(levels.items(), key=lambda item: (item[0] is not None, item[0]), reverse=True):
        if key is None:
            print(f"  no path from a source: {count}")
        else:
            print(f"  {key[0]} LUT4 and {key[1]} carry chains: {count}")
    if worst is None:
        return 0
    total, luts, chains, path, trail = worst
    print(f"deepest: {path}, {luts} LUT4 and {chains} carry chains")
    for step in trail:
        print(f"  {step}")
    return 0


def state_bit(design, top, path):
    """Index in the q port of the register copy that holds the flip-flop at path."""
    parent, _, name = path.rpartition(".")
    module = None
    for candidate, body in design["modules"].items():
        if candidate.endswith(f"${top}.{parent}"):
            module = body
            break
    if module is None:
        return -1
    q_net = module["cells"][name]["connections"]["Q"][0]
    return module["ports"]["q"]["bits"].index(q_net)


if __name__ == "__main__":
    sys.exit(main())
